Vitreous-XRC specification
==========================

Function
--------

Vitreous-XRC is the X-tolerant scan response compactor of the tester channel
chip. It receives the unload data of a device under test on NUM_LANES lanes (4
by default, and 6 in the derivative xrc6). The RTL elaborates for 3 to 7 lanes,
but the testbench and the sign-off cover 4 and 6. At seven lanes a window of
dense X lists needs 35 beats of the X-list stream in a 34-cycle frame, so the
stream falls behind. Each lane is a stream of 16-bit words
at 50 MHz from a clock-and-data recovery (CDR) outside the block, and each word
carries two shifts of eight DUT scan chains. The block aligns the words,
removes the skew between lanes, masks the chains that carry too many unknown
values (X), compresses each window of 32 shifts of a lane into a 24-bit
X-canceling MISR, solves for the combinations of MISR bits that no X reaches,
and compares them with an expected signature. One record per window carries the
verdict of every lane on the result stream, and windows that fail are also kept
in a fail log that is read over AHB-Lite.

The X positions of each window arrive ahead of its data as X lists on a 64-bit
AXI4-Stream, and the expected signatures on a 32-bit AXI4-Stream. Both come
from the pattern memory controller. The block is one flat level, ``xrc``, in
which the lanes are placed as guided regions.

The block takes one slice, which is one shift of every lane (32 bits with four
lanes), in every core cycle in which every lane holds data, and gives one
verdict per lane every 32 slices. Nothing in the block stops the lanes. A
window that cannot be judged is reported as aborted.

Lane framing
------------

A lane carries frames. A frame is one marker word followed by 16 data words,
which hold the 32 shifts of one window. Bit 0 of a word (``lane_data[16i]``)
is the earliest bit on the line. In a data word, bits [7:0] hold the earlier
shift and bits [15:8] the later one, and bit c of each byte belongs to chain c.
Data word j of a frame therefore carries shifts 2j and 2j+1 of its window.

.. list-table:: Line words
   :header-rows: 1
   :widths: 20 30 30

   * - Word
     - Bits [15:8]
     - Bits [7:0]
   * - Marker
     - 8'hB8
     - window number
   * - Skip
     - 8'h47
     - 8'h47
   * - Data
     - later shift
     - earlier shift

Window numbers count up by one per frame, modulo 256, and a window has the same
number on every lane. Skip words are removed only where a marker is expected,
between frames. The rules that the senders keep for window numbers, skew and
skip words are given in the integration notes.

Word alignment
~~~~~~~~~~~~~~

The aligner keeps the previous word and forms, for each offset k from 0 to 15,
the word ``({current, previous} >> k)[15:0]``. While the lane is hunting, each
offset has a candidate of its own. A word with the marker pattern in bits
[15:8] starts a candidate at its offset, with window number n taken from bits
[7:0], and replaces a candidate there that has seen one marker only. Sixteen
words later, at the same offset, skip words are passed over and the next word
must be a marker numbered n+1. Otherwise the candidate is dropped and that word
is hunted again. A third marker, numbered n+2, locks the lane, at the lowest
offset when several lock in the same word. Window n+2 follows it and is the
first window that the lane delivers.

A locked lane expects a frame boundary after every 16 data words. Skip words at
a boundary are removed. A marker with the expected number is a good boundary
and clears the miss count. Any other word is a missing marker. The boundary is
then taken at that word with the predicted number, and the miss count rises by
one. Two missing markers in a row lose alignment, and the lane hunts again. A
marker whose number is not the expected one counts as missing, so a sender that
skips a window number loses alignment on that lane and is locked again after
three new markers. A window whose opening or closing marker is missing is
aborted, never failed.

Elastic buffer
~~~~~~~~~~~~~~

The rx front end writes one 18-bit entry ``{kind[1:0], payload[15:0]}`` into a
16-entry elastic buffer of flops on its own rx_clk for each data word and each
boundary. A boundary entry closes the window before it and opens the next one.

.. list-table:: Elastic buffer entries
   :header-rows: 1
   :widths: 10 30 40

   * - Kind
     - Meaning
     - Payload
   * - 0
     - data word
     - the word
   * - 1
     - boundary with a good marker
     - [7:0] window number
   * - 2
     - boundary with a missing marker
     - [7:0] predicted window number
   * - 3
     - alignment lost
     - 0

An elastic buffer that overflows sets the lane's sticky elastic overflow bit
and drops alignment. The entry that reports the loss is written as soon as
there is room.

Data path and pipeline
----------------------

.. list-table:: Units
   :header-rows: 1
   :widths: 18 22 12 48

   * - Unit
     - Module (instance)
     - Clock
     - Function
   * - rx front end
     - xrc_rx_front (gen_lane[i].u_rx_front)
     - rx_clk[i]
     - bit-slip search, word alignment, skip removal, elastic buffer, Gray
       write pointer
   * - elastic read
     - xrc_elastic_read (gen_lane[i].u_elastic_read)
     - core_clk
     - synchronized write pointer, two slices per data entry, frame-start
       flags and closing status
   * - deskew buffer
     - xrc_deskew_lane (gen_lane[i].u_deskew_lane)
     - core_clk
     - 32 slices per lane
   * - release control
     - xrc_deskew_control (u_deskew_control)
     - core_clk
     - active set, joins, lockstep release, window number
   * - X sequencer and mask
     - xrc_xmap_lane (gen_lane[i].u_lane.u_xmap)
     - core_clk
     - X-list staging and ring, X map of the next window, mask selection,
       mask stage
   * - MISR and X tracker
     - xrc_misr
     - core_clk
     - 24-bit MISR and 16 symbolic X columns
   * - solver
     - xrc_solver
     - core_clk
     - 24 x 40 elimination, signature
   * - compare
     - xrc_compare
     - core_clk
     - expected word under the X-free mask, verdict
   * - X-list ingest
     - xrc_xlist_ingest (u_xlist_ingest)
     - core_clk
     - X-list stream routed by TDEST
   * - expected store
     - xrc_expected_store (u_expected_store)
     - core_clk
     - expected words in slots, reads for the compares
   * - result formatter
     - xrc_result_formatter (u_result)
     - core_clk
     - record queue of 8 windows, result stream
   * - fail log
     - xrc_fail_log (u_fail_log)
     - core_clk, hclk
     - 256-record ring written on core_clk and read on hclk
   * - AHB-Lite slave
     - xrc_ahb_slave (u_ahb)
     - hclk
     - registers, fail-log reads, interrupt
   * - configuration and status
     - xrc_config_sync, xrc_status_sync
     - hclk, core_clk
     - toggle handshakes with held data

The elastic read turns each data entry into two slices, low byte first, one per
core cycle. A boundary entry puts a frame-start flag on the next slice, with
the window number and whether the opening marker was good, and gives the
closing status of the window before it. The lane keeps the closing status by
window number, because it can arrive before or after the release of the
window's last slice. A kind 3 entry flushes the lane. Slices travel from the rx
column to the lane tiles on registered buses, which adds latency only ahead of
the deskew buffer.

The front end takes 11 or 12 core cycles from the rx_clk edge that samples the
last data word of a window at the pins of the latest lane (with a bit offset,
the edge of the CDR word that holds its first bit) to the core edge that
releases the window's last slice. The aligner and the elastic buffer write take
two rx_clk cycles (four core edges), the Gray write pointer two synchronizer
edges, and the entry register, the two slice registers, the deskew buffer and
the release register one edge each, which is 11. A backlog that the start of
the active set leaves in the latest lane's deskew buffer adds its slices, and
drains by two slices a frame. The phase of the crossing adds one edge or none.
Skip words and bit offsets do not change this.

Whenever every lane of the active set holds a slice at the head of its deskew
buffer, one slice of each of those lanes is released in that cycle, unless a
pause holds the release at a frame start (see Deskew and joining). The latency
from the release of the last slice of a window to its record at the result
port is fixed, with the result stream free.

.. list-table:: Verdict latency
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Step
   * - 0
     - the last slice of the window leaves the deskew buffer
   * - 1
     - mask stage register
   * - 2
     - MISR and X tracker take the last slice
   * - 3
     - solver load
   * - 4 to 19
     - 16 pivot steps
   * - 20
     - signature
   * - 21
     - compare and verdict register
   * - 22
     - res_tvalid with the first beat of the record

This is two cycles inside the specification's 24. Every lane's verdict is in the
first beat, so no lane waits behind another.

Deskew and joining
------------------

Each lane has a deskew buffer of 32 slices. The lanes that are released in
lockstep form the active set, and every lane of it carries the window number W
of the active set, loaded from the markers. A lane outside the active set is
waiting. Its verdict is aborted for every window released while it waits. The
rules below are applied by the release control.

- A waiting lane discards slices until a slice with a frame-start flag is at
  its head, and holds there. If its buffer fills while it waits, it discards
  its oldest frame (everything up to the next frame start) and keeps its
  alignment.
- A frame start of the active set is the cycle in which the head of every
  active lane is the frame-start slice of window W. At that point every waiting
  lane that is enabled (CONTROL.lane_enable), with a configuration present,
  whose head is the frame start of W joins and is released with the others.
- A waiting lane whose head is older than W discards up to its next frame
  start.
