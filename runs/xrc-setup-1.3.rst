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
pin antennas.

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

   [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
   [INFO RSZ-0034] Found 350 slew violations.
   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0038] Inserted 154 buffers in 144 nets.

and d4bc093::

   [INFO GRT-9038] Overflow: 19 tracks on 18 gcell edges, 0 edges short of tracks.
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

Which change put the extra nets into the column beside the macro's east face
was not isolated. Release 1.3 changed the spare groups and their kinds, the
tree stage's handling of spare clock gates, and the place of xrc's port buffers
before routing, and all three reach the tree stage. The first global route was
repeated on d4bc093's tree stage twice, once without tile1's spare group at the
macro's north-east corner (24 spares) and once without a group 230 um north of
it. Each cleared the overflow (18 edges to 1), so the overflow is not tied to
the corner group, and the net stayed at 1,242.0 and 1,297.2 um.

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

Not checked
-----------

- Sign-off was not run on the trial, so its figures are the flow's extraction
  and timing. These agreed with sign-off on the release build (+0.616 against
  +0.617 ns). DRC, LVS and the sign-off netlist checks were not run with the
  five open outputs.
- The rebuilt 57075d2 layout is not the release 1.2 layout (172 buffered pins
  against the 166 of the release 1.3 record), although its setup agrees with
  the release sign-off within 1 ps.
- The source of the 35 extra nets in the gcell column beside lane 1's macro was
  not traced past the list of nets. They are lane 1 MISR and solver nets, clock
  nets, and long repair and scan nets that cross the column.
- The tree stage's estimates use the platform's wire RC, not the slow corner's
  extraction rules as its comment says, because ``define_modes`` sources the
  platform's ``setRC.tcl`` after ``use_extraction_rules``. Read with the rules
  last, d4bc093's tree stage gives +0.630 ns against its report's +1.243 ns.
  The cts row above follows the stage's own order.
- Only xrc was studied, and the edit was tried on the release build alone.
