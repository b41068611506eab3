Vitreous-XRC integration notes
==============================

Vitreous-XRC is placed as one hard block, ``xrc``, in the tester channel chip.
It takes its lanes from the CDRs on its west edge, its X lists and expected
signatures from the pattern memory controller on its north edge, and gives its
results on its east edge. Its registers are on the chip fabric's AHB-Lite at its
south edge. The ports, registers and budgets are listed in the interface
description. The block is built with NUM_LANES = 4.

The figures in these notes are those of the layout of release 1.0 (run record
"Release 1.0") and of the views made from it (run record "Hand-off views read
back", whose section "Typical-corner views and the hold of haddr[2]" gives the
typical corner, the arrivals of each corner and the read-back of xrc6).

The views are built by ``make handoff`` from the routed database and left in
``build/handoff/``. A manifest gives each file's size and checksum, so that two
hand-offs can be compared.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``xrc.gds``
     - routed layout, with the SRAM layouts merged
   * - ``xrc.lef``
     - abstract, with pins on their sides and no obstruction over the keep-out
   * - ``xrc.v``
     - netlist without fill, tap and decap cells
   * - ``xrc_physical.v``
     - netlist with every cell, for LVS
   * - ``xrc_ss_100C_1v60.spef``, ``xrc_tt_025C_1v80.spef``,
       ``xrc_ff_n40C_1v95.spef``
     - extracted parasitics
   * - ``xrc_func_ss_100C_1v60.lib`` and the five others
     - timing views, one for each mode and corner
   * - ``xrc_func.sdc``, ``xrc_shift.sdc``
     - the block's constraints, which load with the netlist, the parasitics
       and the kit's libraries alone
   * - ``xrc_pins.txt``
     - every port with its side, order along the side, position, layer and
       direction, from the routed DEF
   * - ``manifest.txt``
     - size and SHA-256 of every file

Outline and keep-out
--------------------

The die of xrc is 2248.9 x 1874.1 um (4.215 mm2), 1.2 to 1, with its origin at the
south-west corner. The south-west corner holds a keep-out of 350 x 350 um for
the channel PLL. It carries no cell, wire or supply strap of the block on any
layer, and the abstract has no obstruction there. The block's own placement
blockage reaches 352.7 um, the next routing-grid edge, so the block's cells
start 2.7 um outside the keep-out. A PLL that needs more spacing to switching
logic must keep it inside the 350 um.

The kit's technology abstract has no overlap layer, so the block's abstract is
a rectangle that covers the keep-out. The chip's placement must accept the
PLL's overlap with the block's outline in that corner.

Pins
----

Signal pins are on met2 (north and south) and met3 (west and east), at the die
edge. ``xrc_pins.txt`` gives each one.

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 10 50 10 30

   * - Side
     - Ports, in order
     - Count
     - Span (um)
   * - west
     - lanes in lane order, lane 0 south. Each lane's 18 pins are lane_data
       bits 0 to 7, rx_clk, rx_rst_n and bits 8 to 15, in the middle of its
       band of 379 um.
     - 72
     - y 434.9 to 1786.7
   * - north
     - xpos_tvalid, xpos_tready, xpos_tlast, xpos_tdest, xpos_tdata over the
       lane tiles, then esig_tvalid, esig_tready, esig_tlast, esig_tdest,
       esig_tdata over the east column
     - 108
     - x 228.8 to 2213.3
   * - east
     - res_tvalid, res_tready, res_tlast, res_tdata[0] to [63], south to
       north
     - 67
     - y 466.1 to 905.4
   * - south
     - core_clk, core_rst_n, scan_clk, scan_en, test_mode, the scan inputs
       and outputs interleaved (scan_in[c] then scan_out[c]), then hclk,
       hresetn and the AHB-Lite signals with irq last
     - 133
     - x 365.0 to 1691.2

core_clk is the first south pin, 15 um east of the keep-out, so the
PLL's output leaves the keep-out at its east side.

Power
-----

The block's supply pins are its horizontal met5 straps, 3.2 um wide at a pitch
of 180 um for each net. VDD straps are centred at y = 140.44 + 180k um and VSS
straps at y = 50.44 + 180k um. The straps south of y = 353 stop at the
keep-out. Short straps over the SRAMs join their met4 rings. The chip grid
connects to every strap. Inside the block met4 carries vertical straps at a
pitch of 55.2 um and met1 the cell rails. The block uses met1 to met4 for
signals, so the chip routes over it only on met5.

The specification's static drop of 2.5% of 1.80 V (45 mV) is shared between
the block and the chip grid. The block takes 0.5% (9 mV) from its met5 pins to
its cells, and the chip grid has 2.0% (36 mV) up to those pins. Release 1.7's sign-off
run of xrc gives 0.253% (4.55 mV) on VDD and 0.235% on VSS, with every strap
fed. The block takes 180.5 mW in the testbench's workload, 76.3 mW of it in
the SRAMs as their typical-only views give it. The drop analysis takes the SRAMs
at 5 mW for each 256x32 macro and 7 mW for each 512x32 macro. Both SRAM figures
are estimates. The chip grid's own drop was not modelled.

