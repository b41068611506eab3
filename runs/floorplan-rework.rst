Floorplan rework to the 4.25 mm2 outline
========================================

The first signed-off layout (commit 4095a78) was 2343.7 x 1953.0 um, 4.577 mm2,
with the whole core at 45.6% after placement: four SRAMs stacked with five
60 um channels in the east column set its height. The floorplan script now
sizes the outline from the whole netlist's placed area at 55% and settles the
regions in a loop (specification, Floorplan section). Floorplans tried, each
built through placement and global route on the same RTL:

.. list-table:: Floorplans tried
   :header-rows: 1
   :widths: 30 70

   * - Plan
     - Result
   * - east column stack of four SRAMs
     - cannot fit below about 1930 um of height, above the outline at 4.25 mm2
   * - fail-log SRAMs side by side in the south-east, X-list SRAMs centred in
       their tiles
     - 4.106 mm2; 6892 overflow in the placement estimate; routed setup
       +0.038 ns (lane 3 to the expected store)
   * - X-list SRAMs pushed west in their tiles
     - 547 to 4480 overflow
   * - fail log split south-west and south-east, lane 1's X-list SRAM at the
       foot of its tile, lane 3's centred
     - no overflow, but lane 3's SRAM split its tile and routed setup was
       -1.66 ns on solver paths
   * - as above, X-list SRAMs of the upper row at the north edge (MX) and lane
       0's in its tile's corner, expected store under the expected SRAMs
       (kept)
     - 4.190 mm2, no overflow, routed setup +0.758 ns, +0.688 ns after the ECO

Before and after, on the routed and signed-off databases:

.. list-table::
   :header-rows: 1

   * - Figure
     - 4095a78
     - now (runs/signoff.rst)
   * - die
     - 2343.7 x 1953.0 um, 4.577 mm2
     - 2242.5 x 1868.6 um, 4.190 mm2
   * - whole core at placement
     - 45.6%
     - 54.0%
   * - setup at ss (sign-off)
     - +1.421 ns
     - +0.803 ns
   * - hold at ff (sign-off)
     - +0.090 ns
     - +0.128 ns
   * - standard cells, taps, fill and decap aside
     - 87,864
     - 89,722
   * - core_clk insertion and skew at ss
     - 3.79 ns, 0.32 ns
     - 3.80 ns, 0.26 ns
   * - Gray buses, worst delay and spread at ss
     - 2.09 ns, 0.43 ns
     - 2.24 ns, 0.64 ns

Hold margin: the ECO stage stopped once every slack was positive, so the
extracted fast-corner wires, which come out faster than the estimate that the
earlier stages repaired on, left +0.090 ns. The ECO now repeats while
fast-corner hold is under the 0.15 ns repair margin; the flow's own report
reads +0.150 ns and sign-off +0.128 ns, since the flow's extraction differs from
the sign-off's. The margin is not fully restored at sign-off.
