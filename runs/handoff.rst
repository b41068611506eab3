Hand-off views read back
========================

``make handoff`` wrote the views of the signed-off layout (built from commit
927154c) into ``build/handoff/``, and ``make handoff-check`` read them back
against the routed DEF and the block's own timing report. Both passed. The
whole chain to the finish stage took about 4 minutes on 8 threads, the views
about 2 minutes and the read-back about 4.

::

   files: 13 views, manifest read
   geometry: die 2242.500 x 1868.640 um, 380 signal pins, 2 supply pins in the DEF
        LEF: 14 obstructions on li1 met1 met2 met3 met4 nwell pwell, 0 over the keep-out
        sides: west 72, north 108, east 67, south 133, lanes 0 1 2 3 south to north
        pin order: 382 rows
        GDS: outline (0.0, 0.0, 2242.5, 1868.64), 0 pin shapes missing, SRAMs sky130_sram_1kbyte_1rw1r_32x256_8 x6, sky130_sram_2kbyte_1rw1r_32x512_8 x2
   netlists: instances by cell against the DEF
        xrc_physical.v: 251606 instances, 161876 of them fill, decap or tap cells
        xrc.v: 89730 instances, 0 of them fill, decap or tap cells
   handoff check: passed (files, geometry, netlists, timing)

Outlines and pins
-----------------

The LEF and GDS outlines equal the DEF's die, every signal pin of the DEF is in
the LEF on its side and layer and in the GDS, and the abstract has no
obstruction over the keep-out. ``make handoff-check-bad`` moves res_tvalid by
10 um in a copy of the LEF, and the check then fails on that pin, as it
should.

Constraints
-----------

Each hand-off SDC was read in a fresh timing session with only the hand-off
netlist, its SPEF and the kit's libraries. read_sdc printed nothing in any of
the twelve sessions of the check (block, view and block without the left-out
exceptions, for each mode and corner), so no object went unmatched. The
sessions gave the block's worst slack as follows:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Mode and corner
     - Setup, hand-off (ns)
     - Setup, flow (ns)
     - Hold, hand-off (ns)
     - Hold, flow (ns)
   * - func ss_100C_1v60
     - +0.688
     - +0.688
     - +0.434
     - +0.433
   * - func ff_n40C_1v95
     - +3.166
     - +3.222
     - +0.128
     - +0.150
   * - shift ss_100C_1v60
     - +14.407
     - +14.409
     - +0.479
     - +0.517
   * - shift ff_n40C_1v95
     - +17.306
     - +17.307
     - +0.129
     - +0.150

The flow's own report credits an output path with the clock path that its
register shares with the reference register of the mean arrival. A plain
output delay in the hand-off SDC cannot, so the hand-off may read lower by up
to the spread of early and late arrival at that register (0.368 ns in func at
ss, 0.136 ns at ff, 0.400 and 0.147 ns in shift), and the check allows that.
The differences, up to 0.056 ns in setup at ff and 0.038 ns in hold in shift at
ss, are within it. The hand-off's ff hold of +0.128 ns equals the sign-off
run's. check_setup warned in every session of six inputs without an input
delay. In func these are core_rst_n and rx_rst_n[0] to [3], which the block
bounds by a 5 ns maximum delay from the pin, and scan_clk, which test_mode
holds off. In shift they are core_clk, hclk and rx_clk[0] to [3], which the
clock multiplexers hold off. While the views were built, the timing session
warned that a mode with two scenes takes the first for commands that name
none. Every arrival that the SDCs carry was read with its scene named, so the
warning changes nothing.

Liberty views
-------------

Each view was timed with the same constraints in place of the block, and every
port's check compared with the block's. The check allows a view to be looser
by 0.010 ns, or tighter by 0.100 ns or 5% of the slack. One port of each
interface, view less block, setup (max) and hold (min) slack in ns:

