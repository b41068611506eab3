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
back").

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
   * - ``xrc_ss_100C_1v60.spef``, ``xrc_ff_n40C_1v95.spef``
     - extracted parasitics
   * - ``xrc_func_ss_100C_1v60.lib`` and the three others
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

The die is 2242.5 x 1868.6 um (4.19 mm2), 1.2 to 1, with its origin at the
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
its cells, and the chip grid has 2.0% (36 mV) up to those pins. The sign-off
run gives 0.249% (4.49 mV) on VDD and 0.243% on VSS, with every strap fed.
The block takes 179.2 mW in the testbench's workload, 76.3 mW of it in the
SRAMs as their typical-only views give it. The drop analysis takes the SRAMs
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
   :widths: 20 20 20 40

   * - Clock
     - ss_100C_1v60 (ns)
     - ff_n40C_1v95 (ns)
     - Limit
   * - core_clk
     - 3.50 to 3.86
     - 1.29 to 1.42
     - insertion at most 4.5 ns, skew 0.6 ns
   * - hclk
     - 1.39 to 1.53
     - 0.50 to 0.56
     -
   * - scan_clk
     - 3.80 to 4.20
     - 1.39 to 1.54
     -
   * - rx_clk[i]
     - at most 2.02
     - at most 0.74
     - insertion at most 3.5 ns, skew 0.5 ns

The core_clk, hclk and scan_clk figures are the early and late arrival at
the register nearest the mean, as ``make handoff`` reports them, and the
rx_clk figures the largest insertion of ``make clock-report``. The lane data is timed against rx_clk at the
pin, so each CDR must launch data and clock together, valid from 0 to 8 ns
after the clock edge at the pin, and needs no latency from the chip.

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
- The block bounds the path from core_rst_n and rx_rst_n[i] to their
  synchronizers with a 5 ns maximum delay from the pin. The timing views
  cannot carry a bound from a pin alone, so the chip must deliver both edges
  of these resets cleanly, without glitches, and time their own tree.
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
  marker abort the window.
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
  xpos_tready does not stay low for it.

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

- The views and the parasitics exist for ss_100C_1v60 and ff_n40C_1v95 only.
  The flow extracts no typical corner, so there is no tt view.
- The views leave out the exceptions that use -through or -to, which are the
  Gray-bus and clock-crossing bounds inside the block. None of them changes a
  port's check, so no view is looser than the block for that reason.
- The views carry no check for core_rst_n and rx_rst_n[i], which the block
  bounds only by a maximum delay from the pin. The chip must bound them.
- Across all ports a view reads from 0.103 ns tighter to 0.006 ns looser than
  the block (func, ss). The tighter ports are the AHB-Lite address and
  controls and a few hold checks.
- The clock-to-output arcs carry no OCV derate of their own, so the chip's
  timing run must derate them as it derates its own paths.
- The SRAM arcs rest on the typical-only models.

In func mode the timing session reports six inputs without an input delay:
core_rst_n and rx_rst_n[0] to [3], bounded as above, and scan_clk, which test
mode holds off. In shift mode the six are the functional clock pins, which the
multiplexers hold off. Unused AHB-Lite bits (haddr[1:0], hburst, hprot, hsize,
htrans[0] and the write-data bits of no register) reach no register and have
no check.

Lane count
----------

NUM_LANES is 4 because four lanes place nearest the specification's 86,000
cells (84,547 placed in the trial synthesis, 89,722 in the signed-off layout).
The chip's six-lane channel takes the derivative xrc6, built from the same RTL
with XRC_NUM_LANES=6 (specification, Six-lane derivative xrc6). It has the
same ports with N = 6, so the west edge carries 96 lane data bits, six rx_clk
and six rx_rst_n in six bands of 288.5 um, lane 0 south, and the other edges
carry the pins of xrc in the same order. Its outline is 2578.8 x 2148.8 um
(5.54 mm2), with the same 350 x 350 um keep-out in the south-west corner, the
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
