Vitreous-XRC interface
======================

Ports
-----

The top module is ``xrc`` with the parameter NUM_LANES (N, 4 by default, 3 to
7). The ports are listed in the order of the module header. Input budgets are
the time after the clock edge at which the outside world has the input valid,
and output budgets the time that the outside world needs before the next edge.
They count from the mean clock arrival at the registers, except for lane_data,
which counts from rx_clk at the pin. Every port is timed with a
sky130_fd_sc_hd__buf_4 driver and a 10 fF load.

.. list-table:: Ports
   :header-rows: 1
   :widths: 20 8 8 18 18 28

   * - Port
     - Width
     - Dir
     - Clock
     - Side
     - Budget (func)
   * - rx_clk
     - N
     - in
     - own clock per lane
     - west, lane i's band
     - insertion at most 3.5 ns
   * - rx_rst_n
     - N
     - in
     - asynchronous
     - west, lane i's band
     -
   * - lane_data
     - 16N
     - in
     - rx_clk[i] for bits [16i+15:16i]
     - west, lane i's band
     - valid from 0 to 8.0 ns after rx_clk[i] at the pin
   * - core_clk
     - 1
     - in
     - clock
     - south, at the keep-out's east edge
     - insertion at most 4.5 ns
   * - core_rst_n
     - 1
     - in
     - asynchronous
     - south
     -
   * - xpos_tvalid
     - 1
     - in
     - core_clk
     - north
     - 5.0 ns
   * - xpos_tready
     - 1
     - out
     - core_clk
     - north
     - 5.5 ns
   * - xpos_tdata
     - 64
     - in
     - core_clk
     - north
     - 5.0 ns
   * - xpos_tlast
     - 1
     - in
     - core_clk
     - north
     - 5.0 ns
   * - xpos_tdest
     - 3
     - in
     - core_clk
     - north
     - 5.0 ns
   * - esig_tvalid
     - 1
     - in
     - core_clk
     - north
     - 5.0 ns
   * - esig_tready
     - 1
     - out
     - core_clk
     - north
     - 5.5 ns
   * - esig_tdata
     - 32
     - in
     - core_clk
     - north
     - 5.0 ns
   * - esig_tlast
     - 1
     - in
     - core_clk
     - north
     - 5.0 ns
   * - esig_tdest
     - 3
     - in
     - core_clk
     - north
     - 5.0 ns
   * - res_tvalid
     - 1
     - out
     - core_clk
     - east
     - 5.5 ns
   * - res_tready
     - 1
     - in
     - core_clk
     - east
     - 5.0 ns
   * - res_tdata
     - 64
     - out
     - core_clk
     - east
     - 5.5 ns
   * - res_tlast
     - 1
     - out
     - core_clk
     - east
     - 5.5 ns
   * - hclk
     - 1
     - in
     - clock
     - south
     -
   * - hresetn
     - 1
     - in
     - asserted asynchronously, released synchronously to hclk
     - south
     - 8.0 ns (release)
   * - hsel
     - 1
     - in
     - hclk
     - south
     - 8.0 ns
   * - haddr
     - 12
     - in
     - hclk
     - south
     - 8.0 ns
   * - htrans
     - 2
     - in
     - hclk
     - south
     - 8.0 ns
   * - hwrite
     - 1
     - in
     - hclk
     - south
     - 8.0 ns
   * - hsize
     - 3
     - in
     - hclk
     - south
     - 8.0 ns
   * - hburst
     - 3
     - in
     - hclk
     - south
     - 8.0 ns
   * - hprot
     - 4
     - in
     - hclk
     - south
     - 8.0 ns
   * - hwdata
     - 32
     - in
     - hclk
     - south
     - 8.0 ns
   * - hready
     - 1
     - in
     - hclk
     - south
     - 8.0 ns
   * - hreadyout
     - 1
     - out
     - hclk
     - south
     - 9.0 ns
   * - hrdata
     - 32
     - out
     - hclk
     - south
     - 9.0 ns
   * - hresp
     - 1
     - out
     - hclk
     - south
     - 9.0 ns
   * - irq
     - 1
     - out
     - hclk
     - south
     - 9.0 ns
   * - scan_clk
     - 1
     - in
     - clock, shift only
     - south
     -
   * - scan_en
     - 1
     - in
     - static in func
     - south
     -
   * - test_mode
     - 1
     - in
     - static
     - south
     -
   * - scan_in
     - 16
     - in
     - scan_clk
     - south
     -
   * - scan_out
     - 16
     - out
     - scan_clk
     - south
     - held low in func

