Release 1.3
===========

Release 1.3 is commit d4bc093 (tag v1.3); the commits after it change
documents, the pending rows and one comment of the flow settings. Against
release 1.2 it spreads each region's spares in groups over the region's cell
clusters with five more kinds, settles xrc6's column splits with the deskew
control's guide cut out and sizes the X-list port strip from its measured
growth, balances scan_clk on the routed trees in the ECO, reads SRAM pin
antennas over the pin's own gate area, and moves xrc's port buffers to their
pins as xrc6's are. The RTL is unchanged.

Steps
-----

Both configurations were built and signed off in one clean checkout of d4bc093
beside the folder that holds the locked limits, with an empty build folder
and an empty HOME, so that the lock check compared the limits. Sign-off ran
with ``--record``, the project's checks with ``make -k [CONFIG=xrc6] checks``
beside it, which is what ``make signoff`` runs after the sign-off.

.. list-table::
   :header-rows: 1

   * - Step
     - xrc6
     - xrc
   * - ``make [CONFIG=xrc6] finish``
     - 00:06 to about 00:28, beside the other build and a CI run
     - 00:06 to 00:17
   * - sign-off, ``--record``
     - 00:49 to 01:46, SIGNOFF PASS, 29 passed, lock compared
     - 00:17 to 00:49, SIGNOFF PASS, 29 passed, lock compared
   * - project checks
     - Gray buses, X propagation, scan flush, lane rate, clock report (both
       modes), floorplan check (39 of 39) and SRAM pin antennas pass; the
       hand-off read-back fails 2 items
     - the same pass (floorplan check 32 of 32); the hand-off read-back fails
       18 items

Two earlier sign-off attempts failed and were mended before this one. On
342a940 the xrc6 sign-off's netlist reader refused the scan_clk delay cells,
whose output nets had the cells' own names (rtl, structure, crossings, equiv,
power, ir and gatesim ended in an error), and the antenna check found one SRAM
data pin over its limit that the flow's rule had under-read (run records
"scan_clk balance in the ECO" and "Antenna rule on SRAM input pins"). That run
was stopped during DRC.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - xrc6 1.2
     - xrc6 1.3
     - xrc 1.2
     - xrc 1.3
   * - setup at ss
     - +0.556 ns
     - +0.646 ns
     - +0.788 ns
     - +0.617 ns
   * - hold at ff
     - +0.150 ns
     - +0.150 ns
     - +0.150 ns
     - +0.150 ns (0.14953)
   * - scan shift
     - +14.535 ns
     - +14.663 ns
     - +14.735 ns
     - +14.765 ns
   * - core_clk insertion and skew, ss
     - 4.168, 0.392 ns
     - 4.269, 0.393 ns
     - 4.022, 0.422 ns
     - 3.894, 0.317 ns
   * - scan_clk skew and port offset, ss
     - 0.929, 0.595 ns (FAIL)
     - 0.393, 0.175 ns
     - not recorded
     - 0.317, 0.183 ns
   * - spares and their ties
     - 1,288 and 234
     - 1,306 and 240 in 54 groups
     - 876 and 158
     - 885 and 165 in 35 groups
   * - cells at sign-off
     - 134,678
     - 136,136
     - 92,219
     - 92,580
   * - static drop
     - 0.250%
     - 0.250%
     - 0.249%
     - 0.249%
   * - power, clock network
     - 244.3, 58.1 mW
     - 245.9, 59.4 mW
     - 179.8, 40.8 mW
     - 179.4, 40.3 mW
   * - mutants caught, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - floorplan check
     - 37 of 39
     - 39 of 39
     - 32 of 32
     - 32 of 32
   * - hand-off read-back
     - 600 items (spare flops)
     - 2 items (xpos_tlast hold)
     - not finished
     - 18 items (xpos_tdata[59] to [62] hold)

xrc's setup fell by 0.17 ns. Its worst path now ends at lane 1's X-list SRAM
address (addr1[4]), and the antenna rule buffers 210 SRAM pins where it
buffered 166. The run record "Setup of xrc at release 1.3" traces the loss to
the routing of lane 1's address nets, not to the antenna rule.
The clock reports are those of the project checks on the same builds.

Hand-off read-back
------------------

Both read-backs fail only on hold through the Liberty views of X-list port
inputs, where the views read looser than the block by more than the check's
0.010 ns. The ports' nets run far to their buffers: in xrc the buffers of
xpos_tdata[60] to [62] are clkbuf_4 cells about 560 um from the pins, and the
flow moves only buf cells to the pins; in xrc6 the route stage's repair put a
buf_2 on xpos_tlast's net 341 um from the pin after the tree stage had moved
the port's own buffer there. The misses are 0.016 ns at most in xrc6 and
0.040 ns in xrc, on holds of 1.4 ns and more at ss and 0.40 ns and more at ff.
Moving every kind of buffer to the pin after each repair of the route and ECO
stages is the fix; it was not made, since it changes the routed layout and
needs another sign-off.

CI
--

``.ci/run`` ran on clean checkouts with an empty HOME: on 3d9fae9 (before the
ECO and antenna changes) 16 of 16 goals for xrc and 7 of 7 for xrc6 passed;
on d4bc093 16 of 16 for xrc and 6 of 7 for xrc6, where the seventh, xrc6's
design-check, was ended by a stray kill of this work's own (exit 143) while
it ran. That goal run alone on the same checkout passed (lock, design, bench,
coverage, mutants). On e665baa, which adds only documents, the pending rows
and a comment of the flow settings to d4bc093, all 16 and 7 goals passed in
about 26 minutes.

Not done
--------

- The clock variation builds were not made again, so the 0.685 ns spread of
  xrc under small placement changes is that of the release 1.2 flow.
- The hand-off misses above stand in ``signoff/pending``.