.. list-table::
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - Interface
     - Port
     - func ss, max
     - func ss, min
     - func ff, max
     - func ff, min
   * - lanes
     - lane_data[0]
     - +0.0029
     - -0.0005
     - +0.0003
     - -0.0002
   * - X lists
     - xpos_tdata[0]
     - +0.0020
     - +0.0004
     - +0.0000
     - +0.0001
   * - expected
     - esig_tdata[0]
     - +0.0022
     - -0.0001
     - +0.0001
     - +0.0000
   * - results
     - res_tdata[0]
     - -0.0027
     - +0.0019
     - -0.0005
     - +0.0000
   * - AHB-Lite
     - haddr[2]
     - -0.0782
     - -0.0047
     - -0.0283
     - -0.0012
   * - AHB-Lite
     - hrdata[0]
     - -0.0057
     - +0.0038
     - -0.0011
     - +0.0008

Over all 609 port checks in func, the views read from 0.103 ns tighter to
0.006 ns looser than the block at ss, and from 0.036 ns tighter to 0.002 ns
looser at ff. In shift, over 666 checks, scan_in[0] and scan_out[0] are within
0.006 ns, and the range is 0.028 ns tighter to 0.006 ns looser at ss. The
tightest are haddr[4:5] at ss (+4.257 against +4.360 ns, 0.103 ns tighter),
which the check allows as 5% of the slack.

The view writer leaves out the exceptions with -through or -to and warns of it.
These are the Gray-bus bounds and the clock-crossing bounds inside the block.
The check timed the block once more without them, and no port's check changed,
so the views are not looser than the block for that reason. The reset pins
core_rst_n and rx_rst_n[0] to [3] are bounded only by a maximum delay from the
pin, which a view cannot carry, so their views have no check (the block has
+0.881 ns on core_rst_n at ss). The integration notes ask the chip to bound
them.

Not done
--------

No typical-corner SPEF or view was made, because the flow extracts only the
slow and fast corners. The SRAM arcs rest on the typical-only models. The
views were not loaded into a chip-level placement or timing run.

Six-lane derivative
-------------------

``make CONFIG=xrc6 signoff`` in the clean checkout of release 1.1 (commit
a6a334f) built the views of xrc6 with ``make CONFIG=xrc6 handoff`` into
``build/xrc6/handoff/`` and read them back with ``make CONFIG=xrc6
handoff-check`` against the same database. Files, geometry, pins, netlists and
the block's timing passed, and one port check failed:

::

   files: 13 views, manifest read
   geometry: die 2581.980 x 2151.520 um, 416 signal pins, 2 supply pins in the DEF
        LEF: 14 obstructions on li1 met1 met2 met3 met4 nwell pwell, 0 over the keep-out
        sides: west 108, north 108, east 67, south 133, lanes 0 1 2 3 4 5 south to north
        GDS: outline (0.0, 0.0, 2581.98, 2151.52), 0 pin shapes missing, SRAMs sky130_sram_1kbyte_1rw1r_32x256_8 x8, sky130_sram_2kbyte_1rw1r_32x512_8 x2
   netlists: instances by cell against the DEF
        xrc_physical.v: 364291 instances, 231075 of them fill, decap or tap cells
        xrc.v: 133216 instances, 0 of them fill, decap or tap cells
   timing: worst slack of the hand-off netlist, parasitics and constraints, against the flow's report
        func  ss_100C_1v60  setup +0.2984 hold +0.5068 ns (flow +0.298 +0.509, output credit up to 0.3791)
   FAIL func ss_100C_1v60 haddr[2] min: view +1.5788, block without the left-out exceptions +1.7162
        func  ss_100C_1v60  687 port checks compared, view - block from -0.1374 to +0.0054 ns
        func  ff_n40C_1v95  687 port checks compared, view - block from -0.0465 to +0.0027 ns
        shift ss_100C_1v60  742 port checks compared, view - block from -0.0295 to +0.0060 ns
        shift ff_n40C_1v95  742 port checks compared, view - block from -0.0090 to +0.0020 ns
   handoff check: 1 failed

