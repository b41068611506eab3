Reset trees
===========

Every core_clk domain leaves reset through its own synchronizer, whose scan
multiplexer drives the domain's reset net (see the specification, "Resets").
The core reset synchronizer sits next to the core_rst_n pin and releases the
shared and lane synchronizers. In scan the pin reaches every synchronizer's
multiplexer directly, so the pin's 5 ns bound in the constraints ends at the
core synchronizer's flops and at the bypass input of every multiplexer. It does
not pass the synchronizers' asynchronous pins, since timing does not propagate
through a clear arc.

Until commit 34a3283 the reset nets were left to placement's repair of long
nets, which strung each fan-out into chains of slew buffers behind a
synchronizer that global placement had put far from most of its registers.
The east synchronizer of xrc6 stood 2.5 mm from the centroid of its 1,371
registers, and its worst recovery path ran through 29 cells:

::

    Startpoint: u_east_reset_sync.stage2$_DFF_PP0_
    Endpoint: u_expected_store.beat_dest[2]$_DFF_PP0_
         1    0.071    0.143    0.288    5.086 ^ load_slew40522/X (sky130_fd_sc_hd__buf_12)
         1    0.052    0.072    0.283    5.702 v load_slew36458/X (sky130_fd_sc_hd__buf_12)
        12    0.148    0.245    0.317    9.045 ^ load_slew40552/X (sky130_fd_sc_hd__buf_16)
         4    0.057    0.119    0.258   12.513 ^ load_slew40571/X (sky130_fd_sc_hd__buf_12)
                                         1.284   slack (MET)

The core_rst_n net took the same form, 19 buffers deep, and its bound to lane
5's tile multiplexer was the worst path of xrc6's layout (+0.301 ns at route).

Fix
---

After the second global placement, ``flow/reset_tree.tcl`` (sourced in
``flow/place.tcl`` between the removal of the guides and the repair) builds
each of these nets again:

- every lane and shared synchronizer moves with its scan multiplexer to the
  centroid of its registers, kept inside the guide that it was placed in;
- the core reset synchronizer stays where placement put it, next to the pin;
- the buffers and inverters on each synchronizer's net are removed, and the
  loads hang from one buffer at the driver and a tree of buffers at the
  centroids of groups of at most 20, found by bisecting the loads along the
  wider side. Loads that took the inverted reset hang from an inverter at the
  driver;
- the first stage of a synchronizer in another domain takes the reset from a
  buffer of its own at the driver, and so does every load of the core_rst_n
  and rx_rst_n pins;
- one repair sizes the tree buffers and splits the long wires, and the nets of
  the trees are then dont_touch, so that later repairs leave them alone.

The clock tree stage splits off deep chains into synchronizer first stages
(``flow/cts.tcl``). It now passes over dont_touch roots, which gave 0 splits
in xrc6 (4 before) with the first stages fed from their own buffers.

The first version (commit dd7cffd) built the core_rst_n net as a tree as
well. Repair routed it through the synchronizers one after another, and in xrc
the branch to the center synchronizer's multiplexer, which had moved 1.3 mm from
the pin to its loads, missed the pin's bound after the clock tree:

::

    Startpoint: core_rst_n (input port)
    Endpoint: _2959_/A0 (internal path endpoint)
         4    0.053    0.072    0.266    0.322 v core_rst_n_tree_1/X (sky130_fd_sc_hd__buf_12)
         1    0.005    0.036    0.202    5.571 v load_slew19303/X (sky130_fd_sc_hd__buf_6)
                                        -0.571   slack (VIOLATED)

Commit 8751995 gives every load of a reset pin a buffer of its own at the pin,
so that each branch takes its own route.

Settings are in ``flow/settings.tcl`` under "reset trees", and
``scripts/reset_report.tcl`` writes the figures below for any stage.

Figures
-------

The "before" figures are from the build of commit 9e2b75b, made at 8 threads.
The "after" figures are from 4-thread builds (``make PNR_THREADS=4 finish``
and the same with ``CONFIG=xrc6``), so part of every difference comes from the
thread count. xrc was built at commit 8751995. The xrc6 figures are from
commit dd7cffd, whose core_rst_n and rx_rst_n nets were still trees; its
``flow/place.tcl`` differs from the committed one only in the comment above the
repair. Recovery is at ss_100C_1v60 and removal at ff_n40C_1v95, both on the
flow's extracted parasitics of the finish stage. "Clock to pin" is the worst
recovery path's delay from the synchronizer's clock pin to the register's reset
pin.

.. list-table:: xrc6 at finish
   :header-rows: 1

   * - Driver
     - Depth
     - Cells
     - Distance to centroid (um)
     - Recovery (ns)
     - Removal (ns)
     - Clock to pin (ns)
   * - u_east_reset_sync
     - 29, 15
     - 166, 177
     - 2500, 19
     - +1.272, +2.737
     - +0.998, +0.588
     - 8.006, 6.360
   * - u_center_reset_sync
     - 26, 17
     - 53, 52
     - 1317, 1200
     - +1.571, +2.059
     - +0.565, +0.818
     - 7.795, 7.096
   * - u_core_reset_sync
     - 19, 15
     - 37, 30
     - 840, 1215
     - +3.031, +1.908
     - +0.192, +0.552
     - 6.214, 7.269
   * - worst tile (lane 3, then lane 1)
     - 18, 12
     - 179, 229
     - 639, 6
     - +1.773, +3.575
     - +0.206, +0.343
     - 7.404, 5.511
   * - worst read side (lane 0, then lane 3)
     - 5, 2
     - 10, 7
     - 104, 3
     - +6.657, +7.870
     - +0.173, +0.244
     - 2.616, 1.274
   * - worst rx side (lane 3, then lane 1)
     - 8, 5
     - 32, 38
     - 130, 4
     - +14.730, +15.708
     - +0.152, +0.255
     - 4.103, 3.162

