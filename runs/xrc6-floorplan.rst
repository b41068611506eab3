Floorplan of the six-lane derivative
====================================

xrc6 is laid out by the same floorplan script as xrc, with three rows of lane
tiles in two columns (specification, Six-lane derivative xrc6). Each plan below
was built from the netlist of ``make CONFIG=xrc6 synth`` through placement and
global route on the same RTL, and judged by the global router's overflow and
its tightest spot, the placed utilization and the routed timing where it got
that far. The flow's route stage stops on an overflow that global routing
cannot clear (GRT-0116).

.. list-table:: Floorplans tried
   :header-rows: 1
   :widths: 38 62

   * - Plan
     - Result
   * - lane 1's X-list SRAM right of the high fail-log SRAM as in xrc
     - the west column cannot hold three tiles beside it; the die grew to
       8.0 mm2 before the plan fitted
   * - lane 1's SRAM following the column split, middle SRAMs in their
       north-west corners, the X-list ingest and the expected store's own
       cells guided into the north band
     - 5.60 mm2, whole core 50.9% after placement (under the floorplan
       check's 53%); 856 overflow, tightest at the corner where lane 0's and
       lane 3's SRAMs nearly meet at the column split (235%)
   * - the east column's upper SRAMs on the east side of their tiles
     - 41,542 overflow over the expected-signature SRAMs
   * - lane 3's SRAM at the foot of its tile, expected store's own cells in
       the band
     - 17,713 overflow, tightest over the expected-signature SRAMs (540%):
       the band's store cells reach the store only round two SRAMs
   * - as above with the whole store under its SRAMs
     - 3,681 overflow
   * - as above with the high fail-log SRAM a channel west of lane 1's SRAM,
       so that tile 0 reaches the south band beside the keep-out
     - 286 overflow; routed with no violation, but setup -2.711 ns after
       routing: the ingest in the band is 1.8 mm from lane 1's staging buffer
       (-2.711 ns) and the tree put 6.1 ns of insertion on lane 5
   * - only the stream port registers in the band, under X-list pins over
       the whole tile width
     - 2,981 overflow in the band, where the stream's wires ran along it to
       the gaps between the upper SRAMs
   * - X-list pins and their register strip in the gap between the upper
       SRAMs
     - 209 overflow, tightest in the band over lane 4's write port; detailed
       routing did not converge (15,661 violations at its sixth pass) and was
       stopped
   * - band blocked outside the port strips (review X1, X2)
     - 5.51 mm2, core 56.1%; 841 overflow, tightest where lane 1's tile, cut
       up by its SRAM, lane 3's SRAM and the extension into the shared
       region, runs its own wires through the channel above its SRAM; routed
       with no violation at -0.946 ns, and the ECO stopped with 50 router
       violations in that channel
   * - lane 3's SRAM in the north-east corner of its tile
     - 6,209 overflow at that SRAM's channel to the expected-signature SRAMs
   * - outline 3% over the estimate, lane 3's SRAM at the top of its tile a
       channel east of lane 0's
     - 5.63 mm2, core 53.4%; lane 1's tile lies above its SRAM with a
       118 um reach east; 135 overflow, tightest 150%, but detailed routing
       stayed near 10,000 violations and was stopped, as it was at 5.50 mm2
       (3,063 overflow)
   * - lane 3's SRAM at the foot again, three rows open under the port strips,
       the core_clk trunk ending at the middle of the core, the last overflow
       left to detailed routing
     - 5.51 mm2, core 55.8%; 242 overflow; routed with no violation
       (29,059 violations at the first pass, none at the 24th); setup
       -0.667 ns after routing, clock report passing (core_clk 4.425 ns
       insertion and 0.344 ns skew at ss). The ECO's first round added 1,527
       cells for 120 slew misses on the routed wires and left 13 router
       violations, all at the corners of lane 0's, lane 1's and lane 3's
       SRAMs, which stand within 20 um of each other at the column split
   * - the same with the outline 3% over, or lane 0's SRAM 100 um back from
       the split
     - 1,337 and 1,126 overflow, detailed routing near 11,000 and 7,000
       violations, stopped
   * - lane 1's SRAM and the high fail-log SRAM 60 um further east (kept,
       commit 1643ca6)
     - 5.54 mm2, core 55.1%; 237 overflow; routed with no violation, setup
       -0.571 ns (lanes 3 and 4 into the deskew control), hold +0.137 ns.
       The ECO's first round added 531 cells and left 19 router violations;
       three passes that removed and routed again the wires of their nets
       cleared them, and a second round of 178 cells followed

The kept plan's routed database has no router violation, but its setup is
negative, and the ECO, whose reroute is slow where the lanes cross the column
split, had not reached the finish stage when this record was written. xrc6 is
therefore not signed off. What limits it is the crossing of the column split
in the lower third of the die, where lane 0's, lane 1's and lane 3's SRAMs and
the high fail-log SRAM leave the lanes' and the shared logic's wires two
narrow ways, and the deskew control, which joins all six lanes in one cycle.