- At a frame start of the active set, an enabled waiting lane that is aligned
  and behind pauses the release. A lane counts as aligned from the first
  boundary that the core reads from it after a reset or a loss of alignment.
  It is behind when the frame start of W is not at its head and (W minus the
  window number of the newest boundary read from it) modulo 256 is between 0
  and 127, so a lane whose frame start of W has not arrived yet is behind too.
  The pause ends when that lane holds the frame start of W, which then joins,
  or in the cycle in which an active lane's buffer is full, and that cycle
  releases. Disabled lanes never pause the release.
- An active lane whose head is not the frame start of W at a frame start of the
  active set leaves the active set and is flushed.
- An active lane whose buffer is full when a slice arrives in a cycle without a
  release overflows. Its sticky deskew overflow bit is set, and the lane leaves
  the active set and is flushed. A slice that arrives in a cycle with a release
  is always taken.
- A lane reset, a core reset, a lost-alignment entry, or a configuration that
  clears the lane's enable takes the lane out of the active set. The window in
  progress is aborted for it.

After a core reset, or whenever there is no active lane, the active set is
started as follows. The pause above applies only at frame starts of an active
set that exists, never to its start.

- The first waiting lane that presents a frame start (the lowest index on a
  tie) opens a settle time at its window W. A frame start opens it only in the
  cycle in which it reaches the head of the lane's buffer.
- The active set starts 32 core cycles after that cycle, and every enabled
  waiting lane that presents the frame start of W by then joins it. The start
  comes earlier, in the cycle in which every enabled lane presents the frame
  start of W with the X map of W loaded (X-list records), or in which a lane
  that presents it has a full buffer. With a
  slice in every cycle that lane is full 31 cycles after its frame start
  reached the head.
- An aligned lane whose frame start of W comes after the settle time does not
  hold back the start. It waits, its head is then older than W, it discards up
  to its next frame start and joins at a later frame start of the active set.
- A waiting lane that presents a window later than W before the start opens
  the settle time again, at that window and from that cycle. A set started
  from the older window would keep the leading lanes out for several windows
  while its backlog drains.
- When no lane presents the frame start of W any more, the settle time is
  dropped, and the next frame start that reaches a head opens a new one.

A lane that leaves the active set keeps its X-list ring. Its sequencer follows
the target rule of the X-list section, so records of windows that pass while it
waits are discarded.

The skew budget is 12 words (24 slices) between the earliest and the latest
lane, with one skip word (2 slices) of drift on top. A leading lane then holds
at most 24 + 2 + 1 = 27 slices when the lagging lane delivers its slice, which
leaves 5 slices in the 32-slice buffer for the latency of the release decision
and the registered slice buses.

Masking
-------

Each chain of each lane has a mask flop and an OR gate between the deskew
output and the MISR, as in the X mask block of Wan and Hosokawa, "A Mapping
Method of Deterministic Patterns to Reduce the Number of Flips for Pseudo
Random Patterns", section 3.2. A masked chain reads 1 and contributes no X.

.. code-block:: text

   masked_data[c] = data[c] | mask[c]
   masked_x[c]    = x[c] & ~mask[c]

The mask of a window is chosen from its X map before the window starts. With
``cnt[c]`` the number of shifts at which chain c is X, the chain with the
largest count among the unmasked chains is masked (the lowest index on a tie)
while the sum of ``cnt`` over the unmasked chains exceeds 16. One chain is
masked per cycle.

MISR, X tracker, solver and compare
-----------------------------------

These definitions are normative. The reference model and the testbench use
them as written.

MISR
~~~~

The MISR m[23:0] is cleared at the start of each window. For each shift, with
masked data d[7:0]:

.. code-block:: text

   fb    = m[23]
   n[0]  = fb
   n[i]  = m[i-1] ^ (P[i] & fb)     for i = 1 to 23, P[i] = 1 for i = 17, 22, 23
   n[3c] = n[3c] ^ d[c]             for c = 0 to 7
   m     = n

The feedback is the primitive polynomial x^24 + x^23 + x^22 + x^17 + 1, and
chain c enters at bit 3c.

X tracker
~~~~~~~~~

The tracker holds 16 columns X[k][23:0], cleared at the start of each window.
Each shift first applies the MISR map without input to every column
(``X[k] = A(X[k])``). The unmasked X of the shift are then taken in chain
order and given columns count, count+1 and so on, and the X at chain c given
column k sets ``X[k][3c] ^= 1``. Masking keeps the count at 16 or less, and a
window whose count would still exceed 16 is aborted.

Solver
~~~~~~

The solver loads 24 rows of 40 bits. Row r holds the unit vector e_r in bits
[39:16] (bit 16+r set) and its X part in bits [15:0], bit k being X[k][r]. It
runs 16 pivot steps, one per cycle, for every window, so its latency is fixed.

.. code-block:: text

   candidates = rows with bit 0 = 1 and used = 0
   if any candidate
       p = lowest candidate
       used[p] = 1
       every row r != p with bit 0 = 1: row[r] = row[r] ^ row[p]
   every row: row[15:0] = row[15:0] >> 1

The current column is always bit 0, so no column multiplexer is needed. After
the 16 steps the rows that were never used hold no X.

.. code-block:: text

   s[r] = parity(row[r][39:16] & m)     signature
   f[r] = ~used[r]                      X-free mask, at least 8 ones

Compare and verdict
~~~~~~~~~~~~~~~~~~~

With rows the expected signature from the lane's expected word for window W
(see Expected words), the difference is ``(s ^ rows) & f``, and the window
fails when it is not zero. Only the X-free rows are compared.

.. list-table:: Verdict codes
   :header-rows: 1
   :widths: 10 90

   * - Code
     - Verdict
   * - 0
     - pass
   * - 1
     - fail
   * - 2
     - aborted
   * - 3
     - lane not present (index NUM_LANES or above)

A lane's window is aborted, and neither passes nor fails, when any of these
holds:

- the lane was not in the active set for the whole window,
- its opening or closing marker was missing,
- its closing status reached the lane more than 19 cycles after the release
  of the window's last slice (with at most one skip word between frames it
  arrives within 3),
- its X map and mask were not ready when the window started,
- its X count after masking exceeded 16,
- the expected word was missing, or its tag was not W.

Memories and record formats
---------------------------

With four lanes the block holds eight SRAM macros: four for X lists, two for
the fail log and two for expected words.

.. list-table:: Memories
   :header-rows: 1
   :widths: 25 35 20 20

   * - Instance
     - Macro
     - Port 0 (read-write)
     - Port 1 (read)
   * - X list, one per lane (gen_lane[i].u_lane.u_xmap.u_ring.u_macro)
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - staging writes, core_clk
     - X sequencer, core_clk
   * - expected words, lanes 0 and 1 in u_expected_store.u_sram_low and
       lanes 2 and 3 in u_sram_high
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - expected stream, core_clk
     - compares, core_clk
   * - fail log, low and high word (u_fail_log.u_sram_low, u_sram_high)
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - fail-log writer, core_clk
     - AHB-Lite slave, hclk

Every macro sits behind a wrapper (xrc_sram_256x32, xrc_sram_512x32) with
active-high enables. Read data is valid in the cycle after the address and is
registered there. A read and a write of the same address on the two ports in
one cycle return undefined data. Every memory below is arranged so that this
never happens.

X-list records
~~~~~~~~~~~~~~

An X-list record describes one window of one lane. It is a header word
followed by one 32-bit shift map for each chain in the header's chain mask, in
ascending chain order, so it has 1 to 9 words. Bit s of a map is 1 when the
chain is X at shift s of the window. A chain's X count is the population count
of its map.

.. list-table:: X-list header word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [7:0]
     - window tag
   * - [15:8]
     - chain mask (chains with at least one X)
   * - [31:16]
     - 0

A window with no X still needs a record, which is then a header with a zero
chain mask. Each lane's macro holds a ring of 28 slots of 9 words (words 0 to
251). A record takes the next slot whatever its length, with its header in the
slot's first word, so the 25 records of a sender 24 windows ahead take 25
slots. The staging buffer of the lane takes three beats and writes one word
per cycle. A record becomes visible to the sequencer when its last word has
been written, and its slot is free for writing again from the cycle after the
read of its last word. When every slot is taken, xpos_tready is held low until
there is room.

The sequencer works one window ahead, on a target window T. The next window
of the active set is the one that it will start next, and a window a is later
than b when (a - b) modulo 256 is between 1 and 127. For an active lane, T is
the next window of the active set. For a waiting lane, T is the later of the
window at its head and the next window of the active set, or the next window
of the active set when nothing is at its head. With no active set, a lane
with nothing at its head takes the window W of a settle time (Deskew) as T
while one is open, and else the count of passing windows. The count starts at
the next window of the last set, or after a core reset at the window 24 before
the first record that a lane takes. It moves on by one every 34 core cycles (a
frame at 50 MHz), with one cycle more every 128 windows (340.08 ns a window),
so it never runs ahead of lanes 200 ppm slow (340.07 ns) while core_clk is
within 20 ppm of 100 MHz. It is held no earlier than 24 windows before the
newest record that a lane has taken, since no record is sent further ahead, so
it falls at most that far behind lanes that run fast. The ring therefore
drains while every lane is down, from power-up, after a set and across a core
reset, for an outage of any length, and it holds at most 25 records. Before
the first record after a core reset the rings are empty and have no target.
With a sender less than 24 windows ahead the count may stay up to 23 windows
behind the lanes for the whole outage.

The record at the head of the ring, with tag t, is handled in one of three
ways:

- It is used for window T when t equals T.
- It is kept when (t - T) modulo 256 is 1 to 31. Window T then has no X map
  and is aborted. The margin over the senders' 24 windows covers the windows
  that the elastic and deskew buffers hold.
- It is discarded in every other case, and the next record is read.

A discarded record takes the sequencer two core cycles. When t is d = (T - t)
modulo 256 windows behind T, with d from 2 to 27, and the ring holds more than
d records, the sequencer first reads the header d slots on, where the record
of T lies when the sender keeps its rules (one record a window, in window
order). When that tag is T or behind T, every record before it is discarded
at once, and the record is used or discarded in turn. Otherwise only the head
record is discarded. The jump takes three core cycles whatever d is. The
record of W is therefore loaded during the settle time for any count of
passing windows that the ring holds, after an outage of any length, with or
without a core reset. The settle time ends early only once every enabled lane
has it, and at the latest when a lane that presents W is full.

The record is expanded into a 256-bit X map (32 shifts by 8 chains), which is
double buffered, and the mask is selected from it. During the window the map
gives the 8-bit X vector of each shift.

Expected words
~~~~~~~~~~~~~~

An expected word holds the expected signature s in bits [23:0] and the window
tag in bits [31:24]. Lane i's words go to expected macro 0 when i is below
ceil(NUM_LANES/2) and to macro 1 otherwise, at address
``{lane_in_macro[1:0], tag[6:0]}``. Each of these slots has a valid bit in
flops. The valid bit is set by a write and cleared by a core reset and by the
compare's read of the slot. The compares of the lanes that share a macro read
it one lane per cycle during the pivot steps, and every active lane's slot is
read in every window whatever its verdict. A write to the slot that is read in
the same cycle keeps the slot valid, and the read counts as a missing word.

Result records
~~~~~~~~~~~~~~

A record is sent for every window whose first slice the active set released.
When the active set empties before the last slice of a window, the record of
that window has verdict 2 for every lane and zero lane fields, and follows the
record of the window before it. A record has 1 + NUM_LANES beats of 64 bits,
and the last one carries res_tlast.

.. list-table:: Result beat 0
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [7:0]
     - window number W
   * - [8+2i+1:8+2i]
     - verdict of lane i, for i = 0 to 6 (3 for lanes not present)
   * - [23:22]
     - 0
   * - [31:24]
     - record sequence number
   * - [63:32]
     - 0

.. list-table:: Result beat 1+i, lane i
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [23:0]
     - signature s
   * - [47:24]
     - X-free mask f
   * - [55:48]
     - masked chains of the window
   * - [58:56]
     - lane index i
   * - [63:59]
     - 0

For an aborted lane, bits [55:0] of its beat are undefined. The sequence number
counts the records accepted into the queue, from 0 after a core reset, modulo
256. The queue holds 8 records in flops. A record that finds it full is dropped,
the saturating 16-bit DROPPED count rises by one, and the sticky dropped bit is
set.

Fail log
~~~~~~~~

A fail-log record is written for every window with at least one fail verdict,
whether or not its result record found room in the queue, while
CONTROL.fail_log_enable is 1. Its two words are written in the same cycle to
the low and high macros.

.. list-table:: Fail-log record, low word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [7:0]
     - window number W
   * - [14:8]
     - lanes with a fail verdict
   * - [15]
     - 0
   * - [22:16]
     - lanes with an aborted verdict
   * - [23]
     - 0
   * - [31:24]
     - record sequence number (for a dropped result record, the number of
       the next record accepted)

.. list-table:: Fail-log record, high word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [23:0]
     - ``(s ^ rows) & f`` of the lowest failing lane
   * - [26:24]
     - index of that lane
   * - [31:27]
     - 0

The log is a ring of 256 records with 9-bit Gray pointers. The core advances
its write pointer in the cycle after the write, so the hclk side sees only
complete records. The hclk side advances its read pointer after the data of a
popping read has been registered, so the core never writes a record that is
being read. A record that finds the log full is dropped and sets the sticky
fail-log overflow bit. The core judges the log full from its view of the read
pointer, which trails the hclk side as the Gray bus bounds give, so a record
that arrives up to 45 ns after the Gray read pointer moves can still find the
log full. A low word is never 0, because its failing-lane field has a bit set.

Clocks and crossings
--------------------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 14 22 12 12 13 13

   * - Clock
     - SDC name
     - Source
     - Period (ns)
     - Setup uncertainty (ns)
     - Insertion limit (ns)
     - Skew limit (ns)
   * - core_clk
     - core_clk
     - channel PLL, pin at the keep-out
     - 10
     - 0.3
     - 4.5
     - 0.6
   * - rx_clk[i]
     - rx_clk0 to rx_clk(N-1)
     - lane CDR, west edge
     - 19.996
     - 0.6
     - 3.5
     - 0.5
   * - hclk
     - hclk
     - chip fabric
     - 20
     - 0.6
     -
     -
   * - scan_clk
     - scan_clk
     - tester, shift only
     - 40
     - 1.0
     -
     -

The rx_clk period is that of 50 MHz + 200 ppm. Hold uncertainty is 0.05 ns on
every clock. Every clock is asynchronous to every other.

Every control signal that crosses goes through a wrapped two-flop synchronizer
(xrc_sync), and data crosses only under a synchronized pointer or toggle. The
crossings are these:

- the Gray write and read pointers of each elastic buffer (5 bits) and of the
  fail log (9 bits), which are two buses per lane and two for the fail log,
  10 with four lanes,
- the toggle handshakes, with the data held stable, that carry the
  configuration from hclk to core_clk and the status from core_clk to hclk,
- each domain's synchronized reset, taken as a level into every domain that
  shares a crossing with it,
- the elastic buffer entries, which the core side reads from rx_clk flops once
  the write pointer has shown them.

A reset clears the pointers and toggles of its own side at once, while the
other side still runs. Four of them therefore pass one flop more (three) on the
receiving side than the reset level of the sending domain (two): the elastic
read pointer on the rx side, the elastic overflow toggle and the fail-log read
pointer on the core side, and the fail-log write pointer on the hclk side. The
receiving side then applies the clear of a reset no later than it sees a
pointer or toggle that the reset has changed, even when its synchronizers catch
the two a cycle apart. The core takes the elastic write pointer through two
flops. An entry that it reads on a pointer changed by a lane reset is still in
the entry register when the clear arrives, so no slice leaves. The handshake
toggles pass two flops, as the reset levels do. A toggle that a reset has
changed can then be seen a cycle before the clear, and it loads held words that
the same reset has already returned to their reset values.

Every crossing is bounded by ``set_max_delay 5.0 -ignore_clock_latency`` with
a false hold path, the data guarded by a pointer or toggle included. The
bit-to-bit spread of each Gray bus is held to 1.0 ns by placement and checked
on extracted parasitics at both corners.

Configuration and status
~~~~~~~~~~~~~~~~~~~~~~~~

CONTROL and the sticky-bit clears go from hclk to the core by a toggle
handshake with the data held. A write while a transfer is in flight updates the
hclk-side register at once. The next transfer starts when the one in flight has
been acknowledged and carries the newest CONTROL and every clear written
since. The core sets config_valid when a transfer completes and clears it on a
core reset. While config_valid is 0 the core accepts no stream beats and lets
no lane join. Status (lane active, sticky bits, counts, window) returns by a
continuous toggle handshake.

Resets
------

The resets are core_rst_n, rx_rst_n[i] and hresetn. Each is active low,
asserted asynchronously and released through a reset synchronizer
(xrc_reset_sync) in its own domain. Each is also taken as a level through
xrc_sync into every domain that shares a crossing with it, and there it is
applied as a synchronous clear of that side of each crossing. No domain uses
another domain's reset asynchronously. Each reset must be held low for at
least 100 ns, so that the other domains have cleared their side before it ends.
The resets may be asserted and released in any order.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 12 30 22 36

   * - Reset
     - Emptied
     - Kept
     - Seen by the other domains
   * - rx_rst_n[i]
     - lane i's aligner (hunting again) and elastic buffer. In the core, lane
       i's elastic read pointer, pointer synchronizers and deskew buffer.
     - lane i's X-list ring and expected slots, every other lane, results,
       fail log, configuration, status
     - Within 3 core cycles lane i leaves the active set, its window in
       progress is aborted, and up to 3 slices that crossed before the clear
       are discarded with its buffer. Every other lane runs on. STATUS shows
       lane i inactive.
   * - core_rst_n
     - all core state, which is the active set, deskew buffers, X-list
       rings, expected valid bits, result queue, fail log (both pointers),
       sticky status, DROPPED, sequence number and the core's copy of the
       configuration
     - lane alignment, CONTROL and IRQ_ENABLE on the hclk side
     - The rx sides clear their write pointer and write nothing until the
       next frame boundary after the core reset ends. The hclk side empties
       the fail log, clears its status copy and answers core-side registers
       with ERROR.
   * - hresetn
     - hclk-side registers (CONTROL and IRQ_ENABLE to reset values, pending
       clears), fail log (both pointers), status copy
     - every lane, the active set, X lists, expected words, result queue,
       core sticky status
     - The core loads CONTROL's reset values, clears its fail-log write
       pointer and drops a configuration transfer in flight. The lanes keep
       running and config_valid is unchanged.

