Correlation of hold with sign-off
=================================

The ECO repairs hold at the fast corner (ff_n40C_1v95) until the flow reads at
least 0.15 ns in both modes (``hold_margin``). The release builds stopped at
+0.150 ns in the flow, and sign-off then read +0.128 ns for xrc and +0.135 ns
for xrc6. This record finds where the two readings part and moves the flow's
extraction to the sign-off's.

The release build below is the four-lane build of commit 9e2b75b, made at 8
threads. The correlation builds were made at 4 threads from the stages that
each change reran, so their layouts differ slightly from the release build's
even where nothing else changed.

Method
------

On the finish stage of the release build, ``signoff run signoff/xrc.toml
--only slack`` gave setup +0.8035 ns and hold +0.1276 ns, the release figures.
Its hold reports and its SPEF files were then set beside the flow's own
finish-stage SPEF files (``xrc_ff_n40C_1v95.spef`` and the ss one):

- Both SPEF files were read into the flow's own timing session (both modes and
  corners, the run-time SRAM views) and into a plain OpenSTA session in
  OpenROAD with the kit's libraries, one mode at a time at ff, as sign-off
  times them.
- The 20 worst hold endpoints of sign-off in each mode were reported in full
  with both SPEF files, and each path was split into the launch clock arrival,
  the data path, the capture clock arrival, CRPR and the library hold time.
- The SPEF files were compared net by net (total capacitance, resistance and
  coupling), and each net's capacitance was fitted by least squares to its
  routed length on each layer, its pin count and its via count, taken from the
  DEF.

Timer against parasitics
------------------------

.. list-table:: Worst slack at the release build's finish stage, ns
   :header-rows: 1

   * - Timer
     - Flow's SPEF
     - Sign-off's SPEF
   * - flow's session, hold at ff
     - +0.150
     - +0.128
   * - flow's session, setup at ss
     - +0.688
     - +0.805
   * - OpenSTA alone, hold at ff (func and shift)
     - +0.1502
     - +0.1276

Either timer gives sign-off's figures once it reads sign-off's parasitics, so
the SRAM views, the derates, port loads and drivers, clock latency and CRPR are
read alike by both. The difference is in the parasitics, but for a few
picoseconds on single paths (see Remaining difference).

Paths
-----

Each cell gives the flow's figure, then sign-off's, in ns, both timed by
OpenSTA. The data path is from the launch register's clock pin (or the port's
reference arrival) to the endpoint.