Each cell gives the figure before and after. The rows "worst" take the worst
recovery of their kind and the worst removal separately.

.. list-table:: core_rst_n bound and slack of the whole layout, xrc6
   :header-rows: 1

   * - Stage
     - core_rst_n arrival (ns)
     - core_rst_n slack (ns)
     - Setup WNS func ss (ns)
     - Hold WNS ff (ns)
   * - cts
     - 4.381, 4.402
     - +0.619, +0.598
     - +0.457, +0.813
     - +0.149, +0.150
   * - route
     - 4.699, 4.265
     - +0.301, +0.735
     - +0.298, +0.550
     - +0.127, +0.135
   * - finish
     - 4.699, 4.268
     - +0.301, +0.732
     - +0.298, +0.401
     - +0.150, +0.151

.. list-table:: xrc at finish
   :header-rows: 1

   * - Driver
     - Recovery (ns)
     - Removal (ns)
     - Clock to pin (ns)
   * - u_east_reset_sync
     - +1.765, +3.684
     - +0.165, +0.728
     - 7.405, 5.435
   * - u_center_reset_sync
     - +2.578, +4.980
     - +0.168, +0.332
     - 6.578, 4.223
   * - u_core_reset_sync
     - +2.429, +1.909
     - +0.189, +0.398
     - 6.753, 7.056
   * - worst tile (lane 0, then lane 2)
     - +1.771, +1.724
     - +0.238, +0.445
     - 7.258, 7.399
   * - worst read side
     - +5.284, +7.936
     - +0.279, +0.160
     - 3.807, 1.276
   * - worst rx side
     - +14.798, +15.829
     - +0.195, +0.273
     - 4.116, 3.124

.. list-table:: core_rst_n bound and slack of the whole layout, xrc
   :header-rows: 1

   * - Stage
     - core_rst_n arrival (ns)
     - core_rst_n slack (ns)
     - Setup WNS func ss (ns)
     - Hold WNS ff (ns)
   * - cts
     - 3.956, 4.152
     - +1.044, +0.848
     - +0.982, +0.934
     - +0.150, +0.150
   * - route
     - 4.123, 3.980
     - +0.877, +1.020
     - +0.758, +0.475
     - +0.125, +0.133
   * - finish
     - 4.120, 3.990
     - +0.880, +1.010
     - +0.688, +0.034
     - +0.150, +0.150

xrc's worst setup path after the change is not a reset path. It is lane 0's
elastic buffer entry into the read side (``gen_entry[0].word[9]`` to
``entry_payload[9]``, a bounded crossing), +0.475 ns at route and +0.034 ns at
finish, against +0.758 and +0.688 ns before. Whether the moved read
synchronizer, which now stands among that lane's read-side registers, or the
thread count caused this was not found out.

xrc6 was built again at commit 8751995 (4 threads). Its core_rst_n bound is
+0.751 ns at route (arrival 4.249 ns), east recovery +3.145 ns (5.996 ns from
the clock pin) and the core synchronizer's +1.897 ns. Its whole-layout setup
slack fell, though, to -0.153 ns at route on lane 3's X-list SRAM input
(``u_sequencer.read_q[8]`` to ``u_ring.u_macro``), not a reset path, and
+0.045 ns at finish after the ECO, against +0.298 ns before. Hold at ff is
+0.131 ns at route and +0.150 ns at finish. The cause of the setup drop was not
found out, and the reset report of this build's finish stage was not made.

Checks
------

On the xrc6 build of dd7cffd, ``make CONFIG=xrc6 scan-flush`` passed (16
chains, 26,930 flops) and ``make CONFIG=xrc6 xprop`` passed. ``signoff run
signoff/xrc6.toml --only slack,crossings`` passed the crossing check (8 of 8
items, on the netlist exported from the finished layout), and its slack check
did not run to an end: one of its timing tools was stopped by the machine's
memory limit while other jobs ran (exit -9), so sign-off slack is not known.

Weaknesses
----------

- The core synchronizer's own recovery slack fell from +3.0 to +1.9 ns in
  xrc6, since the lane and shared synchronizers now stand at their loads,
  farther from it.
- The trees take more wire than the chains did (lane 0's tile net 24.6 mm of
  route against 19.8 mm, core_rst_n 7.3 mm against 3.8 mm) and a few more
  buffers, most of them small ones added by the repair on leaf nets.
- Repair still splits the long upper wires with buf_2 to buf_6 cells at about
  0.45 ns a stage. The core_rst_n net is 16 cells deep at the far
  multiplexers. Repeaters of fixed size and spacing, as on the core_clk trunk,
  would shorten these paths.
- Removal into the trees can't be repaired after placement, since their nets
  are dont_touch. The least removal slack of a core reset tree is +0.160 ns at
  ff (xrc, lane 1's read side, +0.452 ns before).
- In xrc6 the center synchronizer barely moved, because its loads lie outside
  its guide.
- Lane 2's tile tree in xrc lost recovery slack (+2.293 to +1.724 ns).

Not done
--------

- The xrc6 tables above are from dd7cffd. At 8751995 only the route-stage
  reset report and the flow's slack summaries were read.
- The setup drops that 8751995 gave away from the reset paths (xrc's lane 0
  crossing to +0.034 ns and xrc6's lane 3 SRAM input to +0.045 ns at finish)
  are not explained, so the change must not go to a release until they are.
- scan-flush and xprop were run on the xrc6 build of dd7cffd only.
- Sign-off slack was not run to an end on either configuration, and scan-flush,
  xprop and the crossing check were not run on xrc or on 8751995.
- The specification still describes the core reset synchronizer's guide and not
  the trees.