After a lane reset, lane i hunts, locks after three markers and joins at a
frame start of the active set. After a core reset, the lanes keep their
alignment and the rx sides resume at the next frame boundary. The hclk side
sends the configuration after every hclk reset, and again each time it sees a
core reset end. Once the configuration has arrived the core raises xpos_tready
and esig_tready, and waiting lanes start a new active set at the window that
their markers carry. The X-list rings and expected slots are empty then, so
windows whose records have not arrived again are aborted.

The register port (xrc_ahb_slave) is reset by hresetn itself, which the chip
releases synchronously to hclk, so that a transfer in the first cycle after
hresetn rises is taken. The rest of the hclk side, the configuration handshake
included, leaves reset two cycles later through its synchronizer. The port
holds a transfer of those two cycles with wait states, as the interface
description gives, and then completes it.

Modes, scan and clock gating
----------------------------

.. list-table:: Modes
   :header-rows: 1
   :widths: 15 15 15 55

   * - Mode
     - test_mode
     - scan_en
     - Clocks
   * - func
     - 0
     - 0
     - core_clk, rx_clk[i], hclk
   * - shift
     - 1
     - 1
     - scan_clk at every functional clock root

A clock multiplexer (xrc_clock_mux) at each functional clock root selects
scan_clk when test_mode is 1, so every flop shifts on scan_clk. The reset
synchronizers pass their reset pin straight through when test_mode is 1, so
the tester controls the resets, which must be held high while shifting. There
are 16 chains, from scan_in[c] to scan_out[c], stitched by location after the
first global placement and balanced to within 5%. A lockup latch is placed
where a chain passes from one clock tree to another. In func the scan outputs
are held low by test_mode and the scan inputs reach only scan-multiplexer pins
that scan_en holds off. The memories' contents are not kept across a shift.

Clock gates with a test enable (xrc_clock_gate, sdlclkp with SCE on scan_en)
gate the solver matrix (enabled from its load to the signature), the X tracker
(enabled while slices enter and at the window start), and each entry of the
deskew and elastic buffers (enabled when it is written).

Floorplan
---------

The die coordinates start at the south-west corner, x east and y north. The
floorplan script sizes the outline, the lane tiles and the lane bands from the
cell area of the synthesized netlist at 55% utilization, so the figures below,
which are those of release 1.4's four-lane placement, move a little with each
synthesis.

Outline
~~~~~~~

The outline follows from the whole core at 55%. The cells as placed are 1.338
times the netlist's cell area (scan flops, taps and repair buffers), about
1.01 mm2, which need 1.83 mm2 of rows at 55%. The eight macros with their 10 um
halos, the keep-out and the channels that are kept clear of cells come on top,
so that the core needs about 4.09 mm2. At 1.2 to 1, with the core in whole rows
and every macro's top edge 0.8 um above a multiple of the 6.9 um routing grid,
the outline is 2242.5 x 1868.6 um (4.19 mm2), under the specification's
4.25 mm2. Release 1.5's netlist gave 2248.9 x 1874.1 um (4.215 mm2),
release 1.6's 2242.5 x 1868.6 um again, and release 1.7's gives
2252.2 x 1876.8 um (4.227 mm2).

An east column that stacks the two expected-signature macros over the two
fail-log macros needs four macros and five channels, about 1930 um of height,
which is taller than the outline at 4.25 mm2. The fail-log macros therefore
stand on the south edge, the high word next to the keep-out and the low word in
the south-east corner, with lane 1's X-list macro between them at the foot of
its tile. The fail log is then read beside the AHB-Lite pins, which lie
between lane 1's X-list macro and the low fail-log macro. The expected-signature
macros stand in the north-east corner, and the expected store's cells under
them, next to the result pins.

.. list-table:: Regions
   :header-rows: 1
   :widths: 16 24 40 20

   * - Region
     - Place (um)
     - Contents
     - Utilization after placement
   * - keep-out
     - x 0 to 352.7, y 0 to 352.7
     - nothing of the block on any layer. The blockage covers the 350 x 350 um
       keep-out up to the next routing-grid edge.
     -
   * - rx column
     - x 0 to 200.1, y 352.7 to 1868.6
     - four lane bands of 379.0 um in lane order, lane 0 south. Each holds its
       lane's rx front end, elastic read, clock multiplexer and reset
       synchronizer.
     - 51 to 52%
   * - tile 0
     - x 200.1 to 942.7, y 473.1 to 1156.6, with x 200.1 to 403.1 from the
       keep-out up and x 902.9 to 942.7 down to the south band
     - lane 0, with its X-list macro in the south-east corner of the tile,
       a channel above the high fail-log macro
     - 55.0%
   * - tile 2
     - x 200.1 to 942.7, y 1156.6 to 1868.6
     - lane 2, its X-list macro at the north edge in the north-west corner of
       the tile
     - 55.3%
   * - tile 1
     - x 942.7 to 1489.1, y 30 to 846.8, and x 1489.1 to 1767.7, y 473.1 to
       776.5
     - lane 1, with its X-list macro at the south edge. The tile reaches
       278.5 um into the shared region under the expected-signature macros for
       the area that its column lacks.
     - 54.5%
   * - tile 3
     - x 942.7 to 1489.1, y 846.8 to 1868.6
     - lane 3, its X-list macro at the north edge in the north-west corner of
       the tile
     - 54.6%
   * - expected store
     - x 1489.1 to 2182.2, y 776.5 to 899.1
     - the expected store's cells, in a strip under the lower
       expected-signature macro
     - 53.6%
   * - shared region
     - x 1489.1 to 2242.5, y 30 to 909.1, less tile 1 and the store
     - the result formatter, fail-log writer, AHB-Lite slave and fail-log
       reader, placed by their connections between the result and AHB-Lite
       pins
     -
   * - south edge
     - y 0 to 473.1, east of the keep-out
     - the high fail-log macro at x 413.1, lane 1's X-list macro at x 953.1,
       the low fail-log macro at x 1702.5
     -

Each tile holds its lane's deskew buffer and compute (xrc_deskew_lane and
xrc_lane) with its X-list macro. The lane bands, tiles and the expected store
are guides, and the rest of the shared logic is placed by its connections. The
tile columns are split at x 942.7 so that the west column holds two tiles, and
the row split of each column so that every tile has the same free area. The
floorplan script repeats the split after placing the macros until the west
column holds its two tiles and lane 1 reaches no further east than half the
shared region's width. The whole core is at 54.0% after placement, and the
floorplan check holds it within 2 points of 55% on both sides.

Macros and channels
~~~~~~~~~~~~~~~~~~~

The macros have pins on all four faces. In R0 the south face holds din0,
dout0, wmask0, clk0, one addr0 bit and four addr1 bits, the west face the
rest of addr0 with csb0 and web0, the north face dout1, clk1 and one addr1
bit, and the east face three addr1 bits and csb1. The macros of the south
edge, lane 0's X-list macro and the expected-signature macros are placed in
R0. The X-list macros of lanes 2 and 3 stand at the north edge mirrored about
the x axis (MX), so that dout1, the read data, faces south into the tile.
Their write port (din0, wmask0 and clk0) and four read address bits then face
the north edge, and those nets run round the macro in the 60 um edge channel.

.. list-table:: Macro placement
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro
     - Size (um)
     - Origin (um)
     - Orientation
   * - lane 0 X-list
     - 479.78 x 397.5
     - 452.6, 527.9
     - R0
   * - lane 1 X-list
     - 479.78 x 397.5
     - 953.1, 65.6
     - R0
   * - lane 2 X-list
     - 479.78 x 397.5
     - 210.2, 1411.1
     - MX
   * - lane 3 X-list
     - 479.78 x 397.5
     - 952.7, 1411.1
     - MX
   * - expected signatures, high word
     - 683.1 x 416.54
     - 1499.1, 1392.1
     - R0
   * - expected signatures, low word
     - 683.1 x 416.54
     - 1499.1, 909.1
     - R0
   * - fail log, high word
     - 479.78 x 397.5
     - 413.1, 65.6
     - R0
   * - fail log, low word
     - 479.78 x 397.5
     - 1702.5, 65.6
     - R0

The origin is the lower-left corner of the placed macro. Every macro face keeps
a channel of at least 60 um to the die edge and to any other macro, and a halo
of 10 um to the cells. Lane 3's X-list macro keeps a channel to the upper
expected-signature macro's west face, which the floorplan script checks. A channel that lies between two macros, or
between a macro and the die edge, carries a soft placement blockage, because
the placer filled such channels and the router then overflowed at the pin
faces. Tile 0's strip down to the south band lies in the channel between the
high fail-log macro and lane 1's X-list macro, under its soft blockage, and
holds few cells (158 after placement, most of them inverters and buffers). The lane regions are soft guides, so clock and repair buffers can be
legalized across them.

Every SRAM input pin lies on met3 or met4, and the flow's copies of the macro
views give each a gate area of 0.06 um2. The sign-off antenna check credits the
driver's diffusion to the wire at such a pin only when that wire reaches the
driver through the layers below it. A route that comes down onto the pin from a
higher layer, or that climbs back to the pin's layer, is therefore held to the
kit's limits without diffusion, a side-area ratio of 400 on a metal layer and
an area ratio of 6 on a via, where a driver's diffusion gives 2,600 and more on
a metal layer. The ECO stage of the flow reads every SRAM input pin against
those limits, whatever the route, and places a buffer beside each pin whose
worst ratio exceeds 75% of its limit (a clock buffer on a clock pin), so that
the pin's own net is short. The net from such a buffer rises from the buffer to
the pin with no other way up, so it is read with the buffer's diffusion. The
stage reads the pins again after its timing repair, buffers any pin found over,
and fails if a pin is still over.

