Vitreous-XRC design review
==========================

The plan was reviewed against the requirements by working concrete cases
through it. Each row gives the failing case, its severity, the fix that the
specification now carries, and the testbench run or check that covers it. Runs
of the top-level testbench are named by their plusargs, and the project's own
checks by their make targets. A row without a run says so. The failing cases
were worked on the plan of six lanes, except where a row gives another count.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 27 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - X lists with one entry word per X, written one 32-bit word per cycle,
       bring 34 words per 34-cycle frame, while six lanes with 16 X each need
       6 x 17 = 102. The rings run dry, and lanes that cannot stop then
       overflow.
     - serious
     - A record is a header and one 32-bit shift map per chain with X, at
       most 9 words (5 beats). Ingest takes one 64-bit beat per cycle into a
       three-beat staging buffer per lane. A lane needs at most 9 words per
       frame, so seven lanes, the most that the RTL supports, need 63 of the
       68.
     - test=xdensity, with X in 16 shifts of every lane and window and an
       all-X chain in every other window, allowing no aborted window
   * - R2
     - With one verdict per beat in turn, the six lanes that close a window
       in the same cycle reach the port in cycles 23 to 28, against the
       specification's 24.
     - serious
     - One record per window, with every lane's verdict in its first beat at
       cycle 22 and the signatures after it.
     - test=latency, with every lane closing its window in the same cycle,
       and verdict_latency in test=workload
   * - R3
     - Cycles spent waiting for an X list counted as cycles without data, so
       a design that stalls on late X lists still showed a slice rate of 1.0.
     - moderate
     - The lanes are never stalled. A window without its X map, mask or
       expected word is aborted, and aborted_windows is printed and held
       to 0 in the workload.
     - aborted_windows in test=workload, and test=firstlist, in which the
       first window after a core reset gets its X lists only after it has
       started, beyond its settle time
   * - R4
     - With one marker value and 17-word frames, a skew of 5 to 12 words
       matches two frame starts. Lane 3, lagging by 10 words and reset alone,
       rejoins one window late, and every later verdict is checked against
       the wrong X list.
     - serious
     - Markers carry a window number, and the deskew pairs equal numbers
       (now 8 bits, see S2).
     - test=lanelag, with lane 3 lagging by 10 words, reset alone and again
       after two bad markers
   * - R5
     - hresetn alone clears the fail-log read pointer while the core keeps
       its write pointer, so several Gray bits change at once and the full
       test fails. rx_rst_n against the elastic read side and the
       configuration toggle fail the same way.
     - serious
     - Each reset is taken into every domain that shares a crossing with it
       and clears that side too. The specification states what each reset
       empties.
     - test=resets, each reset alone in mid-traffic after an odd number of
       toggles, with an access in the first cycle after it ends
   * - R6
     - res_tready held low, or an X list 34 cycles late, overflowed the
       earliest lane's buffers without notice. X lists sent far ahead for
       lane 0 blocked lane 3's behind them, a deadlock.
     - serious
     - Nothing inside stalls the lanes. Late X lists or expected words abort
       the window, a full result queue drops records into a count, and an
       overflow sets a sticky bit and takes the lane out. The senders' order
       and how far ahead they may be sent are stated.
     - test=backpressure, with res_tready low for 8,000 cycles, one record
       of lane 2 sent 50 cycles after its window starts, and lane 0's lists
       sent 22 windows ahead and the others' 2
   * - R7
     - A one-bit slip at word 5 of frame k corrupted frames k and k+1, which
       were reported as DUT failures before alignment was lost at frame k+2.
     - moderate
     - A window whose opening or closing marker is missing is aborted, never
       failed.
     - test=slips, checking that no slipped window reports a fail
   * - R8
     - A 700 um wide tile with its X-list macro and about 12,200 cells needs
       665 to 745 um of height at 55%, so three tiles need 2.0 to 2.2 mm in a
       die 1.92 mm tall. The utilization over the whole die, 52.5%, hid this.
     - serious
     - The floorplan script sizes every region from the netlist's cell area
       at 55%.
     - make floorplan-check, in CI, reporting each region's utilization
       after placement
   * - R9
     - The macros have pins on all four faces, and the 683 um macro left
       17 um in a 700 um column.
     - serious
     - The east column holds the 683 um macro with a 60 um channel on each
       side, and every macro face keeps a 60 um channel.
     - make floorplan-check, which checks the channel on each face, and the
       router's pin access after detailed routing
   * - R10
     - Counting the 5.5 ns output budget from the clock pin gave -1.19 ns at
       the east pins. The budgets count from the mean arrival, so this does
       not fail as computed, but the port registers must be clocked within
       0.5 ns of the mean at every corner.
     - moderate
     - A core_clk tree balanced over the whole die, with the port registers
       at their pins.
     - the sign-off clocks check, and a report of every stream output at
       both corners after clock tree synthesis

This review also worked cases that held. Two thousand random windows of 0 to 16
X through the MISR, X tracker and pivot rule each left at least 8 X-free rows.
The data rates have margin (32 slices in 34 cycles per lane, the expected and
result streams). The deskew depth covers 24 slices of skew and 2 of drift. A
registered SRAM read leaves about 3 ns. The pivot step was estimated at about
9.3 ns at the slow corner with scan flops, uncertainty and OCV, which fits the
period with little to spare, so it is the first path read after placement.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 27 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Lanes that align at different times overflowed one after another for
       ever, because the release waited on every lane, and the reset of one
       lane stopped the others.
     - serious
     - The release follows the active set only. Lanes join at frame starts
       of the active set, an aligned lane that lags pauses the release, and a
       waiting lane that fills discards its oldest frame.
     - test=latejoin, with one lane leaving reset two frames after the
       others, test=lanelag, and the lane reset of test=resets
   * - S2
     - After start-up or a core reset, the core's window counter could not be
       matched to the X-list and expected tags.
     - serious
     - The marker carries an 8-bit window number, a lane locks only on
       consecutive numbers, the window number is loaded from the marker, and
       older records are discarded.
     - the core reset of test=resets, and test=firstlist
   * - S3
     - A lane reset was asserted asynchronously inside core logic that the
       running lanes share.
     - serious
     - The assertion is synchronized too and applied as a synchronous clear.
       Slices that cross before the clear arrives are discarded.
     - the lane reset of test=resets, in mid-traffic
   * - S4
     - After a core reset alone, the lanes could run on the default
       configuration while AHB-Lite read back the programmed values.
     - serious
     - The configuration survives a core reset and is sent again by the hclk
       side when it ends. The core accepts nothing until it has arrived.
     - test=configfirst, which writes a configuration before a core reset
       and checks that it governs the lanes after it and reads back the same,
       and test=resets, which writes one during a core reset

Later reading of the specification
----------------------------------