In shift mode every port has 10.0 ns each way against scan_clk. The south pins
all lie east of the keep-out. Lane i's data bit 16i is the earliest bit on the
line.

X-list stream
-------------

Each record of the X-list stream describes one window of one lane, in the
format of the specification (X-list records). xpos_tdest is the lane. A beat
carries two words, word 2j of the record in bits [31:0] of beat j and word 2j+1
in bits [63:32], so a record of 1 to 9 words takes 1 to 5 beats. A record
starts on a new beat, and the high word of an odd last beat is ignored. The
sender sets xpos_tlast on the last beat of each record and on no other. A
stream that breaks this leaves that lane's X maps undefined until the next core
reset. The order of the records and how far ahead they are sent are given in
the integration notes.

xpos_tready is low while the core is in reset and until the configuration has
arrived after it. Otherwise the ingest takes one beat per cycle, and
xpos_tready goes low only while the lane addressed by a beat is short of room
in its staging buffer or X-list ring. The beat then waits, and the beats of
every lane wait behind it. A beat whose tdest is N or above is accepted and
dropped.

Expected stream
---------------

Each beat is one expected word, in the format of the specification (expected
words), for the lane given by esig_tdest. esig_tlast has no meaning. esig_tready
is low while the core is in reset and until the configuration has arrived after
it, and 1 otherwise. A beat whose tdest is N or above is accepted and dropped.

Result stream
-------------

One record per window of the active set leaves on the result stream, also for
a window that the active set leaves unfinished, with 1 + N beats in the format
of the specification (result records) and res_tlast on the last. res_tvalid and res_tdata come from flops. A record reaches the port at
the latency given in the specification when the stream is free. Records leave
in window order. res_tready may be held low for any time.
The queue then holds 8 records, and later records are dropped and counted.

AHB-Lite port
-------------

A transfer starts when hsel is 1, htrans is NONSEQ or SEQ and hready is 1.
Accesses are words. haddr[1:0], hsize, hburst and hprot are ignored. IDLE and
BUSY get an OKAY response with no effect. Writes complete without wait states.
Reads complete without wait states, except FAIL_LOW and FAIL_HIGH, which take
one wait state whether or not the log holds a record. An ERROR response takes
two cycles (hresp 1 with hreadyout 0, then hresp 1 with hreadyout 1). The
response of a transfer is decided in its address phase.

The register port leaves reset with hresetn, and the registers behind it two
hclk cycles later. A transfer whose address phase is sampled at the first
rising edge of hclk after hresetn rises is held for 2 wait states, and one
sampled at the second edge for 1. Its response is then decided as if its
address phase came at that point, so a FAIL_LOW or FAIL_HIGH read takes one
wait state more and a core-side register may give ERROR.

Registers marked RO* are core-side registers. While the hclk side sees the core
in reset, any access to them gets the ERROR response. Addresses outside the map
read 0 and ignore writes, with OKAY. A write to a read-only register is ignored
with OKAY.

