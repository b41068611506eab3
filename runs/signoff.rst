Sign-off of the four-lane layout at the 4.25 mm2 outline
========================================================

The sign-off command ran in full, with --record, on the layout that the
flow built from commit 0c6bf8a plus the Makefile, README and document edits that
land with this record (no RTL, constraint or layout script among them), both
modes and all three corners, and gave SIGNOFF PASS. It wrote its figures to
``runs/signoff.csv``. The checks as printed:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  bench        21 of 21 items passed, 91 s
   PASS  crossings    8 of 8 items passed, 172 s
   PASS  equiv        6 of 6 items passed, 193 s
   PASS  antenna      1 of 1 items passed, 200 s
   PASS  parasitics   3 of 3 items passed, 225 s
   PASS  electrical   19 of 19 items passed, 225 s
   PASS  slack        42 of 42 items passed, 235 s
   PASS  corners      12 of 12 items passed, 265 s
   PASS  grid         7 of 7 items passed, 276 s
   PASS  placement    4 of 4 items passed, 281 s
   PASS  coverage     5 of 5 items passed, 338 s
   PASS  macros       11 of 11 items passed, 433 s
   PASS  constrained  19 of 19 items passed, 517 s
   PASS  clocks       25 of 25 items passed, 517 s
   PASS  exceptions   3 of 3 items passed, 517 s
   PASS  sdc          28 of 28 items passed, 517 s
   PASS  power        8 of 8 items passed, 657 s
   PASS  ir           2 of 2 items passed, 727 s
   PASS  routing      5 of 5 items passed, 897 s
   PASS  rtl          7 of 7 items passed, 910 s
   PASS  gatesim      24 of 24 items passed, 994 s
   PASS  lvs          11 of 11 items passed, 1053 s
   PASS  mutants      2 of 2 items passed, 1184 s
   PASS  drc          3 of 3 items passed, 1829 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS xrc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures from the same run:

- die 2242.5 x 1868.6 um, 4.190 mm2 (goal at most 4.25 mm2); core 4.146 mm2;
  standard-cell area 1.035 mm2.
- setup +0.803 ns (func, ss_100C_1v60; xpos_tlast to the X-list ingest head),
  +14.444 ns in shift at ss; hold +0.128 ns at ff_n40C_1v95 in func and shift
  (was +0.090 ns before the rework), +0.238 ns at tt, +0.511 ns at ss.
- static drop 0.249% on VDD (4.49 mV) and 0.243% on VSS, fed along the met5
  straps of the block.
- coverage 99.30% of lines and 99.00% of branches; mutants 30 of 30 (all) and
  18 of 20 (control). The two survivors, 102 and 107, are registers whose reset
  was removed: rx_align's missed is cleared in the cycle that sets locked and is
  read only while locked, so its reset value is never read (equivalent by
  reading of the RTL); mask_stage's masked_valid is loaded from slice_valid at
  every clock and feeds only the MISR of the same lane and reset, so the two
  differ at most before the first clock edge of a reset. The sign-off's proof
  did not decide either within its time, and no run tells them apart.
- 69,461 cells after synthesis; 251,606 instances in the layout with taps,
  fill and decap.

The project's own checks on the same routed database (``make checks``, run
before the sign-off on the same files): Gray buses at both corners on
extracted parasitics pass, worst 2.24 ns launch to first stage and 0.64 ns
spread at ss (0.70/0.16 at ff); clock report passes in func and shift;
floorplan check 32 passed, 0 failed (whole core 54.0%); hand-off check passes;
scan flush, reset check and lane-rate test pass.
