Release 1.4
===========

Release 1.4 is commit e37a14b (tag v1.4). It is a metal-only engineering
change on release 1.3's base layers (run record "Engineering change of release
1.4"): xrc6 takes four spares at three X-list stream ports, and xrc routes five
X-list port nets again on met3 and met4. The RTL and the base stages' scripts
are those of d4bc093. The commits after e37a14b change documents only.

Steps
-----

Both configurations were built and signed off in one clean checkout of
e37a14b beside the folder that holds the locked limits, with an empty build
folder and an empty HOME, so that the lock check compared the limits. Sign-off
ran with ``--record``, one configuration at a time, and the project's checks
with ``make -k [CONFIG=xrc6] checks`` beside the other configuration's
sign-off.

.. list-table::
   :header-rows: 1

   * - Step
     - xrc6
     - xrc
   * - ``make [CONFIG=xrc6] finish``
     - 06:11 to 06:28, beside the other build
     - 06:11 to 06:22
   * - ``make [CONFIG=xrc6] change``
     - 06:28 to 06:30, 3 edits, 10 nets routed, no router, antenna or wiring
       fault
     - 06:22 to 06:23, 5 edits, 5 nets routed, no fault
   * - sign-off, ``--record``
     - 06:53 to 07:40, SIGNOFF PASS, 30 passed, lock compared
     - 06:23 to 06:53, SIGNOFF PASS, 30 passed, lock compared
   * - project checks
     - 06:53 to 07:22, every check passes
     - 06:53 to 07:15, every check passes but the hand-off read-back (2
       items) and the port reach (6 ports)

The same steps had run on 916b5fb from 04:02 to 05:41, with SIGNOFF PASS (30)
for both, the same checks and the same figures. CI on the commit after it
then failed one goal: the change stage met an edit list with an unknown edit
by a script error, since its refusal's text held bracketed words that Tcl took
for a command, so ``make change-bad`` found no refusal. e37a14b mends the
text. Its changed layouts are byte-identical to those of 916b5fb (DEF and
netlist, and GDS with its dates blanked), and the release was built and signed
off again on it.

The finished DEF and netlist of both configurations are byte-identical to
those of the release 1.3 sign-off build, and so is the GDS with its stream
dates blanked (run record "Engineering change of release 1.4", Base layers).

Sign-off's frozen check compared each changed layout with its finished one
and kept base layers, placement, logic, pins, pin order, outline and clock
tree (7 of 7 items in both). Its figures, which the goals bound:

.. list-table:: Change against the finished layout
   :header-rows: 1

   * - Figure
     - Goal
     - xrc6
     - xrc
   * - cells added, removed, moved
     - 0
     - 0, 0, 0
     - 0, 0, 0
   * - cells resized
     - none set
     - 0
     - 0
   * - nets rerouted
     - the edit list's, 10 and 5
     - 10
     - 5

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - xrc6 1.3
     - xrc6 1.4
     - xrc 1.3
     - xrc 1.4
   * - setup at ss
     - +0.646 ns
     - +0.646 ns (0.645697)
     - +0.617 ns
     - +0.617 ns (0.616708)
   * - hold at ff
     - +0.150 ns
     - +0.150 ns (0.15034)
     - +0.150 ns (0.14953)
     - +0.150 ns (0.14953)
   * - scan shift
     - +14.663 ns
     - +14.663 ns
     - +14.765 ns
     - +14.765 ns
   * - core_clk insertion and skew, ss
     - 4.269, 0.393 ns
     - 4.269, 0.393 ns
     - 3.894, 0.317 ns
     - 3.894, 0.317 ns
   * - scan_clk skew and port offset, ss
     - 0.393, 0.175 ns
     - 0.393, 0.175 ns
     - 0.317, 0.183 ns
     - 0.317, 0.183 ns
   * - Gray pointer buses
     - pass, 14
     - pass, 14
     - pass, 10
     - pass, 10
   * - static drop
     - 0.250%
     - 0.250%
     - 0.249%
     - 0.249%
   * - power on the workload, tt
     - 245.918 mW
     - 245.927 mW
     - 179.370 mW
     - 179.371 mW
   * - wire length
     - 7,935,550 um
     - 7,936,027 um
     - 5,549,590 um
     - 5,549,762 um
   * - cells at sign-off, die
     - 136,136, 5.555 mm2
     - 136,136, 5.555 mm2
     - 92,580, 4.190 mm2
     - 92,580, 4.190 mm2
   * - hand-off read-back
     - 2 items fail
     - passes, views within -0.008 to +0.009 ns at ss
     - 18 items fail, up to 0.040 ns
     - 2 items fail, 0.0100 and 0.0108 ns
   * - port reach over 200 um
     - 3 ports (not checked then)
     - none, 199.1 um at most
     - 6 ports (not checked then)
     - 6 ports, unchanged

Power rose by 0.009 mW in xrc6 and 0.001 mW in xrc, with the changed nets'
wire (480 and 170 um more) and the spares that now switch. No other figure
moved. Both layouts' netlists are equivalent to the RTL (``make
equiv-change``, each EQUIVALENT), and the SRAM pin antennas, the scan flush,
the clock report in both modes and the floorplan check (39 of 39 and 32 of 32)
pass. The run record "Engineering change of release 1.4" gives the spares and
the open xrc items, and ``signoff/pending`` holds them.

From the xrc6 sign-off::

   PASS  frozen       7 of 7 items passed, 786 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS xrc6: 30 passed; not applicable: rebuilt, levels, faults, record

and from xrc's::

   PASS  frozen       7 of 7 items passed, 519 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS xrc: 30 passed; not applicable: rebuilt, levels, faults, record

CI
--

``.ci/run`` ran on clean checkouts with an empty HOME. On 4653626 it passed
18 of 19 goals for xrc and 7 of 7 for xrc6 in 28 minutes, and failed
change-bad as told above. On b0def5c, which adds only documents to e37a14b,
all 19 and 7 goals passed in 22 minutes (07:43 to 08:05), the four bad edit
lists each refused with its message on CI's finished xrc database.

Clock variation
---------------

``make clock-variation`` was run on d4bc093 for both configurations. It
builds the layout twice more with the expected store's guide a row up and a
row down and reads the routed core_clk insertion at ss:

.. list-table::
   :header-rows: 1

   * - Build
     - xrc insertion, skew
     - xrc6 insertion, skew
   * - as released
     - 3.899, 0.325 ns
     - 4.270, 0.393 ns
   * - guide a row up
     - 4.129, 0.258 ns
     - 4.109, 0.290 ns
   * - guide a row down
     - 3.840, 0.392 ns
     - 4.509, 0.506 ns
   * - spread
     - 0.289 ns
     - 0.400 ns

Both spreads exceed the check's 0.15 ns, and xrc6's build with the guide a
row down misses the specification's 4.5 ns, so its clock report fails. Under
release 1.2's flow xrc had spread 0.685 ns. These figures are in the
core-clock-margin row of ``signoff/pending``.