Pins
~~~~

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 15 45 15 25

   * - Side
     - Ports
     - Count
     - Edge available
   * - west
     - lanes in lane order, lane 0 south, each lane's 18 pins in the middle
       of its band
     - 72
     - 1516 um of lane bands
   * - north
     - X-list stream over the tiles, expected stream over the east column
     - 108
     - 2243 um
   * - east
     - result stream, between the low fail-log macro and the lower
       expected-signature macro (y 466 to 905)
     - 67
     - 446 um
   * - south
     - core_clk at the keep-out's east edge, core_rst_n, scan and test pins,
       and AHB-Lite between lane 1's X-list macro and the low fail-log macro
     - 133
     - 1890 um east of the keep-out

Power grid
~~~~~~~~~~

The grid has met1 rails, met4 vertical straps and met5 horizontal straps. The
met5 straps are the block's supply pins and follow the chip grid. Signals route
on met1 to met4. The macros' met4 supply rings are joined from met5. No strap
crosses the keep-out. The static drop is held to 2.5% of the supply on each net
(45 mV at 1.80 V), with 5 mW for each 256x32 macro and 7 mW for each 512x32
macro, 44 mW of macros in all with four lanes.

Clock structure
~~~~~~~~~~~~~~~

core_clk enters on the south edge at the keep-out's east boundary and runs on a
placed trunk of large clock inverters, on met3 and met4 at double width and
spacing, to the centre of the tile array, about 1.5 mm of wire away.
The tree is built from there and reaches about 2.2 mm to the far corners of the
east column. The budget at the slow corner is 1.5 ns for the trunk and 2.5 ns
for the tree, which is 4.0 ns against the specification's 4.5 ns and leaves
0.5 ns. The skew limit is 0.6 ns over the whole die. The port budgets count
from the mean arrival, so insertion delay does not reduce them, but the
registers on port paths must be clocked within 0.5 ns of the mean at every
corner. The tree is therefore balanced over the whole die. The result and
AHB-Lite registers sit near their pins (a mean of 162 and 172 um along x plus
y). The X-list ingest and the expected store's input registers are placed by
their connections in the shared region, a mean of 2.1 mm and 1.1 mm from the
north pins, because the north edge has rows behind it only between the macros.

Each rx_clk tree stays inside its lane band of 200 x 379 um, which keeps its
insertion well under 3.5 ns and its skew under 0.5 ns. The hclk tree covers the
south edge, the fail-log macros' port 1 and the hclk side of the crossings.

Clock distribution
~~~~~~~~~~~~~~~~~~

A designed distribution was planned for core_clk in both configurations and
compared with the tree above. From the trunk's end, placed branches of
clkinv_16 stages, at most 600 um apart on met3 and met4 at twice the width and
spacing, reach one drive point for each lane tile, each rx band and each
shared group of about 800 registers, set at the weighted middle of its sinks
(registers behind a gate count in full). The tree builder then makes only the
local tree below each drive point, and the early local trees are padded with
clkbuf_8 stages ahead of their drive point to the latest one.

The plan's insertion at ss follows from the parts. The clock multiplexer's
output is at about 0.87 ns and the trunk's end at 1.7 ns. A branch of two to
four stages adds 0.4 to 0.9 ns, so the drive points stand at 2.1 to 2.6 ns. A
tile's local tree serves about 2,970 registers over 700 by 400 um and takes
about 1.4 ns, so the latest drive point's registers arrive at about 4.0 ns,
against 3.8 ns (xrc) and 4.0 ns (xrc6) for the present tree. The plan cannot
give the 0.5 ns margin below the specification's 4.5 ns unless the tiles'
local trees are split, and splitting them down to 64 drive points of about 400
registers made the upper levels later by as much as it took from the local
trees. The trials are in the run record "Clock distribution". The present
tree is therefore kept, and the plan is not built.

Reset distribution
~~~~~~~~~~~~~~~~~~

Every core_clk reset domain is released by its own synchronizer, whose scan
multiplexer drives the domain's reset net. After global placement each lane
and shared synchronizer is moved with its multiplexer to the centroid of its
registers, inside its guide, and its net is built as a balanced tree: one
buffer at the driver and buffers at the centroids of groups of at most 20
loads, found by halving the loads across the wider side. The tree is sized by
one repair and then kept from later repairs. The core reset synchronizer stays
next to the core_rst_n pin, because the pin's 5 ns bound ends at its flops and
at the bypass input of every multiplexer, and every load of core_rst_n and
rx_rst_n[i] takes the pin from a buffer of its own. A synchronizer's first
stage in another domain takes the reset from its own buffer at the driver.
The figures are in the run record "Reset trees".

Spare cells
~~~~~~~~~~~

Every region carries spare cells in small groups spread over its logic, so
that a fault found after release can be fixed in the metal layers alone (see
Engineering changes). The mix covers control and datapath logic, timing,
clocks and registers:

.. list-table:: Spare cell mix
   :header-rows: 1
   :widths: 12 30 10 48

   * - Kind
     - Cell
     - Weight
     - Use
   * - nand2
     - sky130_fd_sc_hd__nand2_1
     - 3
     - control fixes
   * - nor2
     - sky130_fd_sc_hd__nor2_1
     - 2
     - control fixes
   * - aoi21
     - sky130_fd_sc_hd__a21oi_1
     - 1
     - and-or term in one stage
   * - oai21
     - sky130_fd_sc_hd__o21ai_1
     - 1
     - or-and term in one stage
   * - mux2
     - sky130_fd_sc_hd__mux2_1
     - 2
     - datapath select, and the hold path of a spare flop behind an enable
   * - xor2
     - sky130_fd_sc_hd__xor2_1
     - 2
     - datapath and parity
   * - buf
     - sky130_fd_sc_hd__buf_4
     - 1
     - timing, long wires
   * - inv
     - sky130_fd_sc_hd__inv_2
     - 1
     - polarity and timing
   * - delay
     - sky130_fd_sc_hd__dlygate4sd3_1
     - 1
     - hold fixes
   * - clkbuf
     - sky130_fd_sc_hd__clkbuf_4
     - 1
     - clock buffer
   * - clkinv
     - sky130_fd_sc_hd__clkinv_2
     - 1
     - clock inversion
   * - gate
     - sky130_fd_sc_hd__sdlclkp_2
     - 1
     - clock gate for a spare flop
   * - flop
     - sky130_fd_sc_hd__dfrtp_1
     - 1
     - a register with asynchronous reset
   * - flopnr
     - sky130_fd_sc_hd__dfxtp_1
     - 1
     - a register without reset
   * - tie
     - sky130_fd_sc_hd__conb_1
     - 1
     - a constant for a changed input

A region plans 1% of its cells as spares, rounded, and gets one group for
every 24 spares of its plan, rounded and at least one. The groups follow the
region's logic. The region's cells are split into that many clusters by k-means
over their places, started from equal shares of the cells in order along the
longer side of their extent and run for at most 12 rounds. The start needs no
seed, so the same placement always gives the same groups. Each group stands at
the region's cell nearest its cluster's centre, so no group falls on a macro.
The plan is shared over the groups in proportion to their clusters' cells, and
each group holds every kind once and the rest of its share by weight, both by
largest remainder. A group whose share is below the 15 kinds still holds one
of each, so small clusters raise a region's count slightly above 1%. Cells are
counted after placement repair, without tap cells, and a cell belongs to the
region whose guide holds its centre.

The regions are the lane bands (rx0 to rx(N-1)), the lane tiles (tile0 to
tile(N-1)) and the expected store (store), and in xrc6 also the deskew control
(join) and the two stream port strips of the north band (xpos_ports and
esig_ports). The shared logic (shared) takes every cell outside them, in xrc
the deskew control included. Each port strip is sized for its port registers,
so the strips are closed to spares and their groups stand beside them.

The spares of a group take one place in 24 sites (11.04 um) of each row,
nearest the group's cell first and clear of the macros with their halos, every
blockage and the port strips. A place taken by one group is closed to the next.
This adds about a quarter to the local density. The kinds are interleaved, so
that the places nearest the group's cell hold one of every kind.

Every signal input of a spare, the clock, data and reset of a flop and the
inputs of the clock gate included, is held low by a tie cell of its group, one
for each run of at most 12 inputs in row order, and every output is left open.
A spare flop with reset is therefore held in reset. The spares are created
after placement repair, legalized with the other cells and fixed before the
clock tree. The spares, their tie cells and the tie nets are dont_touch, so no
later repair, buffering or stitching step, the flow's ECO stage included,
changes them. A fix lifts dont_touch on the spares that it takes. The two kinds
of flop and the clock gate are left free of dont_touch, because the tree
builder stops on a dont_touch register. Their pins are all on dont_touch tie
nets and their outputs are open, so no repair reaches them, and the clock-gate
copying step of the tree stage passes over a gate whose GCLK is open. The spare
flops are not scan flops and are added after the chains are stitched, so the
chains and the scan coverage of the functional flops are unchanged.

Spares are named spare_REGION_KIND_N (spare_tile2_mux2_4), with N counted over
the region's groups, their tie cells spare_REGION_tieoff_N and the tie nets
spare_REGION_low_N.

The counts below come from the placement of commit e050d89, which release
1.3 repeats, and Flops counts flop and flopnr together. Release 1.2 was built
with one group per region.

