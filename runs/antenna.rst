Antenna rule on SRAM input pins
===============================

Every SRAM input pin is on met3 or met4, and the flow's run-time copies of the
macro LEFs give each one ANTENNAGATEAREA 0.06, the same copies that the sign-
off configuration names for its antenna check. Until commit aa9e73f the ECO
buffered only the write data of xrc6's upper fail-log SRAM, from a list kept by
hand after two sign-off runs had failed there (run record "Closure of the six-
lane derivative"). The ECO now reads every SRAM input pin of both
configurations and buffers the ones at risk.

Why the two readings differ
---------------------------

The sign-off check (stock OpenROAD check_antennas) and the router's own check
give partial ratios within about 7% of each other (the router's higher), but
they do not always give the same limit. The kit's met3 and met4 limit is a
side-area ratio of 400 without diffusion and about 2,600 to 4,400 with the
diffusion of a typical driver. The sign-off check credits the driver's
diffusion to the wire at the pin only for some ways of reaching it. Where the
route comes down onto a met3 pin from met4, the pin's met3 piece gets no
credit, which is correct for the wafer, since that piece is etched before met4
joins it to the driver. Where a met4 pin is reached through one via3 from met3,
the sign-off check gave the via3 its credit but the small met4 piece above it
none, while the router's check credited both. The exact condition was not
derived. The two failures in the closure record were readings without credit,
the met4 at a write data pin at 527.6 and 1,462.4 against 400.

Stock OpenROAD's check_antennas with ``-verbose``, run on the routed stage of
each configuration of the build of commit 9e2b75b (8 threads), read the SRAM
input pins as follows.

.. list-table:: SRAM pin readings of the sign-off's tool on the routed stage, 9e2b75b
   :header-rows: 1

   * - Configuration
     - Pin layer reading
     - With diffusion
     - Largest
     - Without diffusion
     - Largest
   * - xrc
     - met3
     - 40
     - 2176.1
     - 70
     - 347.1
   * - xrc
     - met4
     - 388
     - 3562.8
     - 37
     - 38.7
   * - xrc6
     - met3
     - 56
     - 1159.5
     - 80
     - 350.3
   * - xrc6
     - met4
     - 489
     - 4271.2
     - 44
     - 56.1

So hundreds of SRAM pins hold wire far over 400 and pass only because their
route happens to reach them from below. ``signoff run --only antenna`` on a
configuration that reads those same routed-stage DEFs passed for both (xrc 183
s, xrc6 218 s), which shows that this build needs no buffer today and that the
outcome turns on the route alone.

The rule
--------

``sram_antenna_readings`` in the flow's settings runs the router's
``check_antennas -verbose`` on each net into an SRAM input pin and takes, for
each pin, its worst layer: the side-area ratio of each metal layer against 400
and the area ratio of each via layer against 6, the kit's limits without
diffusion, whatever the route. The one exception is the net from one of the
ECO's own pin buffers, which rises from the buffer to the pin with no other way
up and is read against the router's limit with the buffer's diffusion. A pin is
over when its ratio exceeds 75% of its limit. The 25% covers the difference
between the two tools' ratios and the reroutes of the ECO's later rounds.

The ECO reads the routed stage, puts a buffer (buf_2, or clkbuf_4 on a clock
pin) beside each pin over the fraction and routes its nets again, and only then
runs its timing rounds, so that they repair with the buffers in place. It reads
the pins again after the rounds, buffers any pin that the repairs brought over,
and fails the stage, taking back its database, if one is still over.
``XRC_PIN_BUFFERS=0`` turns the buffers off, so that the ECO reports its
findings and fails. ``make sram-antennas`` reads the finish stage with the same
rule, and ``make sram-antennas-bad`` reads the routed stage, ahead of the
buffers, and must fail.

Findings
--------

The rule's findings on the routed databases, read by ``make sram-antennas-bad``
and ``make sram-antennas`` on the builds of aa9e73f and by the same script on
the build of 9e2b75b:

.. list-table:: Pins over 75% of the limit without diffusion
   :header-rows: 1

   * - Database
     - xrc (460 pins)
     - xrc6 (574 pins)
   * - route stage, 9e2b75b
     - 164
     - 232
   * - ECO stage, 9e2b75b (xrc6 with its 32 listed buffers)
     - 159
     - 224
   * - route stage, aa9e73f
     - 164
     - 232
   * - finish stage, aa9e73f
     - 0
     - 0

The largest readings on xrc6's routed stage were the read address of lane 3's
and lane 4's X-list SRAMs (addr1[3], 4271.2 and 3878.5), the write address
bit 2 shared by both fail-log SRAMs (3904.2) and write data of the low
expected-signature SRAM (din0[19], 3495.7). Of xrc6's 232 findings, 100 are
address pins, 106 write data pins, 20 chip selects and write enables and six
clock pins. Of xrc's 164, 68 are address pins, 82 write data pins, 9 chip
selects and write enables and five clock pins. The routed stages of the two
commits read alike, because nothing before the ECO changed. From
``build/xrc6/checks/sram_antennas_route.rpt``::

   pin                                                   layer     ratio    limit  net
   gen_lane\[3\].u_lane.u_xmap.u_ring.u_macro/addr1[3]   met4    4271.20   400.00  net32093  over
   u_fail_log.u_sram_high.u_macro/addr0[2]               met4    3904.20   400.00  net30873  over
   u_fail_log.u_sram_low.u_macro/addr0[2]                met4    3904.20   400.00  net30873  over
   gen_lane\[4\].u_lane.u_xmap.u_ring.u_macro/addr1[3]   met4    3878.53   400.00  net17639  over
   pins 574, over 75.0% of the limit 232

and from the ECO's log of the same build::

   sram antennas sram_antenna_route.rpt: 232 of 574 pins over 75.0% of the limit
   buffers at 232 SRAM pins
   round 1: 204 cells added, wires of 71 nets removed
   sram antennas sram_antenna_eco.rpt: 0 of 574 pins over 75.0% of the limit

After the change
----------------

The builds of commit aa9e73f ran at 4 threads (the project pins 8, and results
differ slightly with the count). xrc6's eco and finish stages were run by hand
on its routed stage after the last edit of the rule, which route.tcl and the
stages before it do not use.

.. list-table:: ECO and sign-off checks before and after
   :header-rows: 1

   * - Figure
     - xrc, 9e2b75b
     - xrc, aa9e73f
     - xrc6, 9e2b75b
     - xrc6, aa9e73f
   * - SRAM pins buffered
     - 0
     - 164
     - 32
     - 232
   * - pins over the fraction after the ECO
     - 159
     - 0
     - 224
     - 0
   * - ECO rounds
     - 3
     - 3
     - 1
     - 1
   * - ECO setup at ss, hold at ff (flow's extraction, ns)
     - +0.688, +0.150
     - +0.418, +0.150
     - +0.298, +0.150
     - +0.178, +0.150
   * - sign-off antenna check
     - pass (release 1.0)
     - pass, 613 s
     - pass (release 1.1)
     - pass, 550 s
   * - sign-off setup and hold (ns)
     - +0.803, +0.128 (release 1.0)
     - +0.590, +0.128
     - +0.321, +0.135 (release 1.1)
     - +0.293, +0.135
   * - sign-off electrical
     - pass (release 1.0)
     - 19 of 19 pass
     - pass (release 1.1)
     - 19 of 19 pass
   * - other sign-off checks run
     - 
     - clocks, 25 of 25 pass
     - 
     - placement, 4 of 4 pass

The 9e2b75b columns are the 8-thread build of that commit, and their sign-off
figures come from the release runs, which were made on builds of the same
layout scripts. The xrc6 figures of aa9e73f come from ``signoff run
signoff/xrc6.toml --only antenna,slack,electrical`` and ``--only
clocks,routing,placement`` on its finish stage, those of xrc from ``--only
antenna,slack,electrical,clocks``.

Not run or not closed
---------------------

- No whole sign-off ran on either build, so DRC, LVS, the IR drop, the
  equivalence of the routed netlist and the hand-off read-back were not run
  after the change.
- On xrc6 the sign-off's routing check ended in an error, its router killed
  for memory (``openroad exited with -9``) while the machine was shared, and
  the clocks check of the same run never reported. Neither was run again, so
  xrc6's six clock buffers at SRAM clock pins are judged only by slack.
- The ``XRC_PIN_BUFFERS=0`` path of the ECO was not run. The failing reading
  was shown by ``make sram-antennas-bad`` on the routed stage of both
  configurations instead.
- The buffers cost setup. The flow's ECO figure fell by 0.27 ns in xrc and
  0.12 ns in xrc6, and the sign-off's by 0.21 ns in xrc against release 1.0.
- A buffered pin's own net can still read up to 731.3 (xrc, lane 0's addr1[3],
  on met3) against 400 without diffusion, three such nets in xrc and eight in
  xrc6, because the nearest row outside the 10 um halo is more than 10 um from
  the face. They are read with the buffer's diffusion, which the sign-off check
  credited on every one of them in these builds.
- The exact condition under which the sign-off credits diffusion was not
  derived, so the rule reads every other pin without it and buffers more pins
  than any one build fails on.

A pin that the rule under-read
------------------------------

The sign-off of xrc6 on commit 342a940 failed the antenna check on one pin:

::

   FAIL  antenna      0 of 1 items passed, 210 s
           fail nets: 1 nets break an antenna rule: net22084 on met4 at u_fail_log.u_sram_high.u_macro/din0[4] (ratio 561.20, at most 400.00)

The ECO's last reading had put that pin at 155.65 on met4, under 75% of 400,
so it had no buffer. The net runs from a repair buffer to the SRAM's din0[4]
and to the scan data input of u_result.slot[5][149]. The two readers agree on
the wire and differ on the gate area: the flow's check_antennas divided met4's
side area by both gates on the net (0.06 um2 on the SRAM pin, 0.159 um2 on the
flop), and sign-off's by the SRAM pin's 0.06 um2 alone (155.65 x 0.219 / 0.06
= 568). The reading is now scaled by the net's gate area over the pin's own,
which reads that pin at 568.12 and buffers it. The scaling is conservative
where the flow's reader already used the pin's own gate. On that finished
layout the scaled reading puts 41 pins over 75%, against none unscaled, so the
rule now buffers more pins again, and the setup of SRAM paths pays for it.
