First placements at six and four lanes
======================================

The layout stages were first run on the six-lane netlist (105,514 cells from
synthesis, RTL of commit 6a50f01). Placement met setup at the slow corner with
ideal clocks, 5% OCV and the specification's uncertainty: worst slack +0.630 ns,
no negative slack. The outline came to 2670.3 x 2225.0 um (5.94 mm2), tiles at
54.4 to 55.1% and the rx bands at 52.5 to 53.0%. The solver's pivot step, the
path the plan expected to be longest, placed with +2.43 ns; the closest core
paths were the expected-word request of lane 0 across the die and the mask
selection's adder chain.

Two things followed from that run. The placed count, 129,513 standard cells
without tap cells, was far over the specification's 86,000, which led to the
lane count of four (see Trial synthesis and the lane count). The core reset,
buffered by repair as a chain 30 deep, missed its recovery check by 0.28 ns
until repair was given a fan-out limit of 20.

The first four-lane placement reused the six-lane sizing rules. Its outline,
2507 x 2089 um (5.24 mm2), was set by the east column's four SRAMs and their
channels, and left the lane tiles at 34 to 37%. The floorplan was then sized
from the netlist's own cell areas with growth factors measured at placement,
the east column was given a strip for the expected store and soft blockages
over every SRAM channel, and the row-0 X-list SRAMs were centred beside the
keep-out.

.. list-table:: Four-lane placement before and after the floorplan rework
   :header-rows: 1

   * -
     - before
     - after
   * - outline
     - 2507.0 x 2089.0 um, 5.24 mm2
     - 2343.7 x 1953.0 um, 4.58 mm2
   * - lane tiles
     - 33.5 to 36.6%
     - 54.8 to 55.2%
   * - rx bands
     - 47.0 to 47.4%
     - 52.8 to 54.1%
   * - worst setup slack at ss
     - +0.922 ns
     - +1.309 ns
   * - global-route overflow
     - 0
     - 0

The height of 1953.0 um is the east column's stack: two 416.54 um and two
397.5 um SRAMs with five 60 um channels and their top edges on the 6.9 um
grid. At 1.2:1 that gives 4.58 mm2, near the specification's expected 4.4 mm2
and well inside its 7 mm2. Hold was not timed at this stage.
