Engineering change of release 1.4
=================================

Release 1.3 signed off both configurations, but the read-back of its hand-off
views failed on a few X-list stream inputs: their Liberty views read the hold
of xpos_tlast (xrc6) and xpos_tdata[59] to [62] (xrc) up to 0.016 and 0.040 ns
looser than the block. These pins drove a long wire to their first cell, which
a view holds as one pin capacitance. Release 1.4 fixes this in the metal layers
alone, on the base layers of release 1.3, with the change stage of the flow
(specification, Engineering changes).

Base layers
-----------

A clean build of d4bc093's stages reproduces release 1.3's finished layouts.
The release 1.3 sign-off build, a second build of d4bc093 and the release 1.4
builds of 916b5fb and e37a14b give the same finished DEF and netlist, byte for byte, and
the same GDS apart from the stream's dates (``scripts/gds_digest.py`` blanks
them):

.. list-table:: Finished layouts, SHA-256 (first 16 digits)
   :header-rows: 1

   * - File
     - xrc
     - xrc6
   * - ``finish/xrc.def``
     - 6e4b5e7f0b3a177c
     - ba8e2ee75bf2dd54
   * - ``finish/xrc.v``
     - 2166ce5af960914f
     - 23997d7a3bc42628
   * - ``finish/xrc.gds``, dates blanked
     - dfb4357deced1c7f
     - b5d8d8b5d56db793

``flow/settings.tcl`` had taken a comment after release 1.3, which changed
every layout stage's input stamp. It is back to the released text, so a build
of release 1.4 on a build of release 1.3 runs the change stage alone (seen on
the second build of d4bc093). The comment said that only buf cells are moved
to their pins, which is the cause of xrc's long port nets below.

Port reach
----------

``scripts/port_reach.py`` reads, for every signal port, the distance from the
pin to each cell on the port's net (Manhattan, to the cell's centre) and the
stage that added the farthest one. On the release 1.3 layouts every port lies
within 31 um but these:

.. list-table:: Ports beyond 50 um in release 1.3
   :header-rows: 1

   * - Port
     - Reach, um
     - Farthest cell
     - Added by
   * - xrc xpos_tdata[59]
     - 635.6
     - load_slew19219, clkbuf_4
     - place
   * - xrc xpos_tdata[60]
     - 608.0
     - load_slew19277, clkbuf_4
     - place
   * - xrc xpos_tdata[61]
     - 573.7
     - load_slew19221, clkbuf_4
     - place
   * - xrc xpos_tdata[63]
     - 573.2
     - antload65, buf_1 (antenna load)
     - route
   * - xrc xpos_tdata[62]
     - 561.2
     - load_slew19223, clkbuf_4
     - place
   * - xrc hclk
     - 297.3
     - ANTENNA_18 beside u_hclk_mux, 294.6
     - route (the multiplexer: floorplan, moved by the tree stage)
   * - xrc rx_clk[3], [1], [0], [2]
     - 194.1, 189.8, 97.6, 88.7
     - each lane's clock multiplexer
     - floorplan, moved by the tree stage
   * - xrc6 xpos_tlast
     - 348.6
     - rebuffer39907, buf_2
     - route
   * - xrc6 xpos_tdata[60], [59]
     - 289.2, 282.3
     - load_slew26034 and 26033, clkbuf_4
     - place
   * - xrc6 xpos_tdata[57]
     - 199.1
     - load_slew39710, buf_2
     - route
   * - xrc6 rx_clk[5], [2]
     - 140.2, 125.9
     - each lane's clock multiplexer
     - floorplan, moved by the tree stage

The port buffers that placement puts at the pins are moved back to them after
repair only if they are buf cells, and repair had replaced these with a slew
buffer (load_slew, clkbuf_4) far inland, or added one ahead of them (xrc6
xpos_tlast). The X-list ingest lies 1.2 to 2.1 mm from its pins in xrc, so
the long wire is there either way. It is a question of which side of the
first cell it lies on.

The read-back allows a view to read 0.010 ns looser than the block. The four
failing xrc ports, at 561 to 636 um, read 0.013 to 0.040 ns looser at ss and
grow with the met2 on their nets (209 to 431 um), and xrc6 xpos_tlast, at
349 um, reads 0.016 ns looser, while xrc6 xpos_tdata[59] and [60] at 282 and
289 um and xrc hclk at 297 um pass. The error grows with the wire's resistance
times its capacitance, about 1.3e-7 ns per um squared at worst (xpos_tlast), so
the bound is 200 um, where that reads 0.005 ns, half the read-back's
allowance. 50 um would be the aim of a base-layer build, but no spare lies
that near any of these pins: the X-list port strip's group of xrc6 is 86 to
171 um from the three ports, and xrc has no spare nearer its north pins than
620 um or hclk than 352 um. ``make port-reach`` holds the last layout to
200 um and ``make port-reach-bad`` must fail on release 1.3's finished
layout.