.. list-table:: Worst 20 hold paths at ff, mode func
   :header-rows: 1

   * - Endpoint
     - Launch clock
     - Data
     - Capture clock
     - CRPR
     - Library hold
     - Slack
   * - ``gen_lane[0].u_lane.u_xmap.u_sequencer.gen_chain[0].next_map[0]``
     - 1.272 / 1.307
     - 0.208 / 0.203
     - 1.409 / 1.466
     - -0.068 / -0.071
     - -0.064 / -0.064
     - 0.153 / 0.128
   * - ``gen_lane[0].u_lane.u_xmap.u_sequencer.gen_chain[0].next_map[10]``
     - 1.272 / 1.308
     - 0.209 / 0.204
     - 1.406 / 1.462
     - -0.068 / -0.071
     - -0.065 / -0.064
     - 0.158 / 0.134
   * - ``gen_lane[2].u_lane.u_xmap.u_sequencer.gen_chain[2].current_map[14]``
     - 1.270 / 1.306
     - 0.221 / 0.214
     - 1.417 / 1.465
     - -0.084 / -0.088
     - -0.044 / -0.043
     - 0.151 / 0.136
   * - ``gen_lane[2].u_lane.u_xmap.u_sequencer.gen_chain[2].current_map[21]``
     - 1.269 / 1.306
     - 0.221 / 0.215
     - 1.416 / 1.464
     - -0.084 / -0.088
     - -0.045 / -0.044
     - 0.152 / 0.138
   * - ``gen_lane[1].u_lane.u_xmap.u_stage.commit_pointer[3]``
     - 1.269 / 1.302
     - 0.205 / 0.203
     - 1.456 / 1.521
     - -0.083 / -0.086
     - -0.118 / -0.118
     - 0.169 / 0.138
   * - ``gen_lane[0].u_lane.u_xmap.u_sequencer.gen_chain[6].next_map[12]``
     - 1.255 / 1.287
     - 0.236 / 0.228
     - 1.439 / 1.482
     - -0.084 / -0.088
     - -0.070 / -0.068
     - 0.155 / 0.139
   * - ``gen_lane[1].u_lane.u_xmap.u_sequencer.gen_chain[0].current_map[14]``
     - 1.280 / 1.314
     - 0.201 / 0.198
     - 1.422 / 1.471
     - -0.083 / -0.086
     - -0.063 / -0.062
     - 0.156 / 0.140
   * - ``gen_lane[1].u_lane.u_xmap.u_sequencer.gen_chain[0].current_map[11]``
     - 1.288 / 1.321
     - 0.216 / 0.210
     - 1.421 / 1.470
     - -0.083 / -0.086
     - -0.044 / -0.043
     - 0.160 / 0.141
   * - ``gen_lane[2].u_lane.u_xmap.u_sequencer.gen_chain[2].current_map[26]``
     - 1.269 / 1.305
     - 0.221 / 0.217
     - 1.416 / 1.464
     - -0.084 / -0.088
     - -0.045 / -0.044
     - 0.152 / 0.141
   * - ``gen_lane[2].u_lane.u_xmap.u_sequencer.gen_chain[2].current_map[24]``
     - 1.264 / 1.303
     - 0.206 / 0.202
     - 1.416 / 1.464
     - -0.084 / -0.088
     - -0.064 / -0.063
     - 0.152 / 0.141
   * - ``gen_lane[3].u_rx_front.u_buffer.gen_entry[14].word[15]``
     - 0.602 / 0.609
     - 0.218 / 0.213
     - 0.699 / 0.715
     - -0.018 / -0.019
     - -0.067 / -0.066
     - 0.155 / 0.141
   * - ``gen_lane[2].u_lane.u_xmap.u_sequencer.gen_chain[4].current_map[14]``
     - 1.278 / 1.316
     - 0.212 / 0.209
     - 1.416 / 1.464
     - -0.084 / -0.088
     - -0.043 / -0.043
     - 0.151 / 0.142
   * - ``gen_lane[1].u_lane.u_xmap.u_sequencer.gen_chain[0].current_map[25]``
     - 1.275 / 1.310
     - 0.205 / 0.201
     - 1.419 / 1.468
     - -0.083 / -0.086
     - -0.064 / -0.063
     - 0.157 / 0.142
   * - ``gen_lane[1].u_lane.u_xmap.u_sequencer.gen_chain[0].current_map[28]``
     - 1.285 / 1.319
     - 0.215 / 0.211
     - 1.418 / 1.467
     - -0.083 / -0.086
     - -0.044 / -0.043
     - 0.159 / 0.142
   * - ``gen_lane[3].u_rx_front.u_buffer.gen_entry[8].word[2]``
     - 0.597 / 0.606
     - 0.202 / 0.198
     - 0.678 / 0.693
     - -0.018 / -0.019
     - -0.064 / -0.063
     - 0.153 / 0.142
   * - ``gen_lane[2].u_lane.u_xmap.u_sequencer.gen_chain[7].current_map[12]``
     - 1.273 / 1.312
     - 0.219 / 0.213
     - 1.419 / 1.464
     - -0.084 / -0.088
     - -0.044 / -0.043
     - 0.151 / 0.142
   * - ``gen_lane[1].u_lane.u_xmap.u_sequencer.gen_chain[7].next_map[2]``
     - 1.285 / 1.320
     - 0.198 / 0.195
     - 1.421 / 1.470
     - -0.083 / -0.086
     - -0.062 / -0.062
     - 0.157 / 0.143
   * - ``gen_lane[0].u_lane.u_xmap.u_sequencer.gen_chain[0].next_map[14]``
     - 1.270 / 1.306
     - 0.219 / 0.215
     - 1.407 / 1.464
     - -0.068 / -0.071
     - -0.067 / -0.066
     - 0.167 / 0.143
   * - ``gen_lane[2].u_lane.u_xmap.u_sequencer.gen_chain[4].current_map[26]``
     - 1.273 / 1.311
     - 0.200 / 0.196
     - 1.416 / 1.463
     - -0.084 / -0.088
     - -0.062 / -0.062
     - 0.153 / 0.144
   * - ``gen_lane[2].u_lane.u_xmap.u_sequencer.gen_chain[4].current_map[1]``
     - 1.280 / 1.318
     - 0.210 / 0.209
     - 1.416 / 1.464
     - -0.084 / -0.088
     - -0.043 / -0.043
     - 0.151 / 0.144

