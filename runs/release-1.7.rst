Release 1.7
===========

Release 1.7 is commit b7aea93. It mends the X-list rings so that a new set is
judged from its first window after an outage of every lane, whatever the
X-list sender's lead, and is a new base-layer layout of both configurations
with release 1.6's flow and one fix to the placement stage. The metal-only
change of release 1.4 stays outside the build (``eco/change.tcl``, run at
e37a14b).

Fault mended
------------

While every lane is down, the count of passing windows follows the lanes on
the core clock. After a core reset or from power-up it starts at the newest
X-list record less 24, and with lanes 200 ppm fast it falls behind them until
that floor holds it. With an X-list sender L windows ahead, the count can
therefore stay 24 - L windows behind the lanes for the whole outage, and the
ring still holds the 24 - L records before the new set's first window W when
the settle time opens. At two core cycles a discarded record, the settle time
of at most 32 cycles passed over about 12 of them, so with a sender less than
12 windows ahead every lane was aborted in window W. Release 1.6 stated the
long-outage case as a limit.

The count cannot do better without a running lane: the senders may lead by
anything from their deadline to 24 windows, so the newest record bounds the
lanes' window only to 24 windows. The mend (e0ac322) therefore makes finding
W's record independent of how far behind the count is:

- Each lane's ring holds 28 slots of 9 words (words 0 to 251), one record a
  slot whatever its length, where it held records packed word by word. The
  stage's write pointer and the sequencer's free pointer became slot counters
  with a wrap bit, and short records are still padded, so no map is read from
  an older record in the slot. 28 slots hold the 25 records of a sender 24
  windows ahead, as the 256 words held 28 records of 9 words.
- Since senders send one record a window in window order, the record of the
  target T lies d slots on when the head's tag is d windows behind T. For d
  from 2 to 27, with more than d records in the ring, the sequencer reads that
  header first. When its tag is T or behind T, every record before it is freed
  at once; otherwise (a window without a record, or two records for one) only
  the head is discarded, as before. The jump takes three core cycles whatever
  d is.

With the first record of 9 words and every chain masked by the selection, the
slowest load, every map was ready 27 cycles after the settle time opened, in
probes of the new tests at four lanes (not committed), against the settle
time's 32 cycles. Before the mend a head 12 windows behind took 24 cycles of
discards alone.

A per-lane table of header addresses, tried for release 1.6, found records as
fast but grew xrc's outline to 4.350 mm2. The slot ring needs no table: the
mended RTL synthesizes to 70,353 cells and 2,475,048 um2 for xrc (release 1.6:
69,532 and 2,470,581 um2) and to 106,377 cells for xrc6 (104,949), and the
outlines come to 2252.2 x 1876.8 um (4.227 mm2, within the specification's
4.25 mm2) and 2585.2 x 2154.2 um (5.569 mm2).

Tests
-----

Three tests were added to the testbench (ea0b449, 1150c6a), written from the
failing inputs by a writer of no RTL, and the bench's ring model and the
lane-rate probes follow the slot ring (b719d23):