The change
----------

xrc6 takes four spares of the X-list port strip (``eco/xrc6.edits``): a pair
of inverters at xpos_tlast, the clkbuf_4 at xpos_tdata[59] and the buf_4 at
xpos_tdata[60]. From the stage's ``edits.rpt``:

.. list-table:: Spares used in xrc6
   :header-rows: 1

   * - Spare
     - Cell
     - Place, um
     - Port
     - Now drives
   * - spare_xpos_ports_clkinv_1
     - clkinv_2
     - 897.46, 2121.60
     - xpos_tlast
     - eco_xpos_tlast_inverted
   * - spare_xpos_ports_inv_1
     - inv_2
     - 931.96, 2116.16
     - xpos_tlast
     - eco_xpos_tlast
   * - spare_xpos_ports_clkbuf_1
     - clkbuf_4
     - 944.38, 2118.88
     - xpos_tdata[59]
     - eco_xpos_tdata_59
   * - spare_xpos_ports_buf_1
     - buf_4
     - 906.20, 2116.16
     - xpos_tdata[60]
     - eco_xpos_tdata_60

Their inputs came off the strip group's tie nets spare_xpos_ports_low_1 to
_3, which stay dont_touch. The stage routed those ten nets (the three port
nets, four new nets and the three tie nets) and nothing else. After the change
``make spares-left`` counts 1,302 free spares in xrc6. The X-list port strip
has none of the buf, clkbuf, inv and clkinv kinds left and one of each other
kind, and every other region keeps its counts of release 1.3 (run record
"Spare cells").

xrc has no spare to take, so its five X-list port nets are routed again on
met3 and met4 alone (``eco/xrc.edits``), whose resistance per um is a fifth of
met2's at the default width. Their met2 went from 15 to 485 um (400 to 485 um
on xpos_tdata[60] to [62]) to about 1 um, with the wire within 1% shorter to 12% longer.

Two things were found while the stage was built. The router moves the wires
of other nets to make way: a first xrc6 route changed 17 nets, the ten of the
edits and seven neighbours by the spare group. The stage now holds every wire
within 30 um of the routed nets as special wiring during the route, and the
sign-off's frozen check counted nets_rerouted = 10. The router's antenna cure
also takes away or adds cells: a trial of xrc's nets with a wide non-default
rule lost one cell to it, so the stage counts the cells after the route.

xrc's read-back
---------------

Three further attempts were made on xrc's two remaining items after the
met3-met4 route, on a build of d4bc093:

.. list-table:: Attempts on xrc's X-list port nets
   :header-rows: 1

   * - Attempt
     - Result
   * - a free spare near the pins
     - none nearer than the present first cells (620 um)
   * - the nets on met3 and met4
     - 2 items fail, xpos_tdata[59] and [63] in func at ss, 0.0100 and
       0.0108 ns looser (18 items up to 0.040 ns in release 1.3); kept
   * - as above, with the clock trunk's double-width rule
     - 5 antenna violations, and setup at ss down to +0.393 ns; dropped
   * - as above, with the antenna-load gates of xpos_tdata[59] and [63] moved
       past their slew buffers
     - 5 items fail, up to 0.0139 ns; dropped

The items that remain are in ``signoff/pending`` (xrc-handoff-check), and the
fix is the base-layer change below.

For the next base-layer build
-----------------------------

Every port's first cell should stay at its pin through every repair. This was
not made in release 1.4, since it changes the base layers:

- ``port_buffers_at_pins`` in ``flow/settings.tcl`` takes every buffer and
  inverter kind that repair may choose (buf, clkbuf, inv pairs, dlygate), not
  only the cells named ``*__buf_*``.
- It runs after every repair that can reach a port net: after each
  ``buffer_port_nets 1`` of ``flow/route.tcl`` and after the repair of each
  round of ``flow/eco.tcl``, so that a buffer added ahead of the port's own
  buffer (xrc6 xpos_tlast) goes to the pin too.
- The clock multiplexers of hclk and rx_clk[i] are placed at their pins and
  fixed before the tree stage, which now moves them up to 295 um inland.
- ``make port-reach`` runs at 50 um on every stage from placement on.

Not checked
-----------

- The error model of the bound rests on five ports of two builds.
- The 30 um hold margin was not varied. A wire farther out that the router
  wanted to move would be moved and counted by the frozen check.
- The stage's insert edit was run on input ports only; its branch for an
  output port has not been run. The bypass edit was run only in the trials of
  the run record "Setup of xrc at release 1.3" and this record, and no list of
  release 1.4 holds one.
