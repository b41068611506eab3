Setup of xrc at release 1.3
===========================

xrc signed off at ss with +0.788 ns of setup at release 1.2 (commit 57075d2)
and +0.617 ns at release 1.3 (commit d4bc093). At release 1.3 the worst path
runs from lane 1's X sequencer (``read_q[13]``) through the read-address logic
to ``addr1[4]`` of lane 1's X-list SRAM, on the macro's south face. The read
address is made north of the macro, and port 1's address pins are on its east
and south faces, so each addr1 net runs round the macro to its pin.

Two builds were compared stage by stage. The release 1.3 build is the one that
was signed off. The release 1.2 build was not on the machine, so 57075d2 was
built again from a clean clone with ``make finish`` at 8 threads. It reaches
+0.787 ns at finish on the flow's extraction, against the release sign-off's
+0.788 ns. Sign-off was not run on it. Short scripts outside the project read
every stage of both builds with the settings of the matching commit and timed
func mode at ss as the stage itself does: placement estimates with ideal clocks
at place, the tree stage's estimates at cts, and the stage's extracted SPEF from
route on. The same scripts walked the worst path to each of lane 1's addr1 pins
with the place of every cell, and read net wires, global route guides and SRAM
pin antennas. A scratch copy of ``flow/route.tcl`` with one option of the first
global route changed routed the tree stage of 57075d2 again, and a short script
moved connections on the finished d4bc093 layout in memory and timed it without
routing.

Stage by stage
--------------

.. list-table:: Setup at ss, func mode, ns
   :header-rows: 1

   * - Stage
     - WNS, 57075d2 rebuilt
     - WNS, d4bc093 release build
     - lane 1 addr1[4], 57075d2 rebuilt
     - lane 1 addr1[4], d4bc093 release build
   * - place
     - +1.092
     - +1.081
     - +1.362
     - +1.350
   * - cts
     - +1.164
     - +1.243
     - +1.317
     - +1.373
   * - route
     - +0.787
     - +0.711
     - +1.146
     - +0.858
   * - eco
     - +0.787
     - +0.616
     - +1.049
     - +0.616
   * - finish
     - +0.787
     - +0.616
     - +1.049
     - +0.616

The worst path of the 57075d2 build from route on is a lane 0 elastic-read
crossing (``gen_entry[0].word[7]`` to ``entry_payload[7]``), which is bounded
by its 5 ns max delay. Its margin is set by three hold cells of 0.866 ns in all
that hold repair put before the register. The same kind of path in d4bc093
(``entry_kind[0]``, +0.711 ns) carries one dlygate4sd3_1 of 1.186 ns. At
release 1.3 the lane 1 address paths fall below these crossings.

Cause
-----

The floorplan and power grid DEFs of the two builds are identical. After
placement the builds differ only by the spare groups. 3,129 other cells moved,
by 1.4 um at the median and none by more than 20 um, and the addr1[4] path
reads +1.362 and +1.350 ns. The tree stage repairs the two placements apart
(7,693 cells moved by more than 20 um and 6,597 resized), but the path is still
a little better in d4bc093.

The path parts at routing. The net from the inverter that drives addr1[4]
(rebuffer12811, inv_12, at 1217, 480 um) to the pin (1369, 66 um) was 772.8 um
long on the first global route of 57075d2. That route ran along the macro's top
edge and down the gcell column beside its east face (x 1435 to 1442 um). In
d4bc093 that column carried the met2 to met4 guides of 92 nets against 57, and
the route went north to about y 570 um and east to about x 1580 um first, for 1,297.2 um.
Route repair then put two buf_12 on the net (load_slew33841 and
load_slew33842), and two buffers each on addr1[5] and addr1[6]. From the
inverter's input to the pin took 0.811 ns against 0.166 ns. The clock arrivals
are alike (launch 3.891 against 3.954 ns, capture 3.580 against 3.562 ns), so
the path lost 0.288 ns at routing. Repair on the global routes worked much
harder in d4bc093 as a whole. From each build's ``route.log``, 57075d2 first::

   [INFO RSZ-0034] Found 350 slew violations.
   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0038] Inserted 154 buffers in 144 nets.

