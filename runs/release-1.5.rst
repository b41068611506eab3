Release 1.5
===========

Release 1.5 is commit 6e4bdbc. It mends two faults of the RTL and is a new
base-layer layout of both configurations, built with release 1.4's flow and
an ECO that buffers every X-list read clock, repairs slew to the limits and
routes the nets still over the slew limit on met3 and met4. The metal-only
change of release 1.4 stands outside the build (``eco/change.tcl``, run at
e37a14b).

Faults mended
-------------

Two faults of the RTL were found after release 1.4 and are mended in 067e138.

The first lost the record of a window when every lane left the active set
inside it. A window ended only at the release of its last slice, which needs
an active lane, so a window whose set emptied never ended, and the next record
was that of the new set's first window with the next sequence number. Ending
the window at once would not have been enough, because the set can empty
within 21 cycles of the previous window's end, while the lanes' verdict stage
still holds that window. The deskew control now marks the unfinished window,
and the result formatter queues a record for it with every lane aborted, after
the verdicts of the window before it.

The second left old X-list records in the rings while every lane was down. A
lane with nothing at its head had no target without an active set, so no ring
drained, and after an outage of 130 windows or more the sequencer read the
records left from before it as later than the new set's target and used them
256 windows late. The deskew control now counts a window every 34 core cycles
while no set runs, from the next window of the last set, and a lane with
nothing at its head targets that count.

Each fault has a test in the testbench (6e4bdbc), run with the others:

.. list-table::
   :header-rows: 1

   * - Test, run
     - Input
     - Before the mend (cca7f14's RTL)
     - After (067e138)
   * - emptyset, in firstlist,lateahb,coreburst
     - every rx_rst_n asserted 318, 150, 5, 200, 250 and 350 ns after the
       latest lane's first data word of a window, held 3 us
     - BENCH FAIL, 13 errors, such as "window 24: no record, although the
       active set released its first slice and emptied before its last"
     - pass, the unfinished window's record with every lane aborted and the
       next sequence number, after the record before it when that one was
       still on its way (150, 200 and 250 ns)
   * - alldown, in heldout,closerace
     - X-list sender paced on the result records 24 windows ahead, every lane
       reset as the record of window 40 leaves and held for 150 windows
     - BENCH FAIL, 461 to 704 errors, xpos_tready low for up to 3,350 cycles in
       a row, lanes judged again only 120 windows into the new set, none with
       its own X list
     - pass, xpos_tready low for at most 8 cycles in a row, every lane judged
       within 6 windows, each with its own X list

Both fail on the unmended RTL and pass on the mended in the simulator and in
Verilator, at four and six lanes. The 12 runs take 8 to 9 s in Verilator.
Coverage reaches the new lines of the result formatter, which the old bench
left uncovered.

Layout
------

The mended RTL synthesizes to 70,960 cells for xrc against 69,469 at release
1.3 by the synthesis log (26 registers more), and every stage from the
floorplan on is a new build with release 1.3's scripts. xrc6 closed on the released ECO. xrc did not: the
route stage left -0.119 ns at ss, on lane 3's X-list read address into its
SRAM's addr1 pins, the path class of run record "Setup of xrc at release 1.3",
and the ECO of release 1.4's flow ended at -0.105 ns with the X-list port path
of xpos_tdata[40] at -0.074 ns. At the route stage that port path had
+1.301 ns (+1.061 ns for xpos_tdata[41]), so the ECO itself lost it.

Read from the ECO's log, the first round found 79 slew violations against the
route stage's 30% margin, where the extracted layout has 6 against the limit,
and inserted 83 buffers in 79 nets. The X-list port nets run 2 mm from the
north pins to the ingest, and their new buffers were routed round the wires
already there. Lane 3's clk1 was not among the SRAM clock pins that the
antenna rule buffered, so its read address had no help from the capture clock.

The trials below ran the ECO stage alone on the same route stage, at 8
threads, with the flow's extraction at ss in func mode.

.. list-table:: ECO trials on the route stage of the mended RTL, xrc
   :header-rows: 1

   * - ECO
     - Setup WNS, worst path
     - Slew violations left
   * - release 1.4's flow, 3 rounds
     - -0.105 ns, lane 3 addr1[6] (xpos_tdata[40] -0.074 ns)
     - 0
   * - every X-list clk1 buffered
     - -0.184 ns, xpos_tdata[40] (lane 3 addr1 +0.056 ns)
     - 0
   * - the same with a setup floor of 0.1 ns
     - -0.638 ns, xpos_tdata[41]
     - 0
   * - clk1 buffered, slew and capacitance repaired to the limits, 3 rounds
     - +0.068 ns, lane 3 addr1[6]
     - 2, 0.91 ns
   * - the same with up to 5 rounds
     - +0.041 ns, lane 3 addr1[6]
     - 2, 0.92 ns
   * - clk1 buffered, route stage's margins, up to 5 rounds (4 run)
     - +0.001 ns
     - 0
   * - clk1 buffered, limits, up to 5 rounds, then the nets still over the
       slew limit routed on met3 and met4
     - +0.073 ns, lane 3 addr1
     - 0

The two violations that five rounds left were on one net, from a clkbuf_16
at (1460, 1371) um to two buf_2 150 um north of it in the 73 um channel
between lane 3's X-list SRAM and the expected store's upper SRAM. Its route
was 2,043 um long, 976 um of it on met1, round the macro, and every round's
new buffer on it was routed the same way. Routed again on met3 and met4 it
meets the limit. The last row is the ECO of 9eb70f6, which the release build
reproduced exactly (+0.073 ns). xrc6 reads +0.785 ns with it, no violation,
and the final reroute finds no net to route there. The setup setting (0.1 ns
floor) was not kept, since it did worse.

Steps
-----

Both configurations were built and signed off in one clean checkout of
6e4bdbc beside the folder that holds the locked limits, with an empty build
folder and an empty HOME. The two builds ran side by side, and sign-off ran
with ``--record``, one configuration at a time, with the project's checks
(``make -k [CONFIG=xrc6] checks``) beside it. xrc6's finished DEF is
byte-identical to that of the working build of 9eb70f6, and xrc's ECO gave the
same +0.073 ns as the trial.

.. list-table::
   :header-rows: 1

   * - Step
     - xrc6
     - xrc
   * - ``make [CONFIG=xrc6] finish``
     - 22:39 to 22:51
     - 22:39 to 22:54, 5 ECO rounds and one net routed on met3 and met4
   * - sign-off, ``--record``
     - 23:52 to 00:49, SIGNOFF PASS, 29 passed, lock compared
     - 23:19 to 23:52, SIGNOFF PASS, 29 passed, lock compared
   * - project checks
     - 23:23 to 23:55, every check passes but the port reach (hclk) and the
       layout netlist's equivalence, which ran out of its 900 s (see below)
     - 23:05 to 23:21, every check passes but the hand-off read-back (4
       items) and the port reach (2 ports)

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - xrc6 1.4
     - xrc6 1.5
     - xrc 1.4
     - xrc 1.5
   * - setup at ss
     - +0.646 ns
     - +0.781 ns (0.780799)
     - +0.617 ns
     - +0.075 ns (0.074813)
   * - hold at ff
     - +0.150 ns
     - +0.150 ns (0.150256)
     - +0.150 ns
     - +0.150 ns (0.150286)
   * - scan shift
     - +14.663 ns
     - +14.286 ns
     - +14.765 ns
     - +14.719 ns
   * - core_clk insertion and skew, ss
     - 4.269, 0.393 ns
     - 4.338, 0.321 ns
     - 3.894, 0.317 ns
     - 4.292, 0.248 ns
   * - static drop
     - 0.250%
     - 0.249%
     - 0.249%
     - 0.249%
   * - power on the workload, tt
     - 245.927 mW
     - 246.959 mW
     - 179.371 mW
     - 181.492 mW
   * - synthesized cells, sign-off's count
     - 103,500
     - 103,874
     - 69,461
     - 70,952
   * - placed cells, spares and ties
     - 126,185, 1,306, 240
     - 127,102, 1,327, 247
     - 86,460, 885, 165
     - 87,954, 913, 170
   * - wire length
     - 7,936,027 um
     - 7,681,270 um
     - 5,549,762 um
     - 5,638,602 um
   * - coverage, lines and branches
     - 99.30%, 99.00%
     - 99.32%, 99.03%
     - 99.30%, 99.00%
     - 99.32%, 99.03%
   * - mutants, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - hand-off read-back
     - passes
     - passes
     - 2 items fail
     - 4 items fail
   * - port reach over 200 um
     - none
     - hclk, 239.5 um
     - 6 ports
     - xpos_tdata[32] 538.7 um, hclk 246.3 um

xrc's setup margin is the smallest of any release, on lane 3's X-list read
address into its SRAM (the ECO's trials above). The clock reports, the Gray
buses (10 and 14), the scan flush, the X-propagation and lane-rate runs, the
SRAM pin antennas, the floorplan check, the spare comparison and the layout
netlist's equivalence with the RTL (``make equiv-final``) pass in both
configurations, except xrc6's equivalence. Its proof ended INCONCLUSIVE twice
when the search for a register relation used up its share of the 900 s
budget (775 s beside the sign-off, 708 s on a quiet machine), with 531
registers left without a partner, and a third time with the budget raised to
2400 s on the command line (1632 s). xrc's proved EQUIVALENT, and the sign-off's
equiv and rtl checks pass in both configurations. ``signoff/pending`` holds the hand-off and port items and
the core_clk aim, which xrc now misses too.

Report excerpts
---------------

From the xrc sign-off::

   PASS  coverage     5 of 5 items passed, 217 s
   PASS  electrical   19 of 19 items passed, 241 s
   PASS  slack        42 of 42 items passed, 255 s
   PASS  mutants      2 of 2 items passed, 676 s
   PASS  power        8 of 8 items passed, 740 s
   PASS  ir           2 of 2 items passed, 779 s
   PASS  lvs          11 of 11 items passed, 1210 s
   PASS  drc          3 of 3 items passed, 2000 s
   SIGNOFF PASS xrc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and from xrc6's::

   PASS  coverage     5 of 5 items passed, 330 s
   PASS  electrical   19 of 19 items passed, 672 s
   PASS  slack        42 of 42 items passed, 716 s
   PASS  power        10 of 10 items passed, 1441 s
   PASS  ir           2 of 2 items passed, 1524 s
   PASS  mutants      2 of 2 items passed, 1621 s
   PASS  lvs          11 of 11 items passed, 2104 s
   PASS  drc          3 of 3 items passed, 3264 s
   SIGNOFF PASS xrc6: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The finish stage's slack report, xrc::

   func   ss_100C_1v60   setup wns   0.073 ns tns     0.000 ns  hold wns   0.490 ns tns     0.000 ns
   func   ff_n40C_1v95   setup wns   3.117 ns tns     0.000 ns  hold wns   0.150 ns tns     0.000 ns
   shift  ss_100C_1v60   setup wns  14.722 ns tns     0.000 ns  hold wns   0.490 ns tns     0.000 ns
   shift  ff_n40C_1v95   setup wns  17.435 ns tns     0.000 ns  hold wns   0.150 ns tns     0.000 ns

and xrc6::

   func   ss_100C_1v60   setup wns   0.785 ns tns     0.000 ns  hold wns   0.495 ns tns     0.000 ns
   func   ff_n40C_1v95   setup wns   3.252 ns tns     0.000 ns  hold wns   0.150 ns tns     0.000 ns
   shift  ss_100C_1v60   setup wns  14.288 ns tns     0.000 ns  hold wns   0.450 ns tns     0.000 ns
   shift  ff_n40C_1v95   setup wns  17.363 ns tns     0.000 ns  hold wns   0.150 ns tns     0.000 ns

CI
--

``.ci/run`` ran on a clean checkout of 6e4bdbc with an empty HOME, beside the
xrc6 sign-off, from 23:53 to 00:38: 18 of 18 goals for xrc and 7 of 7 for
xrc6. It ran again on af24f03, which adds the records of this release, from
00:57 to 01:34, beside the 2400 s proof, with the same result.

Not checked
-----------

- ``make clock-variation`` was not run on the new layouts.
- The unfinished-window record for a set that empties in the cycle of a frame
  start was reasoned about, not run: the release control still advances in
  that cycle, so the record covers a window whose first slice left the deskew
  buffers as the lanes were reset.
- The window count of an empty set runs on the core clock and drifts from the
  senders by up to about 400 ppm, one window in 2,500 of outage. This was
  reasoned about, not run.
- A record sent 128 or more windows late, against the sender rules, reads as a
  later window and holds its ring, as before the mend.