The func view at ss reads haddr[2]'s hold 0.137 ns tighter than the block,
over the check's allowance of 0.100 ns or 5% of the slack (0.086 ns here). A
tighter view errs on the safe side for the chip, but the check holds views to
the block within that allowance, so the item stands in signoff/pending. Its
cause in the view writer's arcs for that input was not found. As for xrc, the
reset pins (core_rst_n and rx_rst_n[0] to [5]) have no check in the views,
and the chip must bound them. The xrc6 views were not loaded into a
chip-level run.

Typical-corner views and the hold of haddr[2]
---------------------------------------------

Release 1.1's read-back of xrc6 failed one item: its func view at ss read
haddr[2]'s hold 0.137 ns tighter than the block. The view session and the block
session were taken apart on that port. The view's hold check of haddr[2] against
hclk (0.799 ns at the session's slews) was 0.138 ns above what the block's own
path gives, with or without the port drivers, so the difference was already in
the timing of the session that wrote the view. In that session the worst path,
haddr[2] to ``u_ahb.write_control``, read +1.7052 ns against +1.8406 ns in the
read-back's timing session, both without port drivers. The whole difference lay
in one gate where two inputs carry haddr[2], whose rising output took 0.218 ns
in the block and 0.113 ns in the writer's session, from the same input slew
(0.185 ns) and load::

   block         0.0032    0.1718    0.2180    4.1058 ^ u_ahb._432_/Y (sky130_fd_sc_hd__o22ai_1)
   view writer   0.0032    0.0981    0.1132    3.9996 ^ u_ahb._432_/Y (sky130_fd_sc_hd__o22ai_1)

The place-and-route tool times the inputs of a gate that carry one signal as
switching together, and so shortens the early arc where the address fans out
and meets again (the tool notes keep its delay calculation of that gate).
Sign-off's timer and the chip's take such inputs one by one. With that option
turned off in the writer's session, the same path read +1.8406 ns, equal to
the block. With it off, xrc's haddr[4:5], which read 0.103 ns tighter at ss
before, are within 0.007 ns of the block too.

The hand-off now takes that option off in every timing session of its own,
through a hook of the tool notes. It also makes the reference that the
read-back compares against, and the clock arrivals that its constraints carry,
in one session for each corner, from the flow's constraints on the routed
block, as sign-off reads them. Before, both came from one session with both
corners loaded, in which the sign-off procedure picked the register nearest the
mean arrival at the first corner loaded, the slow one, for both corners. With one corner loaded it
picks its own register at each corner, and the arrivals move by up to 0.005 ns
(hclk at ss in xrc6: 2.5093 and 2.7735 ns, against 2.5112 and 2.7756). The
references of ss and ff equal the finish stage's report to the last of its
three decimals in both configurations.

The same corner session extracts the typical corner tt_025C_1v80 from the
routed database with the kit's nominal rules, and the hand-off writes its
SPEF, its arrivals, its reference timing and a Liberty view in each mode. The
layout stages are unchanged and keep their stamps. Extracted again in the same
way from the finish database, xrc6's ss SPEF differs from the finish stage's
only by the rounding of 1,225 of its 8.2 million lines and the numbering of a
few internal nodes. Its tt SPEF gives the 133,607 nets 1,436 pF in all, between
the 1,263 pF of the ff file (minimum rules) and the 1,608 pF of the ss file
(maximum rules).

Runs
~~~~

Every figure below is from a 4-thread run (the project pins 8 threads). The
databases are the finish stages of main at 9e2b75b for both configurations,
copied from a finished build. The hand-off and the read-back are those of the
branch at a0880b7: ``make CONFIG=xrc6 handoff``, ``make CONFIG=xrc6
handoff-check``, ``make handoff``, ``make handoff-check`` and ``make
handoff-check-bad``. Each was given ``-o`` with the finish database, because
the stamps of the copied build hold the folder of the checkout that made it
and its thread count, so the layout stages would otherwise have run again.
main's hand-off code (9e2b75b) was also run once more on the xrc6 database, at
4 threads, and gave release 1.1's failure again with the same figures. One
xrc6 read-back took 21 minutes and one of xrc 12 minutes, at two sessions of
two threads on a shared machine.

.. list-table:: xrc6, view less block over every port check, ns
   :header-rows: 1
   :widths: 28 24 24 24

   * - Mode and corner
     - 9e2b75b
     - a0880b7
     - items over the allowance
   * - func ss_100C_1v60
     - -0.1374 to +0.0054
     - -0.0138 to +0.0147
     - xpos_tdata[63] min
   * - func tt_025C_1v80
     - no view
     - -0.0076 to +0.0075
     - none
   * - func ff_n40C_1v95
     - -0.0465 to +0.0027
     - -0.0039 to +0.0039
     - none
   * - shift ss_100C_1v60
     - -0.0295 to +0.0060
     - -0.0119 to +0.0127
     - xpos_tdata[63] min
   * - shift tt_025C_1v80
     - no view
     - -0.0067 to +0.0064
     - none
   * - shift ff_n40C_1v95
     - -0.0090 to +0.0020
     - -0.0033 to +0.0032
     - none

haddr[2]'s hold in the func view at ss is now +1.7122 ns against the block's
+1.7143 ns (-0.0021), and was +1.5788 against +1.7162.

.. list-table:: xrc, view less block over every port check, ns
   :header-rows: 1
   :widths: 28 24 24 24

   * - Mode and corner
     - release 1.0 record
     - a0880b7
     - items over the allowance
   * - func ss_100C_1v60
     - -0.103 to +0.006
     - -0.0070 to +0.0057
     - none
   * - func tt_025C_1v80
     - no view
     - -0.0049 to +0.0028
     - none
   * - func ff_n40C_1v95
     - -0.036 to +0.002
     - -0.0024 to +0.0020
     - none
   * - shift ss_100C_1v60
     - -0.028 to +0.006
     - -0.0105 to +0.0061
     - none
   * - shift tt_025C_1v80
     - no view
     - -0.0050 to +0.0024
     - none
   * - shift ff_n40C_1v95
     - not recorded
     - -0.0031 to +0.0015
     - none

xrc's read-back passed every item (``handoff check: passed (files, geometry,
netlists, timing)``). haddr[4:5], which read 0.103 ns tighter at ss before, are
now within the range above. ``make handoff-check-bad`` failed on the moved pin
as it must (``FAIL LEF pin res_tvalid at [('met3', 2241.7, 475.99, 2242.5,
476.29)], DEF at [('met3', 2241.7, 465.99, 2242.5, 466.29)]``).

