Spare cells
===========

Neither layout had spare cells, so a fault found after release could not be
fixed in the metal layers alone. The place stage now adds a group of spares to
every region after placement repair, as the specification's section "Spare
cells" plans, and fixes them before the clock tree. Both configurations were
built from floorplan to finish with ``make PNR_THREADS=4 finish`` and ``make
CONFIG=xrc6 PNR_THREADS=4 finish``: xrc at commit c026238 and xrc6 at commit
945deac, which differ only in a comment of the spare script. The figures are
from these 4-thread runs, while the project pins 8 threads. The "before"
figures are those of the 8-thread release build of commit 9e2b75b, which the
same commit repeated at 4 threads for xrc6 through the ECO.

Placement
---------

The place stage writes ``spares.rpt``. Every region got close to 1% of its
cells. The lane bands come out between 28 and 37 because each of the ten kinds
is rounded on its own and never falls below one. The xrc report reads:

::

   region     cells  plan spares nand2  nor2 aoi21 oai21  mux2  xor2   buf   inv  flop   tie    ties
   store       3939    39     39     9     6     3     3     3     3     3     3     3     3       7
   rx0         3236    32     28     7     5     2     2     2     2     2     2     2     2       5
   tile0      14391   144    143    33    22    11    11    11    11    11    11    11    11      25
   rx1         3329    33     37     8     5     3     3     3     3     3     3     3     3       7
   tile1      14641   146    144    34    22    11    11    11    11    11    11    11    11      26
   rx2         3310    33     37     8     5     3     3     3     3     3     3     3     3       7
   tile2      13761   138    141    32    21    11    11    11    11    11    11    11    11      25
   rx3         3284    33     37     8     5     3     3     3     3     3     3     3     3       7
   tile3      14254   143    143    33    22    11    11    11    11    11    11    11    11      26
   shared     11433   114    116    26    18     9     9     9     9     9     9     9     9      21
   cells without spares 85578, spares 865 (plan 855) and their input ties 156, 6515 um2

and the xrc6 report:

::

   region     cells  plan spares nand2  nor2 aoi21 oai21  mux2  xor2   buf   inv  flop   tie    ties
   store       7004    70     67    16    11     5     5     5     5     5     5     5     5      13
   rx0         3301    33     37     8     5     3     3     3     3     3     3     3     3       7
   tile0      13910   139    141    32    21    11    11    11    11    11    11    11    11      25
   rx1         3241    32     28     7     5     2     2     2     2     2     2     2     2       5
   tile1      13683   137    141    32    21    11    11    11    11    11    11    11    11      26
   rx2         3258    33     37     8     5     3     3     3     3     3     3     3     3       7
   tile2      13673   137    141    32    21    11    11    11    11    11    11    11    11      25
   rx3         3274    33     37     8     5     3     3     3     3     3     3     3     3       7
   tile3      14092   141    143    33    22    11    11    11    11    11    11    11    11      25
   rx4         3267    33     37     8     5     3     3     3     3     3     3     3     3       7
   tile4      13655   137    141    32    21    11    11    11    11    11    11    11    11      25
   rx5         3241    32     28     7     5     2     2     2     2     2     2     2     2       6
   tile5      13962   140    142    32    22    11    11    11    11    11    11    11    11      25
   shared     16354   164    167    38    25    13    13    13    13    13    13    13    13      31
   cells without spares 125915, spares 1287 (plan 1261) and their input ties 234, 9713 um2

The groups of the lane bands, the store and the shared logic span 25 to 92 um,
and so do the tiles whose centre is clear of their X-list macro (tile 3 of
xrc, tiles 0 and 3 of xrc6). Where the centre falls on the macro, the group
lies round the macro's halo: tiles 0, 1 and 2 of xrc span 222 x 201, 303 x
302 and 211 x 196 um, and tiles 1, 2, 4 and 5 of xrc6 up to 193 x 215 um.
These groups will move when the drive points of the new clock plan replace
the box centres in spare_group_point.

