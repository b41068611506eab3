Trial synthesis and the lane count
==================================

The first synthesis of the full RTL, at six lanes and 100 MHz on the slow
corner library, gave 103,760 cells with 27,170 registers. Each lane came out
close to the planned 14,600 cells (14,397), but the shared logic came to
17,377 cells against the 6,000 of the plan. Most of that is the result
formatter's eight-record queue (9,347 cells) and the expected-signature store
with its slot valid bits (5,474).

.. list-table:: Cells per lane, synthesis at six lanes
   :header-rows: 1

   * - Unit
     - Planned
     - Synthesized
   * - rx front end and elastic read
     - 2,400
     - 2,618
   * - deskew buffer
     - 800
     - 929
   * - mask stage and selection
     - 600
     - 733
   * - X sequencer and X-list staging
     - 1,500
     - 1,838
   * - MISR and X tracker
     - 2,000
     - 1,307
   * - solver
     - 6,000
     - 6,109
   * - signature and compare
     - 1,300
     - 863
   * - lane
     - 14,600
     - 14,397

The layout stages were then run to placement on the six-lane netlist. Scan
flops, repair buffers and the core_clk trunk took the placed count to 127,839
standard cells (tap cells not counted), 1.23 times the synthesized count.
Trial builds with the same script at other lane counts gave:

.. list-table:: Lane count against cells
   :header-rows: 1

   * - NUM_LANES
     - Synthesized
     - Placed
   * - 3
     - 52,397
     - about 64,400 (estimate, 1.23 times)
   * - 4
     - 69,492
     - 84,547 (placed)
   * - 5
     - 86,893
     - about 106,900 (estimate)
   * - 6
     - 103,760
     - 127,839 (placed)

Each lane adds about 17,400 synthesized cells, of which about 2,800 fall in the
shared result queue, expected store and fail log. Four lanes come nearest the
specification's 86,000 placed cells: 84,547 at placement, with clock-tree and
hold buffers still to come. NUM_LANES was therefore set to 4 as the default of
the RTL, which also leaves eight SRAM macros (four X-list, two fail-log and
two expected-signature) instead of ten.

The synthesis estimate at four lanes missed the clock by 1.85 ns on the mask
selection's running total, but the placed design met setup at the slow corner
(worst slack +0.013 ns, on the core reset's recovery path), because the
estimate assumes longer wires and no repair.
