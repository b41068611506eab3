Release 1.1
===========

Release 1.1 adds the six-lane derivative xrc6 to release 1.0. It is commit
a6a334f. The commit was cloned into a new folder with an empty build folder
and an empty HOME. The layout was built there with ``make CONFIG=xrc6 finish``
at commit a4bf6a9, whose release sign-off failed DRC on a router loop, and
brought to a6a334f, which changes only the ECO script, by pulling and running
the same goal again, which redid the ECO and finish stages. ``make
CONFIG=xrc6 signoff`` then gave SIGNOFF PASS (28 passed, run record "Sign-off
of the six-lane derivative"), and the project's own checks passed except one
item of the hand-off read-back, which stands in signoff/pending.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Step
     - Started (UTC)
     - Time
   * - ``make CONFIG=xrc6 finish`` at a4bf6a9, synthesis to GDS
     - 2026-12-23 06:33
     - 6.5 min
   * - ``make CONFIG=xrc6 signoff`` at a4bf6a9
     - 2026-12-23 06:40
     - 48 min, SIGNOFF FAIL (drc, ct.1_b at a loop of the ECO's router)
   * - ``make CONFIG=xrc6 finish`` at ef7b380 and a6a334f (ECO and finish)
     - 2026-12-23 07:35
     - about 3 min each
   * - ``make CONFIG=xrc6 signoff`` at a6a334f, sign-off and own checks
     - 2026-12-23 07:40
     - 48.1 min, SIGNOFF PASS

Four-lane block
---------------

xrc's RTL did not change. In a clean checkout of a6a334f beside the folder
that holds the locked limits, ``make finish`` rebuilt a floorplan, finish DEF
and netlist byte-identical to release 1.0's (MD5 4b31d289, 75f513b1 and
5edee8da). The bench runs that were added for the six-lane mutants run at four
lanes too. ``make signoff`` in that checkout, which lies beside the folder
that holds the locked limits, then gave SIGNOFF PASS with 29 checks, the lock
compared, in 30.2 minutes with its own checks from 2026-12-23 08:31, and its figures equal release
1.0's (setup +0.803 ns, hold +0.128 ns, static drop 0.249%, 4.19 mm2, mutants
30 of 30 and 18 of 20, coverage 99.30% and 99.00%), so ``runs/signoff.csv``
is unchanged. Every own check passed on the same database: Gray buses (10), reset
check, scan flush, lane rate, clock report (core_clk 3.801 ns and 0.258 ns at
ss), floorplan check (32 of 32) and the hand-off read-back.

CI
--

``.ci/run`` on a clean checkout of a4bf6a9 with an empty HOME passed 16 of 16
goals for xrc and 7 of 7 for xrc6 in 1,294 s. The two commits after it change
only ``flow/eco.tcl``, which CI does not run.

Not done
--------

- The hand-off read-back of xrc6 has one failed item (signoff/pending).
- The views of xrc6 were not loaded into a chip-level run.
