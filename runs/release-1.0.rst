Release 1.0
===========

Release 1.0 is commit f7d8e8d. It was cloned into a new folder with an empty
build folder, and the layout was built there with ``make finish``. The
sign-off then ran under the release bars with ``make release``, which also runs
the project's own checks, and after it ``make signoff`` ran on the same build
with ``--record``. Both gave SIGNOFF PASS, and every own check passed in both.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - Started (UTC)
     - Time
   * - ``make finish``, synthesis to GDS
     - 2026-12-22 18:45
     - 4.6 min
   * - ``make release``, sign-off and own checks
     - 2026-12-22 18:50
     - 31.5 min
   * - ``make signoff``, sign-off with --record and own checks
     - 2026-12-22 19:21
     - 29.0 min

The release run, as printed:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  bench        21 of 21 items passed, 50 s
   PASS  grid         7 of 7 items passed, 50 s
   PASS  structure    7 of 7 items passed, 51 s
   PASS  antenna      1 of 1 items passed, 117 s
   PASS  macros       11 of 11 items passed, 130 s
   PASS  parasitics   3 of 3 items passed, 164 s
   PASS  electrical   19 of 19 items passed, 165 s
   PASS  placement    4 of 4 items passed, 183 s
   PASS  slack        42 of 42 items passed, 184 s
   PASS  crossings    8 of 8 items passed, 193 s
   PASS  corners      12 of 12 items passed, 200 s
   PASS  coverage     5 of 5 items passed, 202 s
   PASS  equiv        6 of 6 items passed, 210 s
   PASS  constrained  19 of 19 items passed, 439 s
   PASS  exceptions   3 of 3 items passed, 440 s
   PASS  clocks       25 of 25 items passed, 440 s
   PASS  sdc          28 of 28 items passed, 443 s
   PASS  mutants      2 of 2 items passed, 557 s
   PASS  power        8 of 8 items passed, 559 s
   PASS  gatesim      24 of 24 items passed, 590 s
   PASS  ir           2 of 2 items passed, 598 s
   PASS  routing      5 of 5 items passed, 605 s
   PASS  rtl          7 of 7 items passed, 736 s
   PASS  lvs          11 of 11 items passed, 964 s
   PASS  drc          3 of 3 items passed, 1555 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS xrc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check held the run's figures within 2% of ``runs/signoff.csv``,
which the sign-off of the same RTL and scripts had written before. The
``make signoff`` run that followed (SIGNOFF PASS, 29 passed, with record not
applicable since it writes the record) wrote ``runs/signoff.csv`` again, and
the file came out equal to the committed one.

Figures
-------

From the sign-off's figures (``runs/signoff.csv`` as the record run wrote it):

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - Value
   * - die
     - 2242.5 x 1868.64 um, 4.190 mm2 (goal at most 4.25 mm2)
   * - setup, func
     - +0.803 ns at ss_100C_1v60, +2.624 ns at tt, +3.271 ns at ff
   * - hold, func and shift
     - +0.128 ns at ff_n40C_1v95, +0.238 ns at tt, +0.437 ns (func) and
       +0.511 ns (shift) at ss
   * - setup, shift
     - +14.444 ns at ss
   * - static drop
     - 0.249% (4.49 mV) on VDD
   * - power
     - 179.2 mW in the workload, 76.3 mW of it in the SRAMs (typical-only
       views, an estimate)
   * - cells
     - 69,461 after synthesis (18,276 registers), 89,722 placed without
       taps, fill and decap
   * - router and DRC violations
     - 0 and 0
   * - coverage
     - 99.30% of lines, 99.00% of branches
   * - mutants caught
     - 100% of all, 90% of control (survivors 102 and 107)
   * - testbench workload
     - slice rate 1.0, verdict latency 23, aborted windows 0

The project's own checks in the release run:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``make gray-bus``
     - pass, 10 buses at ss and ff on extracted parasitics. Worst launch to
       first stage 2.237 ns and spread 0.637 ns at ss (lane 1's elastic write
       pointer), 0.698 and 0.155 ns at ff.
   * - ``make clock-report``
     - pass. core_clk 3.801 ns insertion and 0.258 ns skew at ss, 1.409 and
       0.111 ns at ff, port registers within 0.064 ns of the mean. rx_clk at
       most 2.023 ns and 0.137 ns at ss. scan_clk 4.141 and 0.411 ns at ss.
   * - ``make scan-flush``
     - pass, 18,276 flops in 16 chains on the routed netlist
   * - ``make xprop``, the reset check
     - pass. In a four-state run no control output is unknown after reset, on
       the RTL and on the synthesized netlist.
   * - ``make lane-rate``
     - pass. Elastic buffers at most 2 of 16, deskew buffers at most 27 of 32,
       X-list rings 198 to 216 of 256.
   * - ``make floorplan-check``
     - 32 passed, 0 failed. Whole core 54.0%, tiles 54.5 to 55.3%, rx bands
       51.0 to 52.1%, store 53.6%, outline 4.19 mm2.
   * - ``make handoff-check``
     - pass (files, geometry, netlists, timing). Liberty views from 0.103 ns
       tighter to 0.006 ns looser than the block (func, ss).

The hand-off views of the release build equal those of the build in the
working folder of the same commit, file by file, except the GDS, whose records
differ only in the dates of the library and its structures.

Not run
-------

No chip-level run loaded the hand-off views. The six-lane configuration was
not built.

CI
--

``.ci/run`` ran on a clean checkout of cf20532, which differs from the release
only in the tool notes, with an empty HOME and a plain build folder. All 16
goals of ``make ci`` passed in 965 s (16.1 min), against the 30 minutes that
CI aims at. Its clock report on a tightened limit failed, as that goal
requires.