.. list-table:: Register map
   :header-rows: 1
   :widths: 9 14 9 11 37 20

   * - Address
     - Name
     - Access
     - Bits
     - Field
     - Reset
   * - 0x000
     - ID
     - RO
     - [31:16]
     - 16'h5852
     - 16'h5852
   * -
     -
     -
     - [15:8]
     - NUM_LANES
     - N (8'h04 by default)
   * -
     -
     -
     - [7:0]
     - version 8'h01
     - 8'h01
   * - 0x004
     - CONTROL
     - RW
     - [6:0]
     - lane_enable, one bit per lane. Bits N and above read 0 and ignore
       writes.
     - 1 for lanes 0 to N-1
   * -
     -
     -
     - [8]
     - fail_log_enable
     - 1
   * - 0x008
     - STATUS
     - RO*
     - [6:0]
     - lane active (in the active set)
     - 0
   * -
     -
     -
     - [14:8]
     - elastic overflow of lane i at bit 8+i, sticky
     - 0
   * -
     -
     -
     - [22:16]
     - deskew overflow of lane i at bit 16+i, sticky
     - 0
   * -
     -
     -
     - [24]
     - result record dropped, sticky
     - 0
   * -
     -
     -
     - [25]
     - fail-log overflow, sticky
     - 0
   * -
     -
     -
     - [26]
     - configuration pending, set until the core holds the newest CONTROL
       and clears
     - 1 until the first transfer after reset completes
   * -
     -
     -
     - [27]
     - core not ready, set until a status transfer has arrived after the
       last core or hclk reset
     - 1 until that transfer
   * - 0x00C
     - STATUS_CLEAR
     - WO
     - [25:8]
     - write 1 to clear the matching sticky bit of STATUS. A 1 in bit 24 also
       sets DROPPED to 0. Reads return 0.
     -
   * - 0x010
     - DROPPED
     - RO*
     - [15:0]
     - result records dropped, saturating at 16'hFFFF
     - 0
   * - 0x014
     - WINDOW
     - RO*
     - [7:0]
     - window number of the active set (the last one while no lane is active)
     - 0
   * - 0x018
     - FAIL_COUNT
     - RO
     - [8:0]
     - complete records in the fail log, 0 to 256
     - 0
   * - 0x01C
     - FAIL_LOW
     - RO*
     - [31:0]
     - low word of the oldest record, 0 when the log is empty
     - 0
   * - 0x020
     - FAIL_HIGH
     - RO*
     - [31:0]
     - high word of the oldest record, which the read removes from the log.
       0, and nothing is removed, when the log is empty or when the last
       fail-log read before it was a FAIL_LOW read of an empty log.
     - 0
   * - 0x024
     - IRQ_ENABLE
     - RW
     - [1:0]
     - [0] fail log not empty, [1] sticky error
     - 0
   * - 0x028
     - IRQ_STATUS
     - RO
     - [1:0]
     - [0] FAIL_COUNT is not 0, [1] any of STATUS[25:8] is set
     - 0

Bits not listed read 0. The record formats read through FAIL_LOW and FAIL_HIGH
are those of the specification (fail log). irq is the OR of IRQ_STATUS AND
IRQ_ENABLE, registered on hclk. STATUS follows the core within 16 hclk cycles.
CONTROL and the clears reach the core by a handshake, as the specification
describes under configuration and status.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one address or
resource. Where it says that the order is free, the testbench must accept
either order.

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - X-list beat for a lane whose staging buffer or ring is full
     - xpos_tready is low until that lane has room. Every lane's beats wait
       behind the beat.
   * - X-list ring full because the sender runs too far ahead
     - as above. A ring holds 28 records and drains as the lane's windows
       pass, whether or not the lane is active. While no lane is active, a
       window is taken to pass every 34 core cycles, never ahead of the lanes
       and never more than 24 windows behind the newest record, from power-up
       or a core reset on and for an outage of any length. The record of a
       new set's first window is reached in one jump over the records before
       it, so the set is judged from its first window.
   * - X-list record for a window that has already passed
     - discarded when the sequencer reaches it. That window was aborted for
       the lane.
   * - X-list record for a future window while the target has none
     - kept for its window when it is 1 to 31 windows after the target, and
       the target window is aborted for the lane. A record further ahead is
       discarded.
   * - two X-list records for one window of a lane
     - the first is used and the second is discarded. When a record of an
       earlier window is missing too, the sequencer's jump over records
       behind its target (specification, X-list records) can land on the
       second, which is then used and the first discarded.
   * - X-list or expected beat with tdest N or above
     - accepted and dropped
   * - X-list and expected beats in the same cycle
     - independent, the order is free
   * - expected word missing at the compare
     - aborted verdict
   * - expected word whose tag is not the window's
     - aborted verdict, and the slot is emptied
   * - two expected words for one slot before the compare
     - the later one replaces the earlier
   * - expected word written in the cycle in which the compare reads its
       slot
     - the read misses it and the verdict is aborted. The word stays in its
       slot.
   * - expected word after its window's compare, or for a lane that is not
       active
     - kept in its slot until replaced. The compare 128 windows later finds
       a wrong tag unless a newer word replaced it.
   * - result queue full
     - the new record is dropped, DROPPED rises by one, STATUS[24] is set
       and the sequence number does not advance. The fail log still takes a
       failing window.
   * - res_tready low inside a record
     - the remaining beats wait, and later records queue behind them
   * - lane not aligned, or its link down
     - verdict 2 in every record and STATUS lane active 0. Its X-list
       records are discarded as their windows pass, and its expected words
       stay in their slots.
   * - lanes aligning at different times
     - each lane joins at a frame start of the active set and is aborted
       until then
   * - lane more than 12 words behind the others
     - it pauses the release at each frame start until an active lane's
       buffer is full, and stays out (aborted) until it catches up
   * - active lane's deskew buffer full when a slice arrives without a
       release
     - STATUS[16+i] is set and the lane leaves the active set, then rejoins
       at a later frame start
   * - elastic buffer overflow
     - STATUS[8+i] is set and the lane loses alignment
   * - closing marker of a window late after a burst of skip words, or
       missing
     - the window is aborted for the lane, never failed. The specification
       gives how late the lane takes it (compare and verdict).
   * - CONTROL.lane_enable cleared for an active lane
     - the lane leaves the active set when the configuration arrives, and
       its window in progress is aborted. When set again, the lane joins at
       a later frame start.
   * - FAIL_LOW or FAIL_HIGH read while a record is being written
     - the record is not seen until it is complete. The read returns the
       oldest complete record, or 0.
   * - FAIL_LOW or FAIL_HIGH read of an empty log
     - 0 with OKAY and one wait state. Nothing is removed.
   * - FAIL_HIGH read and a new record at the same time
     - independent, the order is free. FAIL_COUNT shows both within 5 hclk
       cycles.
   * - FAIL_LOW read of an empty log, a new record, then FAIL_HIGH
     - FAIL_HIGH returns 0 and removes nothing, and the next FAIL_HIGH pops
   * - fail log full
     - the record is dropped and STATUS[25] is set
   * - FAIL_HIGH read after FAIL_LOW with a reset of either domain between
     - FAIL_HIGH returns 0, or ERROR while the core is seen in reset
   * - AHB access during a core reset
     - RO* registers give ERROR. Other registers answer with OKAY, and
       writes to CONTROL, IRQ_ENABLE and STATUS_CLEAR are kept and sent when
       the core reset ends.
   * - core reset during the wait state of a fail-log read
     - the read completes with OKAY and the data read
   * - CONTROL written while a configuration transfer is in flight
     - CONTROL reads back the new value at once. The core receives the
       newest value after the transfer in flight, and values in between may
       never reach it. STATUS[26] is 1 until the core holds the newest.
   * - STATUS_CLEAR and a new event on the same sticky bit
     - the event wins and the bit stays set
   * - STATUS read after STATUS_CLEAR
     - the bits read as set until the clear has reached the core and a
       status transfer has returned, within 32 hclk cycles
   * - AHB transfer in the first two hclk cycles after hresetn rises
     - held with the wait states given under AHB-Lite port, then completed
       as usual

Resets at the ports
-------------------

Each reset may be applied alone, in mid-traffic, for at least the time that the
specification gives.

.. list-table:: Ports during and after each reset
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - During
     - After it ends
   * - rx_rst_n[i]
     - lane_data[i] is ignored. Records show lane i aborted from the window
       in progress on. Every other port works as usual.
     - Lane i hunts, locks after three markers (at least two frames) and
       joins at a frame start of the active set.
   * - core_rst_n
     - xpos_tready, esig_tready, res_tvalid and res_tlast are 0. RO*
       registers give ERROR from at most 3 hclk cycles after core_rst_n
       falls. FAIL_COUNT and IRQ_STATUS read 0.
     - RO* registers give ERROR until 2 to 4 hclk cycles after core_rst_n
       rises, and STATUS[27] then reads 1 until the first status transfer.
       xpos_tready and esig_tready rise within 32 core cycles while hclk runs
       out of reset. Records resume once lanes have joined.
   * - hresetn
     - hreadyout is 1, hresp 0, hrdata 0 and irq 0. The streams and lanes
       work as usual.
     - A transfer in the first two hclk cycles is held with wait states.
       CONTROL and IRQ_ENABLE hold their reset values, and CONTROL is sent
       to the core. FAIL_COUNT is 0, and STATUS shows the core's sticky bits,
       which an hclk reset keeps, after the first status transfer.
