Synthesis of the six-lane derivative
====================================

``make CONFIG=xrc6 synth`` synthesized the RTL of commit 2760598 with
XRC_NUM_LANES=6, on the slow-corner library with registers kept, as for xrc.
It gave 103,510 cells with 26,930 registers and 3.215 mm2 of cell area, against
69,469 cells and 18,276 registers at four lanes from the same RTL. Synthesis
estimated the clock missed by 2.18 ns at six lanes and by 0.79 ns at four, by
wires that scale with the die, and the layout decides (the four-lane layout
closed at +0.803 ns). The four-lane netlist of the same commit is
byte-identical to the one of release 1.0.

.. list-table:: Cells by unit (cells_by_unit.txt of each synthesis)
   :header-rows: 1

   * - Unit
     - Six lanes
     - Per lane at six
     - Per lane at four
   * - rx front end (aligner, elastic buffer)
     - 14,055
     - 2,342
     - 2,373
   * - elastic read
     - 2,528
     - 421
     - 416
   * - deskew buffer
     - 4,932
     - 822
     - 818
   * - solver
     - 36,438
     - 6,073
     - 6,073
   * - MISR and X tracker
     - 7,794
     - 1,299
     - 1,315
   * - X map (sequencer, selection, staging, mask, ring)
     - 15,138
     - 2,523
     - 2,562
   * - lane compare and control
     - 4,836
     - 806
     - 818
   * - clock multiplexers and reset synchronizers
     - 42
     - 7
     - 7
   * - all lanes
     - 85,763
     - 14,294
     - 14,382
   * - result formatter
     - 9,009
     -
     - 6,439 in all
   * - expected store
     - 6,004
     -
     - 3,157 in all
   * - shared logic in all
     - 17,747
     -
     - 11,941 in all

The shared logic grows by 5,806 cells from four lanes, most of it in the result
formatter, whose record has 1 + N beats, and in the expected store's slots,
which hold a valid bit for each lane's addresses.
