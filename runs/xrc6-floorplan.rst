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

The plan of commit 1643ca6 routed with no router violation, but its setup was
negative, and its ECO, whose reroute was slow where the lanes cross the column
split, ended after three rounds (531, 178 and 92 cells, 4,123 s) at -1.590 ns,
worse than it started. What limits that plan is the crossing of the column
split in the lower third of the die, where lane 0's, lane 1's and lane 3's
SRAMs and the high fail-log SRAM leave the lanes' and the shared logic's wires
two narrow ways, and the deskew control, whose cells the placer spread over
the array (its own internal path from target_changed to target drove
0.14 to 0.22 pF wires).

Edge plan
---------

The floorplan was then designed again from the data flow, as a plan of another
kind (setting floorplan_kind edge, specification, Six-lane derivative xrc6,
Floorplan): every SRAM that an edge has room for stands against it with its
busier port facing the core, the column split carries no SRAM, the fail-log and
expected-signature SRAMs are stacked against the east edge, and the deskew
control has a guide at the middle of the tile array. Every run below is the
same netlist through placement and, where it got that far, the route stage,
whose global route now runs without the overflow allowance.

.. list-table:: Edge plans tried (trial builds g1 to g5)
   :header-rows: 1
   :widths: 38 62

   * - Plan
     - Result
   * - shared logic and store in a column of their own between the tiles and
       the stack, fail-log SRAMs under the expected ones (x6-g1)
     - 5.78 mm2, whole core 50.0%. Setup -1.113 ns at placement: lane 5's
       read-side reset synchronizer and its scan multiplexer, which had no
       guide, were placed at the south-east corner 2 mm from the lane
       (22 buffers). Guiding each lane's reset synchronizers, and the
       multiplexer behind each, with the lane, and the core reset
       synchronizer at its pin, gave +0.840 ns, but at 5.63 mm2 the core
       stayed at 53.0%, under the floorplan check's 53%
   * - the stack's own rows counted for the shared logic, the fail-log pair
       flush with the east edge, the store in the gap between the pairs
       (x6-g2)
     - 5.54 mm2, core 54.2%, setup +0.428 ns at placement, post-tree global
       route 3 overflow. Repair on the global routes then left its tightest
       spot at the lower expected SRAM's south-west corner, 55 um from lane
       3's SRAM in the north-east corner of its tile. Store guide 43.1% and
       X-list port strip 40.8%, under the check's 45% floor
   * - the store guide cut to its area, the X-list strip sized from growth
       1.95 (x6-g3)
     - 5.555 mm2, core 53.9%, the deskew control's box at 64.4% (tile cells
       spill into it), so the box was made 15% larger
   * - lane 3's SRAM at the foot of its tile, by the shared column (x6-g4)
     - post-tree global route 249 overflow on met1, tightest 135% between
       that SRAM's corner and the lower expected SRAM, and along its south
       face above tile 1, which it squeezed against lane 1's SRAM
   * - lane 3's SRAM at the middle of its tile's top, MX (x6-g5, kept,
       commit ad292d1)
     - 5.555 mm2, core 54.0%; no overflow at the post-tree global route
       (tightest 119%, 3.1% of the die over 100%), setup +0.425 ns there;
       detailed routing from 14,336 violations to none in nine passes;
       routed setup +0.473 ns and hold +0.132 ns; the ECO took one round of
       159 cells for 104 slew misses, with no router violation

.. list-table:: Plan of commit 1643ca6 against the edge plan (same netlist)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - columns plan (x6-p4)
     - edge plan (x6-g5)
   * - Outline
     - 2578.8 x 2148.8 um, 5.541 mm2
     - 2582.0 x 2151.5 um, 5.555 mm2
   * - Whole core at placement
     - 55.1%
     - 54.0%
   * - Setup at placement, ss
     - +0.087 ns
     - +0.240 ns (core_rst_n, met)
   * - Post-tree global route overflow, without the allowance
     - 237
     - 0
   * - Tightest spot of that global route
     - 140%, 9.2% of the die over 100%
     - 119%, 3.1% of the die over 100%
   * - Setup at global route, after repair
     - -0.705 ns, TNS -35.0 ns
     - +0.425 ns
   * - core_clk after the tree, tree builder's report, ss
     - 3.42 to 4.13 ns
     - 3.21 to 3.86 ns
   * - Detailed routing
     - 29,059 violations at the first pass, none at the 24th
     - 14,336 at the first pass, none at the ninth
   * - Routed setup and hold (route stage, extracted)
     - -0.571 ns, +0.137 ns
     - +0.473 ns, +0.132 ns
   * - Worst path into the deskew control, routed
     - -0.571 ns
     - +0.971 ns
   * - core_clk, clock report on the routed stage, ss
     - 4.425 ns insertion, 0.344 ns skew (x6-p1)
     - 3.845 ns insertion, 0.233 ns skew
   * - ECO
     - three rounds, 801 cells, 4,123 s, ended at -1.590 ns
     - one round, 159 cells, 50 s, +0.474 ns

The edge plan is kept. The columns plan stays in the script as the plan of
xrc, whose floorplan, finish DEF and netlist are byte-identical after the
change.

Deskew control guide and the port strip
---------------------------------------

The floorplan check of the release 1.2 build failed two regions at placement:
tile 3 at 57.0% and the X-list port strip at 58.4%, over the check's 57%. A
read of the placed database (free row area and placed cell area of each
guide) gave the causes.

The column splits gave each tile a tile's free area, and the deskew control's
guide, a 122.4 um square on the column split in the middle row, was cut out of
tiles 2 and 3 afterwards. Those two tiles kept 291.4k and 292.7k um2 of free
rows against 300.2k to 305.6k um2 in the others, while every tile placed 163.6k
to 166.9k um2 of cells. The plan is now settled once without the guide, the
guide is placed, and the plan is settled again with the guide cut out of the
columns, until the guide moves less than a row (two passes). The outline is
unchanged.

The X-list port strip held its 71 port registers (1,903 um2 placed) with 99
repair buffers (778 um2) on their nets, so its growth over the netlist area
was 2.07, where the strip had been sized from 1.95. It is now sized from 2.07.
The next build placed only 36 repair buffers in the strip and read 45.6%, just
over the check's 45% floor, so the strip's share moves by about ten points
with the repair buffers that placement puts there. This is a weakness of a
strip that small.

.. list-table:: xrc6 floorplan check at placement
   :header-rows: 1

   * - Region
     - main at 76a0e16, which reads as release 1.2
     - guide cut out first, strip from 2.07 (f65e4df)
     - with clustered spares (e050d89)
   * - X-list port strip
     - 58.4% FAIL
     - 45.6%
     - 46.3%
   * - tile 2
     - 56.1%
     - 54.8%
     - 54.9%
   * - tile 3
     - 57.0% FAIL
     - 55.7%
     - 55.7%
   * - other tiles
     - 51.6 to 54.6%
     - 53.8 to 54.8%
     - 53.9 to 54.8%
   * - whole core
     - 54.5%
     - 54.4%
     - 54.5%
   * - items passed
     - 37 of 39
     - 39 of 39
     - 39 of 39
