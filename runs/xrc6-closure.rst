Closure of the six-lane derivative
==================================

The edge plan (run record "Floorplan of the six-lane derivative", commit
ad292d1) was built through the ECO and finish stages in ``build/xrc6`` by
``make CONFIG=xrc6 finish``. Its route stage is byte-identical to the trial
build of the same commit (edge plan, trial g5). The figures below are from that
build unless a row names another run.

The six-lane join
-----------------

The deskew control takes a frame-start flag and a window comparison from every
tile and returns the release to every tile in the same core cycle. In the
columns plan (commit 1643ca6, trial p4) the routed path from lane 3's
deskew count into the control failed:

::

    Startpoint: gen_lane[3].u_deskew_lane.count[5]$_DFFE_PP0P_
    Endpoint: u_deskew_control.target[2]$_DFFE_PP0P_
         2    0.072    0.345    1.198    7.252 v _4250_/X (sky130_fd_sc_hd__or4_4)
         1    0.198    0.345    0.448    7.700 ^ rebuffer38454/Y (sky130_fd_sc_hd__clkinv_8)
         1    0.189    0.789    0.624   13.579 ^ rebuffer57419/Y (sky130_fd_sc_hd__inv_4)
                                        -0.571   slack (VIOLATED)

The path held 12 logic levels and 10 repeaters. Eight of its stages drove 0.07
to 0.20 pF of wire and took about 4.1 ns of its 9.0 ns, and its capture clock
arrived 0.385 ns before its launch clock. The control's own path from
target_changed to target failed as well (-0.431 ns) with stages at 0.14 to
0.22 pF, because the placer had spread the control's cells over the array.

The edge plan guides the control into a 122 um box where the column split
crosses the middle row, within about 0.4 to 1.1 mm of every tile's centre. On
its routed stage the worst path into the control comes from lane 5 (the
farthest tile):

::

    Startpoint: gen_lane[5].u_elastic_read.frame_window[1]$_DFFE_PP0P_
    Endpoint: u_deskew_control.arriving_older[5]$_DFF_PP0_
         1    0.128    0.380    5.710 ^ rebuffer32950/Y (sky130_fd_sc_hd__inv_6)
         1    0.004    0.802    7.643 v u_deskew_control._0790_/X (sky130_fd_sc_hd__maj3_1)
                                0.971   slack (MET)

Four repeaters carry the window 1.35 ns to the box, and ten levels of logic in
the control (the 8-bit window difference is a chain of five maj3 cells,
4.1 ns) make up the rest. The worst release path runs from target_changed
through two buffers (fanout 8, then 3) and 22 logic levels into lane 5's
deskew count, with no stage above 0.082 pF, at +0.657 ns. The RTL was not
changed.

.. list-table:: The join, routed stage at ss
   :header-rows: 1

   * - Path
     - columns plan (1643ca6)
     - edge plan (ad292d1)
   * - worst into the control
     - -0.571 ns
     - +0.971 ns
   * - worst within or out of the control
     - -0.431 ns
     - +0.657 ns