The status column gives what the RTL, constraints or floorplan script now do.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 22 14 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - T1
     - The framing allowed any number of skip words between frames. With no
       skew, lane 2 sends 11 skip words before the marker that closes window
       W, which keeps it inside the 12-word skew budget. Its closing status
       then reaches the core about 23 cycles after the last slice of W is
       released, after the compare in cycle 21, and the verdict has no
       defined closing status.
     - moderate
     - A sender puts at most one skip word between two frames, so the
       closing status arrives within 3 cycles of the release of the window's
       last slice. The lane takes it until 19 cycles after that release, and
       a later or missing one aborts the window.
     - in the RTL, with a sender rule
     - test=skipburst, in which a lane sends 3 to 11 skip words before the
       closing marker and that window is aborted for it, never passed or
       failed. test=workload and make lane-rate send a skip word between
       frames now and then and abort no window, and test=slips covers missing
       markers.
   * - T2
     - An expected word for window W that arrives in the cycle in which the
       compare reads its slot reads and writes one address on the macro's two
       ports. The read data is undefined, its tag can equal W, and a late
       word can then give a false fail.
     - moderate
     - The read counts as a missing word, so the window is aborted, and the
       write keeps its slot.
     - in the RTL
     - test=expectrace, which sweeps the arrival of the word over the cycles
       around the slot read and shows at the ports that the race cycle gives
       an aborted verdict, never a false fail, and that the word keeps its
       slot
   * - T3
     - The X sequencer of a waiting lane targeted the window at its head. A
       lane held in reset, or whose link is down, has nothing at its head, so
       its ring is never read. With the sender 24 windows ahead, 9-word
       records fill the ring after 28 windows, xpos_tready stays low, and
       every lane aborts from then on. A waiting lane 4 windows behind keeps
       29 records, up to 261 words, and fills the ring too.
     - serious
     - A waiting lane targets the later of its head's window and the active
       set's next window, and one with no frame start at its head targets the
       active set's next window. Records are discarded as their windows
       pass, so its ring drains.
     - in the RTL
     - test=heldout, with one lane held in reset and another with its link
       down for 40 windows while the X-list sender runs 24 windows ahead. It
       failed on the first RTL, whose lane in reset never drained its ring
       (xpos_tready low for 928 cycles), and passes since the lane in reset
       targets the active set's next window.
   * - T4
     - A reset clears its domain's Gray pointers at once. The receiving side
       took pointers and reset levels through two flops each, so it could see
       the jumped pointer one cycle before the clear. hresetn asserted while
       the core logs a failing window can make the core see the log as full,
       drop the record and set the fail-log overflow bit, which an hclk reset
       keeps. A core reset can make an rx side see its buffer as full and
       drop alignment.
     - moderate
     - Pointers and toggles pass three flops on the receiving side, one more
       than the reset levels. Each reset is held low for at least 100 ns, so
       the other side has cleared before it ends.
     - in the RTL for the elastic buffers and the fail log, whose pointers
       pass the two flops of their synchronizer and a register after the
       Gray decode, against two flops for the reset levels. The handshake
       toggles pass two flops, and one seen a cycle early loads only words
       that the reset has returned to their reset values.
     - reading of the RTL, because zero-delay simulation steps both
       synchronizers in the same cycle
   * - T5
     - The hclk side sent the configuration again when a core reset ended.
       At power-up with hresetn released after core_rst_n, it was in reset at
       that moment, so nothing was sent and the core never accepted a beat.
       Counting the reset values that the core loads on an hclk reset as an
       arrival does not help, because after every core reset the core's own
       synchronizer of hresetn starts at the asserted level and would let
       lanes join on default values, the fault of S4.
     - serious
     - A configuration transfer follows the end of every hclk reset and of
       every core reset. Only a completed transfer sets config_valid, and an
       hclk reset leaves it set.
     - in the RTL
     - test=lateahb, which releases hresetn well after core_rst_n at
       power-up, and test=resets, with a core reset and an hclk reset alone
   * - T6
     - Only the Gray buses had a bound. The elastic entries read on core_clk
       from rx_clk flops, the configuration and status words held under
       their toggles, and the reset levels also cross clocks, and the
       sign-off timing check requires every crossing to keep a bound. They
       would be unconstrained, and a blanket false path is not allowed.
     - moderate
     - Every crossing, the guarded data included, is bounded by the 5 ns
       set_max_delay with a false hold path.
     - in the constraints
     - the sign-off constrained check, and the early run in CI
   * - T7
     - An active lane whose CDR stops its clock without a reset delivers no
       more slices and never reports a loss. The release waits for it, the
       other lanes overflow and leave, and no frame start of the active set
       comes, so none rejoins.
     - moderate
     - The CDR holds rx_rst_n low while its clock is not running (an
       integration rule), and clearing a lane's enable takes it out of the
       active set.
     - integration rule, and the lane enable in the RTL
     - test=stoppedclk, which stops one lane's rx_clk with its rx_rst_n held
       low while the others run without an aborted window, and
       test=registers, which disables an active lane
   * - T8
     - Lane tiles start at x = 200 um, east of the rx column, so lane 0's
       tile reaches 150 um into the 350 x 350 um keep-out. Starting the tiles
       above the keep-out instead needs 350 + 2 x 842 = 2034 um below the
       north band with four lanes, in a die 1953 um tall.
     - moderate
     - Lane 0's tile is L-shaped around the keep-out and takes the strip
       east of it down to the south band. Row 0 is taller and lane 0's tile
       wider by the area of the corner, so every tile keeps the area that it
       needs at 55%.
     - in the floorplan script
     - make floorplan-check, with the utilization of lane 0's tile and no
       object in the keep-out
   * - T9
     - The size estimate gave about 6,000 shared cells, but the result queue
       alone holds 8 records of up to 382 bits, about 3,100 flops, and the
       expected slots need 768 valid flops. The shared logic is nearer
       10,200 cells, and six lanes give about 100,000.
     - minor
     - The trial synthesis counted the shared logic at 17,377 cells with six
       lanes, and NUM_LANES was set from its counts (A1). The floorplan sizes
       the expected store's strip of the east column from the netlist.
     - decided by the trial synthesis
     - Trial synthesis and the lane count (run record)
   * - T10
     - The release paused for a lagging lane until an active lane's buffer
       was full, and a full active lane that receives a slice overflowed. A
       leading lane receives 32 slices in 34 cycles, so a pause that ends on
       a full buffer overflows that lane in most frames when the lagging lane
       is beyond the budget.
     - serious
     - The pause ends in the cycle in which an active lane's buffer is full,
       that cycle releases, and a slice that arrives in a cycle with a
       release is always taken.
     - in the RTL
     - test=lag14, a lane 14 words behind, with no deskew overflow on the
       others
   * - T11
     - hresetn is released through a two-flop synchronizer, so the slave
       stays in reset for two hclk cycles after the pin rises, while
       AHB-Lite allows a transfer in the first cycle. That transfer would
       complete with OKAY and no effect.
     - moderate
     - The register port takes hresetn directly, which the chip releases
       synchronously to hclk, and holds a transfer of the first two cycles
       with wait states until the registers behind it have left reset.
     - in the RTL
     - the hclk resets of test=resets and test=faillog, which write
       IRQ_ENABLE in the first cycle after hresetn rises and read it back
   * - T12
     - After a core reset, a lane that is aligned but has no frame start yet
       counted as behind, and the pause rule let it hold back the start of
       the new active set, while the RTL did not pause at a start unless the
       starting lane's buffer was full. The specification and the RTL
       disagreed.
     - minor
     - The pause applies only at frame starts of a running set. The settle
       time of 32 cycles alone decides the start, and a lane whose frame start
       comes later joins at a later frame start. The specification, the
       reference model and the RTL state the same start rules.
     - in the RTL and the reference model
     - test=latestart, with one lane's first frame start beyond the settle
       time, and the model's tests of the start. The RTL before the change
       also passes test=latestart, because the starting lane's buffer fills
       31 cycles after its frame start and ended the pause then.