.. list-table::
   :header-rows: 1

   * - Test, run
     - Input
     - Before the mend (7b25266's RTL)
     - After
   * - leadcore, in heldout,closerace,alldown,downcore
     - lane clocks within 200 ppm, skew under 3 words, X lists 1, 6 and 11
       windows ahead, every rx_rst_n asserted at window 14, core_rst_n low
       150 to 450 ns 2 to 6 windows later and the configuration written
       again, the lanes held 41, 133 and 242 windows more
     - BENCH FAIL, 12 errors (4 lanes) and 18 (6 lanes): every lane aborted
       in the new set's first window in every trial
     - pass
   * - leadstart, in latejoin,registers,testmode,downstart
     - from power-up, every rx_rst_n held 34, 118 and 247 windows, X lists 1,
       4 and 11 ahead
     - BENCH FAIL, 12 and 18 errors of the same kind
     - pass
   * - longfast, ``make long-outage``
     - every lane 200 ppm fast, X lists 1 and 8 ahead, every rx_rst_n held
       30,211 and 31,406 windows without a core reset
     - BENCH FAIL, 8 and 12 errors of the same kind
     - pass

In every trial the lanes are released within 40 ns mid-frame, the sender's
deadline is checked, and every lane of the new set's first 35 windows must be
judged with its own list. The new set's first window carries the slowest
record to load: 9 words on every lane, with X at every shift of every chain in
one trial of each test and in 17 to 32 shifts of each chain in the others, so
that the mask selection takes all eight steps. The tests failed as above on
7b25266 in the simulator and in Verilator, and pass on the mended RTL in both.
longfast takes 12 to 20 s in the simulator but over 4 minutes on a gate-level
netlist, so it runs in ``make long-outage`` (in the checks and in CI at both
lane counts, 47f98cb) and not in the bench lines that the sign-off also runs
on netlists. ``make long-outage`` failed with 8 errors on 7b25266's RTL. All
other bench lines and the lane-rate run pass at four and six lanes.

Layout
------

Both configurations were laid out anew with release 1.6's flow. Placement of
xrc6 stopped at the Gray bus close-up: timing-driven placement had put a
clkbuf_1 on bit 0 of lane 1's write pointer, and the close-up passed only buf
and inv cells on its way back to the launching register. It now passes clock
buffers and inverters too (ceb6a73); xrc's finished DEF came out
byte-identical with and without the fix.

The finish stage read +0.732 ns of setup at ss for xrc, after two ECO rounds,
against +0.698 ns at release 1.6, and +0.777 ns for xrc6, after one round,
against +0.183 ns; hold is +0.150 ns at ff in both. The ECO left no router,
antenna or wiring fault and no SRAM pin over the antenna rule in either.

Steps
-----

Both configurations were built in one clean checkout (0dea069, the mended RTL,
the first tests, the placement fix and documents) beside the folder that holds
the locked limits, with an empty build folder and an empty HOME, and pulled to
1150c6a, which changes only the testbench, before sign-off. The finished DEFs
and netlists are byte-identical to those of the working build. Sign-off ran
with ``--record``, one configuration at a time, and the project's checks
(``make -k [CONFIG=xrc6] checks``) ran on the same build at 1150c6a beside
it. Release 1.7 is b7aea93, which differs from 1150c6a in records, documents,
signoff/pending and the reason text of one coverage exclusion in
signoff/xrc.toml and signoff/xrc6.toml (the sequencer's state register now
has seven codes, not six); no input of a check or of a layout stage changed.

.. list-table::
   :header-rows: 1

   * - Step
     - xrc6
     - xrc
   * - ``make [CONFIG=xrc6] finish``
     - 10:55 to 11:16
     - 10:55 to 11:16
   * - sign-off, ``--record``
     - 12:00 to 12:53, SIGNOFF PASS, 29 passed, lock compared
     - 11:16 to 12:00, SIGNOFF PASS, 29 passed, lock compared
   * - project checks
     - 12:00 to 12:40, every check passes but the port reach (1 port)
     - 11:16 to 11:45, every check passes but the hand-off read-back (2 items)
       and the port reach (4 ports)

Results
-------


.. list-table::
   :header-rows: 1

   * - Figure
     - xrc6 1.6
     - xrc6 1.7
     - xrc 1.6
     - xrc 1.7
   * - outline
     - 5.541 mm2
     - 5.569 mm2
     - 4.190 mm2
     - 4.227 mm2
   * - setup at ss
     - +0.183 ns
     - +0.778 ns (0.777848)
     - +0.698 ns
     - +0.732 ns (0.732092)
   * - hold at ff
     - +0.150 ns
     - +0.150 ns (0.150323)
     - +0.150 ns
     - +0.150 ns (0.150231)
   * - scan shift
     - +14.966 ns
     - +14.497 ns
     - +14.244 ns
     - +14.747 ns
   * - core_clk insertion and skew, ss
     - 4.047, 0.324 ns
     - 4.377, 0.391 ns
     - 4.176, 0.282 ns
     - 3.930, 0.291 ns
   * - static drop
     - 0.250%
     - 0.249%
     - 0.249%
     - 0.253%
   * - power on the workload, tt
     - 246.730 mW
     - 246.970 mW
     - 181.105 mW
     - 180.535 mW
   * - synthesized cells, sign-off's count
     - 104,939
     - 106,367
     - 69,524
     - 70,345
   * - cells at sign-off
     - 136,942
     - 139,275
     - 92,441
     - 92,514
   * - wire length
     - 7,606,360 um
     - 7,732,913 um
     - 5,582,940 um
     - 5,656,754 um
   * - coverage, lines and branches
     - 99.33%, 99.05%
     - 98.71%, 98.47%
     - 99.33%, 99.05%
     - 98.71%, 98.47%
   * - mutants, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 20 of 20
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - hand-off read-back
     - 11 items fail
     - passes
     - 6 items fail
     - 2 items fail
   * - port reach over 200 um
     - xpos_tdata[54] 524.7 um, [58] 500.4 um
     - esig_tdata[31] 283.2 um
     - xpos_tdata[62] 569.8, esig_tdata[2] 459.6, scan_en 323.9, hclk 242.1 um
     - xpos_tdata[49] 549.4, hclk 341.6, esig_tdata[30] 276.6, rx_clk[0] 224.3 um
   * - layout netlist proofs
     - undecided (742 s)
     - undecided (729 s)
     - undecided (699 s finished, 695 s routed)
     - EQUIVALENT, finished and routed

Coverage fell by 0.6% because the testbench never reaches the sequencer's
way out of a jump that lands off its target (rtl/xrc_x_sequencer.v, the
branches for a record behind the target and for one later than it). The
stage's padding branches and two settle branches of the deskew control were
uncovered at release 1.6 too. A probe outside the bench (leadcore with
two records sent for the window of the release) made every lane's jump land
one window behind its target, so the sequencer freed the records up to it and
read the next one: all 420 lane-windows of the three trials were judged with
their own lists. No mode of the bench leaves a window without a record, which
the other way out needs. The mutant survivors are those of release 1.6 (xrc 6,
105 and 110, which were 6, 102 and 107; xrc6 9, 12 and 20), and xrc6's 112
and 113 of release 1.6 were caught in this draw.

The hand-off and port items have the cause of release 1.6: placement's repair
put a buffer 280 to 550 um inland on an X-list or expected-signature data pin,
and hclk's and rx_clk[0]'s clock multiplexers were moved by the tree stage.
The base-layer fix, keeping every port's first cell at its pin after every
repair, is still the one recorded at release 1.4 and was not made. The clock
reports, the Gray buses (10 in xrc, at most 2.569 ns and 0.512 ns at ss; 14
in xrc6, 2.271 ns and 0.702 ns), the scan flush, the X-propagation, lane-rate
and long-outage runs, the SRAM pin antennas, the floorplan check (32 of 32 and
39 of 39) and the spare comparison pass in both. xrc's finished netlist
(``make equiv-final``) and its routed netlist (``make equiv-layout``, in the
working build) proved EQUIVALENT, so their rows left ``signoff/pending``;
xrc6's finished netlist ended INCONCLUSIVE at 729 s (673 s in the working
build). The sign-off's equiv and rtl checks pass in both.

