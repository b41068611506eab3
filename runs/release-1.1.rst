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

xrc's RTL did not change. In a clean checkout of a6a334f under the project's
parent folder (/work/rel11x), ``make finish`` rebuilt a floorplan, finish DEF
and netlist byte-identical to release 1.0's (MD5 4b31d289, 75f513b1 and
5edee8da). The bench runs that were added for the six-lane mutants run at four
lanes too: CI's design check on a clean checkout of a4bf6a9 passed the
design, bench, coverage and mutant checks of xrc (mutants 30 of 30 and 18 of
20, as before; coverage 99.30% and 99.00%), and its lock check, outside the
project's parent folder, had nothing to compare. ``make signoff`` for xrc was not run at this commit, because
the one whole sign-off that the machine runs at a time was taken by xrc6 and
the session's time ran out; its last full run (commit bdb7b46, after every
flow change that applies to xrc) gave SIGNOFF PASS with 29 checks, and the
layout it judged is the one rebuilt here.

CI
--

``.ci/run`` on a clean checkout of a4bf6a9 with an empty HOME passed 16 of 16
goals for xrc and 7 of 7 for xrc6 in 1,294 s. The two commits after it change
only ``flow/eco.tcl``, which CI does not run.

Not done
--------

- ``make signoff`` for xrc at the release commit (see above).
- The hand-off read-back of xrc6 has one failed item (signoff/pending).
- The views of xrc6 were not loaded into a chip-level run.
