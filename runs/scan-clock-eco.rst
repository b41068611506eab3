scan_clk balance in the ECO
===========================

In shift mode every tree hangs from scan_clk through its clock multiplexer,
eight of them in xrc6 (six lanes, core_clk and hclk). The tree stage gives each
multiplexer's A1 a chain of clkbuf_8 stages whose delay makes up the difference
between its tree and the slowest one. The chains are sized on placement
estimates, while the clock report reads the routed trees with the extracted
parasitics. The release 1.2 build of xrc6 read scan_clk skew 0.929 ns at ss and
a port-register offset of 0.595 ns from the mean arrival, over the 0.5 ns
bound. The build of f65e4df's layout read 0.500 ns and 0.254 ns. How far the
chains miss depends on the routing of each build.

Cause
-----

Each tree's total in shift mode at ss is the mean late arrival of scan_clk at
its registers, macros and clock gates left out. Read on the route stage's
extraction of the f65e4df build, the totals were 0.454 ns apart, with
lane 3 at 4.396 ns and lane 5 at 4.849 ns. The chains had been sized to meet
within about one stage (0.3 ns) on the estimates, and the routed chains and
trees, as extracted, added the rest.

Fix
---

The ECO now reads the totals on the extracted parasitics before its repair
rounds (``flow/scan_clock_eco.tcl``). Each tree more than 0.05 ns before the
latest one gets a delay cell between its chain and A1, placed at the
multiplexer and legalized with every other cell locked. The cell is tried from
clkdlybuf4s50_1 down to clkbuf_1, and the largest one that does not pass the
latest total is kept. The cells are dont_touch, like the chain stages. The
wires of the chain's last net are removed, and the first repair round routes
both nets, so that round runs even when timing asks for no repair. clkbuf_1
adds about 0.14 ns at ss, so a tree can be left up to about that far behind.
The aim is every tree within 0.15 ns of the latest one.

On xrc6 six trees got one cell and lane 1 got two:

.. list-table:: Cells at A1, xrc6
   :header-rows: 1

   * - Multiplexer
     - Cells
   * - lanes 0, 3 and hclk
     - clkdlybuf4s18_1
   * - lane 1
     - two clkbuf_1
   * - lanes 2, 4 and core_clk
     - clkbuf_1
   * - lane 5
     - none (latest)

.. list-table:: Shift totals of each tree, xrc6, ns
   :header-rows: 1

   * - Tree
     - ss before
     - ss after
     - ff before
     - ff after
   * - lane 0
     - 4.417
     - 4.789
     - 1.598
     - 1.730
   * - lane 1
     - 4.527
     - 4.836
     - 1.619
     - 1.726
   * - lane 2
     - 4.613
     - 4.779
     - 1.651
     - 1.708
   * - lane 3
     - 4.396
     - 4.780
     - 1.576
     - 1.713
   * - lane 4
     - 4.567
     - 4.737
     - 1.642
     - 1.701
   * - lane 5
     - 4.849
     - 4.846
     - 1.736
     - 1.735
   * - core_clk
     - 4.613
     - 4.793
     - 1.723
     - 1.785
   * - hclk
     - 4.454
     - 4.812
     - 1.643
     - 1.771
   * - spread
     - 0.454
     - 0.109
     - 0.160
     - 0.084

Before is the route stage's extraction as the ECO reads it, and after is the
ECO stage's own extraction, read with the same measurement.

Results
-------

The ECO stage of the f65e4df build was run again at 46d4d16 from that build's
route stage (247c915 changes only the case in which no cell is added), and the shift clock report was run alone on the ECO stage's
database and extraction. The figures before are the clock report and ECO
reports of the f65e4df build, whose finish stage carries the ECO's extraction
unchanged.