Report excerpts
---------------

From the xrc sign-off::

   PASS  electrical   19 of 19 items passed, 253 s
   PASS  slack        42 of 42 items passed, 274 s
   PASS  coverage     5 of 5 items passed, 282 s
   PASS  power        8 of 8 items passed, 936 s
   PASS  ir           2 of 2 items passed, 1292 s
   PASS  mutants      2 of 2 items passed, 1596 s
   PASS  gatesim      24 of 24 items passed, 1724 s
   PASS  lvs          11 of 11 items passed, 1905 s
   PASS  drc          3 of 3 items passed, 2526 s
   SIGNOFF PASS xrc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and from xrc6's::

   PASS  coverage     5 of 5 items passed, 417 s
   PASS  electrical   19 of 19 items passed, 506 s
   PASS  slack        42 of 42 items passed, 522 s
   PASS  power        10 of 10 items passed, 1818 s
   PASS  lvs          11 of 11 items passed, 2024 s
   PASS  ir           2 of 2 items passed, 2100 s
   PASS  mutants      2 of 2 items passed, 2154 s
   PASS  gatesim      24 of 24 items passed, 2993 s
   PASS  drc          3 of 3 items passed, 3145 s
   SIGNOFF PASS xrc6: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The finish stage's slack report, xrc::

   func   ss_100C_1v60   setup wns   0.732 ns tns     0.000 ns  hold wns   0.441 ns tns     0.000 ns
   func   ff_n40C_1v95   setup wns   3.088 ns tns     0.000 ns  hold wns   0.150 ns tns     0.000 ns
   shift  ss_100C_1v60   setup wns  14.750 ns tns     0.000 ns  hold wns   0.441 ns tns     0.000 ns
   shift  ff_n40C_1v95   setup wns  17.396 ns tns     0.000 ns  hold wns   0.150 ns tns     0.000 ns

and xrc6::

   func   ss_100C_1v60   setup wns   0.777 ns tns     0.000 ns  hold wns   0.539 ns tns     0.000 ns
   func   ff_n40C_1v95   setup wns   3.354 ns tns     0.000 ns  hold wns   0.150 ns tns     0.000 ns
   shift  ss_100C_1v60   setup wns  14.498 ns tns     0.000 ns  hold wns   0.472 ns tns     0.000 ns
   shift  ff_n40C_1v95   setup wns  17.308 ns tns     0.000 ns  hold wns   0.150 ns tns     0.000 ns

CI
--

``.ci/run`` ran on a clean checkout of b7aea93 with an empty HOME, after both
sign-offs, and gave 19 of 19 goals for xrc and 8 of 8 for xrc6 in 39 minutes
(12:54 to 13:33). Its proof of xrc's routed netlist ended EQUIVALENT, the bad
netlist was found NOT-EQUIVALENT, and ``make long-outage`` passed at both lane
counts. Only records and documents changed after b7aea93.

Not checked
-----------

- With every chain masked, the lanes' results of the new set's first window
  are alike (mask FF, every row X-free), so in that window the outage tests
  cannot tell a lane's own record from another lane's. The later windows of
  each trial still check it.
- The settle margin (27 of 32 cycles) was read at four lanes in leadcore and
  leadstart only.
- A window missing from the ring together with two records for a later one
  can have the jump land on the second copy, which is then used (interface,
  Requests that meet). This was reasoned from the RTL, not run.
- ``make clock-variation`` was not run on the new layouts.
- The passing count's bound assumes core_clk within 20 ppm of 100 MHz; the
  bench runs core_clk at exactly 10 ns.
- The outage tests release the lanes so that every lane locks in the same
  window; a lane that locks late after an outage is not checked.