Over these 20 paths sign-off reads the launch clock 0.033 ns later, the capture
clock 0.047 ns later and the data 0.005 ns faster than the flow, with CRPR
0.003 ns larger, so slack falls by 0.016 ns on average and by 0.025 ns at the
worst endpoint. The 20 worst paths of shift are the same registers with the
clocks through the scan clock multiplexers, plus one path from esig_tdata[15],
and give launch +0.037, capture +0.052, data -0.004 and slack -0.016 ns on
average. Of the clock differences, 0.022 to 0.028 ns are wire delay and 0.012
to 0.026 ns cell delay behind the larger loads.

The capture clock of the worst path runs on these nets, in the flow's
extraction and sign-off's at ff:

.. list-table:: Capture clock nets of next_map[0], ff
   :header-rows: 1

   * - Net
     - Routing
     - Capacitance, fF
     - Resistance, ohm
   * - core_clk_trunk_1
     - met4 514 um, trunk rule (0.6 um wide)
     - 89.9 / 89.1
     - 74 / 136
   * - clknet_0_core_clk_trunk_4
     - met3 720 um, met4 231 um, tree rule
     - 143.4 / 168.2
     - 214 / 269
   * - clknet_2_1_0_core_clk_trunk_4
     - met3 361 um, tree rule
     - 54.5 / 67.1
     - 100 / 114
   * - clknet_4_2_0_core_clk_trunk_4
     - met3 214 um, met4 489 um
     - 102.7 / 120.9
     - 198 / 238
   * - clknet_leaf_30_core_clk_trunk_4
     - met1 29 um, met2 11 um, met3 154 um, met4 360 um
     - 81.4 / 92.8
     - 145 / 166

Cause
-----

Two things in the flow's extraction differ from sign-off's, which runs
OpenROAD's extractor on the same calibre rules (maximum at ss, minimum at ff).

Cut resistance. The technology LEF gives no resistance for contacts and vias,
so the database kept the platform's values, which the estimates also use:
via3 0.377 ohm and via4 0.006 ohm a cut. Sign-off takes the kit's typical
values (mcon 9.3, via 4.5, via2 3.41, via3 3.41 and via4 0.38 ohm). With the
kit's values in the flow's extraction, the fitted resistance per length of met3
and met4 matched sign-off's within 5%, but the worst hold path moved by only
1.5 ps (+0.1529 to +0.1515 ns).

Capacitance of met3 and met4. With the same rules the router's extractor read
these layers lighter than OpenROAD's, while met1 and met2 came out close:

.. list-table:: Fitted capacitance per length, fF/um, flow / sign-off
   :header-rows: 1

   * - Nets
     - Corner
     - met1
     - met2
     - met3
     - met4
   * - default rule (24,287 nets)
     - ff
     - 0.148 / 0.149
     - 0.134 / 0.139
     - 0.145 / 0.164
     - 0.142 / 0.160
   * - default rule
     - ss
     - 0.182 / 0.170
     - 0.165 / 0.168
     - 0.177 / 0.192
     - 0.170 / 0.186
   * - clock tree rule (40 nets)
     - ff
     - too short to fit
     - too short to fit
     - 0.161 / 0.189
     - 0.107 / 0.130

The clock trees route on met3 and met4, and the short hold paths on met1 and
met2, so sign-off sees every clock later and the longer capture branches of the
worst paths later still. The router's extraction options that were tried (exact
pricing of every net, a wider reach for couplings and context, and its older
engine versions) left the capacitance of these nets unchanged. The same layers
explain the setup difference the other way, since at ss the flow's met1 was
heavier than sign-off's.

Fix
---

``extract_corners`` in ``flow/settings.tcl`` now runs ``flow/extract.tcl`` in
OpenROAD, one process for each corner side by side, on the DEF that the stage
has just written. It sets the kit's cut resistances (``cut_resistance``) and
extracts with the corner's calibre rules, and the stage reads the SPEF files
back as before. Routing, the ECO and the finish stage all extract through it,
so the ECO repairs hold to its unchanged 0.15 ns margin on the parasitics that
sign-off reads. The SPEF files that the finish stage leaves for the hand-off
views and the project's scripts come from the same extraction. A run that
writes no SPEF stops the stage: on a DEF cut short after 100 kB it stopped with
``no parasitics for ss_100C_1v60 ff_n40C_1v95``. An extraction takes about a
minute for xrc.

