Sign-off of the four-lane layout
================================

The sign-off command ran in full on the layout that ``make signoff`` built from
commit 4095a78 (RTL of commit 53c0d0e), both modes and all three corners, and
gave SIGNOFF PASS. It also wrote its main figures to ``runs/signoff.csv``. The
checks as printed:

::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  bench        21 of 21 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  coverage     5 of 5 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  crossings    8 of 8 items passed
   PASS  slack        42 of 42 items passed
   PASS  macros       11 of 11 items passed
   PASS  placement    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  corners      12 of 12 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       25 of 25 items passed
   PASS  sdc          28 of 28 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        8 of 8 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      5 of 5 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS xrc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Slack by mode and corner, ns
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - ss_100C_1v60
     - +1.421
     - +0.528
   * - func
     - tt_025C_1v80
     - +2.942
     - +0.239
   * - func
     - ff_n40C_1v95
     - +3.415
     - +0.117
   * - shift
     - ss_100C_1v60
     - +14.823
     - +0.493
   * - shift
     - tt_025C_1v80
     - +16.688
     - +0.207
   * - shift
     - ff_n40C_1v95
     - +17.612
     - +0.090

The worst setup path at the slow corner in the functional mode is a 5 ns bound
of the elastic buffer crossing, from lane 2's entry registers to its elastic
read (+1.421 ns). The worst core_clk register path is lane 1's mask selection,
from the X-list word register into the running total (+1.506 ns), the path
that synthesis had estimated as missing by 0.83 ns. The core reset's recovery,
which failed the first routed layout, now has +2.592 ns on its worst path.

Other figures of the run: 87,864 placed cells, cell area 1.025 mm2 in a
2343.7 x 1953.0 um die, 5.01 m of signal wire on met1 to met4 and none on met5,
0 DRC markers, clock slew at the registers at most 99 ps at the typical corner,
port registers within 0.20 ns of the mean arrival, and 177.6 mW on the
testbench workload at the typical corner (76.2 mW of it in the SRAMs, at the
specification's 5 and 7 mW each). The static drop was 4.49 mV (0.25%), against
the specification's 2.5%. That figure takes the supply as fed along every met5
strap of the block, which stand for the chip grid: the drop of the chip grid
itself up to those straps comes on top and was not modelled.

Paths through the SRAMs rest on their typical-only views with a 10% derate and
are estimates. DRC left density unchecked, and the SRAMs were black boxes to DRC
and LVS, as the kit ships them.
