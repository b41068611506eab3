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
