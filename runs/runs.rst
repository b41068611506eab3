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