and d4bc093::

   [INFO RSZ-0034] Found 932 slew violations.
   [INFO RSZ-0036] Found 16 capacitance violations.
   [INFO RSZ-0038] Inserted 425 buffers in 404 nets.

The ECO then buffered addr1[4] in both builds. Its routed met4 reads 3,497.2
in 57075d2 and 2,654.7 in d4bc093, against 400, which is over under either
commit's antenna rule. In 57075d2 the ECO also buffered the SRAM's clk1, whose
clock leaf read 747.07. Its clkbuf_4 (pin_buffer_110) delays the capture clock
of every lane 1 addr1 path by 0.235 ns. In d4bc093 clk1 read 57.07 and kept no
buffer. The pin buffer therefore cost 0.097 ns of slack in 57075d2 and
0.242 ns in d4bc093 (pin_buffer_84, buf_6), where it stands after the two slew
buffers.

The antenna rule of d4bc093 is not the cause. Each commit's rule was run on
each routed stage (``scripts/sram_antennas.tcl`` with ``XRC_ANTENNA_STAGE=route``):

.. list-table:: SRAM input pins over 75% of the limit on the routed stage, of 460
   :header-rows: 1

   * - Rule
     - 57075d2 rebuilt
     - d4bc093 release build
   * - 57075d2
     - 172
     - 167
   * - d4bc093
     - 215
     - 210

The new rule adds 43 pins on either layout, and none of them is on the paths
above. The ECO logs read 172 and 210 pins, then one and two more after the
repair rounds. The release 1.3 record gives 166 for release 1.2. That build was
not available, and the rebuild buffered 172.

The two first global routes differ in the capacity of met3 and met4. The route
of d4bc093 kept them on their tracks, and that of 57075d2 did not. In 57075d2
the first global route still left 55 tracks of overflow after eight rounds, and
the router then routed met3 and met4 on closer tracks off the track grid, which
it does only as a last resort. Their capacity rose from 468,517 and 341,433
tracks to 521,223 and 498,267, and the route ended without overflow. The route
of d4bc093 ended with 19 tracks over on 18 edges, which the router accepted, so
it stayed on the tracks, and its global routes came out 2.2% longer. The
router's own lines are kept in ``tools/logs/global_route_upper_tracks.txt``.