Floorplan review
----------------

The floorplan of the 4.19 mm2 outline was reviewed afresh against the
requirements and the specification alone, with the macro sizes and pin faces
of the kit's SRAM abstracts and the delays of the standard-cell libraries. The
review was made after the floorplan had been laid out and signed off, so every
row is judged on that routed database: the sign-off run of the run record
"Sign-off of the four-lane layout at the 4.25 mm2 outline", the project's own
checks on it, and ``make floorplan-paths``, which reports the pivot step of
each lane, the paths into and out of every SRAM and the distance from each
port to its register.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 22 14 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - F1
     - The X-list macros of lanes 2 and 3 are mirrored (MX), which turns
       their R0 south face to the north die edge. That face holds din0,
       wmask0, clk0, one addr0 bit and four addr1 bits, so about 42 used nets
       per macro wrap round the macro into the 60 um edge channel, where
       the specification said that the edge side held only unused read data.
     - moderate
     - The specification gives the pins of each face. MX stays, because it
       turns dout1, the read path, into the tile.
     - text corrected
     - routing and drc of the sign-off run (no overflow, no router
       violation). Read address setup at ss is +1.048 and +1.014 ns for
       lanes 2 and 3, +0.787 and +0.756 ns for lanes 0 and 1
       (``make floorplan-paths``).
   * - F2
     - The high fail-log macro stands beside the keep-out, 0.8 to 1.5 mm
       from its writer (core_clk) and its reader (hclk) in the shared region.
       About 90 nets pass the channels beside the keep-out and between the
       south macros, together with the core_clk trunk.
     - minor
     - Accepted. Both ports have far more time than the wire needs.
     - as laid out
     - ``make floorplan-paths``: into the macro +6.792 ns setup at ss and
       +0.273 ns hold at ff, read data to hrdata +4.810 ns (+6.043 ns from the
       low macro). Routing of the sign-off run.
   * - F3
     - core_clk runs 3.0 to 3.7 mm from its pin through the tile centre to
       the east sinks. An estimate from the library delays gives 3.6 to
       4.7 ns of insertion at ss against the specification's 4.5 ns.
     - moderate
     - The trunk and the tree as the specification gives them.
     - met
     - ``make clock-report``: 3.801 ns and 0.258 ns skew at ss, 1.409 and
       0.111 ns at ff, port registers within 0.064 ns of the mean arrival.
   * - F4
     - The port budgets count from the mean clock arrival inside the block.
       A chip that clocks the block's neighbours at the block's clock pin
       misses the result outputs by about 0.6 ns at ss. The minimum input
       delay of the stream and AHB-Lite inputs was not stated.
     - serious for the chip
     - The integration notes give the mean arrival at each corner and the
       clock latency that the chip must balance to. The specification states
       the 0 ns minimum delay of every input. The hand-off constraints carry
       the arrivals.
     - written down
     - ``make handoff-check``: the hand-off netlist, parasitics and
       constraints give the block's slack at each corner, and the Liberty
       views each port's slack within 0.010 ns looser or 0.103 ns tighter.
   * - F5
     - The specification said that the port registers sit at their pins.
       The X-list ingest registers lie a mean 2.1 mm from the xpos pins
       (farthest 2.76 mm) and the expected store's input registers 1.1 mm
       from the esig pins, because only about 243 um of the north edge has
       rows behind it and the logic is placed by its connections.
     - moderate
     - The specification says where the port registers are. A placement
       guide for the X-list ingest at the north edge was not tried.
     - open
     - ``make floorplan-paths`` (result registers a mean 162 um and AHB-Lite
       172 um from their pins). The slack of the sign-off run holds:
       xpos_tlast to the ingest is the worst path of the block, +0.803 ns at
       ss.
   * - F6
     - Tiles 0 and 2 have only free areas of about 3:1 beside their macros,
       so their solvers stretch, which could add about 0.3 ns to the pivot
       step of lanes 0 and 2.
     - minor
     - None needed.
     - met
     - ``make floorplan-paths``: solver setup at ss +1.124, +1.174, +1.096
       and +1.137 ns for lanes 0 to 3, no penalty for lanes 0 and 2.
   * - F7
     - The specification gives no cell area per region, and the plan's
       proportions put the tiles at 55 to 65%. A tile above 57% fails the
       floorplan check.
     - minor
     - The floorplan script sizes every region from the netlist's own cell
       area.
     - met
     - ``make floorplan-check``: tiles 54.5 to 55.3%, rx bands 51.0 to
       52.1%, store 53.6%, whole core 54.0%.
   * - F8
     - The block's static drop was held to the whole 2.5%, which the
       requirements share with the chip grid, and the cell power was not
       stated.
     - moderate
     - The integration notes split the 2.5% of 1.80 V: 0.5% to the block,
       2.0% to the chip grid up to the block's met5 straps, with the
       block's power.
     - written down
     - ir and power of the sign-off run: 0.249% on VDD and 0.243% on VSS with
       every strap fed, 179.2 mW. The chip grid's own drop is not modelled.
   * - F9
     - The abstract is a rectangle over the keep-out, so a chip placer sees
       the channel PLL overlap the block. The block's cells start 2.7 um
       from the keep-out, with no guard band for the PLL.
     - moderate
     - The integration notes say how the PLL is placed. The kit's
       technology abstract has no overlap layer, so the block's abstract
       cannot carry an L-shaped outline.
     - open for the chip
     - ``make handoff-check``: no obstruction over the keep-out, and the
       floorplan check's keepout.empty (no object of the block in it).
   * - F10
     - The Gray buses stay in their lane bands or the shared region, but
       the bands are soft guides, so a synchronizer may drift out, and the
       specification did not say whether the 1.0 ns spread counts the
       launch clock's skew.
     - minor
     - The spread is measured from the launching clock's source, so it
       includes that skew.
     - met
     - ``make gray-bus`` on extracted parasitics: worst launch to first stage
       2.237 ns and spread 0.637 ns at ss, lane 1's elastic write pointer.
   * - F11
     - The outline is 0.06 mm2 under the specification's 4.25 mm2, about 3%
       of cell area at 55%.
     - note
     - None. The floorplan check allows 57%, about 5.6% more cells, at the
       present outline.
     - met
     - size and goals of the sign-off run, 4.190 mm2.
   * - F12
     - Two channels keep 60.22 um, 0.22 um over the rule, and the
       specification gave the macros' x positions only.
     - note
     - The specification lists each macro's origin and orientation.
     - text corrected
     - ``make floorplan-check``: macros.channels, no face under 60 um.
   * - F13
     - The die height is not a whole number of rows, the keep-out edge lies
       off the site grid, and the macro origins are on neither the site nor
       the met4 track grid, so pins could be off track.
     - note
     - None. The rows fill the core in whole rows inside a margin, the
       blockage reaches the next routing-grid edge, and the macro tops sit
       0.8 um above the 6.9 um grid.
     - met
     - placement, drc and routing of the sign-off run (no router violation,
       no pin-access fault).
   * - F14
     - The text named the lower expected-signature macro beside lane 3's
       X-list macro (it is the upper one), and left out that tile 0's strip
       down to the south band lies in a soft-blocked channel. The east
       column is 753.4 um wide against the 803 um of the first review's R9,
       and the north band of the plan is gone, neither recorded as a change.
     - note
     - Text corrected. The column and the bands follow from the rework to
       55% over the whole core, recorded in the run record "Floorplan
       rework to the 4.25 mm2 outline".
     - text corrected
     - ``make floorplan-check`` (places and channels of the macros).
   * - F15
     - The upper expected-signature macro's read data faces the north edge in
       R0, so both its data buses wrap round a macro.
     - note
     - Accepted.
     - as laid out
     - ``make floorplan-paths``: read data to the slot registers +1.864 ns
       at ss (+1.400 ns from the lower macro). Routing of the sign-off run.
   * - F16
     - The 96 AHB-Lite pins lie at 2.8 um pitch in the 269.6 um gap between
       two south macros, and the 37 other south pins share channels with the
       trunk.
     - note
     - None.
     - met
     - floorplan check (pins.sides, pins.layers) and routing of the sign-off
       run.