Clocks
------

.. list-table:: Clock sources
   :header-rows: 1
   :widths: 13 27 17 43

   * - Clock
     - Source
     - Frequency
     - Entry
   * - core_clk
     - channel PLL (0.8 Gb/s line rate divided by 8)
     - 100 MHz
     - south edge, x 365.0, at the east boundary of the keep-out
   * - rx_clk[i]
     - lane i's CDR
     - 50 MHz, +/-200 ppm
     - west edge, in lane i's band beside its data
   * - hclk
     - chip fabric
     - 50 MHz
     - south edge, x 1444.2, with the AHB-Lite pins
   * - scan_clk
     - tester, scan shift only
     - 25 MHz
     - south edge, x 397.2

The clocks may run with any phase and frequency relation within these
figures. The stream and AHB-Lite budgets count from the mean clock arrival at
the block's registers, not from the clock pin. The chip's clock tree must
therefore reach the block's clock pin earlier than the registers of the
block's neighbours by the block's insertion delay at the mean, which is the
source latency that the block expects. The hand-off constraints carry these
arrivals.

.. list-table:: Clock arrival at the registers, on the routed block
   :header-rows: 1
   :widths: 16 18 18 18 30

   * - Clock
     - ss_100C_1v60 (ns)
     - tt_025C_1v80 (ns)
     - ff_n40C_1v95 (ns)
     - Limit
   * - core_clk
     - 3.50 to 3.87
     - 1.92 to 2.13
     - 1.29 to 1.42
     - insertion at most 4.5 ns, skew 0.6 ns
   * - hclk
     - 1.39 to 1.53
     - 0.75 to 0.83
     - 0.50 to 0.56
     -
   * - scan_clk
     - 3.80 to 4.20
     - 2.09 to 2.31
     - 1.39 to 1.54
     -
   * - rx_clk[i]
     - at most 2.02
     - not measured
     - at most 0.74
     - insertion at most 3.5 ns, skew 0.5 ns

The core_clk, hclk and scan_clk figures are the early and late arrival at
the register nearest the mean, as ``make handoff`` reports them for each
corner in a session of its own, and the rx_clk figures the largest insertion
of ``make clock-report``, which does not time the typical corner. The lane
data is timed against rx_clk at the pin, so each CDR must launch data and
clock together, valid from 0 to 8 ns after the clock edge at the pin, and
needs no latency from the chip.

Clock insertion for the chip's clock budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core_clk tree is the tree builder's below a placed trunk. On the release
1.3 builds (commit d4bc093, the flow's extraction, which is sign-off's), the
latest register arrival from the core_clk pin is 4.269 ns at ss and 1.589 ns
at ff in xrc6, with 0.393 and 0.147 ns of skew, and 3.894 ns and 1.462 ns in
xrc, with 0.317 and 0.118 ns. The sign-off reads the mean arrival at xrc6's
registers as 4.015, 2.231 and 1.502 ns at ss, tt and ff. The port budgets
count from the mean, so the chip's clock budget takes the mean, and it must
allow for the tree moving by up to about 0.5 ns with a new placement of the
block (run record "Clock distribution").

Resets
------

core_rst_n, rx_rst_n[i] and hresetn are active low. Each domain may be reset
alone while the others run. The specification gives what each reset empties
and keeps. In short, a lane reset takes lane i out of the active set within 3
core cycles and aborts its window in progress, and the lane joins again at a
frame start after three markers. A core reset keeps the lanes' alignment and
the hclk side's CONTROL and IRQ_ENABLE, empties everything else in the core,
and the configuration is sent again when it ends. An hclk reset empties the
fail log and returns CONTROL and IRQ_ENABLE to their reset values, while the
lanes run on.

The chip must keep these rules:

- core_rst_n and rx_rst_n[i] may be asserted at any time and in any order,
  and each must stay low for at least 100 ns. Each is released inside the
  block through a two-flop synchronizer of its own domain.
- The chip must deliver both edges of core_rst_n and rx_rst_n[i] cleanly,
  without glitches, and bound its own reset tree up to the block's pins, as
  given in Reset pins in the timing views below.
- hresetn must be released synchronously to hclk, as AHB-Lite requires,
  within the AHB-Lite input budget, because the register port takes it
  directly. It may be asserted at any time. A transfer in the first two hclk
  cycles after it rises is held with wait states and then completes.
- hresetn may be released before or after core_rst_n. The configuration
  reaches the core once both are high, and the lanes then start.