The block's worst slack in the read-back's sessions against the new
references, setup and hold in ns:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Mode and corner
     - xrc, read-back and reference
     - xrc6, read-back and reference
     - output credit, xrc and xrc6
   * - func ss_100C_1v60
     - +0.6884 +0.4341, +0.688 +0.433
     - +0.2984 +0.5068, +0.298 +0.509
     - 0.368, 0.379
   * - func tt_025C_1v80
     - +2.6107 +0.2293, +2.614 +0.278
     - +2.3984 +0.2513, +2.399 +0.252
     - 0.203, 0.209
   * - func ff_n40C_1v95
     - +3.1653 +0.1279, +3.222 +0.150
     - +3.1103 +0.1502, +3.110 +0.150
     - 0.136, 0.141
   * - shift ss_100C_1v60
     - +14.4072 +0.4785, +14.409 +0.517
     - +13.9437 +0.5281, +13.946 +0.529
     - 0.400, 0.416
   * - shift tt_025C_1v80
     - +16.4474 +0.2260, +16.449 +0.265
     - +16.1208 +0.2529, +16.121 +0.255
     - 0.220, 0.229
   * - shift ff_n40C_1v95
     - +17.3056 +0.1290, +17.307 +0.150
     - +17.1055 +0.1502, +17.105 +0.150
     - 0.147, 0.154