.. list-table:: Spare cells of xrc
   :header-rows: 1
   :widths: 20 12 9 8 9 8 8 8 9

   * - Region
     - Cells placed
     - 1%
     - Groups
     - Spares
     - mux2
     - xor2
     - Flops
     - Input ties
   * - each lane band
     - 3257 to 3351
     - 33 or 34
     - 1
     - 33 or 34
     - 3
     - 2 or 3
     - 4
     - 6
   * - each lane tile
     - 13916 to 14825
     - 139 to 148
     - 6
     - 139 to 148
     - 12
     - 12
     - 12 to 14
     - 26 or 27
   * - expected store
     - 3984
     - 40
     - 2
     - 40
     - 4
     - 4
     - 4
     - 8
   * - shared logic
     - 11645
     - 116
     - 5
     - 136
     - 10
     - 10
     - 16
     - 26
   * - whole block
     - 86460
     - 865
     - 35
     - 885
     - 74
     - 71
     - 89
     - 165

.. list-table:: Spare cells of xrc6
   :header-rows: 1
   :widths: 20 12 9 8 9 8 8 8 9

   * - Region
     - Cells placed
     - 1%
     - Groups
     - Spares
     - mux2
     - xor2
     - Flops
     - Input ties
   * - each lane band
     - 3252 to 3290
     - 33
     - 1
     - 33
     - 3
     - 2
     - 4
     - 6
   * - each lane tile
     - 13750 to 14100
     - 138 to 141
     - 6
     - 138 to 141
     - 10 to 12
     - 9 to 12
     - 12 to 16
     - 24 to 27
   * - expected store
     - 6944
     - 69
     - 3
     - 69
     - 6
     - 5
     - 6
     - 13
   * - deskew control
     - 731
     - 7
     - 1
     - 15
     - 1
     - 1
     - 2
     - 3
   * - each port strip
     - 133 and 103
     - 1
     - 1
     - 15
     - 1
     - 1
     - 2
     - 3
   * - shared logic
     - 15340
     - 153
     - 6
     - 160
     - 13
     - 13
     - 17
     - 29
   * - whole block
     - 126185
     - 1263
     - 54
     - 1306
     - 108
     - 97
     - 135
     - 240

The spares are 1.02% of the placed cells in xrc and 1.03% in xrc6. With their
ties they add 1,050 cells and 8,228 um2 in xrc, and 1,546 cells and
12,223 um2 in xrc6. They count in the utilization, and the outline does not
change, since it is sized from the synthesized netlist.

In the same placement of xrc, 3,000 sampled cells have their nearest spare of
each kind at these distances. The figures with one group per region come from
a placement of the same netlist.

.. list-table:: Distance from a placed cell to its nearest spare of a kind, xrc (um)
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Kind
     - Median
     - 90th percentile
     - Largest
     - Median, one group per region
     - 90th percentile, one group per region
     - Largest, one group per region
   * - nand2
     - 106
     - 174
     - 756
     - 213
     - 414
     - 1369
   * - xor2
     - 107
     - 175
     - 759
     - 225
     - 431
     - 1369
   * - buf
     - 110
     - 181
     - 768
     - 226
     - 427
     - 1378
   * - flop
     - 111
     - 182
     - 785
     - 223
     - 424
     - 1374

A spare is free while its outputs are open and its inputs are on its group's
tie net. ``make spares-near SPARES_AT="X Y"`` lists the free spares of each
kind nearest a place (in um) on the finished layout.

A spare flop joins the domain of the logic that it serves. Its clock pin is
connected to a nearby leaf net of that domain's tree, the output of a clock
buffer that drives registers directly. A register behind a clock gate is
replaced in one of two ways rather than by extending the gate's GCLK net to the
spare, because that net clocks up to 32 registers and the added wire would
delay every one of them:

- a spare flop on a nearby ungated leaf, with a spare mux2 ahead of its D input
  that selects the flop's own output while the gate's enable is low, or
- a spare flop clocked by the group's spare clock gate (sdlclkp_2), which takes
  the leaf's clock on CLK and the enable on GATE. Its SCE input stays on its
  tie, because the flop that it clocks is not scanned.

A spare flop with reset takes RESET_B from the nearest buffer of its domain's
reset net. A lane band holds two domains, so a spare flop there takes the clock
and the reset of the side that it joins. The spare flop without reset replaces
a register without reset.

.. list-table:: Reset nets for spare flops
   :header-rows: 1
   :widths: 30 16 54

   * - Region
     - Clock
     - Reset net (synchronizer)
   * - lane band i
     - rx_clk[i]
     - rx_reset_n[i] (gen_lane[i].u_rx_reset_sync)
   * - lane band i
     - core_clk
     - read_reset_n (gen_lane[i].u_read_reset_sync)
   * - lane tile i
     - core_clk
     - tile_reset_n (gen_lane[i].u_tile_reset_sync)
   * - deskew control, X-list port strip
     - core_clk
     - center_reset_n (u_center_reset_sync)
   * - expected store, expected port strip
     - core_clk
     - east_reset_n (u_east_reset_sync)
   * - shared logic
     - core_clk
     - center_reset_n for the X-list ingest, the core side of the configuration
       and status handshakes and, in xrc, the deskew control. east_reset_n for
       the result formatter and the fail-log writer.
   * - shared logic
     - hclk
     - hclk_reset_n (u_hreset_sync), and hresetn itself in the AHB-Lite slave

A used spare flop is not a scan flop. The logic that it captures is not
observed in scan test and the logic that it drives is not controlled, so a fix
that moves a register's function to a spare flop loses that register's scan
coverage. The replaced register stays in its chain with only its functional
loads moved, so the chains still shift. After a fix that clocks a spare flop or
gate, the clock report (``make clock-report``, with CLOCK_LAYOUT set to the
fixed layout's folder) must still meet the insertion and skew limits of the
Clocks table and the port-register offset of Clock structure. The report counts
every register clock pin, so the new sinks are among them.

Engineering changes
~~~~~~~~~~~~~~~~~~~

A fault found after release is fixed by a change on the released layout that
touches the metal layers alone. The base stages are rebuilt by make from the
release's scripts, unchanged, and the change runs after ``finish`` from
``eco/change.tcl``. It reads the finished database, makes the edits of a
committed list (``eco/xrc.edits``, ``eco/xrc6.edits``), routes only the nets
that the edits touch, and writes the changed database, DEF, GDS, netlist and
parasitics to ``build/change``. The hand-off, the checks and sign-off then read
that folder. An empty list leaves the finished layout as it is. The present
layouts are a base-layer build that needs no change, so the script and its
lists stand outside the build and CI, and the README names the commit at which
``make change`` runs them.

The pins of the sky130_fd_sc_hd cells are on li1 and are reached through mcon,
so even a change that only moves a spare's input off its tie net changes mcon
and met1. A change may alter mcon, met1 to met4 and the vias between them
(via, via2 and via3). The base layers, which are every layer up to and
including li1 and licon, stay as released. met5 carries the supply grid and no
signal, so a change leaves it and via4 as they are.

.. list-table:: Edits
   :header-rows: 1
   :widths: 30 70

   * - Edit
     - Effect
   * - ``insert PORT SPARE``
     - A free spare buffer (buf or clkbuf kind) takes the port's pin, and the
       rest of the port's net hangs on its output. Two spare inverters (inv or
       clkinv kind) in a row serve as well.
   * - ``bypass CELL PIN NET``
     - The input pin of a cell goes to a net that carries the same signal
       through buffers alone, up or down the pin's own buffer chain. The cells
       passed keep their inputs and are left with open outputs.
   * - ``layers NET BOTTOM TOP [RULE]``
     - The net is routed again between the two layers, with a non-default rule
       of the block if one is named. Every layers edit of a list names the same
       two layers, and these nets are routed after the others.

The stage refuses a list that names any other edit, a cell that is not a free
spare or a cell of the listed net's buffer chain, a spare taken twice, or a
layer range that differs from the list's. It judges the list on the database
before anything is read or written, and four bad lists must be refused
(``tests/cases/change_bad_*.edits``, ``make change-bad`` at that commit). A free spare is one whose
outputs are open and whose inputs are on a tie net of its group. The stage
lifts dont_touch on the spares that it takes and on nothing else, and the tie
nets stay dont_touch.

The router loads the wires already in a database but moves wires of other nets
to make way for new ones. Every wire within 30 um of the nets to be routed is
therefore taken off its net for the route and stands in as special wiring,
which the router keeps, and goes back on its net afterwards. The router's
antenna cure can add or take away cells, so the stage stops if the count of
cells has changed, and also if a router violation, an antenna violation or a
wiring fault is left. The mix holds no antenna diode, so a changed net that
breaks an antenna rule must be routed another way or broken by a spare buffer
near the input.

The ECO stage of the flow is a different step. It runs after routing and before
release, repairs timing, slew and antennas and buffers SRAM input pins, and in
doing so adds, resizes and moves cells, inserts antenna diodes and fills the
rows again. It changes the base layers, so it is not a metal-only change, and a
change after release does not run it.

