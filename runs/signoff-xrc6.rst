Sign-off of the six-lane derivative
===================================

The sign-off command ran in full, with --record, on the layout that ``make
CONFIG=xrc6 finish`` built in a clean checkout (release build, empty
build folder, empty HOME) at commit a4bf6a9 and then, after a pull to a6a334f,
which changes only the ECO script, rebuilt from the ECO stage. It covered both
modes and all three corners, and gave SIGNOFF PASS. That checkout lay outside the folder that holds
the locked limits, so its lock check had nothing to compare (N/A); ``signoff
run signoff/xrc6.toml --only lock`` in the working checkout, whose limits
files are the same, passed 2 of 2. The run wrote its figures to
``runs/signoff.csv`` under the name xrc6. The checks as printed, with the
lock check's reason shortened:

::

   N/A   lock         no locked limits beside the checkout, so nothing was compared
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 23 s
   PASS  bench        23 of 23 items passed, 92 s
   PASS  structure    7 of 7 items passed, 99 s
   PASS  grid         7 of 7 items passed, 103 s
   PASS  antenna      1 of 1 items passed, 201 s
   PASS  placement    4 of 4 items passed, 289 s
   PASS  crossings    8 of 8 items passed, 307 s
   PASS  coverage     5 of 5 items passed, 307 s
   PASS  macros       11 of 11 items passed, 309 s
   PASS  equiv        6 of 6 items passed, 314 s
   PASS  parasitics   3 of 3 items passed, 382 s
   PASS  electrical   19 of 19 items passed, 383 s
   PASS  slack        42 of 42 items passed, 406 s
   PASS  corners      12 of 12 items passed, 437 s
   PASS  exceptions   3 of 3 items passed, 828 s
   PASS  constrained  19 of 19 items passed, 829 s
   PASS  clocks       31 of 31 items passed, 829 s
   PASS  sdc          30 of 30 items passed, 830 s
   PASS  power        10 of 10 items passed, 920 s
   PASS  ir           2 of 2 items passed, 979 s
   PASS  gatesim      24 of 24 items passed, 1000 s
   PASS  rtl          7 of 7 items passed, 1022 s
   PASS  mutants      2 of 2 items passed, 1087 s
   PASS  routing      5 of 5 items passed, 1096 s
   PASS  lvs          11 of 11 items passed, 1386 s
   PASS  drc          3 of 3 items passed, 2365 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS xrc6: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Figures from the same run:

- die 2582.0 x 2151.5 um, 5.555 mm2 (the specification's 5.8 mm2); 133,206
  placed cells, 1.534 mm2 of standard cells; 103,500 cells synthesized.
- setup +0.321 ns (func, ss_100C_1v60), +3.073 ns at ff, +13.919 ns in shift
  at ss; hold +0.135 ns at ff_n40C_1v95 in func and shift, +0.243 ns at tt,
  +0.487 ns at ss.
- static drop 0.250% (4.50 mV), fed along the met5 straps as for xrc; power
  245.2 mW on the workload's activity, of which 93.9 mW in the SRAMs (typical
  views, an estimate).
- workload slice rate 1.0, verdict latency 23, no aborted window; coverage
  99.30% of lines and 99.00% of branches; mutants 27 of 30 and 18 of 20.
- DRC, LVS, antennas and the router: no violation.

``make CONFIG=xrc6 signoff`` then ran the project's own checks on the same
database. They passed except the hand-off read-back:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - Gray-bus report, both corners, extracted parasitics
     - pass, 14 buses (a write and a read pointer of each lane, the fail
       log's two pointers)
   * - X-propagation (reset check) on RTL and netlist
     - pass, no control output unknown after reset
   * - scan flush
     - pass, 26,930 flops in 16 chains of 1,683 or 1,684
   * - lane-rate test
     - pass, no overflow or underflow
   * - clock report, func
     - pass: core_clk 3.961 ns insertion and 0.372 ns skew at ss, 1.479 ns
       and 0.149 ns at ff; rx_clk at most 1.926 ns and 0.153 ns; port
       registers within 0.169 ns of the mean
   * - floorplan check on the placement
     - pass, 39 of 39, whole core 54.0%
   * - hand-off read-back
     - one of its items failed: the func ss_100C_1v60 view reads haddr[2]'s
       hold 0.137 ns tighter than the block (+1.579 against +1.716 ns), over
       the check's allowance of 0.100 ns or 5% of the slack. Every other port
       check of the twelve sessions, the geometry, the pins and the netlists
       passed. The view errs on the safe side. The miss stands in
       signoff/pending.

``make floorplan-paths``'s script ran on the database of commit a4bf6a9,
which differs from this one by one cell that the ECO moved; its figures are
in the specification's north band text and in row C5 of the design review.