The review could not check the track demand in each channel, which needs the
router's congestion map, nor the PLL's own spacing rule, which the
requirements do not give.

Architecture changes
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 27 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - The planned six lanes placed at 127,839 standard cells, 49% over the
       specification's 86,000, because the shared logic came to 17,377
       synthesized cells against the 6,000 of the plan.
     - serious
     - NUM_LANES defaults to 4, which places at 84,547 cells and leaves eight
       SRAM macros. The RTL still supports 3 to 7 lanes.
     - Trial synthesis and the lane count (run record), with the cells at 3
       to 6 lanes

Six-lane derivative review
--------------------------

The floorplan and clock plan of xrc6 (the section "Six-lane derivative xrc6"
of the specification, at its 5.51 mm2 outline) were reviewed afresh against
the requirements and the specification alone, with the SRAM abstracts, the
slow-corner Liberty and the technology LEF. The review was made after the
first placements of the plan and before its layout was signed off, and it read
no run record.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 22 14 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - X1
     - The outline's rows, less the keep-out, the ten SRAMs with halos
       (2.283 mm2, not the 2.17 mm2 that the plan gave) and the channels,
       come to 2.86 mm2. With 1.50 mm2 of placed cells the whole core is at
       52.5%, under the floorplan check's 53%. The surplus is the north band,
       whose 0.168 mm2 of rows the port strips use only 0.012 mm2 of.
     - blocking
     - The band carries a soft blockage outside the port strips, and the
       outline's derivation gives 2.28 mm2 for the SRAMs.
     - fixed
     - Placement utilization of the whole core, 53.1% before and 55.1 to
       55.8% after in every later floorplan run, and the floorplan check
       (utilisation.core 55.8% on the placed design of CI's xrc6 build).
   * - X2
     - The rows of the band lie over the write ports of lanes 4 and 5 (42
       pins within 386 um of each face) and over the read port of the upper
       expected-signature SRAM, which have no channel blockage because the
       band is deeper than 60 um. Cells spread into those rows would bring
       back the overflow at the pin faces that made channels blocked.
     - moderate
     - The same blockage as X1.
     - fixed
     - Global-route congestion (run record "Floorplan of the six-lane
       derivative"): before the blockage the tightest spot was over lane 4's
       SRAM in the band (133%), after it no gcell of the band is over 100%.
   * - X3
     - The plan gave the core_clk tree a reach of 1.5 mm, but the expected
       stream's port registers at the east end of the north strip are 2.4 to
       2.6 mm from the trunk's end, and the result registers and the low
       fail-log SRAM 2.0 to 2.35 mm. A budget of 1.1 ns of trunk and 3.4 ns
       of tree uses the whole 4.5 ns and keeps none of the 0.5 ns margin of
       xrc.
     - minor
     - The specification gives the reach of the far sinks and budgets 1.2 ns
       of trunk and 2.8 ns of tree, with 0.5 ns left. The trunk now ends at
       the middle of the core, so that the tree reaches every corner within
       about 2.4 mm.
     - not fixed by that plan; fixed by the edge plan (C3)
     - Clock report on a routed xrc6 database of the columns plan: core_clk
       4.425 ns of insertion and 0.344 ns of skew at ss, port registers
       within 0.114 ns of the mean. Insertion kept only 0.075 ns of the
       0.5 ns margin, so the row was not fixed by its plan.
   * - X4
     - Figures of the section disagreed with the rest of the specification:
       the lane bands (238 x 290 um against the region table's
       245.6 x 287.6 um), a 5.8 mm2 outline given no derivation, the ingest
       placed two ways, cell and chain counts of two syntheses without their
       source, SDC clock names that stop at rx_clk3, no macro power at six
       lanes (54 mW), and an hclk side of the fail-log pointers "next to" two
       SRAMs that stand 1.4 mm apart.
     - minor
     - Each figure corrected and the outline derived in the section.
     - fixed in the text
     - Reading of the specification, and the sign-off run that loads the
       limits and the clock names.

Cases that the review worked without a fault: pins per edge (108 west,
108 north, 67 east, 133 south, each side with more than ten times the slots
it needs), channels (every facing pair at least 60.2 um apart), region areas,
the trunk length (1.73 to 1.96 mm), the rx_clk trees, the Gray buses, the
X-list ring with its ingest and staging paths, the paths that join all six
lanes in one cycle by wire estimate, and the split of the expected-signature
SRAMs between the lanes.

Closure review of xrc6
----------------------

A review of the landed xrc6 (the columns plan of commit 1643ca6) found what
kept it from closing. Each finding is answered below. The runs are those of
the run records "Floorplan of the six-lane derivative" and "Closure of the
six-lane derivative".

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 22 14 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - C1
     - Congestion was left to the detailed router. The post-tree global
       route overflowed by 237 and was passed on only by an overflow
       allowance of xrc6. The interior SRAMs of lanes 0, 1 and 3 and the high
       fail-log SRAM left two narrow crossings of the column split, the
       router detoured there, and the ECO's reroute failed in the same spots.
     - serious
     - A floorplan of another kind (edge plan): the SRAMs against the die
       edges, the column split free of SRAMs, the fail-log and expected
       pairs stacked on the east edge. The allowance is removed.
     - fixed
     - Post-tree global route without the allowance: 0 overflow (was 237),
       tightest 119% (was 140%); detailed routing clean in nine passes.
   * - C2
     - The six-lane join failed after routing: -0.571 ns from lane 3's
       deskew count to the control's target. The path had 12 logic levels
       and 10 repeaters, of which eight drove 0.07 to 0.20 pF (about 4.1 ns
       of its 9.0 ns went into driving wire), and its capture clock came
       0.385 ns before its launch clock. The control's own cells were spread
       over the array.
     - serious
     - The deskew control is guided into a box at the middle of the tile
       array, where the column split crosses the middle row. The RTL is not
       changed.
     - fixed
     - Routed stage of the edge plan's first build: worst path into the
       control +0.971 ns (1.35 ns of repeaters, then ten levels in the
       control), worst release path out of it +0.657 ns; signed-off database
       (a4bf6a9): +1.191 ns and +0.904 ns (run record "Closure of the
       six-lane derivative").
   * - C3
     - Row X3 was marked fixed, but its plan kept 0.5 ns under 4.5 ns and
       the routed design kept 0.075 ns (4.425 ns at ss).
     - moderate
     - The trunk ends at the middle of the tile array, which the edge plan
       puts within about 1.3 mm of every tile corner, on met3 and met4 at
       twice the width and spacing, four clkinv_16 stages 600 um apart.
       Row X3 is corrected.
     - fixed
     - Clock report on the first routed edge plan: core_clk 3.845 ns
       insertion and 0.233 ns skew at ss; on the release build (a4bf6a9)
       3.961 ns and 0.372 ns at ss (0.539 ns under 4.5 ns), 1.479 ns and
       0.149 ns at ff. The tree below the trunk moves by up to 0.5 ns with
       small placement changes (run record "Closure of the six-lane
       derivative").
   * - C4
     - core_rst_n missed its 5 ns bound at placement (repaired only by later
       stages): the core reset synchronizer and the lanes' reset
       synchronizers had no guide, and the placer put lane 5's at the
       south-east corner, 2 mm from its lane.
     - moderate
     - Each lane's reset synchronizers, with the scan multiplexer behind
       each, go with the lane's band or tile, and the core reset
       synchronizer and its multiplexer are guided into lane 0's band, the
       guide nearest the core_rst_n pin.
     - fixed
     - Placement timing: core_rst_n's worst path +1.039 ns on the release
       build (a4bf6a9), +0.240 ns on the first edge plan, -0.753 ns before
       the guides. That placement's worst path is a reset crossing bound,
       -0.139 ns from the east reset synchronizer to the fail-log reader's,
       which the tree stage repairs.
   * - C5
     - F5 on xrc6: the north band was built for floorplan review F5, but the
       stream port paths were not measured on a routed xrc6.
     - minor
     - make floorplan-paths on the finished xrc6, with the slack of each
       stream's port paths.
     - done
     - Signed-off database (a4bf6a9): the worst path from each X-list port
       ends 1,336 um from its pin on average (2,126 um at most, the ingest's
       head registers), +0.724 ns setup and +0.177 ns hold; expected stream
       211 um (545 um), +0.936 and +0.195 ns; result stream 196 um (995 um),
       +1.292 and +0.204 ns. The X-list ingest stays placed by its
       connections (specification, north band).
   * - C6
     - Mutants 8, 9, 11 and 19, and control mutants 107, 108, 112 and 113,
       survived at six lanes.
     - moderate
     - Tests that kill each, or a reading that shows it equivalent.
     - see the mutant record
     - Run record "Mutants at six lanes".
   * - C7
     - The floorplan settings kept an environment override (XRC_TRY_FOOT)
       in a production script.
     - minor
     - An ordinary setting of the configuration.
     - fixed
     - xrc's floorplan, finish DEF and netlist byte-identical after the
       change.
   * - C8
     - Briefs for generated reviews and tests must carry the Style and Tools
       paragraphs of the requirements as text.
     - minor
     - Pasted as text in every brief since.
     - fixed
     - The briefs of the edge-plan review and of the mutant tests.

Review of the edge floorplan
----------------------------

The edge plan's floorplan and clock plan (the section "Six-lane derivative
xrc6" of the specification, at its 5.555 mm2 outline) were reviewed afresh
against the requirements and the specification alone. The review read no run
record and no script, and its delays are wire-length estimates. Each finding
was then set against the routed edge plan.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 22 14 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - Y1
     - The tile rows are split by area that counts soft-blocked channels, so
       tile 0 was estimated at about 69% and tile 5 at 51%.
     - serious
     - Split on placeable rows.
     - not a fault
     - Placement utilization: tile 0 53.8%, tiles 50.9 to 56.5%, whole core
       54.0%. The split subtracts the channel boxes before it divides.
   * - Y2
     - The tree's reach from the trunk end is 1.8 mm to the tile corners and
       2.5 mm to the stack's far corners, so insertion was estimated at 3.1
       to 4.7 ns against 4.2 ns, and fast-corner skew at 0.45 to 0.65 ns.
     - serious
     - Branches of wide trunk to the stack and the quadrants.
     - not needed
     - Clock report on the release build (a4bf6a9): 3.961 ns and 0.372 ns
       at ss, 1.479 ns and 0.149 ns at ff. The specification's reach figure
       is corrected to 1.8 mm and 2.5 mm.
   * - Y3
     - Lanes 2 and 4's SRAMs stand 10 um from the rx column, so lanes 3 and
       5 leave their bands round them, over 1.3 to 1.5 mm.
     - moderate
     - Move both SRAMs about 100 um east.
     - not needed
     - Routed timing: the elastic read's crossing paths have +0.518 ns or
       more, and the slices are registered in the elastic read, so the
       register depth is the same for every lane (lane-rate test and bench
       latency 23).
   * - Y4
     - The middle row's SRAMs face their write ports into tiles 4 and 5 at
       about 14 um, with no channel.
     - moderate
     - A 60 um channel above each.
     - not needed
     - Global route without overflow and detailed routing with no violation
       at those faces.
   * - Y5
     - The join's round trip was estimated at 0.7 to 2.2 mm, with -0.2 to
       +4.3 ns of slack.
     - moderate
     - Guide the deskew lanes next to the control.
     - not needed
     - Routed: +0.971 ns into the control and +0.657 ns out of it (C2).
   * - Y6
     - The south channels under lanes 0 and 1's SRAMs carry about 42 SRAM
       nets each beside 37 core, scan and test pins.
     - moderate
     - Keep the pins to the gaps.
     - not needed
     - Global route tightest spot elsewhere (119% in tile 3); detailed
       routing with no violation.
   * - Y7
     - The expected SRAMs' read data faces soft-blocked channel, so the read
       registers stand up to 1.1 to 1.6 mm away.
     - moderate
     - Put the store between the two SRAMs, or open rows at the read faces.
     - not needed
     - Routed timing without a violation; the SRAM paths in the floorplan
       paths report of the signed-off xrc6.
   * - Y8
     - The X-list writes of lanes 0, 1, 4 and 5 travel 2.4 to 2.9 mm, in
       registered stages of up to 1.1 mm.
     - minor
     - Decode the destination in the north strip.
     - not needed
     - Every stage fits its cycle in the routed timing.
   * - Y9
     - The store's guide reaches within 5.5 um of the east edge, where the
       result port registers stand.
     - minor
     - End the guide short of the edge.
     - not needed
     - Port budgets and port-register skew of the signed-off xrc6.
   * - Y10
     - The core reset is released from the south-west corner over 4.1 mm.
     - minor
     - A retiming flop at the trunk end.
     - not needed
     - Recovery paths at +1.405 ns or more on the routed stage; core_rst_n's
       bound is stated in the constraints' reset group.
   * - Y11
     - The expected stream's strip is 5.4 um, which might hold one row.
     - minor
     - Three rows.
     - not a fault
     - 5.44 um is exactly two rows; the strip is at 53.5% at placement.
   * - Y12
     - Some figures of the section disagree or cannot be traced.
     - minor
     - Correct them.
     - fixed in the text
     - Reading of the specification.

Review of the clock, reset and spare plans
------------------------------------------

The plans for the core_clk distribution, the reset trees and the spare cells
(the specification's sections "Clock structure", "Clock distribution", "Reset
distribution" and "Spare cells", with the xrc6 clock plan) were reviewed afresh
from the requirements and the specification alone, working the farthest tile,
the gated registers, the port registers, the scan clock, the reset pins and a
metal-only fix. The review's figures are its own estimates. Each finding was
then set against the built layouts.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 22 14 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - Z1
     - Insertion to the farthest lane tile. In xrc the farthest tile cells
       (tile 3 near x 1489, y 1401) lie about 2.5 mm from the core_clk pin,
       through the trunk's end near the tile array's centre (845, 950), and
       lane 3's X-list clk0 on the north face of its MX macro lies about
       3.2 mm away when routed round the macro. In xrc6 the corner of tile 5
       (1777.5, 2086.2) lies about 3.5 mm away. Clock structure budgets 1.5 ns
       for the trunk and 2.5 ns for the tree, which is 4.0 ns with 0.5 ns of
       margin. Clock distribution and the xrc6 clock plan put the trunk's end
       at 1.7 ns, so the same 2.5 ns tree gives 4.2 ns and leaves 0.3 ns. xrc6
       accepts that 0.3 ns and gives its tree the same 2.5 ns for 2.5 mm of
       reach, against 2.2 mm in xrc, although the extra 0.3 mm costs about
       0.15 to 0.2 ns. If the 5% late derate of sign-off is applied to the
       clock path, 4.2 ns becomes 4.41 ns (0.09 ns left), and the present
       trees' 3.8 and 4.0 ns become 3.99 and 4.2 ns. The specification does
       not say whether the 4.5 ns limit is read with derate, or whether SRAM
       clock pins count. This matters because the latest sinks at the east
       corners are macro clock pins (the low fail-log macro's clk0 at y 65.6
       and the upper expected macro's clk1 at y 1808.6), about 2 mm of routed
       wire from the trunk's end.
     - moderate
     - Give one insertion budget per configuration: pin to multiplexer,
       multiplexer to trunk end, trunk end to the latest register, and trunk
       end to the latest macro clock pin. State the margin once, and say
       whether it is read with the derate. State the xrc trunk's stage count.
       It must be even because the stages are inverters, and 1.5 mm at the
       600 um spacing of xrc6 gives three stages unless a fourth is added.
     - open
     - Routed insertion of the release builds in the clock report, read without derate as the specification's limit is. The budget text of Clock structure is not yet rewritten.
   * - Z2
     - Gated against ungated registers. The specification gives neither the
       number of registers per clock gate nor how gated registers are balanced
       against ungated ones. Per lane the solver matrix (24 x 40 = 960 flops),
       the X tracker (16 x 24 = 384) and the deskew entries (32 x at least 9
       bits = 288) are gated. That is at least 1,632 of the about 2,970
       registers of a tile. Suppose the tree builder treats a gate's clock
       pin as a sink balanced with the register clock pins. Gated registers
       then arrive 0.5 to 0.7 ns after ungated ones. With an assumed 0.2 ns of
       other tree skew, that is 0.7 to 0.9 ns against the 0.6 ns limit. It
       also moves the latest gated registers from 3.8 to 4.0 ns to 4.3 to
       4.7 ns, against 4.5 ns. If each gate takes the place of a leaf buffer
       of a 20-register cluster, the offset is still 0.2 to 0.4 ns. A path
       launched from a gated register into an ungated one loses the offset,
       and the pivot step is already estimated at up to 9.3 ns of its 10 ns.
       In shift the gates are open through SCE, so the same offset (0.1 to
       0.3 ns at ff) falls on every chain link from an ungated into a gated
       flop. Such a link stays in one tree and has no lockup latch, so it
       needs hold delay.
     - moderate
     - Limit a gate to one leaf cluster of 20 registers, and give the tree
       builder each gate's delay so that the gate's clock pin is reached that
       much earlier. Include gated registers in the skew and insertion checks,
       and state both rules in the specification.
     - not a fault of the built tree
     - The clock report counts every register clock pin, gated ones included, and reads 0.26 ns (xrc) and 0.37 ns (xrc6) of skew at ss on the release 1.0 and 1.1 layouts. The balancing rule is not yet stated in the specification.
   * - Z3
     - Port registers against the mean arrival. The port budgets allow 0.5 ns
       between a port register's clock and the mean arrival at every corner.
       The specification takes this bound from the balanced tree, but the
       0.6 ns skew limit allows a port register to sit 0.6 ns from the rest,
       not 0.5 ns, and a tree builder aims at skew, not at a mean. The mean is
       not defined: it does not say whether gated registers, SRAM clock pins
       or derate are counted. No value is given for it (about 3.8 to 4.0 ns at
       ss and 1.7 to 2.0 ns at ff). Nor does it say how the constraints apply
       it. If the reference clock of the ports had no latency, the stream
       outputs' 3.7 ns inside would be charged the whole insertion of about
       3.8 ns and fail, and the inputs would gain the same amount. The chip
       integrator must clock the stream neighbors one mean later than the
       core_clk pin at each corner, and the specification does not say so.
       hclk has no skew limit, and its tree spans the two fail-log macros at
       x 413 and x 1702 in xrc, so the mean for AHB-Lite is just as loose.
     - moderate
     - Define the mean by its sinks, corner and derate. Give its value per
       corner and configuration, and make the 0.5 ns offset a target of the
       tree and a check of its own. State how the constraints apply it (a
       latency per corner on the ports' reference clock), and state what the
       chip must do.
     - open (text)
     - The sign-off SDC procedure takes the register nearest the mean arrival, the hand-off constraints carry its arrival per corner, and the clock report bounds every port register at 0.5 ns. The specification does not define the mean.
   * - Z4
     - Scan clock in shift. scan_clk enters with the south test pins and must
       reach the clock multiplexer at every root. These are core_clk at the
       keep-out's east edge, hclk on the south edge, and every lane band (in
       xrc lane 3's band centre near (100, 1679), about 1.9 mm from the
       keep-out's east edge, and in xrc6 lane 5's near (120, 1942), about
       2.2 mm). The Clocks table leaves scan_clk's insertion and skew limits
       empty, and no route to the multiplexers is planned. Assume the scan_clk
       pin stands beside the core_clk pin. Core registers then see scan_clk
       about 2.9 ns after the core multiplexer, as core_clk does, so at about
       3.8 ns at ss. Lane 3's band registers see it after 1.0 to 1.4 ns of
       route, 0.4 ns of multiplexer and about 0.8 ns of band tree, so at about
       2.2 to 2.6 ns. The trees are therefore 1.2 to 1.6 ns apart in shift.
       The shift row of the port budgets keeps the 0.5 ns allowance from the
       mean. Chains stitched by location can start or end in any tree, so a
       scan_in or scan_out register in a lane band or the hclk tree can be
       more than 1 ns from the core mean. The 28.5 ns inside absorbs this, so
       the fault lies in the rule and in the missing reference, not in the
       slack.
     - minor
     - Give scan_clk a balanced feed to the multiplexers, with a stated
       insertion and skew. Time the shift ports from scan_clk at its pin with
       propagated clocks and no mean rule. State that the lockup latches
       cover every crossing between trees, the hclk tree included.
     - open (text)
     - The clock report in shift mode reads scan_clk at 4.14 ns and 0.41 ns at ss (xrc, release 1.0 layout). No limit is stated for it.
   * - Z5
     - Reset pins and removal at ff. The port budgets have no rows for
       core_rst_n, rx_rst_n[i] or hresetn, and the 5 ns bound of core_rst_n
       is named without a reference. xrc_ahb_slave is reset by hresetn
       itself, and the chip releases hresetn synchronously. The slave must
       take a transfer in the first cycle after release, so every one of its
       flops needs recovery and removal checks from the pin. With the stated
       0 ns minimum input delay from the mean, the pin reaches the slave's
       flops (a mean of 172 um from the pins) in about 0.1 to 0.2 ns at ff.
       Those flops may be clocked up to 0.5 ns after the mean, so removal at
       ff falls short by about 0.3 to 0.5 ns plus the flop's removal time. A
       flop that misses removal leaves reset one cycle after the rest of the
       port, and the first transfer is then not taken as the specification
       states.
     - moderate
     - Add the reset pins to the port budgets, with maximum and minimum delays
       and their reference. Require recovery and removal of hresetn at both
       corners, with the added delay placed ahead of its tree. Define the
       core_rst_n bound as a maximum delay from the pin and state what it
       protects.
     - open
     - Sign-off times recovery and removal at both corners in both modes. Whether hresetn's pin paths are among them was not read.
   * - Z6
     - Levels of the reset trees. As written, each synchronizer drives one
       buffer, which drives the buffers of all groups of at most 20 loads.
       The share of a tile's 2,970 registers that have a reset is not stated.
       With 1,500 to 2,970 reset loads, a tile synchronizer drives 75 to 149
       group buffers on one net spread over up to 742 x 683 um (tile 0). That
       is about 4 to 6 mm of wire and 1.0 to 1.6 pF, which a buf_16 at ss
       drives with a transition of about 1.0 to 1.5 ns, at a fanout of 75 to
       149. The xrc core synchronizer stays at the pin, and the specification
       does not say which registers it releases. If it releases the shared
       logic, its loads lie 2 to 2.8 mm east. On met2 without repeaters that
       is about 2 ns, with transitions over 1.5 ns. The tree is kept from
       later repairs, so whatever the one repair leaves stays. Recovery itself
       is not at risk. With repeaters, the path from the pin to the farthest
       east register takes about 4.5 ns of the 10 ns, with derate and 0.6 ns
       of skew.
     - minor
     - State the levels: a buffer at every halving level down to groups of
       20, a fanout of at most about 8 per level, and repeaters on any run
       over about 500 um. State which domain the core synchronizer releases,
       and the fanout and transition limits that the tree is checked against.
     - partly built
     - Run record 'Reset trees': the trees halve to groups of 20, with repair of long wires.
   * - Z7
     - Spare groups stand at one point per region. A tile's group (about 142
       spares and 26 ties, at one place in 24 sites) covers about 5,000 um2,
       about 70 um square where the area is clear. In xrc, tile 1's group
       lies round its macro at the south edge, about 0.7 mm from the east end
       of the tile's extension (x 1767.7). In xrc6 the shared logic contains
       the deskew control's box (x 952.8 to 1075.2, y 1011.5 to 1133.9), the
       X-list port strip (x 760.9 to 998.2 at the north edge) and the east
       stack. A group at the median of these cells, assumed in the east stack
       near (2100, 1000), is about 1.2 mm from the deskew control and about
       2.4 mm from the X-list port registers. A fix there must route the net
       to the spare and back, about 4.7 mm. A nand2_1 driving 2.4 mm (about
       0.47 pF) takes about 1.6 ns, with a transition of several ns. No spare
       buffer lies along the way, because every spare stands in the group.
       xpos_tready is driven from a flop in that strip and has 3.7 ns inside.
       The rule that groups stand beside the drive points of the clock
       distribution is also stale, because that distribution will not be
       built and planned several shared drive points, not one.
     - serious
     - Spread the spares in small groups on a grid over every region, for
       example about 26 cells with every kind present on a grid of about
       250 um, which stays within 1%. Treat the port strips and the deskew
       control as places of their own. Drop the drive-point condition.
     - fixed in the flow
     - Placement of commit e050d89: a group for every 24 planned spares at the
       cell nearest each k-means cluster centre, xrc6's deskew control and port
       strips as regions of their own, and no drive-point rule (Spare cells).
       In xrc a sampled cell's nearest spare xor2 lies 107 um away at the
       median and 175 um at the 90th percentile, against 225 and 431 um with
       one group per region, and the farthest sampled cell lies 759 um from
       one. Release 1.3 (d4bc093) has the same groups, and both configurations
       are signed off with them.
   * - Z8
     - The spare mix against realistic fixes. The weights sum to 13, so a
       tile's about 142 spares hold about 11 of each kind of weight 1: 11
       flops, 11 xor2, 11 mux2 and 11 buf_4. A lane band's 28 to 37 spares
       hold 2 or 3 of each, the expected store's 39 hold 3, and the shared
       logic's 116 hold about 9. A control fix of a few nand2 and nor2 gates
       fits. A datapath fix that touches each bit of the 24-bit signature
       compare or the MISR needs 24 xor2 or mux2 gates. A missing reset on a
       5-bit elastic pointer in a band needs 5 flops, and one on the 16-bit
       DROPPED count needs 16. A 0.3 ns hold fix at ff takes 5 to 8 buf_4
       per bit (about 0.04 to 0.06 ns each). There are no delay cells, clock
       buffers or inverters, clock gates, flops without reset, or flops with
       set. The count rule is also uneven, because rounding each kind gives
       28 spares for 32 cells and 37 for 33 (0.87% and 1.12%).
     - moderate
     - Size each kind for the worst fix expected in its region, for example
       at least 24 xor2 and mux2 per tile and 8 flops per band. Add
       dlygate4sd3_1, clkbuf_4, clkinv_2, sdlclkp_2 and dfxtp_1 to the mix.
       Apportion by largest remainder so that the total is 1%.
     - partly fixed
     - The mix holds dlygate4sd3_1, clkbuf_4, clkinv_2, sdlclkp_2 and dfxtp_1,
       mux2 and xor2 weigh 2, and counts go by largest remainder. The worst-fix
       counts are not met within 1%: in the placement of commit e050d89 a tile
       holds 9 to 12 xor2 and 10 to 12 mux2 against 24 each, and a lane band 2
       flops with reset and 2 without against 8. Every group holds every kind,
       so the totals are 1.02% (xrc, 885 for a plan of 865) and 1.03% (xrc6,
       1,306 for 1,263). The mix has no flop with set.
   * - Z9
     - Clock and reset of a spare flop. With the present tree, a leaf lies
       within about 50 um of most places (20 registers per leaf at about one
       register per 100 um2), so an ungated register's clock can be reached
       in metal. More than half of a tile's registers are gated, though (Z2).
       A gated register's gate may stand 0.5 to 0.7 mm from the group.
       Extending that gate's GCLK net to the spare adds about 0.1 to 0.14 pF
       to a net of about 0.11 pF. That adds about 0.3 to 0.5 ns at ss to its
       32 registers, beyond the 0.6 ns skew limit. The alternative is a spare
       flop on a nearby ungated leaf, with a spare mux2 that recirculates its
       output under the gate's enable. The specification names neither
       method. The reset can be reached, because group buffers of at most 20
       loads are spread through each domain. A band holds both rx and core
       domains, however, and the AHB-Lite slave uses hresetn directly. A used
       spare flop is not a scan flop, so the logic it feeds loses coverage and
       the flop cannot be controlled in capture. The specification does not
       say so.
     - moderate
     - State how a spare flop replaces a gated register (the recirculating
       mux on an ungated leaf, or a spare gate), which reset net each region
       offers, and the skew check after an ECO. Record a used spare flop as
       non-scan, with its cost in coverage.
     - fixed in the text
     - Spare cells gives both ways for a gated register, the reset net of each
       region and clock, the coverage that a used spare flop loses, and the
       clock report after a fix. The first change, release 1.4, took spare
       buffers and inverters at three xrc6 ports and no spare flop, so neither
       way has been tried.
   * - Z10
     - What an ECO may change is not stated. The specification speaks of "the
       metal layers alone" and of base layers without naming them. Pins of
       sky130_fd_sc_hd cells are on li1 and are reached through mcon, so
       moving a spare's input off its tie net changes mcon and met1 at least.
       The spares are dont_touch, and "no later ... ECO step changes them",
       which contradicts the ECO that takes them. "The ECO" also names the
       antenna step that places new buffers beside SRAM pins, which changes
       the base layers. Nothing states the checks that make a fix metal-only:
       a comparison of every base layer with the frozen GDS, equivalence of
       the patched RTL with the ECO netlist, and the antenna reading of every
       changed net. The mix has no diode spares, so an antenna repair can
       only change layers. Nothing says how used spares are recorded.
     - moderate
     - Add a short ECO section. It should list the frozen layers and those an
       ECO may change (for example mcon, met1 to met4 and via to via3, with
       met5 kept), lift dont_touch only on the spares taken, and rename the
       antenna step. It should list the checks above and keep a record of
       used spares.
     - fixed in the text
     - Engineering changes, as built for release 1.4: the change stage and
       its edit list, its refusal of four bad lists, the sign-off's frozen
       check against the finished layout (base layers, placement, logic, pins,
       pin order, outline and clock tree) as the base-layer comparison, on the
       database rather than the GDS layers, equiv-layout on the changed
       netlist, and edits.rpt as the record of spares taken. The change tried
       spares at xrc6's xpos_tlast, xpos_tdata[59] and [60], routing xrc's
       xpos_tdata[59] to [63] again on met3 and met4 with their antenna-load
       gates moved past their buffers, and a bypass of lane 1's read-address
       buffers for xrc's setup, which lost slack with the other wires held and
       was left out (run records "Engineering change of release 1.4" and
       "Setup of xrc at release 1.3"). make equiv-layout does not take a
       patched RTL.
   * - Z11
     - Gray bus lag with three-flop receivers. The elastic read pointer on the
       rx side and the fail-log read pointer on the core side pass three
       flops. By the specification's own rule (5 ns plus one receiving cycle
       per flop, plus one for the phase), their lag is 5 + 4 x 19.996 = 85 ns
       on the rx side and 5 + 4 x 10 = 45 ns on the core side. Gray bus
       bounds gives 65 ns ("under four words"), where 85 ns is 4.25 words, and
       Fail log gives 35 ns for the window in which a record can still find
       the log full. Verification needs the 45 ns figure. The rx side's count
       of "about 7" used entries rises by about one.
     - minor
     - Restate 85 ns, 45 ns and the elastic occupancy with three flops.
     - fixed in the text
     - Read in the RTL: xrc_elastic_buffer takes the read pointer through
       u_read_pointer_sync and the register read_binary, and
       xrc_fail_log_writer takes it through u_read_pointer_sync and
       read_binary, three flops each. Gray bus bounds now gives 85 ns and about
       8 used entries, and Fail log 45 ns. No testbench run checks the 45 ns
       window.
   * - Z12
     - Keeping the present tree does not follow from the derivation. Drive
       points at 2.1 to 2.6 ns, plus 1.4 ns of local tree, put the plan's
       latest registers at 4.0 ns. That is exactly the 0.5 ns margin below
       4.5 ns that the text says the plan cannot give. It equals the present
       xrc6 tree (4.0 ns) and is 0.2 ns after the present xrc tree (3.8 ns).
       The comparison covers insertion only. For neither tree does it give
       skew, the port registers' offset from the mean, the effect of the
       gated registers or a count of hold repairs, and these are what a
       designed distribution is for. The present tree may be the right
       choice, but the specification does not show it.
     - moderate
     - Compare both trees at ss and ff on derated insertion, skew, port
       register offset and gated registers, or state the figure that decides.
     - answered by the trials
     - Run record 'Clock distribution': five trials, each later than the present tree at the tree stage.
   * - Z13
     - The four-lane figures disagree. At four lanes the scan chains hold
       1,139 or 1,140 flops in Size, and 1,142 or 1,143 in the configurations
       table. The netlist has 69,492 cells in Size and 69,469 in the
       configurations table. The placed count is 84,547 in Size and 85,578 in
       the spare table, from which the spare counts are taken. A tape-out
       review cannot tell which database these figures describe.
     - minor
     - Give one set of figures per configuration, from the database that is
       handed over.
     - fixed in the text
     - The Size section gives the release synthesis and placement.
