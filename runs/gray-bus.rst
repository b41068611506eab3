Gray pointer bus spread
=======================

The Gray-bus report of release 1.1 gave xrc6's fail-log write pointer a
bit-to-bit spread of 0.932 ns at ss, against the specification's bound of
1.0 ns, where every bus of xrc stayed at or under 0.637 ns. The aim of this
change is a spread of at most 0.8 ns at ss on every Gray bus of both
configurations, without loss of setup or hold slack.

The figures named "release" come from the build of commit 9e2b75b (release 1.1
plus records) at the project's 8 threads. Those named "clusters" come from the
build of commit 24c3873, and those named "baseline" from a build of 9e2b75b,
both with ``make PNR_THREADS=4`` (4 threads), so the two can be compared with
each other but differ slightly from the release build.

Where the bits stood
--------------------

In the release build the fail log's writer and reader both lie in the
south-east corner, by the fail-log SRAMs and the AHB-Lite slave. The nine
write_gray registers of ``u_fail_log.u_writer`` were spread over 86 x 57 um
(x 1951 to 2037 um, y 5 to 63 um), and the first stages of
``u_fail_log.u_reader.u_write_pointer_sync`` over 56 x 46 um west of them.
Their core_clk arrivals differed by only 0.04 ns. The routed nets from launch
to first stage were 30 to 180 um long and used met1 and met2 (bits 0, 2, 3
and 4), met1 to met3 (bits 1, 5, 7 and 8) and met1 to met4 (bit 6), which
accounts for a few tens of picoseconds of the spread.

The rest of the spread lies in cells that hold repair had put on each bit:

.. list-table:: Fail-log write pointer of xrc6, release build, ss
   :header-rows: 1

   * - Bit
     - Delay cells
     - Launch to first stage (ns)
   * - 0, 2, 4, 5, 7
     - dlygate4sd3_1 and a dlygate4sd1_1 or sd2_1
     - 2.51 to 2.69
   * - 1, 3
     - two clkdlybuf4s50_1
     - 2.37
   * - 6, 8
     - one clkdlybuf4s50_1
     - 1.75 and 1.76

The same cells were present in the database of the clock-tree stage, where
the bus already read 0.936 ns, so they come from the hold repair of that stage
and not from the ECO.

Cause
-----

In shift mode every register runs on scan_clk. The launching registers take
it through the core_clk multiplexer, the trunk and the core tree, the first
stages through the hclk multiplexer, five scan-clock stages and the hclk tree,
so the first stages are clocked about 0.2 ns later at ff. The hold check of a
scan flop's D pin has no condition on its scan enable in the library, so this
pair is timed for hold in shift mode although the first stage then takes its
scan input, and the flow repairs it to its 0.15 ns margin at ff:

::

    Startpoint: u_fail_log.u_writer.write_gray[6]$_DFF_PP0_
                (rising edge-triggered flip-flop clocked by scan_clk)
    Endpoint: u_fail_log.u_reader.u_write_pointer_sync.stage1[6]$_DFF_PP0_
              (rising edge-triggered flip-flop clocked by scan_clk)
    Corner: ff_n40C_1v95
       1.47    1.47   clock network delay (propagated)
       0.26    1.73 ^ u_fail_log.u_writer.write_gray[6]$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_1)
       0.32    2.06 ^ hold40937/X (sky130_fd_sc_hd__clkdlybuf4s50_1)
       1.68    1.68   clock network delay (propagated)
               0.38   slack (MET)

Each bit was repaired on its own. The bits stood at different distances from
their first stages, so they started with different hold slack, and the bits
with the longest wires (6 and 8) needed least. dlygate4sd3_1 and
clkdlybuf4s50_1 both add about 0.32 to 0.36 ns at ff, but about 1.2 and
0.8 ns at ss, so cells that are alike at the fast corner part by 0.4 ns per
cell at the slow corner. Two cells on seven bits and one on two gave the
0.93 ns. The lane buses of xrc and xrc6 show the same mechanism on a smaller
scale: their spreads of 0.3 to 0.64 ns come from bits with a dlygate4sd3_1
beside bits with a clkdlybuf4s50_1.

Fix
---

