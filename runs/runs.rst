Runs
====

Each row is a run that reached the stage given. Slack is at the slow corner
(ss_100C_1v60, 5% OCV, the specification's uncertainty) and hold is the worst of
both corners, in ns. Cells are placed standard cells without tap, fill and
decap cells. The records beside this table give the cause and fix of each
decision.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Lanes
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - Router DRC
     - Cells
     - Die mm2
   * - six-lane placement
     - 6a50f01
     - 6
     - placement, ideal clocks
     - +0.630
     - 0
     - not timed
     - 0
     - not routed
     - 129,513
     - 5.94
   * - six-lane route
     - 6a50f01 and flow under work
     - 6
     - detailed route
     - -0.500
     - -0.750
     - +0.124
     - 0
     - 0
     - not counted
     - 5.94
   * - four-lane placement, six-lane sizing
     - 803e1e6
     - 4
     - placement, ideal clocks
     - +0.013
     - 0
     - not timed
     - 0
     - not routed
     - 84,547
     - 5.24
   * - four-lane placement, reworked floorplan
     - 86787a3
     - 4
     - placement, ideal clocks
     - +1.309
     - 0
     - not timed
     - 0
     - not routed
     - 83,914
     - 4.58
   * - four-lane route, flow's extraction
     - 4095a78
     - 4
     - finish (GDS)
     - +1.349
     - 0
     - +0.102
     - 0
     - 0
     - 87,864
     - 4.58
   * - sign-off
     - 4095a78
     - 4
     - SIGNOFF PASS
     - +1.421
     - 0
     - +0.090
     - 0
     - 0
     - 87,864
     - 4.58
   * - sign-off at the 4.25 mm2 outline (runs/signoff.rst, runs/floorplan-rework.rst)
     - 0c6bf8a
     - 4
     - SIGNOFF PASS
     - +0.803
     - 0
     - +0.128
     - 0
     - 0
     - 89,722
     - 4.19
   * - release 1.0, clean checkout (runs/release-1.0.rst)
     - f7d8e8d
     - 4
     - SIGNOFF PASS, release bars
     - +0.803
     - 0
     - +0.128
     - 0
     - 0
     - 89,722
     - 4.19
   * - xrc6 first floorplans (runs/xrc6-floorplan.rst)
     - 871f691
     - 6
     - global route, ten plans
     - -0.946 at best
     - -105.7
     - +0.134
     - 135 to 41,542
     - 0 where routed
     - 127,987 to 128,326 placed
     - 5.50 to 8.01
   * - xrc6, lane 3 at its foot, trunk to the core's middle
     - ab37cca
     - 6
     - detailed route; ECO stopped with 13 router violations
     - -0.667
     - -32.29
     - +0.132
     - 242
     - 0
     - 135,288
     - 5.51
   * - xrc6, lane 1's SRAM 60 um back from the split
     - 1643ca6
     - 6
     - detailed route
     - -0.571
     - -4.31
     - +0.137
     - 237
     - 0
     - 136,978
     - 5.54
   * - xrc6 edge plan, shared logic in a column of its own (x6-g1)
     - ad292d1 under work
     - 6
     - placement
     - +0.840
     - 0
     - not timed
     - 4 (placement estimate)
     - not routed
     - 126,862
     - 5.63
   * - xrc6 edge plan, lane 3's SRAM at the foot of its tile (x6-g4)
     - ad292d1 under work
     - 6
     - global route, stopped
     - +0.574 after the tree
     - 0
     - +0.150
     - 249
     - not routed
     - 126,251
     - 5.555
   * - xrc6 edge plan (x6-g5 and build/xrc6)
     - ad292d1
     - 6
     - finish, one ECO round
     - +0.474
     - 0
     - +0.150
     - 0
     - 0
     - 132,097
     - 5.555
   * - xrc6 release sign-off
     - a6a334f
     - 6
     - sign-off, SIGNOFF PASS (28)
     - +0.321
     - 0
     - +0.135
     - 0
     - 0
     - 133,206
     - 5.555
   * - xrc sign-off at release 1.1
     - a6a334f
     - 4
     - sign-off, SIGNOFF PASS (29)
     - +0.803
     - 0
     - +0.128
     - 0
     - 0
     - 89,722
     - 4.19
   * - xrc with sign-off's extractor in the flow, 4 threads (runs/correlation.rst)
     - f280a9b
     - 4
     - finish; sign-off's slack check only
     - +0.862
     - 0
     - +0.1497 (removal), +0.1503 (hold)
     - 0
     - 0
     - not counted
     - 4.19
   * - xrc6 sign-off at release 1.2 (runs/release-1.2.rst)
     - 57075d2
     - 6
     - sign-off, SIGNOFF PASS (29)
     - +0.556
     - 0
     - +0.150
     - 0
     - 0
     - 134,678 at sign-off (126,100 placed, 1,288 spares, 234 ties)
     - 5.555
   * - xrc sign-off at release 1.2 (runs/release-1.2.rst)
     - 57075d2
     - 4
     - sign-off, SIGNOFF PASS (29)
     - +0.788
     - 0
     - +0.150
     - 0
     - 0
     - 92,219 at sign-off (86,460 placed, 876 spares, 158 ties)
     - 4.19
   * - xrc6 ECO with scan_clk balance, f65e4df layout (runs/scan-clock-eco.rst)
     - 46d4d16
     - 6
     - ECO
     - +0.652
     - 0
     - +0.150
     - not read
     - 0
     - not counted
     - 5.555
   * - xrc ECO with scan_clk balance (runs/scan-clock-eco.rst)
     - 247c915
     - 4
     - ECO
     - +0.603
     - 0
     - +0.150
     - not read
     - 0
     - not counted
     - 4.19
   * - xrc6 sign-off at release 1.3 (runs/release-1.3.rst)
     - d4bc093
     - 6
     - sign-off, SIGNOFF PASS (29)
     - +0.646
     - 0
     - +0.150
     - 0
     - 0
     - 136,136 at sign-off (126,185 placed, 1,306 spares, 240 ties)
     - 5.555
   * - xrc sign-off at release 1.3 (runs/release-1.3.rst)
     - d4bc093
     - 4
     - sign-off, SIGNOFF PASS (29)
     - +0.617
     - 0
     - +0.150
     - 0
     - 0
     - 92,580 at sign-off (86,460 placed, 885 spares, 165 ties)
     - 4.19
   * - xrc at release 1.2 built again for the setup comparison (runs/xrc-setup-1.3.rst)
     - 57075d2
     - 4
     - finish
     - +0.787
     - 0
     - +0.150
     - 1 before repair
     - 0
     - not counted
     - 4.19
   * - xrc metal-only trial on the release 1.3 layout (runs/xrc-setup-1.3.rst)
     - d4bc093
     - 4
     - finish, four connections moved
     - +0.795
     - 0
     - +0.150
     - not read
     - 0
     - not counted
     - 4.19
   * - xrc 57075d2 tree stage routed with met3 and met4 held to their tracks (runs/xrc-setup-1.3.rst)
     - 57075d2
     - 4
     - route
     - +0.313
     - 0
     - +0.113
     - 0
     - 0
     - not counted
     - 4.19
   * - xrc read-address bypass within the change, other wires held (runs/xrc-setup-1.3.rst)
     - 12ebddf
     - 4
     - change, trial list
     - +0.502
     - 0
     - +0.150
     - not read
     - 0
     - 92,580
     - 4.19
   * - the same with the bypassed nets on met3 and met4 (runs/xrc-setup-1.3.rst)
     - 12ebddf
     - 4
     - change, trial list
     - +0.305
     - 0
     - +0.147
     - not read
     - 0
     - 92,580
     - 4.19
   * - xrc sign-off at release 1.4, metal-only change (runs/release-1.4.rst)
     - e37a14b
     - 4
     - sign-off, SIGNOFF PASS (30), 5 nets rerouted
     - +0.617
     - 0
     - +0.150
     - 0
     - 0
     - 92,580 at sign-off, no cell added or moved
     - 4.19
   * - xrc6 sign-off at release 1.4, metal-only change (runs/release-1.4.rst)
     - e37a14b
     - 6
     - sign-off, SIGNOFF PASS (30), 10 nets rerouted
     - +0.646
     - 0
     - +0.150
     - 0
     - 0
     - 136,136 at sign-off, 4 spares taken, no cell added or moved
     - 5.555
   * - xrc route stage of the mended RTL (runs/release-1.5.rst)
     - 9eb70f6
     - 4
     - route
     - -0.119
     - -0.119
     - +0.129
     - 0
     - 0
     - not counted
     - 4.215
   * - xrc ECO of release 1.4's flow on it (runs/release-1.5.rst)
     - 067e138
     - 4
     - eco, 3 rounds
     - -0.105
     - -0.220
     - +0.150
     - not read
     - 0
     - not counted
     - 4.215
   * - the same with every X-list read clock buffered (runs/release-1.5.rst)
     - trial
     - 4
     - eco, 3 rounds
     - -0.184
     - -0.334
     - +0.150
     - not read
     - 0
     - not counted
     - 4.215
   * - the same with slew and capacitance repaired to the limits (runs/release-1.5.rst)
     - trial
     - 4
     - eco, 3 rounds, 2 slew violations
     - +0.068
     - 0
     - +0.150
     - not read
     - 0
     - not counted
     - 4.215
   * - the same with five rounds (runs/release-1.5.rst)
     - trial
     - 4
     - eco, 5 rounds, 2 slew violations
     - +0.041
     - 0
     - +0.150
     - not read
     - 0
     - not counted
     - 4.215
   * - read clocks buffered, route stage's margins, five rounds (runs/release-1.5.rst)
     - trial
     - 4
     - eco, 4 rounds
     - +0.001
     - 0
     - +0.150
     - not read
     - 0
     - not counted
     - 4.215
   * - read clocks buffered, limits, five rounds, slow nets on met3 and met4 (runs/release-1.5.rst)
     - 9eb70f6
     - 4
     - finish
     - +0.073
     - 0
     - +0.150
     - not read
     - 0
     - not counted
     - 4.215
   * - xrc6 with the same ECO (runs/release-1.5.rst)
     - 9eb70f6
     - 6
     - finish
     - +0.785
     - 0
     - +0.150
     - not read
     - 0
     - not counted
     - 5.569
   * - xrc sign-off at release 1.5 (runs/release-1.5.rst)
     - 6e4bdbc
     - 4
     - sign-off, SIGNOFF PASS (29)
     - +0.075
     - 0
     - +0.150
     - 0
     - 0
     - 94,817 at sign-off
     - 4.215
   * - xrc6 sign-off at release 1.5 (runs/release-1.5.rst)
     - 6e4bdbc
     - 6
     - sign-off, SIGNOFF PASS (29)
     - +0.781
     - 0
     - +0.150
     - 0
     - 0
     - 135,657 at sign-off
     - 5.569
   * - xrc with a header table in every lane's staging buffer, floorplan only (runs/release-1.6.rst)
     - trial
     - 4
     - floorplan
     - not timed
     - not timed
     - not timed
     - not read
     - not read
     - 71,435 synthesized
     - 4.350
   * - xrc, mended RTL with release 1.5's flow (runs/release-1.6.rst)
     - 9d9403a
     - 4
     - finish
     - +0.698
     - 0
     - +0.150
     - not read
     - 0
     - not counted
     - 4.190
   * - xrc6, mended RTL with release 1.5's flow (runs/release-1.6.rst)
     - 9d9403a
     - 6
     - finish
     - +0.183
     - 0
     - +0.150
     - not read
     - 0
     - not counted
     - 5.541
   * - xrc sign-off at release 1.6 (runs/release-1.6.rst)
     - 647506a
     - 4
     - sign-off, SIGNOFF PASS (29)
     - +0.698
     - 0
     - +0.150
     - 0
     - 0
     - 92,441 at sign-off
     - 4.190
   * - xrc6 sign-off at release 1.6 (runs/release-1.6.rst)
     - 647506a
     - 6
     - sign-off, SIGNOFF PASS (29)
     - +0.183
     - 0
     - +0.150
     - 0
     - 0
     - 136,942 at sign-off
     - 5.541
   * - xrc, X-list rings of 28 slots, release 1.6's flow (runs/release-1.7.rst)
     - e0ac322
     - 4
     - finish
     - +0.732
     - 0
     - +0.150
     - not read
     - 0
     - not counted
     - 4.227
   * - xrc6, X-list rings of 28 slots, with the Gray bus close-up fix (runs/release-1.7.rst)
     - ceb6a73
     - 6
     - finish
     - +0.777
     - 0
     - +0.150
     - not read
     - 0
     - not counted
     - 5.569
   * - xrc sign-off at release 1.7 (runs/release-1.7.rst)
     - 1150c6a
     - 4
     - sign-off, SIGNOFF PASS (29)
     - +0.732
     - 0
     - +0.150
     - 0
     - 0
     - 92,514 at sign-off
     - 4.227
   * - xrc6 sign-off at release 1.7 (runs/release-1.7.rst)
     - 1150c6a
     - 6
     - sign-off, SIGNOFF PASS (29)
     - +0.778
     - 0
     - +0.150
     - 0
     - 0
     - 139,275 at sign-off
     - 5.569
