Clock distribution
==================

The core_clk tree of both configurations is a placed trunk of clkinv_16 stages
from the clock multiplexer at the pin to the middle of the tile array, and one
tree that the tree builder makes below the trunk's last stage over the whole
die. This record reads the present trees, tries a designed distribution with
one drive point per lane tile, rx band and shared group, and compares the two.

Present trees
-------------

The trees were read with ``scripts/clock_tree_reading.tcl`` on the routed
finish database of main at 9e2b75b (xrc is the release 1.0 layout and xrc6 the
release 1.1 layout, rebuilt byte for byte). Insertion and skew are from the
clock report of the same build, on the flow's extracted parasitics. The clock
network's power is the sign-off power check on the workload (tt_025C_1v80):
for xrc a ``--only power`` run of the same build, for xrc6 the release 1.1
sign-off.

.. list-table:: core_clk
   :header-rows: 1

   * - Figure
     - xrc
     - xrc6
   * - register and gate clock pins, SRAM clock pins
     - 15,634 and 14
     - 23,046 and 18
   * - levels, port to deepest sink
     - 15
     - 15
   * - clock buffers and inverters
     - 1,884 (509 clkbuf_16, 288 clkbuf_8, 182 clkinv_16, 905 clkinv_8)
     - 3,145 (228 clkbuf_16, 1,318 clkbuf_8, 257 clkinv_16, 1,342 clkinv_8)
   * - clock gates, with their copies
     - 408 (204 in the netlist, 204 copies)
     - 612 (306 in the netlist, 306 copies)
   * - routed clock wire
     - 283.5 mm
     - 428.9 mm
   * - insertion and skew, ss
     - 3.801 and 0.258 ns
     - 3.961 and 0.372 ns
   * - insertion and skew, ff
     - 1.409 and 0.111 ns
     - 1.479 and 0.149 ns
   * - port registers from the mean, ss
     - 0.064 ns
     - 0.169 ns
   * - clock network power of the total
     - 40.4 of 179.2 mW
     - 58.6 of 245.2 mW

The deepest xrc6 path reads mux2_4, four clkinv_16 trunk stages, eight tree
levels (clkinv_8, clkinv_8, clkinv_16, clkinv_16, clkbuf_16, clkbuf_16,
clkbuf_8 and a clock gate), and two clkinv_8 below the gate. The depth comes
from four places:

- The clock multiplexer at the pin puts its output at about 0.87 ns at ss.
- The trunk spends about 0.8 ns on 1.7 mm to the middle of the tiles.
- The tree builder climbs from the trunk's end to the far corners of the east
  column with seven levels of repeaters and branch drivers.
- Every gate carries up to clock_gate_fanout (32) registers, while the leaf
  clusters hold clock_cluster_size (20), so the tree builder puts an inverter
  pair below most gates.

The lane trees (rx_clk) are 6 to 9 levels deep with 70 to 95 cells each and
meet their bounds with wide margins (at most 2.02 ns and 0.153 ns at ss).
They were kept.

Designed distribution
---------------------

The plan of the specification's section "Clock distribution" was built in
``flow/clock_distribution.tcl`` on trial branches and judged on xrc6 at the
tree stage, where the present tree reads 3.25 to 4.01 ns (setup +0.457 ns).
The trunk was kept. From the hub at the trunk's end, branches of clkinv_16
stages ran to 18 drive points (six tiles, six rx bands, six shared groups of
about 800 registers found by k-means), on met3 and met4 at twice the width and
spacing. The tree builder made only the local trees below the drive points.

.. list-table:: xrc6 at the tree stage (placement parasitics, ss)
   :header-rows: 1

   * - Trial
     - Local trees
     - Padding
     - core_clk latency
     - Setup
   * - present tree
     - one tree below the trunk
     - none
     - 3.25 to 4.01 ns
     - +0.457
   * - 1, branches of 4 stages
     - built net by net (-clk_nets)
     - none
     - 2.66 to 4.35 ns
     - +0.031
   * - 2, branches of 4 stages
     - one call, drive points dont_touch
     - none
     - 2.67 to 4.34 ns
     - +0.201
   * - 3, quarters of each tile
     - one call
     - buffers at the drive points, 3 rounds
     - 3.97 to 4.96 ns
     - -0.031
   * - 4, branches of 2 stages to tiles
     - one call
     - buffers at the drive points, 3 rounds
     - 3.73 to 4.76 ns
     - +0.101
   * - 5, 64 drive points of about 400 registers
     - one call
     - buffers at the drive points, 3 rounds
     - 4.11 to 5.12 ns
     - +0.259

The tree builder balances each local tree below a fixed drive point on its
own. Mean register arrivals per drive point in trial 2 were 3.77 to 4.01 ns in
the tiles (about 2,970 registers each, with those behind gates), 2.82 to
2.99 ns in the rx bands (92 registers) and 3.33 to 3.76 ns in the shared
groups. The tiles' local trees took about 1.4 ns below their drive points,
which the drive points reach at about 2.6 ns, so the latest mean alone was
4.0 ns before any padding. Padding the early drive points with clkbuf_8 stages
ahead of the last branch stage brought the means within 0.2 ns of each other,
but each round also moved the latest mean later by about 0.1 ns, and the spread
inside the tiles (0.5 ns between gated and free registers) stayed. Trial 5 split
the array's sinks in halves of equal weight over six levels of clkinv_16
stages to 64 drive points, so that every local tree was small, but the latest
mean before padding was 4.47 ns. A gate
fan-out equal to the cluster size (20) on the present tree gave 588 gate copies
and a later tree (4.15 ns, setup +0.066 ns).

None of the trials beat the present tree on insertion, skew or setup, so the
present tree is kept in both configurations. The trial scripts are not in the
flow.

Variation with small placement changes
--------------------------------------

``make clock-variation`` builds the layout again with the expected store's
guide moved one row up and one row down, each in a folder of its own, and
compares routed core_clk insertion at ss with the build itself, on the flow's
extraction (sign-off's extractor since release 1.2). The builds are of main at
57075d2 with the Gray-bus fix of the commit after it, which changes nothing
where a bus bit is driven by its register directly, as in the base builds.

.. list-table:: Routed core_clk at ss (route stage)
   :header-rows: 1

   * - Build
     - xrc insertion
     - xrc skew
     - xrc6 insertion
     - xrc6 skew
   * - release 1.2 (base)
     - 4.024 ns
     - 0.422 ns
     - 4.168 ns
     - 0.390 ns
   * - store guide one row up
     - 3.821 ns
     - 0.296 ns
     - 4.070 ns
     - 0.346 ns
   * - store guide one row down
     - 4.506 ns
     - 0.718 ns
     - 4.043 ns
     - 0.313 ns

In xrc6 the three builds spread over 0.125 ns of insertion, inside the 0.15 ns
that the tree should hold. In xrc the three builds spread over 0.685 ns of insertion, and the build with
the guide a row down misses the specification's 4.5 ns and 0.6 ns limits
(clock report FAIL). The tree builder's topology above the leaves changes with
such moves, and nothing in the flow bounds it, so the 0.15 ns the tree should
hold between such builds is not met. The release builds themselves meet the
specification's limits, but not the 0.5 ns margin under 4.5 ns that a designed
distribution was to give. This stays open (``signoff/pending``).