.. list-table:: xrc6, f65e4df layout
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - scan_clk insertion, ss
     - 4.662 ns
     - 4.825 ns
   * - scan_clk skew, ss
     - 0.500 ns
     - 0.400 ns
   * - port-register offset, ss
     - 0.254 ns
     - 0.183 ns
   * - scan_clk insertion, ff
     - 1.728 ns
     - 1.789 ns
   * - scan_clk skew, ff
     - 0.247 ns
     - 0.189 ns
   * - port-register offset, ff
     - 0.129 ns
     - 0.091 ns
   * - func setup WNS, ss
     - +0.655 ns
     - +0.652 ns
   * - func hold WNS, ff
     - +0.150 ns
     - +0.150 ns
   * - shift setup WNS, ss
     - +14.665 ns
     - +14.665 ns
   * - shift hold WNS, ff
     - +0.150 ns
     - +0.150 ns
   * - ECO rounds, instances
     - 2, 367,608
     - 2, 367,632
   * - router violations, antenna violations, wiring faults
     - 0, 0, 0
     - 0, 0, 0

xrc was built from synthesis to the ECO stage at 247c915, whose layout stages
up to routing are those of e050d89. The figures before are the route stage's
own extraction, since no ECO without the step was run on this build. The ECO
gave five trees one cell each (clkdlybuf4s25_1 at lanes 0 and 2 and hclk,
clkdlybuf4s18_1 at lane 1 and core_clk), and the totals went from 0.539 to
0.074 ns apart at ss and from 0.204 to 0.086 ns at ff.

.. list-table:: xrc, 247c915
   :header-rows: 1

   * - Figure
     - Route stage
     - ECO stage
   * - scan_clk insertion, ss
     - 4.476 ns
     - 4.627 ns
   * - scan_clk skew, ss
     - 0.594 ns
     - 0.360 ns
   * - port-register offset, ss
     - 0.398 ns
     - 0.214 ns
   * - scan_clk insertion, ff
     - 1.633 ns
     - 1.725 ns
   * - scan_clk skew, ff
     - 0.234 ns
     - 0.176 ns
   * - port-register offset, ff
     - 0.119 ns
     - 0.084 ns
   * - func setup WNS, ss
     - +0.646 ns
     - +0.603 ns
   * - func hold WNS, ff
     - +0.125 ns
     - +0.150 ns
   * - shift setup WNS, ss
     - +14.429 ns
     - +14.143 ns
   * - shift hold WNS, ff
     - +0.125 ns
     - +0.150 ns
   * - ECO rounds, instances
     - (253,971 routed)
     - 1, 254,441
   * - router violations, antenna violations, wiring faults
     - 0, 0, 0
     - 0, 0, 0

In both configurations shift hold at ff ends at the ECO's 0.15 ns margin, and
the totals at ff close up as they do at ss, so the fast corner needs no cells
of its own. The insertion goes up by 0.15 to 0.16 ns at ss, which scan_clk's
40 ns period takes with 14 ns of setup slack to spare.

Not run
-------

The finish stage, the func clock report, sign-off and the project's other
checks were not run on either new ECO stage. The release 1.2 build of xrc6,
whose totals are further apart, was not rebuilt, so the step is not yet shown
on a layout that fails the bound. In neither build were the trees already
within the aim. That case was tried once on xrc's route stage with the aim
raised to 10 ns, without writing the database: no cell was added, the rows held
the same 133,087 fill and decap cells afterwards, and check_placement passed.
CI runs this step, since its scan flush reads the finished xrc layout.

Sign-off
--------

The first whole sign-off with the step (xrc6, commit 342a940) ended in an
error in every check that reads the routed netlist: each delay cell's output
net had the cell's own name, which the netlist reader refused (``Cannot add
cell ... because a signal with the same name was already created``). The nets
are now named scan_clk_delayed_*. On release 1.3 (d4bc093) the step added 8
cells in xrc6 and 5 in xrc, both sign-offs passed, and the shift-mode clock
reports read scan_clk skew 0.393 and 0.317 ns and port offset 0.175 and
0.183 ns at ss (xrc6, xrc).