``make spares-kept`` compares the placed and the finished DEF with
``scripts/spares_kept.py``. On a build of d4bc093 (release 1.3) it found every
spare and tie instance (1050 in xrc, 1546 in xrc6) with the same cell, place
and FIXED status, and their pin connections (1876 and 2738) unchanged, so no
repair, tree, routing or ECO step had touched them. An earlier build had been
compared by a script that was not kept, and its counts (1021 and 1521
instances) are not repeated here. ``make spares-kept-bad`` moves one spare by
a site in a copy of the finished DEF, which the comparison must reject, and
the xrc6 engineering change's DEF fails it on the four spares that the change
takes.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - xrc before
     - xrc with spares
     - xrc6 before
     - xrc6 with spares
   * - die (mm2)
     - 4.190
     - 4.190
     - 5.555
     - 5.555
   * - core utilization after placement
     - 54.0%
     - 54.3%
     - 54.0%
     - 54.3%
   * - instances at finish
     - 251,606
     - 253,645
     - 364,291
     - 367,769
   * - setup WNS, func ss, finish (ns)
     - +0.688
     - +0.537
     - +0.298
     - -0.592
   * - hold WNS, func ff, finish (ns)
     - +0.150
     - +0.150
     - +0.150
     - +0.150
   * - router violations, antenna, wiring faults after the ECO
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0

In both configurations the worst path at the slow corner is a recovery path
from u_east_reset_sync.stage2, by the core_rst_n pin in the south-west, to
registers at the east edge. In xrc it ended at the result formatter before and
at the fail-log writer with the spares, and kept +0.537 ns.

xrc6 recovery miss
------------------

With the spares, xrc6 misses the recovery check of the fail-log writer's
registers at the slow corner, and the ECO's three rounds did not close it:

::

   func   ss_100C_1v60   setup wns  -0.592 ns tns    -3.535 ns  hold wns   0.507 ns tns     0.000 ns

   Startpoint: u_east_reset_sync.stage2$_DFF_PP0_
   Endpoint: u_fail_log.u_writer.sram_high[28]$_DFFE_PP0P_
             (recovery check against rising-edge clock core_clk)
    ...
                    0.185    0.004   14.150 ^ u_fail_log.u_writer.sram_high[28]$_DFFE_PP0P_/RESET_B (sky130_fd_sc_hd__sdfrtp_1)
                                     -0.207   slack (VIOLATED)

After placement both builds had -0.139 ns with ideal clocks. After the tree
the worst slack was +0.022 ns against the release build's +0.457 ns, and after
routing -0.629 ns against +0.298 ns. The release commit 9e2b75b, run again
from its power grid stage through the ECO at 4 threads, gave +0.457, +0.298 and
+0.298 ns after the tree, routing and ECO, the same as at 8 threads, so the
loss comes from the spares and not from the thread count.
The path runs about 30 slew buffers from the south-west corner along y 480 um
to x 1950 um, up to the expected store at y 1066 um and down the east edge to
the fail log. The store's spare group stands in the middle of the store region
(x 2175 to 2231, y 1039 to 1091 um), where the reset tree turns. That the group
pushed the tree's buffers aside is likely but was not shown. This miss is not
fixed, and xrc6 is not ready for sign-off with spares. A trial that created the spares before placement repair instead of after it
(not landed) gave +0.518 ns after placement, +0.176 ns after the tree,
-1.217 ns after routing and -0.428 ns after the ECO, so it does not cure the
miss. Groups kept clear of the reset tree's turning points are the next thing
to try.

Checks
------

On the xrc build, ``make floorplan-check`` passed all 32 items, with the core at
54.3% and the tiles at 54.9 to 55.7%. ``make scan-flush`` passed every chain:
18,276 flops in 16 chains, as before, and the chain report of the place stage
is identical to that of the release build, because the spares are added after
the chains are stitched and are not scan flops.

On the xrc6 build, ``make CONFIG=xrc6 floorplan-check`` passed all 39 items,
with the core at 54.3%, and ``make CONFIG=xrc6 scan-flush`` passed 26,930
flops in 16 chains, whose chain report is again identical to the release
build's.

``make spares-near SPARES_AT="1250 1300"`` on the finished xrc layout, a place
in tile 3 under its X-list macro, listed (first of each kind):

