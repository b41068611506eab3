Release 1.2
===========

Release 1.2 is commit 57075d2 (tag v1.2). It adds spare cells, reset trees,
placed Gray-pointer blocks, the SRAM pin antenna rule, sign-off's extractor in
the flow and typical-corner hand-off views to both configurations. The RTL is
unchanged.

Steps
-----

Each configuration was built and signed off in a clean checkout of 57075d2
beside the folder that holds the locked limits, with an empty build folder and
an empty HOME, so that the sign-off's lock check compared the limits:

.. list-table::
   :header-rows: 1

   * - Step
     - xrc6
     - xrc
   * - ``make [CONFIG=xrc6] finish`` (synthesis to the finished layout)
     - 17:59 to 18:17, 18 min
     - 18:19 to 18:39, 20 min
   * - ``make [CONFIG=xrc6] signoff`` (sign-off with ``--record``)
     - 18:17 to 19:19, SIGNOFF PASS, 29 passed, lock compared
     - 19:22 to about 20:05, SIGNOFF PASS, 29 passed, lock compared
   * - project checks after it
     - Gray buses, X propagation, scan flush and lane rate pass; the clock report fails in shift (scan_clk port offset 0.595 ns at ss), which stopped the rest; run after it: floorplan check 37 of 39, SRAM pin antennas pass, hand-off read-back 600 spare-flop items
     - Gray buses, X propagation, scan flush, lane rate, clock report and floorplan check (32 of 32) pass; the hand-off read-back had not finished when this was recorded

Both builds ran beside other work on the machine (the clock variation study
and the other configuration's build), so the times are longer than on an idle
machine.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - xrc6 1.1
     - xrc6 1.2
     - xrc 1.0
     - xrc 1.2
   * - setup at ss
     - +0.321 ns
     - +0.556 ns
     - +0.803 ns
     - +0.788 ns
   * - hold at ff
     - +0.135 ns
     - +0.150 ns
     - +0.128 ns
     - +0.150 ns
   * - scan shift
     - +13.919 ns
     - +14.535 ns
     - +14.444 ns
     - +14.735 ns
   * - core_clk insertion and skew, ss
     - 3.961, 0.372 ns
     - 4.168, 0.392 ns
     - 3.801, 0.258 ns
     - 4.022, 0.422 ns
   * - static drop
     - 0.250%
     - 0.250%
     - 0.25%
     - 0.249%
   * - cells at sign-off
     - 133,206
     - 134,678
     - 89,722
     - 92,219
   * - clock network power
     - 58.6 mW
     - 58.1 mW
     - 40.4 mW
     - 40.8 mW

xrc's setup is 0.015 ns under release 1.0's, and the core_clk trees of both
read later than before, now on sign-off's extractor, which the flow uses since
this release (run records "Correlation of hold with sign-off" and "Clock
distribution"). Hold at ff is at the flow's 0.15 ns margin in both.

Not done
--------

- CI (``.ci/run``) was not run on the release commit before landing.
- The xrc6 clock variation builds and the base build were made in the working
  checkout, not in the release checkout; their route stages repeat the
  release's, since the flow is deterministic at a fixed thread count.
