Mutant check of the six-lane derivative
=======================================

The sign-off's mutant check of xrc6 (``signoff run signoff/xrc6.toml --only
mutants -j 4``) on the RTL and testbench of commit 04139e1 caught 26 of the 30
mutants drawn over all modules and 16 of the 20 drawn in control logic. Both
bars held (85% and 70%), but eight mutants survived:

::

   survivor 8 (all): rtl/xrc_lane.v:335: gen_lane[4].u_lane.ended_whole stuck at 1 in '~ended_whole'
   survivor 9 (all): rtl/xrc_reset_sync.v:11: gen_lane[0].u_read_reset_sync.stage2 stuck at 1
   survivor 11 (all): rtl/xrc_mask_select.v:35: bit 0 of a constant inverted in 'mask[6] ? 6'd0 : count[6]'
   survivor 19 (all): rtl/xrc_clock_gate.v:8: gen_lane[4].u_rx_front.u_buffer.gen_entry[0].u_clock_gate.clk
                      inverted at pin CLK of gen_lane[4].u_rx_front.u_buffer.gen_entry[8].u_clock_gate.u_icg
   survivor 107 (control): rtl/xrc_deskew_lane.v:239: '!hard_clear' stuck at 1, in the logic of
                      gen_lane[5].u_deskew_lane.close_valid
   survivor 108 (control): rtl/xrc_deskew_lane.v:172: gen_lane[0].u_deskew_lane.keep_first stuck at 0 as the
                      condition of 'if (keep_first) begin', in the logic of gen_lane[0].u_deskew_lane.frame_slot
   survivor 112 (control): rtl/xrc_mask_stage.v:27: gen_lane[3].u_lane.u_xmap.u_mask.masked_valid is never reset
   survivor 113 (control): rtl/xrc_elastic_buffer.v:74: gen_lane[4].u_rx_front.u_buffer.core_running stuck at 1
                      in 'core_running & (write_lost | write_word)'

Three of them change an output and now fail a new test. The other five are
equivalent to the design by reading of the RTL, as given below. No RTL was
changed. The draw names lane instances, so it differs between the two
configurations. The four-lane draw holds two of these mutants, 108 as its
mutant 103 and 112 as its survivor 107.

Mutants killed by new tests
---------------------------

Mutant 9 holds lane 0's copy of the core reset high, so a core reset reaches
neither lane 0's elastic read nor its rx side. The rx side then goes on
writing through the reset and the read side goes on reading. At line rate the
read side keeps up, and the core resets of the existing tests left no trace
outside the windows that may abort after them. The test ``coreburst`` (run
``test=firstlist,lateahb,coreburst``) holds the core in reset while lane 0 sends
two frames back to back at twice the line rate, releases it as the other lanes
start the second of those frames, and judges every lane exactly from the
second window after the reset. The design writes nothing during the reset, so
lane 0 keeps its alignment. In the mutant the read side cannot keep up with the
burst, the elastic buffer overflows and lane 0 must lock again, so it is still
out of the active set in that window:

::

   ERROR 63815.5 ns: window 20 lane 0: verdict 2, expected 0

Mutant 107 lets lane 5's deskew buffer pass on a closing status that the
elastic read gives in the first cycle of a lane reset. When the window's last
slice has been released already, the mutant judges the window where the
design aborts it for its lost closing status. The specification does not give
the arrival of a lane reset in the core to the cycle, so the test
``closerace`` (run ``test=heldout,closerace``) compares lanes with each other.
It moves every lane clock to one phase, gives every lane the same bit offset,
puts one skip word before the closing marker of window W, and resets every
lane but lane 0 at one instant, 8 to 17 core cycles after the last word of W at
the pins, one cycle later in each of ten trials. Lanes reset alike must get the
same kind of verdict for W, and the trials must go from aborted to judged once.
The design aborts W on every reset lane at 8 and 9 cycles and judges it from
10 cycles on, at both lane counts. At 9 cycles the mutant aborts W on four
lanes and judges it on one (lane 5):

::

   lanes reset 9 cycles after the last word of window 28: 4 aborted, 1 judged
   ERROR 67405.5 ns: window 28: lanes reset alike got different kinds of verdict
   ERROR 67405.5 ns: the trials did not go from aborted to judged once (first judged 1)

Mutant 108 never loads lane 0's frame_slot, which stays 0. A lane whose
buffer already holds the next frame start when the last slice of a frame leaves
takes its new head for a frame start only if that frame start lies in slot 0.
Frames start in slot 0 after a core reset and keep their slot while the lane
keeps 32 slices a frame. At four lanes the errors run, in which lane 0 leads
and overflows its buffers, catches the mutant. At six lanes no existing run
did. The test ``leadreset`` (run
``test=lanelag,lag14,rejoin,leadreset``) resets lane 0 at data word 8 of a
frame while it leads the other lanes by six words. After it rejoins, its frames
start in another slot, and the mutant aborts every second window of lane 0
from window 29 to 41:

::

   ERROR 106255.5 ns: window 29 lane 0: verdict 2, expected 0
   ERROR 106935.5 ns: window 31 lane 0: verdict 2, expected 0

Mutants equivalent by reading
-----------------------------

The sign-off's proof did not decide these five within its time, and no tool
has proved them. Each is equivalent by reading of the RTL.

Mutant 8 drops ``~ended_whole`` from lane 4's abort condition. ended_whole
and expected_request are both loaded from window_complete at window_last. The
expected store answers a request exactly six cycles after it and at no other
time, rows_found is cleared at window_last and set only by that answer, and
windows end at least 32 cycles apart. A window that was not whole therefore
reaches the verdict, 20 cycles after window_last, with rows_found at 0, and
compare_missing aborts it.

Mutant 11 gives lane 4's chain 6, once masked, a count of 1 instead of 0 in
the selection. A step masks a chain only while total exceeds 16, and total is
the sum of the counts of the unmasked chains, because each chain of a record is
loaded once after the clear at its header. Seven unmasked chains or fewer that
sum to 17 or more hold a count of at least 3, which wins over the false 1, so
the chain picked, the count subtracted, the mask and done are all unchanged.

Mutant 19 inverts rx_clk at the gate of entry 8 of lane 4's elastic buffer.
The gate's latch then opens while rx_clk is high, and the entry loads at the
falling edge in the middle of its write cycle rather than at the rising edge
that ends it. The enable and the entry data come from flops that change only at
rising edges (the aligner's words and state, lost_pending), so the entry takes
the same value half a cycle early. The core reads the entry only after the
write pointer, which moves at the rising edge, has crossed, and the rx side
writes the slot again only after the read pointer shows it read. A simulation
without delays cannot tell the two apart. In the layout the change would cost
half a cycle of the write.

Mutant 112 removes the reset of lane 3's masked_valid. This is the register of
survivor 107 of the four-lane block (run record "Sign-off of the four-lane
layout"), and the same reading holds at six lanes. It is loaded from
slice_valid at every edge. slice_valid comes from the deskew buffer on the same
reset and is low while that reset is asserted, and the reset synchronizer keeps
the reset asserted for at least two core edges, so masked_valid is 0 before the
reset ends. It feeds only that lane's MISR, which is held in reset meanwhile.

Mutant 113 drops core_running from lane 4's write_now. While core_running is
0 the pointer branch holds write_binary and the Gray write pointer at 0 and
does not use write_now, so the mutant only lets an entry load in those cycles.
core_running is 0 during and just after a core reset, whose read side starts
again at pointer 0 and reads a slot only after the write pointer has passed it
again, which rewrites it first. It is also 0 in and just after the lane's own
reset, when the aligner gives no entry. No read returns an entry loaded while
core_running was 0.

Figures
-------

The runs are sign-off checks from the project's root, with -j 4, each in its
own output folder. The "before" runs read the testbench of
commit 04139e1, and the "after" runs the testbench with the three new tests
and the run lists of both design descriptions. The RTL is the same in all four.

.. list-table:: Mutants caught
   :header-rows: 1

   * - Configuration
     - Run (checks)
     - All modules
     - Control logic
     - Survivors
   * - xrc, 4 lanes
     - x4-before (bench, mutants)
     - 30 of 30
     - 18 of 20
     - 102, 107
   * - xrc, 4 lanes
     - x4-after (bench, mutants)
     - 30 of 30
     - 18 of 20
     - 102, 107
   * - xrc6, 6 lanes
     - x6-before (mutants)
     - 26 of 30
     - 16 of 20
     - 8, 9, 11, 19, 107, 108, 112, 113
   * - xrc6, 6 lanes
     - x6-after (bench, mutants)
     - 27 of 30
     - 18 of 20
     - 8, 11, 19, 112, 113

The four-lane survivors are those of the sign-off record, and the new tests
leave them as they were. The four-lane mutant 103 is now caught first by the
run of ``leadreset``, where the errors run caught it before. Every bench run
passed in x4-after and x6-after, and the workload gave slice_rate 1,
aborted_windows 0 and verdict_latency 23 in all three bench checks. The bench
check's simulation time was 7.30 s at four lanes before and 7.64 s after, and
10.82 s at six lanes after, against the run lists' 40 s. The three runs that
gained a test also pass in the project's four-state simulator at both lane
counts.

Not done
--------

The bench check at six lanes was not run before the change, so its time there
has no "before" figure. The new tests were not run on the synthesized or routed
netlists (the sign-off's gatesim check), nor under coverage. The five
equivalent mutants rest on the readings above, not on a proof.