.. list-table:: Checks of a change
   :header-rows: 1
   :widths: 14 44 42

   * - Check
     - Must show
     - Run by
   * - base layers
     - the same cells in the same places, fill too, and the same pins, pin
       order, outline, logic and clock tree as the finished layout
     - the sign-off's frozen check, with the finished DEF as its start. Each
       configuration's sign-off configuration holds the [frozen] table and
       goals of no cell added, moved or removed and of the rerouted nets that
       its list gives.
   * - equivalence
     - the changed netlist equal to the RTL
     - the sign-off's equiv and rtl checks, and ``make equiv-layout
       EQUIV_LAYOUT_DEF=build/change/xrc.def``. A change with an RTL patch
       would need the patched RTL as the reference, which the Makefile does
       not provide.
   * - antennas
     - every changed net within the kit's antenna rules, and every SRAM input
       pin within the limits of Macros and channels
     - the stage's own antenna reading, the sign-off's antenna check and
       ``make sram-antennas``
   * - clock
     - the limits of the Clocks table and the port-register offset, with any
       new sinks
     - ``make clock-report``
   * - ports
     - every port's pin within 200 um of each cell on its net
     - ``make port-reach`` (``port-reach-bad`` must fail on a copy of the
       finished layout with one pin moved 500 um)
   * - sign-off
     - every check of the configuration in both modes at every corner
     - the sign-off command

The stage writes ``edits.rpt``, the record of every spare taken or cell
reconnected (instance, kind, place and the nets now on its pins), and
``run.rpt`` with the nets routed. ``make spares-left`` counts the free spares
of each kind in each region of the changed layout and names those in use, and
``make spares-near`` reads the taken spares as in use. A change that takes a
spare flop also records its clock and reset nets and the register whose
function and scan coverage it took over.

Release 1.4 was the first change. It put spares at the three X-list stream
ports of xrc6 whose pins drove a long wire to their first cell, and routed
xrc's five such port nets again on met3 and met4. The run record "Engineering
change of release 1.4" gives the edits, the spares used and the free spares
left.

Port budgets
~~~~~~~~~~~~

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 22 12 14 14 38

   * - Ports
     - Period (ns)
     - Outside (ns)
     - Uncertainty (ns)
     - Left inside
   * - stream inputs
     - 10
     - 5.0
     - 0.3
     - 4.2 ns, less setup, for pin to register
   * - stream outputs
     - 10
     - 5.5
     - 0.3
     - 3.7 ns for clock-to-output and wire
   * - AHB-Lite inputs
     - 20
     - 8.0
     - 0.6
     - 10.9 ns, less setup
   * - AHB-Lite outputs
     - 20
     - 9.0
     - 0.6
     - 9.9 ns
   * - lane_data
     - 19.996
     - 8.0 after the pin
     - 0.6
     - 11.4 ns plus the rx_clk insertion, less setup
   * - every port in shift
     - 40
     - 10.0
     - 1.0
     - 28.5 ns

Every input's minimum delay is 0 ns from the same reference, and every
output's minimum is 0 ns. The inside figures allow 0.5 ns for a port register
clocked away from the mean, except for lane_data, which is timed against rx_clk at the pin. Every stream
output is driven from a flop. res_tready and the xpos inputs reach their flops
through one multiplexer, and the esig inputs reach theirs directly (esig_tvalid
through one gate). The lane inputs are timed against rx_clk at the pin with a
minimum of 0 ns, so each needs a data delay of at least the fast-corner
insertion plus the flop's hold time plus 0.05 ns. That delay is placed at the
pins.

Gray bus bounds
~~~~~~~~~~~~~~~

.. list-table:: Gray buses
   :header-rows: 1
   :widths: 26 8 14 16 16 20

   * - Bus
     - Bits
     - Launch clock
     - Least time between changes
     - Flops at the receiver
     - Greatest lag of the receiver's view
   * - elastic write pointer, per lane
     - 5
     - rx_clk[i]
     - 19.996 ns
     - 2 (core_clk)
     - 35 ns
   * - elastic read pointer, per lane
     - 5
     - core_clk
     - 10 ns
     - 3 (rx_clk[i])
     - 85 ns
   * - fail-log write pointer
     - 9
     - core_clk
     - 10 ns
     - 3 (hclk)
     - 85 ns
   * - fail-log read pointer
     - 9
     - hclk
     - 20 ns
     - 3 (core_clk)
     - 45 ns

A receiver catches at most one pointer bit in transition while the spread
between the bits is below the time between two changes, so the spread limit of
1.0 ns leaves at least 9 ns. With the delay limit of 5 ns, the receiver's view
trails the sender by at most 5 ns plus one receiving cycle for each flop that
the pointer passes and one more for the phase. The elastic write pointer passes
two flops, and the other pointers pass three (Clocks and crossings), which
gives the lags of the table, for example 5 + 4 x 19.996 = 85 ns for the elastic
read pointer and 5 + 4 x 10 = 45 ns for the fail-log read pointer. The core
therefore sees an elastic entry at most 35 ns after it is written, and the rx
side sees a freed entry at most 85 ns after it is read, which is 4.25 words.
The rx side then counts at most about 8 of the 16 entries as used. Both ends of
each elastic pointer lie in its lane band, and the hclk side of the fail-log
pointers sits next to the fail-log macros.

Size
----

The cells were first counted by a trial synthesis at each lane count, and the
six-lane and four-lane netlists were placed (Trial synthesis and the lane
count, in the run records). The two configurations that are built come from
the same RTL, and their synthesis is the one of the release builds.

.. list-table:: Cells against lane count
   :header-rows: 1
   :widths: 30 35 35

   * - NUM_LANES
     - Synthesized
     - Of them registers
   * - 3 (trial)
     - 52,397
     -
   * - 4 (xrc)
     - 69,469
     - 18,276
   * - 5 (trial)
     - 86,893
     -
   * - 6 (xrc6)
     - 103,510
     - 26,930

Four lanes come nearest the specification's 86,000 placed cells, so NUM_LANES
defaults to 4, and the chip's six-lane block is the derivative xrc6. At four
lanes the 16 scan chains hold 1,142 or 1,143 flops each, and at six lanes 1,683
or 1,684. Placed and signed-off cell counts of each release are in the README,
with the spare cells given apart. The pivot step is estimated at 6.7 to 9.3 ns
at the slow corner with scan flops, uncertainty and OCV, so it is the first
path read after placement. SRAM timing rests on typical-only models with a 10%
derate and is an estimate.

Figures
-------

The workload run of the testbench prints these figures, which the locked limits
hold. The testbench cannot see the release, so it counts core edges from the
rx_clk edge that samples the last data word of a window at the pins of the
latest lane, taken as in Data path and pipeline, to the edge that samples
res_tvalid with the record's first beat. Counted this way, once no backlog is
left from the start of the active set, the front end is 12 or 13 edges, and the
count less 12, the least front end, is the verdict latency or one more, never
less.

.. list-table:: Workload figures
   :header-rows: 1
   :widths: 22 58 20

   * - Figure
     - Definition
     - Limit
   * - slice_rate
     - slices taken divided by the core cycles in which every active lane's
       deskew output held a slice
     - 1.0 or more
   * - verdict_latency
     - largest count over the windows released without a backlog, with
       res_tready high, less 12
     - 24 or less
   * - aborted_windows
     - windows, from the twelfth of the run on (when every lane has
       joined), whose record is missing or carries an aborted verdict
     - 0

The lane-rate run lasts 50,000 core cycles with the lanes at +200 and -200 ppm
and 12 words of skew, and records the least and greatest occupancy of every
elastic and deskew buffer. Neither may overflow or underflow.

Six-lane derivative xrc6
------------------------

The chip's channel is fed by six recovered-clock lanes, so a second
configuration, xrc6, builds the same RTL with NUM_LANES set to 6. Its design
description defines XRC_NUM_LANES=6, which the RTL takes as the default of
NUM_LANES, and the bench runs at six lanes from the same define. Nothing else
in the function changes: the rules of the sections above hold with N = 6.

.. list-table:: Configurations
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - xrc (release 1.0)
     - xrc6
   * - Lanes
     - 4
     - 6
   * - Slice, one shift of every lane
     - 32 bits
     - 48 bits
   * - Result record
     - 5 beats
     - 7 beats
   * - X-list SRAMs, 256 x 32, one per lane
     - 4
     - 6
   * - Fail-log SRAMs, 256 x 32, high and low word
     - 2
     - 2
   * - Expected-signature SRAMs, 512 x 32, high and low word
     - 2
     - 2
   * - SRAMs in all
     - 8
     - 10
   * - rx_clk trees
     - 4
     - 6
   * - Scan chains
     - 16 of 1,142 or 1,143 flops
     - 16 of 1,683 or 1,684 flops
   * - Cells synthesized, with registers kept
     - 69,469
     - 103,510
   * - Static power of the SRAMs in the drop analysis
     - 44 mW
     - 54 mW

The cell counts are those of the synthesis of each configuration. The Size
section's 103,760 cells at six lanes came from an earlier trial synthesis.

The expected-signature SRAMs take lanes 0 to 2 in macro 0 and lanes 3 to 5 in
macro 1 (ceil(N/2) lanes in macro 0), at the addresses of Expected words. The
control register's lane_enable field has six bits, so hwdata[5:4] are read at
the control address as well.

Pins
~~~~

.. list-table:: Pin sides of xrc6
   :header-rows: 1
   :widths: 15 55 15

   * - Side
     - Ports
     - Count
   * - west
     - six lane bands in lane order, lane 0 south, each with its 16
       lane_data bits, rx_clk and rx_rst_n in the middle of the band
     - 108
   * - north
     - X-list stream over the tile columns, expected stream over the east
       column
     - 108
   * - east
     - result stream, in the gap between the upper fail-log SRAM and the lower
       expected-signature SRAM
     - 67
   * - south
     - core_clk at the keep-out's east edge, core_rst_n, scan and test pins,
       and AHB-Lite between lane 1's X-list SRAM and the low fail-log SRAM
     - 133