::

   free spares nearest 1250 1300 um in build/finish/xrc.def: 865 free, 0 in use
   kind   instance                     cell                           x um     y um  distance
   aoi21  spare_tile3_aoi21_11         sky130_fd_sc_hd__a21oi_1     1253.5   1361.4      64.9
   buf    spare_tile3_buf_7            sky130_fd_sc_hd__buf_4       1217.6   1334.2      66.5
   flop   spare_tile3_flop_8           sky130_fd_sc_hd__dfrtp_1     1228.7   1328.7      50.1
   inv    spare_tile3_inv_11           sky130_fd_sc_hd__inv_2       1242.7   1345.0      52.3
   mux2   spare_tile3_mux2_11          sky130_fd_sc_hd__mux2_1      1222.5   1326.0      53.5
   nand2  spare_tile3_nand2_28         sky130_fd_sc_hd__nand2_1     1231.7   1326.0      44.3
   nor2   spare_tile3_nor2_18          sky130_fd_sc_hd__nor2_1      1243.6   1342.3      48.7
   oai21  spare_tile3_oai21_10         sky130_fd_sc_hd__o21ai_1     1242.9   1347.8      54.8
   tie    spare_tile3_tie_8            sky130_fd_sc_hd__conb_1      1235.3   1336.9      51.5
   xor2   spare_tile3_xor2_11          sky130_fd_sc_hd__xor2_1      1232.1   1334.2      52.0

On the finished xrc6 layout, ``make CONFIG=xrc6 spares-near SPARES_AT="1400 1000"``,
a place in tile 3 a little north of its group, listed:

::

   free spares nearest 1400 1000 um in build/xrc6/finish/xrc.def: 1287 free, 0 in use
   kind   instance                     cell                           x um     y um  distance
   aoi21  spare_tile3_aoi21_11         sky130_fd_sc_hd__a21oi_1     1386.9    896.2     116.9
   buf    spare_tile3_buf_10           sky130_fd_sc_hd__buf_4       1415.0    896.2     118.7
   flop   spare_tile3_flop_11          sky130_fd_sc_hd__dfrtp_1     1402.1    907.1      95.0
   inv    spare_tile3_inv_1            sky130_fd_sc_hd__inv_2       1396.3    877.2     126.5
   mux2   spare_tile3_mux2_10          sky130_fd_sc_hd__mux2_1      1394.0    901.7     104.3
   nand2  spare_tile3_nand2_29         sky130_fd_sc_hd__nand2_1     1397.7    909.8      92.4
   nor2   spare_tile3_nor2_4           sky130_fd_sc_hd__nor2_1      1406.5    877.2     129.2
   oai21  spare_tile3_oai21_1          sky130_fd_sc_hd__o21ai_1     1397.9    871.8     130.3
   tie    spare_tile3_tie_2            sky130_fd_sc_hd__conb_1      1405.5    874.5     131.0
   xor2   spare_tile3_xor2_1           sky130_fd_sc_hd__xor2_1      1401.4    871.8     129.6

``make spares-near-bad`` passed. The list refused a place outside the die and a
DEF without spares:

::

   spares_near: FAIL location -10 100 um is outside the die 0 0 to 2242.5 1868.64 um
   spares_near: FAIL tests/cases/floorplan_bad.def has no instance named spare_*

A trial placement in which the tie script had left the flops' clock pins open
(their pin type is clock, not signal) showed the other side of the list: all
67 flops read as in use. The fix ties every input that is not a supply.

Sign-off checks
---------------

The sign-off command ran on the finished xrc build with ``--only
structure,equiv,crossings,placement,grid,routing,electrical,constrained,lvs``:

::

   PASS  structure    7 of 7 items passed, 64 s
   PASS  grid         7 of 7 items passed, 135 s
   PASS  placement    4 of 4 items passed, 247 s
   PASS  crossings    8 of 8 items passed, 260 s
   PASS  equiv        6 of 6 items passed, 760 s
   PASS  electrical   19 of 19 items passed, 1084 s
   ERROR routing      4 of 5 items passed, 1312 s
           error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 282 STEP 6614 ;; ...

