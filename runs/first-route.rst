First routed layouts
====================

The six-lane placement was taken through the clock trees, global and detailed
routing on met1 to met4. Routing left no overflow, router violation, antenna
fault or wiring fault, and hold was met at both corners (+0.513 ns at ss,
+0.124 ns at ff). Setup at the slow corner missed by 0.500 ns (total -0.750 ns)
on recovery paths of the core reset:

::

   Startpoint: u_core_reset_sync.stage2 (clocked by core_clk)
   Endpoint: u_expected_store.u_slots_low.slot_valid[339] (recovery check against core_clk)
   clock network delay (propagated)  4.034
   u_core_reset_sync.stage2/Q        0.717   4.751
   _3928_/X (mux2_4)                 0.377   5.128
   ...

One synchronizer near the core_clk pin at the keep-out drove about 18,000
reset pins across the die, so the buffer tree to the east column was as long
as the clock tree itself, and the release had to cross it within one period.
The core reset is now released again through a two-flop synchronizer in each
region: the rx column side and the tile of every lane, the centre units and
the east units. All of them release on the same edge, so the design still
leaves reset as one, and each recovery path stays inside its region. The
same change made the fail-log pointers pass one register more than the reset
levels, a fault found by reading (review finding T4).

The four-lane layout with that change routed with no overflow, router
violation or antenna fault. Sign-off's own extraction then gave:

.. list-table:: Timing before and after the regional reset release
   :header-rows: 1

   * -
     - six lanes, one reset synchronizer
     - four lanes, regional synchronizers
   * - setup at ss, worst
     - -0.500 ns
     - +1.421 ns
   * - hold, worst of both corners
     - +0.124 ns
     - +0.090 ns
   * - router violations
     - 0
     - 0
   * - antenna faults
     - 0
     - 0

Two pins broke the 0.75 ns transition limit by up to 17 ps in one of the
intermediate runs (load_slew27989/A at 0.767 ns); the tree stage's slew repair
with scan_en and test_mode freed from case analysis removed them. In that run
DRC (28 minutes) and LVS (16 minutes) both passed. Hold after routing is
0.09 to 0.12 ns against the flow's 0.15 ns repair margin: positive everywhere,
but with little to spare at the fast corner.
