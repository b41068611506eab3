Lane-rate test
==============

The lane-rate test (``make lane-rate``, RTL of commit 53c0d0e) ran 50,000 core
cycles of 10 ns after start-up. Lanes 0 and 2 ran at +200 ppm (19.996 ns a
word) and lanes 1 and 3 at -200 ppm (20.004 ns), with lanes 1 and 2 due 12 words
after lanes 0 and 3, so that both rates met both ends of the skew. The senders
kept one frame every 340.1 ns by inserting skip words, never more than one
between frames, and the skew between frame starts on the lines measured 11.21
to 12.65 words. Every window carried X in 16 shifts on every lane, with an all-X
chain in every other window, so every X-list record had its full 9 words. X
lists were sent 24 windows ahead and res_tready stayed high.

.. list-table:: Occupancy over the 50,000 cycles
   :header-rows: 1

   * - Buffer
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
     - Size
   * - elastic (words)
     - 0 to 2
     - 0 to 2
     - 0 to 2
     - 0 to 2
     - 16
   * - deskew (slices)
     - 21 to 27
     - 0 to 3
     - 0 to 3
     - 22 to 27
     - 32
   * - X-list ring (records, from the run at c2437b4 below)
     - 23 to 24
     - 23 to 24
     - 23 to 24
     - 22 to 24
     - 28

No buffer overflowed or was read empty, STATUS showed no sticky error and
DROPPED stayed 0. Of 6,004 verdicts, 6,002 passed and 2 were aborted: window 3
on lanes 1 and 2, during start-up, when the two late lanes filled their deskew
buffers while waiting and each discarded one frame, as the specification
allows. Every window from window 4 on passed on every lane. The early lanes'
deskew buffers peaked at 27 of 32 slices, the specification's 24 slices of skew
plus two of drift and one of crossing phase, which leaves 5. xpos_tready was
high in 99.92% of the cycles.

The test was seen to fail on a bad input: with lane 0 2000 ppm fast and no skip
words (``--fast-lane 0``), lane 0's deskew buffer took a slice while full at
17,765 ns, STATUS showed its deskew overflow bit, the lane left the active set
and the run printed LANE RATE FAIL. The elastic buffers never overflowed in that
case, because the core drains them faster than any lane fills them.

Seeds 2 to 8 gave the same occupancy: the seed changes the data, X positions
and bit offsets, but not the frame schedule. The occupancy is read inside the
design by hierarchical names, so the test must follow renames of the pointer
and count registers.

Six lanes
---------

The six-lane configuration ran the same test (``make CONFIG=xrc6 lane-rate``,
RTL and test of commit e370e89), 50,000 core cycles after start-up. The even
lanes ran at +200 ppm and the odd lanes at -200 ppm, and lanes 1, 2 and 5 were
due 12 words after lanes 0, 3 and 4, so that both rates again met both ends of
the skew. The skew between frame starts on the lines measured 11.57 to 12.65
words, and no lane sent more than one skip word between frames. The X lists
were as dense as at four lanes, 9 words for every lane and window.

.. list-table:: Occupancy over the 50,000 cycles, six lanes
   :header-rows: 1

   * - Buffer
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
     - Lane 4
     - Lane 5
     - Size
   * - elastic (words)
     - 0 to 2
     - 0 to 2
     - 0 to 2
     - 0 to 2
     - 0 to 2
     - 0 to 2
     - 16
   * - deskew (slices)
     - 22 to 27
     - 0 to 3
     - 0 to 3
     - 22 to 27
     - 22 to 27
     - 0 to 3
     - 32
   * - X-list ring (records, from the run at c2437b4 below)
     - 23 to 24
     - 23 to 24
     - 23 to 24
     - 23 to 24
     - 22 to 24
     - 22 to 23
     - 28

No buffer overflowed or was read empty, STATUS read 0x3F with no sticky error
and DROPPED stayed 0. The early lanes' deskew buffers peaked at 27 of 32 slices,
as at four lanes.

Start-up takes longer with six lanes. Six records of 5 beats take 30 of the 34
beats that the X-list stream carries in a frame, so the lists gain only 4 beats
a frame on the lanes. Every lane was active and the lists were 24 windows ahead
at cycle 6,150 (window 179), against cycle 1,210 with four lanes, and the test
now allows for that time. Of 9,876 verdicts, 9,846 passed and 30 were aborted,
all of them in windows 0 to 10, whose lists arrived after the windows had
started (2 on lane 0 rising to 8 on lane 5, because the lists of a window are
sent in lane order). Lanes 1, 2 and 5 each discarded one frame while waiting.
Every window from window 11 on passed on every lane, and xpos_tready was high
in 99.96% of the cycles in which xpos_tvalid was high.

The bad input still fails at six lanes. With ``--fast-lane 0``, lane 0's deskew
buffer took a slice while full at 17,765 ns, STATUS read 0x0001003E and the run
printed LANE RATE FAIL. With ``--fast-lane 5`` the same happened to lane 5 at
23,545 ns (STATUS 0x0020001F). Seeds 2 to 4 gave the same occupancy as seed 1.
The four-lane run at the same commit gave the figures of the table above
unchanged. Both configurations ran in the simulator of ``make`` only, not in
Verilator.

Rings of 28 slots
-----------------

From commit e0ac322 each X-list ring holds 28 slots of 9 words, one record a
slot, and the test follows the stage's and the sequencer's slot counters
(b719d23). It also fails on a write outside the slot being filled, on a read
of a slot that holds no committed record, and on a read and a write of one
ring word in one cycle; holding the sequencer's ring_pending high made it fail
at once. Both configurations ran at c2437b4 in ``make -k checks``. The elastic
and deskew figures of the tables above were unchanged, and the rings held 22
to 24 records. At four lanes 6,002 verdicts passed and 2 were aborted, as
before; at six lanes 9,849 passed and 27 were aborted, all in the start-up
windows, against 9,846 and 30.