The routing error was the machine's out-of-memory killer, which also ended the
run before constrained and lvs reported. A second run of
``--only routing,constrained,lvs -j 1`` on the same build gave:

::

   PASS  lvs          11 of 11 items passed, 1102 s
   PASS  routing      5 of 5 items passed, 1879 s
   PASS  constrained  19 of 19 items passed, 2669 s

No endpoint of a spare flop was reported as unconstrained.

None of these checks needed an entry for the spares, so the sign-off
configurations are unchanged. The open outputs are not ports, so the structure
check does not see them as constant outputs, and the spare flops, which drive
nothing, are passed over by the equivalence check.

Not run
-------

The other sign-off checks (slack, clocks, antenna, drc, rtl, gatesim, power,
ir and the rest) were not run on the builds with spares, nor was the sign-off
of xrc6. ``make equiv-layout`` on the routed xrc build
ended INCONCLUSIVE (exit 2) when the proof used up its 900 s budget at 742 s,
while the machine ran at a load of about 40 on 15 cores. Of the 300 registers
without a partner, its report lists 256, among them 23 spare flops, each with
the cause "dead", as it gives for registers of the reference that drive
nothing. Whether the same proof finishes on
the release build under such load was not tried, so this result is open.

Groups over each region's cell clusters
---------------------------------------

A region's spares stood in one group at one point, so a fix far from it had to
route to the group and back (design review Z7). The place stage now gives a
region one group for every 24 spares it plans, each at the cell nearest the
centre of a k-means cluster of the region's cells, with every kind in every
group. The deskew control and the port strips of xrc6 are regions of their
own, and the strips' groups stand beside them. The mix gained a delay cell, a
clock buffer, a clock inverter, a clock gate and a flop without reset (Z8).
The specification's section "Spare cells" gives the rule and the counts.

The distances below are from 3,000 placed cells sampled at random on xrc's
placement (same netlist, same seed), Manhattan, to the nearest spare of the
kind:

.. list-table:: Nearest spare, xrc at placement
   :header-rows: 1

   * - Kind
     - one group a region (f65e4df), median, 90th percentile, farthest
     - clustered groups (e050d89)
   * - xor2
     - 225, 431, 1,369 um
     - 107, 175, 759 um
   * - flop
     - 223, 424, 1,374 um
     - 111, 182, 785 um
   * - buf
     - 226, 427, 1,378 um
     - 110, 181, 768 um

The farthest cells are shared logic near the south pins, which the shared
region's five groups, placed where its cells are densest, do not reach within
250 um.

Both configurations were built at commit e050d89 from an empty build folder
in a clean checkout (8 threads). The clock-gate step of the tree stage first
stopped on the spare gate, whose GCLK is open, and now passes over such gates.

.. list-table:: Clustered spares, e050d89
   :header-rows: 1

   * - Figure
     - xrc
     - xrc6
   * - spares, groups and input ties
     - 885 in 35 groups, 165 ties (plan 865)
     - 1,306 in 54 groups, 240 ties (plan 1,263)
   * - spare area
     - 8,228 um2
     - 12,223 um2
   * - core utilization after placement
     - 54.7%
     - 54.5%
   * - floorplan check
     - 32 of 32 (route stage)
     - 39 of 39 (placement)
   * - ECO rounds, router violations, antenna, wiring faults
     - 1, 0, 0, 0
     - 2, 0, 0, 0
   * - setup and hold at finish, flow's extraction (func ss, ff)
     - +0.608 ns, +0.150 ns
     - +0.655 ns, +0.150 ns
   * - instances at finish
     - 254,429
     - 367,608

The sign-off command ran on the xrc build with ``--only
structure,crossings,clocks,electrical,placement,slack,equiv`` and passed all
seven, with the spare gate and clock cells in place. Its worst setup path is
the X-list SRAM address of lane 1 (+0.608 ns), and recovery and removal read
+2.127 and +0.389 ns at ss. ``make spares-near SPARES_AT="1250 1300"`` on that layout, a
place in tile 3 beside its X-list macro, lists every kind within 155 um (885
free, 0 in use), and ``make spares-near-bad`` passed.