The tree stage of 57075d2 was then routed again with the first global route
held to the tracks (the router's option is named in that file). On the same
placement and trees, the lane 1 address nets took the long way too, and the
path lost more than in d4bc093:

.. list-table:: Route stage, first global route and the repair on it
   :header-rows: 1

   * - Figure
     - 57075d2 rebuilt
     - 57075d2 tree stage, upper layers on their tracks
     - d4bc093 release build
   * - met3 and met4 tracks
     - 521,223 and 498,267
     - 468,517 and 341,433
     - 468,517 and 341,433
   * - global route length
     - 7,448,809 um
     - 7,611,967 um
     - 7,609,428 um
   * - slew and capacitance violations found, buffers added
     - 350, 1, 154
     - 497, 1, 282
     - 932, 16, 425
   * - routed wire from addr1[4]'s last gate to the pin
     - 725 um, no buffer
     - 1,133 um, two buf_4
     - 988 um, two buf_12
   * - lane 1 addr1[4] setup at route
     - +1.146 ns
     - +0.313 ns
     - +0.858 ns
   * - setup WNS at route
     - +0.787 ns
     - +0.313 ns (addr1[4])
     - +0.711 ns

So the loss at routing comes from no change of release 1.3. The margin of
release 1.2 on these nets rested on the router's last resort, which it takes
only when its first rounds leave overflow. The spare groups, the tree stage's
spare gates and the port buffers of d4bc093 change the congestion, but the lane
1 paths lose their margin without any of them. Two trial routes of d4bc093's
tree stage, once without tile1's spare group at the macro's north-east corner
(24 spares) and once without a group 230 um north of it, each cleared the
overflow (18 edges to 1) and left the net at 1,242.0 and 1,297.2 um.

The capture clock of the read port rests on the same chance. The ECO buffers an
SRAM clock pin when its routed leaf reads over the antenna fraction, and which
X-list clk1 does so changes with the route. Each lane's worst read-address path
at the ECO stage:

.. list-table:: X-list read address at the ECO stage, setup at ss
   :header-rows: 1

   * - Lane
     - 57075d2 rebuilt, clk1 buffered
     - 57075d2 rebuilt, slack
     - d4bc093, clk1 buffered
     - d4bc093, slack
   * - 0
     - no
     - +0.817 ns
     - yes
     - +0.985 ns
   * - 1
     - yes
     - +0.948 ns
     - no
     - +0.616 ns
   * - 2
     - no
     - +0.844 ns
     - no
     - +0.922 ns
   * - 3
     - yes
     - +1.001 ns
     - yes
     - +1.169 ns

Lanes 0 and 1 trade places between the builds with their buffers.

Fix
---

A metal-only edit recovers the slack. Four load pins of the finished d4bc093
layout move onto nets that are already on their paths. No cell is added, moved
or resized.

.. list-table:: Connections moved
   :header-rows: 1

   * - Pin
     - From the net of
     - To the net of
   * - pin_buffer_84/A (drives addr1[4])
     - load_slew33842/X
     - rebuffer12811/Y
   * - load_slew33840/A (drives addr1[5])
     - load_slew33839/X
     - rebuffer12814/Y
   * - load_slew33844/A (drives addr1[6])
     - load_slew33843/X
     - rebuffer12818/Y
   * - ``gen_lane[0].u_elastic_read.entry_kind[0]$_DFFE_PP0P_/D``
     - hold34061/X
     - hold34061/A

The cells that drive the SRAM pins stay as they are, so the pins' own wires and
antenna readings do not change. The bypassed load_slew33839, 33841, 33842 and
33843 and hold34061 keep their inputs on their nets and are left with open
outputs. The trial ran on the finish stage in a scratch folder. It removed the
wires of the eight nets, routed them incrementally, read antennas, extracted
both corners with the flow's ``extract.tcl`` and timed both modes. From the
trial's slack report::

   func   ss_100C_1v60   setup wns   0.795 ns tns     0.000 ns  hold wns   0.478 ns tns     0.000 ns
   func   ff_n40C_1v95   setup wns   3.191 ns tns     0.000 ns  hold wns   0.150 ns tns     0.000 ns
   shift  ss_100C_1v60   setup wns  14.765 ns tns     0.000 ns  hold wns   0.466 ns tns     0.000 ns
   shift  ff_n40C_1v95   setup wns  17.467 ns tns     0.000 ns  hold wns   0.150 ns tns     0.000 ns

.. list-table:: Trial on the d4bc093 finish stage, flow's extraction
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup WNS at ss
     - +0.616 ns (addr1[4])
     - +0.795 ns (lane 0 entry_payload[8])
   * - addr1[4], [5], [6] setup
     - +0.616, +0.659, +0.750 ns
     - +1.046, +0.822, +0.899 ns
   * - entry_kind[0] setup, and hold at ff (func, shift)
     - +0.711 ns, +0.729, +0.535 ns
     - +1.838 ns, +0.409, +0.202 ns
   * - hold WNS at ff
     - +0.150 ns
     - +0.150 ns
   * - router violations, antenna faults on the eight nets, SRAM pins over the rule
     - 0, 0, 0
     - 0, 0, 0
   * - slew, capacitance and fanout violators
     - 0
     - 0

The new wires are 838.7 um (addr1[4]'s driver), 791.8 um and 605.3 um long.
Without the fourth move the WNS would stay at the crossing's +0.711 ns. Without
hold34061, entry_kind[0] keeps +0.202 ns of hold in shift at ff, above the
flow's 0.15 ns margin.

A spare clock buffer at lane 1's clk1 is another way to the same figure. With
spare_tile1_clkbuf_5 (clkbuf_4, 67 um from the pin) put between
clknet_leaf_488_core_clk_trunk_4 and clk1, as release 1.2's pin_buffer_110
stood, and the same move of entry_kind[0]'s pin, the timer gave +0.795 ns with
the two new clock nets estimated and every other net on the extracted SPEF.
That trial was not routed.

Within the engineering change
-----------------------------

The trial above let the router move wires of other nets to make way. The
engineering change of release 1.4 routes only the nets of its edits and holds
every other wire within 30 um of them (``flow/change.tcl``), so the same four
moves were made again as ``bypass`` edits on a build of d4bc093. With the
other wires held, the three address nets took longer ways round them (1,343,
806 and 1,155 um from the inverters), and setup at ss came out at +0.502 ns,
on addr1[6] (addr1[4] +0.67, addr1[5] +0.81 ns). Routed again on met3 and met4
alone, the nets grew to 1,543 to 1,661 um, setup fell to +0.305 ns and hold
at ff to +0.147 ns. Both trials are below release 1.3's +0.616 ns, so the edit
does not recover the slack within the change's frozen table, and release 1.4
leaves it out. The fix is the flow change below.

For the next base-layer build
-----------------------------

The read clock of the X-list SRAMs should not wait for the antenna rule. The
ECO should buffer the clk1 pin of every X-list SRAM: ``flow/eco.tcl`` adds them
to the findings of the routed stage, where it runs ``set findings
[antenna_findings $report_dir/sram_antenna_route.rpt]``, from a list that
``flow/settings.tcl`` keeps beside ``pin_clock_buffer``. Each read port then
gets the clkbuf_4 that lanes 1 and 3 had by chance in 57075d2 and lanes 0 and 3
in d4bc093. The read data pays for it, since lane 1's paths from dout1 have
3.019 ns of setup at ss. The spare clock buffer above, alone and estimated in
the same way, gave:

.. list-table:: Clock buffer at lane 1's clk1 on the finished d4bc093 layout, estimate
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - lane 1 read address setup at ss
     - +0.616 ns
     - +0.839 ns
   * - setup WNS at ss
     - +0.616 ns
     - +0.711 ns (entry_kind[0])
   * - setup from lane 1's dout1 at ss
     - +3.019 ns
     - +2.764 ns
   * - hold into lane 1's SRAM at ff
     - +0.341 ns
     - +0.341 ns
   * - hold WNS at ff, func and shift
     - +0.150 ns
     - +0.150 ns

This takes back the part of the margin that 57075d2 owed to its clock buffer.
It does not take the read-address nets out of the router's reach, since on the
tracks 57075d2's addr1[4] lost 0.83 ns at routing, more than a buffer gives.
The change was not built.

Not checked
-----------

- Sign-off was not run on the trial, so its figures are the flow's extraction
  and timing. These agreed with sign-off on the release build (+0.616 against
  +0.617 ns). DRC, LVS and the sign-off netlist checks were not run with the
  five open outputs.
- The rebuilt 57075d2 layout is not the release 1.2 layout (172 buffered pins
  against the 166 of the release 1.3 record), although its setup agrees with
  the release sign-off within 1 ps.
- The 35 extra nets in the gcell column beside lane 1's macro were not traced
  past the list of nets. They are lane 1 MISR and solver nets, clock nets, and
  long repair and scan nets that cross the column. The column was not read on
  the route of 57075d2's tree stage on the tracks.
- The tree stage's estimates use the platform's wire RC, not the slow corner's
  extraction rules as its comment says, because ``define_modes`` sources the
  platform's ``setRC.tcl`` after ``use_extraction_rules``. Read with the rules
  last, d4bc093's tree stage gives +0.630 ns against its report's +1.243 ns.
  The cts row above follows the stage's own order.
- Only xrc was studied, and the edit was tried on the release build alone.
- The route of 57075d2's tree stage on the tracks went no further than the
  route stage. No setting of the flow makes the router take the closer tracks,
  and none was looked for.
- The clock buffer trials were timed on estimates of the changed nets. They
  were not routed, and the antenna reading of the new pin net and the clock
  report were not run.