- Each CDR must hold its rx_rst_n[i] low while rx_clk[i] is stopped or not
  yet at its frequency. The other lanes keep running. An active lane whose
  clock stops without a reset delivers no more slices, and the release of
  every lane then waits for it.
- In shift mode (test_mode 1) the reset pins reach the flops directly and
  must be held high while shifting.

Reset pins in the timing views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

core_rst_n and rx_rst_n[i] are not timed to a clock, since they may be
asserted at any time and are released through a synchronizer of their own
domain. The functional constraints give them no input delay and bound every
path from these pins into the block with
``set_max_delay 5.0 -ignore_clock_latency -from`` the pin. hresetn is
different: it is released in step with hclk and is timed as an AHB-Lite input,
so the views carry its checks.

The timing views carry no check on core_rst_n and rx_rst_n[i]. A Liberty view
gives each input's checks against a clock pin, and these pins have neither an
input delay nor a clocked path into the block, so their maximum delay from the
pin has nothing in the view to stand on. The read-back confirms that the block
has these checks and the views do not. The chip must therefore bound the resets
itself. The 5 ns inside the block count from its pins and come on top of the
chip's own delay to them. In the routed layouts the longest of these paths is
core_rst_n at ss_100C_1v60, with 0.88 ns left of the 5 ns in xrc and 0.30 ns
in xrc6.

Senders
-------

The block never stops its lanes or its senders. What it cannot judge it reports
as aborted, so the senders must keep the rules below for every window to pass
or fail.

Lane senders (the CDRs and the DUT channel behind them):

- Every lane sends frames of one marker and 16 data words, with the window
  numbers counting up by one modulo 256, and the same window number on every
  lane for the same 32 shifts.
- The lanes keep one frame rate. A lane whose line clock is fast inserts a
  skip word between two frames when it is one word ahead, and never more than
  one skip word between two frames. Several skip words before a closing
  marker delay it, and the window is aborted when its closing status comes
  later than the specification allows (Compare and verdict).
- The frame start of the latest lane may follow that of the earliest by at most
  12 words, skip words included.

X-list sender:

- Every window of every enabled lane needs one record, a header alone when the
  window has no X.
- Each record is sent whole, without beats of another record between its
  beats. Windows go in order, and within a window the lanes go in ascending
  order.
- The record of a window must have been accepted before the window before it
  starts, and no record may be sent more than 24 windows ahead of the window
  that the lanes are delivering. The ring of a lane that is held in reset or
  has lost its link drains the records of the windows that it misses, so
  xpos_tready does not stay low for it. This holds while every lane is down,
  from power-up, after a running set or across a core reset, for an outage
  of any length, and the new set's lanes are judged with their own records
  from its first window, for any lead that these rules allow.

Expected-signature sender:

- Every window of every enabled lane needs one expected word, accepted before
  the last slice of that window leaves the deskew buffer, and no more than 127
  windows ahead of it. The order between lanes and windows is free.

Both stream senders can pace themselves on the window numbers of the result
records, or on WINDOW. After a core reset the X-list rings and expected slots
are empty, and the senders go on with the windows after the one being
delivered. Windows whose records they do not send again are aborted.

Result receiver:

- res_tready may be held low for any time. The block keeps 8 records and
  counts the records that it then drops (DROPPED and STATUS[24]). Windows that
  fail are still kept in the fail log.

SRAMs
-----

The eight SRAM macros (six 256x32 and two 512x32 of the kit) have
typical-only timing models (1.80 V, 25 C). Sign-off at the slow and fast
corners uses them with a 10% derate, so every path into or out of an SRAM, the
block's slack at those corners and the timing views' arcs through them are
estimates. The read data follows the falling edge of the macro clock. Their
Liberty sets a 0.04 ns transition limit on address and mask pins that no
standard cell meets, and those pins are held to the block's 0.75 ns limit
instead. Their power is the estimate given above.

Scan
----

In shift mode (test_mode 1, scan_en 1) a clock multiplexer at each functional
clock root passes scan_clk, and the reset synchronizers pass their reset pins
straight through. The 16 chains run from scan_in[c] to scan_out[c], with 1,142
or 1,143 flops each (18,276 in all), stitched by location. Five lockup latches
sit where a chain passes from one clock tree to another. In func mode
(test_mode 0) the scan outputs are held low and scan_en must be low. The SRAM
contents are not kept across a shift, and the SRAMs are not tested by the
chains. The shift constraints time every port at 25 MHz against scan_clk with
10 ns outside on each side.

Timing views
------------

The Liberty views give each port's check and arc at one corner and one mode,
and were read back against the block's own timing with the hand-off netlist,
parasitics and constraints (run record "Hand-off views read back"). These
limits apply:

- The views and the parasitics exist for ss_100C_1v60, tt_025C_1v80 and
  ff_n40C_1v95. The layout takes the kit's maximum extraction rules for ss and
  its minimum rules for ff, and the hand-off extracts tt from the routed
  database with the nominal rules. The layout is repaired at ss and ff only,
  and its slack at tt is given below.
- Each view, and the block's reference timing that the read-back compares
  against, is made in a session with one corner loaded, because with several
  corners loaded a view can take another corner's clock delays. The inputs of
  a gate that carry one signal are timed one by one there, as sign-off times
  them. Timed as switching together, they made the view of haddr[2] in xrc6
  read its hold 0.137 ns tighter than the block.
- The views leave out the exceptions that use -through or -to, which are the
  Gray-bus and clock-crossing bounds inside the block. None of them changes a
  port's check, so no view is looser than the block for that reason.
- The views carry no check for core_rst_n and rx_rst_n[i] (see Reset pins in
  the timing views).
- A view holds a port's net as a pin capacitance, so a driver at the chip sees
  the whole net at once, and the hold tables are read between their slew
  points. A port whose pin drives a long wire to its first cell therefore
  reads looser in the view than in the block. In the views of release 1.7,
  across all ports and both modes, xrc6 reads from 0.009 ns tighter to
  0.008 ns looser than the block at ss, from 0.005 ns tighter to 0.003 ns
  looser at tt and within 0.003 ns at ff. xrc reads from 0.012 ns tighter to
  0.013 ns looser at ss, from 0.009 ns tighter to 0.009 ns looser at tt and
  within 0.007 ns at ff. The looser end is the hold of xpos_tdata[49] in xrc,
  whose pin drives 549 um of wire to its first cell, a slew buffer, over the
  read-back's 0.010 ns at ss.
- The clock-to-output arcs carry no OCV derate of their own, so the chip's
  timing run must derate them as it derates its own paths.
- The SRAM arcs rest on the typical-only models. The constraints derate them
  by 10% at every corner, tt included.

.. list-table:: Worst slack of the block at tt_025C_1v80, ns
   :header-rows: 1
   :widths: 25 25 25 25

   * - Block and mode
     - Setup
     - Hold
     - Read-back session
   * - xrc, func
     - +2.490
     - +0.230
     - +2.413, +0.227
   * - xrc, shift
     - +16.584
     - +0.230
     - +16.584, +0.217
   * - xrc6, func
     - +2.691
     - +0.249
     - +2.690, +0.249
   * - xrc6, shift
     - +16.426
     - +0.244
     - +16.424, +0.244

The setup and hold columns are the block's reference timing at tt, from the
flow's constraints on the routed block. The last column is the read-back's
session on the hand-off netlist, SPEF and constraints. Where it reads lower,
the worst path is an output, which the reference credits with the
clock path that the output's register shares with the register nearest the
mean arrival.

In func mode the timing session reports six inputs without an input delay:
core_rst_n and rx_rst_n[0] to [3], bounded as above, and scan_clk, which test
mode holds off. In shift mode the six are the functional clock pins, which the
multiplexers hold off. Unused AHB-Lite bits (haddr[1:0], hburst, hprot, hsize,
htrans[0] and the write-data bits of no register) reach no register and have
no check.

Release 1.7
-----------

Release 1.7 changes the RTL (specification, X-list records), and both
configurations are laid out anew. The port list, pin sides and pin order are
those of release 1.4, and the outlines follow the synthesized area (xrc
2252.2 x 1876.8 um, xrc6 2585.2 x 2154.2 um), so the pins' places, the
abstract, the netlists, the parasitics, the Liberty views and the clock figures
of the constraints all change against release 1.6, and the chip must take
every view again. The stream formats, registers and sender rules are
unchanged.

Lane count
----------

NUM_LANES is 4 because four lanes place nearest the specification's 86,000
cells (84,547 placed in the trial synthesis, 89,722 in the signed-off layout).
The chip's six-lane channel takes the derivative xrc6, built from the same RTL
with XRC_NUM_LANES=6 (specification, Six-lane derivative xrc6). It has the
same ports with N = 6, so the west edge carries 96 lane data bits, six rx_clk
and six rx_rst_n in six bands of 288.5 um, lane 0 south, and the other edges
carry the pins of xrc in the same order. Its outline is 2585.2 x 2154.2 um
(5.57 mm2), with the same 350 x 350 um keep-out in the south-west corner, the
same met5 straps every 180 um from the block origin, and ten SRAMs whose
typical views take 54 mW in the drop analysis. ``make CONFIG=xrc6 handoff``
builds its views as for xrc. The state of its sign-off is given in the
README; views of a layout that has not signed off are for floorplanning only.

Interrupt
---------

irq is an active-high level on hclk, registered in the block. It stays high
while the fail log is not empty or a sticky error bit is set, for the causes
that IRQ_ENABLE enables. Reading the fail log to empty and clearing the sticky
bits lowers it.