In xrc the read-back reads hold 0.022 to 0.049 ns below the reference at tt and
ff. Its worst hold there is an output (res_tdata[44], +0.2293 ns in func at tt),
whose register shares its clock path with the reference register, which the
reference credits and a plain output delay can't. The reference's own worst at
tt is a removal check into the core reset synchronizer of the configuration
handshake, which the read-back's session reads the same (+0.2785 ns). The check
allows that credit, up to the spread of the reference register's arrivals.

What still fails
~~~~~~~~~~~~~~~~

xrc6's read-back fails two items that the switching-together timing had hidden:
the hold of xpos_tdata[63] at ss reads looser through the view than on the
block, by 0.0147 ns in func (+1.5819 against +1.5672) and 0.0127 ns in shift,
over the 0.010 ns that the check allows on the loose side::

   FAIL func ss_100C_1v60 xpos_tdata[63] min: view +1.5819, block without the left-out exceptions +1.5672
   FAIL shift ss_100C_1v60 xpos_tdata[63] min: view +1.5299, block without the left-out exceptions +1.5172

With the port drivers taken off, the writer's session and the read-back's
block session agree on this path within 0.0005 ns (+1.3261 against +1.3256),
so the timers agree and the difference lies in the view itself. The port's net
runs 0.058 pF to a buffer (``load_slew26310``) far from the pin. The view holds
that net as a pin capacitance, so the driver of the read-back (the
specification's buf_4) sees the whole capacitance at once and gives a slower
edge there than into the wire, and the view's hold tables are read between
their slew points of 0.224 and 0.630 ns. The view is 0.015 ns optimistic on
this port's hold at ss, where it has 1.57 ns, and within 0.004 ns at ff, where
hold is closed. The item stands in signoff/pending. A buffer at the pin would
shorten the net, but that is a change to the layout, which was not made.

Not run: a whole sign-off, and a chip-level run with the views. The tt views
were read back only against the hand-off's own tt reference, since the flow
times no tt corner; the sign-off's tt figures were not compared with them.

Release 1.4
-----------

The views of release 1.4 are built from the engineering change's layouts
(``build/change``). In xrc6 every item passes, in both modes at ss, tt and
ff, and the views read from 0.008 ns tighter to 0.009 ns looser than the block
at ss, within 0.005 ns at tt and 0.003 ns at ff (2 items failed in release
1.3, up to 0.016 ns). Spares now take xpos_tlast, xpos_tdata[59] and [60] 87
to 171 um from their pins. In xrc the five X-list port nets routed on met3 and
met4 bring the read-back from 18 items to 2, the hold of xpos_tdata[59] and
[63] in func at ss, 0.0100 and 0.0108 ns looser than the block
(``make handoff-check`` on the release 1.4 checkout of e37a14b). The run
record "Engineering change of release 1.4" gives the attempts and the fix for
the next base-layer build.

Release 1.5
-----------

Release 1.5 is a new base-layer build, and its views come from the finish
stage again. In xrc6 every item passes, and the views read from 0.007 ns
tighter to 0.005 ns looser than the block at ss in func (0.009 and 0.007 ns in
shift), within 0.005 ns at tt and 0.003 ns at ff. In xrc 4 items fail. The pin
of xpos_tdata[32] drives 539 um of wire to a slew buffer that repair placed
inland, and the view reads its hold 0.020 ns looser than the block at ss in
func, 0.019 ns in shift and 0.010 ns at tt. The hand-off netlist's func setup
at ss reads +0.0748 ns against the block's report of +0.073 ns, 0.0018 ns
above it where the check allows 0.0015 ns (``make handoff-check`` on the
release checkout of 6e4bdbc). The ports beyond 200 um are xpos_tdata[32] and
hclk in xrc and hclk in xrc6 (``make port-reach``).