Floorplan
~~~~~~~~~

The same floorplan script builds xrc6. It reads the lane count from the
netlist and takes the differences from the configuration's settings, so the
regions follow from the data flow as for xrc.

Lane data enters on the west edge, is aligned and buffered in the lane's band
of the rx column, and crosses into core_clk at the elastic read. From there a
lane's slices go to its tile and leave it only as a verdict, and every tile
exchanges its frame-start flags and the release with the deskew control once
a cycle. The tiles are therefore placed in two columns of three rows beside
the rx column (a 2 by 3 array), with lanes 0 and 1 in the lower row, 2 and 3
in the middle and 4 and 5 at the top, and the deskew control is guided into a
box of 122 um at the middle of the array, where the column split crosses the
middle row. Each pair of lane bands then lies beside its own row of tiles.
Three columns of two rows would put the third column 1.6 to 1.9 mm east of its
lane bands and make the outline wider than 1.2 to 1.

The SRAMs stand against the die edges wherever an edge has room, each with the
port that its logic uses most facing the core. In R0 an SRAM has port 1's read
data on its north face and port 0's write data on its south face, and a 60 um
channel between the SRAM and the edge carries the other port's wires.

* The lower row's X-list SRAMs stand on the south edge at the foot of their
  tiles (R0), lane 0's a channel east of the keep-out and lane 1's at the west
  end of its tile. Their read ports face the tiles.
* The upper row's X-list SRAMs stand under the north band (MX), with their
  read ports facing the tiles and their write ports the X-list stream pins,
  which stand in the gap between them.
* The middle row has no edge, since the rx column holds the west edge and the
  east edge is full. Lane 2's SRAM stands in the north-west corner of its tile
  beside the rx column (MX), and lane 3's at the middle of its tile's top
  (MX), so that the ways past it to the expected-signature SRAMs and to tile 1
  stay wide. Neither stands at the column split, so the split is free of SRAMs
  from the south band to the north band.
* The expected-signature SRAMs and the fail-log SRAMs are stacked against the
  east edge (R0), the expected pair at the top under the expected stream pins
  and the fail-log pair at the bottom beside the AHB-Lite pins, each pair 60 um
  apart. The result pins stand in the gap between the pairs, where the
  expected store is guided, beside the lower expected SRAM's write port.
* The shared logic (X-list ingest, fail log, result formatter, AHB-Lite slave
  and register file) fills the rest of the stack's rows and a column of about
  50 um between the stack and the tiles.

A north band of 65.28 um runs along the whole north edge. The registers that
take the X-list and expected stream inputs directly or through one gate, and
those that drive xpos_tready and esig_tready, are guided into a strip at its
top under their pins (floorplan review F5). The worst path from each expected
stream port then ends 211 um from its pin on average. Most X-list inputs also
feed the ingest's head and spare registers through more logic, and those stay
with the ingest, which is placed by its connections about 1.3 mm from the pins,
because an ingest in the band lies too far from the lanes' staging buffers.
Their paths keep +0.724 ns of setup at ss. The rest of the band carries a soft blockage, except
three rows under each strip for the buffers of the port nets, so that no cell
stands over the write ports of lanes 4 and 5 or the read port of the upper
expected-signature SRAM.

The tiles and the shared logic leave a south band of 30 um along the south
edge to the buffers of the south pins.

Each lane's two core_clk reset synchronizers stay with the logic that they
release, the read side's in the lane band and the tile's in the tile, together
with the scan multiplexer behind each. The core reset synchronizer and its
scan multiplexer are guided into lane 0's band, the guide nearest the
core_rst_n pin, so that the pin's 5 ns bound holds at placement. A guide of
their own size at the pin held the pins' buffers as well and came out over the
floorplan check's 57%, and placing them at the pin left the recovery paths
from them to the east 2.2 mm long.

The specification's outline for xrc6 is 5.8 mm2, its 55% utilization at six
lanes. The four-lane placement holds about 1.0 mm2 of standard cells, six lanes place
1.51 times the cells of four, and the eight 256 x 32 and two 512 x 32 SRAMs take
2.095 mm2, so the rows for the cells at 55%, the SRAMs, their halos and
channels and the keep-out come to about 5.8 mm2. The cell count is held to the
specification's ceiling of 256,000, twice the 128,000 cells that six lanes
placed at.

The floorplan script sizes the outline from the netlist. The cells as placed
are about 1.50 mm2 (1.338 times the netlist's cell area). Each tile holds its
lane's cells at 55% and its X-list SRAM with the halo, about 0.51 mm2. The
shared logic and the store need 0.51 mm2 of rows at 55%, of which the stack's
rows give 0.40 mm2, so the shared column is about 50 um wide. The die grows at
1.2 to 1 until each tile column holds three tiles and the gap in the stack
holds the store, which gives 2582.0 x 2151.5 um (5.555 mm2), 54.0% for the
whole core at placement, with release 1.4's netlist, 2585.2 x 2154.2 um
(5.569 mm2) with release 1.5's, 2578.8 x 2148.8 um (5.541 mm2) with
release 1.6's and 2585.2 x 2154.2 um (5.569 mm2) with release 1.7's. The
regions below are those of release 1.4's netlist.

.. list-table:: Regions of xrc6 (floorplan of release 1.4's netlist)
   :header-rows: 1
   :widths: 18 52 30

   * - Region
     - Place (um)
     - Contents
   * - rx column
     - x 0 to 245.2, y 352.7 to 2086.2, six bands of 288.9 um
     - rx front end, elastic read, clock multiplexer and the reset
       synchronizers of each lane's read side
   * - tile 0
     - x 245.2 to 1014.0, y 352.7 to 760.3, and x 352.7 to 1014.0 down to the
       south band
     - lane 0, X-list SRAM at (413.1, 65.6) R0
   * - tile 1
     - x 1014.0 to 1777.5, y 30 to 719.9
     - lane 1, X-list SRAM at (1024.0, 65.6) R0
   * - tile 2
     - x 245.2 to 1014.0, y 760.3 to 1423.3, less the deskew control's box
     - lane 2, X-list SRAM at (255.3, 1010.9) MX
   * - tile 3
     - x 1014.0 to 1777.5, y 719.9 to 1387.4, less the deskew control's box
     - lane 3, X-list SRAM at (1155.5, 976.4) MX
   * - tile 4
     - x 245.2 to 1014.0, y 1423.3 to 2086.2
     - lane 4, X-list SRAM at (255.3, 1673.3) MX
   * - tile 5
     - x 1014.0 to 1777.5, y 1387.4 to 2086.2
     - lane 5, X-list SRAM at (1024.0, 1673.3) MX
   * - deskew control
     - x 952.8 to 1075.2, y 1011.5 to 1133.9
     - the deskew control
   * - north band
     - y 2086.2 to 2151.5, with a strip of 237.3 x 21.8 um (x 760.9 to
       998.2) for the X-list port registers and one of 493.4 x 5.4 um (x
       1933.0 to 2426.4) for the expected stream's
     - stream port registers
   * - east stack
     - expected-signature SRAMs at (1838.6, 1654.3) and (1838.6, 1171.3),
       fail-log SRAMs at (2041.9, 527.9) and (2041.9, 65.6), all R0
     - shared logic in the rows between and beside them
   * - expected store
     - x 1828.6 to 2576.5, y 971.0 to 1161.3
     - the expected store, under the lower expected-signature SRAM

Clock plan
~~~~~~~~~~

core_clk enters on the south edge at the keep-out's east boundary, as in xrc,
and its placed trunk of clkinv_16 stages, 600 um apart, runs up the west side
of tile 0 and east to the middle of the tile array, about 1.7 mm of wire in
four stages on met3 and met4 at twice the width and spacing. The tree below it
reaches the corners of the 2 by 3 array over about 1.8 mm of routed wire, and
the far corners of the east stack over about 2.5 mm. At the slow corner the
clock multiplexer's output is at about 0.9 ns and the trunk's end at 1.7 ns,
and the plan gives the tree at most 2.5 ns, so that routed insertion stays at
least 0.3 ns under the specification's 4.5 ns. Skew must stay under 0.6 ns over the die, and the port registers within
0.5 ns of the mean. The routed figures are in the run record "Floorplan of the
six-lane derivative". Each rx_clk tree stays inside its lane band of 245.2 x
288.9 um, so its insertion stays well under 3.5 ns and its skew under 0.5 ns.
The hclk tree covers the south edge's AHB-Lite pins, the fail-log SRAMs' port 1
and the hclk side of the crossings, all at the south end of the east stack.

The Gray buses are those of xrc with six lanes: a write and a read pointer of
5 bits for each lane, both ends in its lane band, and the fail log's two
9-bit pointers, whose hclk side sits by the AHB-Lite slave. The limits of Gray
bus bounds hold for each.

Each lane's X-list ring is its own SRAM in its tile. The lane's staging buffer
writes it through port 0 and its sequencer reads it through port 1, both in
core_clk. The X-list ingest, placed by its connections between the port
registers in the north band and the six staging buffers, passes each beat to
the staging buffer of its lane, so that the long paths of the ring carry
registered beats with a whole core cycle.