``flow/place.tcl`` closes up every Gray bus after the timing-driven global
placement, in a block of its own. The setting ``gray_bus_synchronisers``
names the synchronizers by pattern (``*u_write_pointer_sync`` and
``*u_read_pointer_sync``), and the block finds each bus from the first stages
of those synchronizers and its launching registers as the drivers of their D
pins. It stops on a first stage that is not driven by a register or on a
pattern that matches nothing. The launching registers of a bus are set side by
side in a block of about three by three at their mean position, in bit order,
and the first stages likewise, after which repair and detailed placement
legalize them. The order of the scan chains, which the first global placement
fixed, is kept.

After placement the origins of the xrc6 fail-log write pointer's launching
registers lie within 30 x 14 um and those of its first stages within
32 x 11 um, about 55 um to the west, and after the tree the launching
registers of every bus get their clock within 0.022 ns of each other. At
placement, with ideal clocks, the xrc6 buses read at most 0.091 ns in the
clusters build and at most 0.184 ns (the fail-log write pointer) in the
release build. The hold cells appear at the clock-tree stage, where the xrc6
fail-log write pointer read 0.289 ns against 0.936 ns in the release build.

Results
-------

Spread at ss on extracted parasitics of the finish stage (``make gray-bus``),
in ns, with the launch-to-first-stage delay of the clusters build. Every bus
passes in every build, at both corners. The worst spread at ff is 0.125 ns in
xrc6 and 0.072 ns in xrc.

.. list-table:: xrc6, spread at ss (ns)
   :header-rows: 1

   * - Bus
     - release
     - clusters
     - delay, clusters
   * - ``gen_lane[0].u_elastic_read.u_write_pointer_sync``
     - 0.103
     - 0.081
     - 1.685
   * - ``gen_lane[0].u_rx_front.u_buffer.u_read_pointer_sync``
     - 0.020
     - 0.068
     - 1.161
   * - ``gen_lane[1].u_elastic_read.u_write_pointer_sync``
     - 0.513
     - 0.518
     - 2.104
   * - ``gen_lane[1].u_rx_front.u_buffer.u_read_pointer_sync``
     - 0.021
     - 0.038
     - 0.971
   * - ``gen_lane[2].u_elastic_read.u_write_pointer_sync``
     - 0.049
     - 0.106
     - 1.776
   * - ``gen_lane[2].u_rx_front.u_buffer.u_read_pointer_sync``
     - 0.040
     - 0.041
     - 0.850
   * - ``gen_lane[3].u_elastic_read.u_write_pointer_sync``
     - 0.054
     - 0.474
     - 2.206
   * - ``gen_lane[3].u_rx_front.u_buffer.u_read_pointer_sync``
     - 0.020
     - 0.133
     - 1.162
   * - ``gen_lane[4].u_elastic_read.u_write_pointer_sync``
     - 0.058
     - 0.490
     - 2.195
   * - ``gen_lane[4].u_rx_front.u_buffer.u_read_pointer_sync``
     - 0.033
     - 0.057
     - 1.002
   * - ``gen_lane[5].u_elastic_read.u_write_pointer_sync``
     - 0.106
     - 0.451
     - 2.057
   * - ``gen_lane[5].u_rx_front.u_buffer.u_read_pointer_sync``
     - 0.132
     - 0.063
     - 1.431
   * - ``u_fail_log.u_reader.u_write_pointer_sync``
     - 0.932
     - 0.293
     - 1.474
   * - ``u_fail_log.u_writer.u_read_pointer_sync``
     - 0.646
     - 0.547
     - 2.161