Read back on the release build's finish stage, the new extraction gave the
flow setup +0.805 ns and hold +0.128 ns, sign-off's figures.

The stages had also set eight threads whatever make asked for. They now take
the count from the command line.

Setup in the ECO
----------------

The first correlation build (commit 919767a) routed at setup +0.861 ns and
hold +0.108 ns (func) and +0.096 ns (shift). Its ECO added 243 cells in round 1
and 11 in round 2 and met hold, but setup fell to +0.363 ns: the slew repair
had rebuilt a 790 um net from the X-list ingest to lane 1 with a smaller
driver and two buffers:

::

    Startpoint: u_xlist_ingest.head_data[11]$_DFFE_PP_
    Endpoint: gen_lane[1].u_lane.u_xmap.u_stage.entry_use_high[1]$_DFFE_PN0P_
         2    0.061    0.445    0.369    4.900 ^ rebuffer15692/Y (sky130_fd_sc_hd__inv_2)
         1    0.119    0.519    0.724    5.624 ^ load_slew33815/X (sky130_fd_sc_hd__buf_4)
         1    0.088    0.391    0.694    6.318 ^ load_slew33816/X (sky130_fd_sc_hd__buf_4)
                                         0.363   slack (MET)

The ECO's setup repair acts only on failing paths, so it left this one. It now
aims at the worst setup slack that routing left (``setup_floor`` in
``flow/eco.tcl``). In the second build (commit f280a9b) it resized nine cells
in round 1 and brought setup back to +0.862 ns.

Results
-------

.. list-table:: Before and after, xrc, ns
   :header-rows: 1

   * - Figure
     - Release build (9e2b75b, 8 threads)
     - First correlation build (919767a, 4 threads)
     - Correlation build (f280a9b, 4 threads)
   * - flow, hold at ff after routing, func / shift
     - +0.125 / +0.114
     - +0.108 / +0.096
     - as the first
   * - ECO rounds and cells added
     - 3, 225
     - 2, 254
     - 2, 259
   * - flow, setup at ss
     - +0.688
     - +0.363
     - +0.862
   * - flow, hold at ff, func and shift
     - +0.150
     - +0.150
     - +0.150
   * - sign-off, setup at ss
     - +0.8035
     - +0.3634
     - +0.8622
   * - sign-off, hold at ff, hold checks, func and shift
     - +0.1276
     - +0.1502
     - +0.1503
   * - sign-off, hold at ff, removal checks (func)
     - +0.1499
     - +0.1497
     - +0.1497

On the correlation build the flow and sign-off now agree to within 0.6 ps on
setup (+0.8616 against +0.8622 ns) and on every hold check (+0.1503 ns in both,
func and shift), and the flow's SPEF files equal sign-off's but for the date
line.

Remaining difference
--------------------

One removal check stays under the margin in sign-off, by 0.3 ps, as it did in
the release build:

::

    Startpoint: u_east_reset_sync.stage2$_DFF_PP0_
    Endpoint: u_result.window_held[2]$_DFFE_PP0P_
              (removal check against rising-edge clock core_clk)
         2    5.9835    0.0407    0.0434    1.5614 v _2945_/Y (sky130_fd_sc_hd__mux2i_1)
         2    9.0152    0.0405    0.0763    1.6378 v rebuffer14126/X (sky130_fd_sc_hd__clkbuf_1)
                                          0.1497   slack (MET)

OpenSTA keeps an early and a late slew at each pin, and at the falling output
of the test-mode multiplexer _2945_ these are 0.0407 and 0.0462 ns. With the
same SPEF file the flow's timer carries the late slew into this early path, so
the next buffer is 2 ps slower and the flow reads +0.1518 ns, which the ECO
takes as met. The difference is in the timers, not in the parasitics. It is
listed as a weakness: the ECO's check cannot see it, and no margin was added
for it.

The six-lane configuration xrc6 was rebuilt from the floorplan at 4 threads
with these changes, but its detailed routing was killed by the system during
the router's hard passes (261 violations left, about 4.4 GB in use), so xrc6
has no figures with the new extraction and its release hold of +0.135 ns stands
unchecked against the fix.

Not checked
-----------

Only the sign-off's slack check was run on the correlation builds, not the
whole sign-off, so the ECO's new cells were not seen by its electrical, clock,
routing, antenna, DRC and LVS checks. The path tables rest on the release
build. The gray-bus, clock and hand-off reports were not run again with the
new SPEF files.