On the signed-off database (commit a4bf6a9, finish stage) the worst path into
the control is +1.191 ns (from lane 4's elastic read) and the worst path out
of it +0.904 ns (into lane 0's target window).

core_clk
--------

The trunk of the edge plan ends at the middle of the tile array, which lies
next to the deskew control. Four clkinv_16 stages carry it about 1.7 mm on met3
and met4 at twice the width and spacing, and the tree builder builds below the
last stage.

.. list-table:: core_clk on extracted parasitics (clock report)
   :header-rows: 1

   * - Figure
     - columns plan, routed (x6-p1)
     - edge plan, routed stage
   * - insertion at ss
     - 4.425 ns
     - 3.845 ns
   * - skew at ss
     - 0.344 ns
     - 0.233 ns
   * - insertion and skew at ff
     - not recorded
     - 1.417 ns and 0.092 ns
   * - port registers from the mean
     - 0.114 ns
     - 0.061 ns

Insertion kept 0.655 ns under the specification's 4.5 ns in that build. The
later fixes of the sign-off trial (below) moved cells by little, but the tree
builder's result moved by much more, as the table of the trees built on them
shows (the tree builder's own latency report after the tree stage, at ss, and
the clock report on the routed stage where it was run).

.. list-table:: core_clk trees of the edge plan
   :header-rows: 1

   * - Build
     - Change
     - After the tree, ss
     - Routed, ss (clock report)
   * - x6-g5 (ad292d1)
     - the kept plan
     - 3.21 to 3.86 ns
     - 3.845 ns, skew 0.233 ns
   * - x6-g6 (049fcbf)
     - rx reset multiplexers with their lanes, port buffers after repair
     - 3.52 to 4.24 ns
     - 4.222 ns, skew 0.322 ns
   * - x6-h0
     - core reset cells placed at the pin
     - 3.51 to 4.35 ns
     - 4.249 ns, skew 0.324 ns; core_rst_n paths -0.230 ns
   * - x6-hA, x6-hB
     - the tree builder's skew bound 0.5 ns, and leaf slew 0.2 ns
     - 3.51 to 4.35 and 3.57 to 4.34 ns
     - not routed
   * - x6-hC
     - trunk to the middle of the core
     - 3.40 to 4.14 ns
     - not run; recovery from the core reset synchronizer -0.590 ns
   * - x6-hD
     - leaf slew 0.12 ns and clusters of 16
     - 4.04 to 4.92 ns
     - not routed
   * - x6-h1 (a4bf6a9)
     - core reset synchronizer in lane 0's band
     - 3.25 to 4.01 ns
     - 3.961 ns, skew 0.372 ns (1.479 ns and 0.149 ns at ff)
   * - x6-h1C
     - as x6-h1 with the trunk to the middle of the core
     - 3.50 to 4.27 ns
     - not routed

The trunk itself is steady: the clock multiplexer's output is at 0.87 ns and
the last trunk stage's at 1.68 to 1.70 ns in every build, so the spread comes
from the tree below it, 15 levels deep, whose buffering changes with the
placement. Neither the skew bound nor the leaf slew nor a trunk to the middle
of the core gave a steady gain, so the trunk stays at the middle of the tile
array.

ECO
---

The routed stage had setup +0.473 ns and hold +0.132 ns (func and shift at
ff), under the flow's hold margin of 0.15 ns, and 104 slew misses on the
routed wires. The ECO took one round.

.. list-table:: ECO of the edge plan
   :header-rows: 1

   * - Round
     - Cells added
     - Nets rerouted
     - Router violations after
     - Setup ss
     - Hold ff
   * - 1
     - 159
     - 101
     - 0
     - +0.474 ns
     - +0.150 ns

The ECO of the columns plan, for comparison, ran three rounds (531, 178 and 92
cells) for 4,123 s and ended at -1.590 ns, with its reroute working round the
SRAM corners at the column split.

Trial sign-off and its two fixes
--------------------------------

``make CONFIG=xrc6 signoff`` on the build of commit ad292d1 gave SIGNOFF FAIL
with 27 checks passed and two failed. Timing, DRC, LVS, IR drop, crossings,
equivalence, coverage and mutants passed.

::

   FAIL  antenna      0 of 1 items passed
           fail nets: 1 nets break an antenna rule: net7322 on met4 at
           u_fail_log.u_sram_high.u_macro/din0[16] (ratio 527.60, at most 400.00)
   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 2 ports meet logic with no buffer or pad between:
           rx_rst_n[4], rx_rst_n[5]

rx_rst_n[4] and rx_rst_n[5] had been buffered by placement's repair, so the tree
stage gave them no port buffer of their own, and its repair then hung lane 4's
and lane 5's reset flops back on the pins. xrc6 now runs the port-buffer pass
again after the repairs of the tree, route and ECO stages. Holding the input
nets untouched instead left the core_rst_n net with weak buffers and broke its
5 ns bound (-0.813 ns at route), so that was not kept.

The antenna check counts the met4 of a net into an SRAM pin, which is itself on
met4, against the pin's gate area of 0.06 um2 without crediting the driver's
diffusion, where the router's own check credits it (required ratio 3312.8).
The write data of the upper fail-log SRAM comes from the fail log's writer west
of the fail-log pair and runs along the channel between them. A second build
failed on another pin of the same face (din0[17], ratio 1462.4), and with a
diode at each pin of that face it still failed (ratio 1314.8). The ECO now
puts a buffer at each of the 32 write-data pins, so that the pin's net is a
few microns long, and the sign-off's antenna, electrical and routing checks
pass on that build (commit 049fcbf, trial g6). The ECO still takes one
round, with setup +0.195 ns and hold +0.150 ns at the flow's extraction.

The release sign-off of a4bf6a9 then failed DRC on two contacts (ct.1_b, an
mcon longer than 0.17 um) at (1789.75, 148.5), where the ECO's router had left
a loop on li1 in a reset net (check_wiring: "Loop net29026 li1 (1789.81,
148.41)"). The router's own report does not count loops. The ECO now reads
check_wiring's list after each routing pass and routes the faulty nets again
(commit ef7b380). The loop came back each time, so from the second pass on the
cell whose pin lies nearest the fault moves two sites and its nets are routed
again (commit a6a334f); the ECO of that build left no wiring fault, one
round, setup +0.298 ns and hold +0.150 ns.