.. list-table:: xrc, spread at ss (ns)
   :header-rows: 1

   * - Bus
     - release
     - clusters
     - delay, clusters
   * - ``gen_lane[0].u_elastic_read.u_write_pointer_sync``
     - 0.552
     - 0.151
     - 2.568
   * - ``gen_lane[0].u_rx_front.u_buffer.u_read_pointer_sync``
     - 0.011
     - 0.020
     - 0.752
   * - ``gen_lane[1].u_elastic_read.u_write_pointer_sync``
     - 0.637
     - 0.174
     - 2.213
   * - ``gen_lane[1].u_rx_front.u_buffer.u_read_pointer_sync``
     - 0.208
     - 0.220
     - 1.051
   * - ``gen_lane[2].u_elastic_read.u_write_pointer_sync``
     - 0.364
     - 0.080
     - 2.132
   * - ``gen_lane[2].u_rx_front.u_buffer.u_read_pointer_sync``
     - 0.088
     - 0.182
     - 0.964
   * - ``gen_lane[3].u_elastic_read.u_write_pointer_sync``
     - 0.361
     - 0.181
     - 2.299
   * - ``gen_lane[3].u_rx_front.u_buffer.u_read_pointer_sync``
     - 0.022
     - 0.096
     - 1.056
   * - ``u_fail_log.u_reader.u_write_pointer_sync``
     - 0.259
     - 0.230
     - 1.077
   * - ``u_fail_log.u_writer.u_read_pointer_sync``
     - 0.171
     - 0.179
     - 2.290

Worst slack from the flow's own reports (``timing.rpt`` of each stage), in
ns. Placement is setup at ss with ideal clocks. The later stages give setup
at ss and hold at ff, the worst of the func and shift modes.

.. list-table:: Worst slack, setup at ss and hold at ff (ns)
   :header-rows: 1

   * - Stage
     - xrc6 release
     - xrc6 clusters
     - xrc release
     - xrc clusters
   * - placement, setup
     - -0.139
     - -0.120
     - +0.960
     - +0.791
   * - clock tree, setup and hold
     - +0.457 and +0.149
     - +0.240 and +0.150
     - +0.982 and +0.150
     - +0.957 and +0.150
   * - route, setup and hold
     - +0.298 and +0.127
     - +0.071 and +0.124
     - +0.758 and +0.114
     - +0.691 and +0.140
   * - finish, setup and hold
     - +0.298 and +0.150
     - +0.148 and +0.150
     - +0.688 and +0.150
     - +0.691 and +0.150

Both clusters builds route with no router or antenna violation and no wiring
fault. xrc keeps its slack. xrc6 loses 0.150 ns of setup at
ss at the finish stage. No Gray register lies on its worst paths (the lane 0
X-list SRAM address, the X-list ingest and the elastic entries, +0.15 to
+0.16 ns). The clock report of the xrc6 clusters build gives core_clk
4.415 ns of insertion and 0.413 ns of skew at ss, against 3.961 and 0.372 ns
in the release build, with the latest register in lane 0's X sequencer. This
is the known sensitivity of xrc6's core_clk tree to small placement changes,
but it leaves only 0.085 ns under the specification's 4.5 ns, so the change
hurts xrc6's setup and insertion margins and should not land on xrc6 without
a further look at its tree. xrc's clock report is unchanged within 0.03 ns.

What remains
------------

Closing up the buses gives the bits equal wires and equal clock arrivals, but
hold repair still chooses its delay cell bit by bit. In the xrc6 clusters
build, the write pointers of lanes 1, 3, 4 and 5 and the fail-log read pointer
mix dlygate4sd3_1 with clkdlybuf4s50_1, and read 0.45 to 0.55 ns for that
reason alone. The ECO's hold repair works on missed endpoints only, so it
leaves these buses alone while their hold is met, but one more such cell on a
bus whose other bits hold a clkdlybuf4s50_1 can take it past 0.8 ns. The
bound therefore still rests on the repair's choice of cells. A lasting fix lies
outside placement: either the same delay cell on every bit of a bus, or a
written exception for the shift-mode hold check of the first stages' D pins
(scan_en holds them on their scan inputs while the chains shift), with the
proof that such an exception inside scan_clk needs. Neither was done here.

What was run
------------

Both configurations were built from the floorplan to the finish stage at
commit 24c3873 with 4 threads, and ``make gray-bus`` was run on each finish
stage. The same report was run on the placement and clock-tree stages of the
xrc6 release build and of the xrc6 clusters build, with placement estimates
and ideal clocks, to find the stage at which the spread appears. The 4-thread baseline of 9e2b75b matched the
release build exactly at placement and the clock tree (xrc6 -0.139 ns, and
+0.457 and +0.149 ns), but its route stage was stopped twice by the machine
running out of memory, so the release build stands for the baseline after the
tree.
No sign-off, CI run, floorplan check, clock report, scan flush or hand-off
check was run on the new builds, and the README and the specification still
give the release figures.
