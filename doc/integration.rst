Vitreous-XRC integration notes
==============================

Vitreous-XRC is placed as one hard block, ``xrc``, in the tester channel chip.
It takes its lanes from the CDRs on its west edge, its X lists and expected
signatures from the pattern memory controller on its north edge, and gives its
results on its east edge. Its registers are on the chip fabric's AHB-Lite at its
south edge. The ports and their budgets are listed in the interface
description.

Clocks
------

.. list-table:: Clock sources
   :header-rows: 1
   :widths: 15 30 20 35

   * - Clock
     - Source
     - Frequency
     - Entry
   * - core_clk
     - channel PLL (0.8 Gb/s line rate divided by 8)
     - 100 MHz
     - south edge, at the east boundary of the keep-out
   * - rx_clk[i]
     - lane i's CDR
     - 50 MHz, +/-200 ppm
     - west edge, in lane i's band beside its data
   * - hclk
     - chip fabric
     - 50 MHz
     - south edge
   * - scan_clk
     - tester, scan shift only
     - 25 MHz
     - south edge

The four clocks may run with any phase and frequency relation within these
figures. Inside the block core_clk has at most 4.5 ns of insertion delay and
each rx_clk at most 3.5 ns. The lane data is timed against rx_clk at the pin, so
the CDR must launch data and clock together, valid from 0 to 8 ns after the
clock edge at the pin.

Resets
------

core_rst_n, rx_rst_n[i] and hresetn are active low and may be asserted at any
time and in any order. Each must stay low for at least 100 ns. Each domain may
be reset alone while the others run, with the outcome given in the
specification. The chip must release hresetn synchronously to hclk, as
AHB-Lite requires, within the input budget of the AHB-Lite port, because the
block's register port takes it directly.

Each CDR must hold its rx_rst_n[i] low while rx_clk[i] is not running at its
frequency. An active lane whose clock stops without a reset delivers no more
slices, and the release of every lane then waits for it.

In shift mode (test_mode 1) the reset pins reach the flops directly and must be
held high while shifting.

Keep-out and pins
-----------------

The block's south-west corner holds a keep-out of 350 x 350 um, from (0, 0) to
(350, 350) in block coordinates. It carries no cell, wire or supply strap of the
block on any layer, and the abstract has no obstruction there, so the channel
PLL is placed there and core_clk leaves it at its east boundary.

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 15 85

   * - Side
     - Ports
   * - west
     - rx_clk, rx_rst_n and lane_data in lane order, lane 0 south, north of the
       keep-out
   * - north
     - X-list and expected streams
   * - east
     - result stream
   * - south
     - core_clk, core_rst_n, scan and test pins, AHB-Lite and irq, all east of
       the keep-out

Power and routing
-----------------

The block's supply pins are its horizontal met5 straps, which follow the chip
grid's pitch and offset, and the chip grid connects to them. Inside the block
met4 carries vertical straps and met1 the cell rails, and the SRAMs' met4
rings are joined from met5. No met5 strap crosses the keep-out. The block uses
met1 to met4 for signals, so the chip routes over it only on met5.

The block holds its static drop to 2.5% of the supply on each net, measured from
its met5 pins at the typical corner. The chip grid's drop to those pins adds to
it, so the chip's own budget must leave that share to the block. The drop was
planned with 5 mW for each 256x32 SRAM and 7 mW for each 512x32 SRAM.

SRAM timing
-----------

The eight SRAM macros have typical-only timing models (1.80 V, 25 C). Sign-off
at the slow and fast corners uses them with a 10% derate, so every path into or
out of an SRAM, and the block's slack at those corners, is an estimate. Their
read data follows the falling edge of the macro clock. Their Liberty sets a
0.04 ns transition limit on address and mask pins that no standard cell meets,
and those pins are held to the SDC's transition limit instead.

Senders
-------

The block never stops its lanes or its senders. What it cannot judge it reports
as aborted, so the senders must keep the rules below for every window to pass
or fail.

Lane senders (the CDRs and the DUT channel behind them):

- Every lane sends frames of one marker and 16 data words, with the window
  numbers counting up by one modulo 256, and the same window number on every
  lane for the same 32 shifts.
- The lanes keep one frame rate. A lane whose line clock is fast inserts a
  skip word between two frames when it is one word ahead, and never more than
  one skip word between two frames. A closing marker delayed further can
  abort its window.
- The frame start of the latest lane may follow that of the earliest by at most
  12 words, skip words included.

X-list sender:

- Every window of every enabled lane needs one record, a header alone when the
  window has no X.
- Each record is sent whole, without beats of another record between its
  beats. Windows go in order, and within a window the lanes go in ascending
  order.
- The record of a window must have been accepted before the window before it
  starts, and no record may be sent more than 24 windows ahead of the window
  that the lanes are delivering.

Expected-signature sender:

- Every window of every enabled lane needs one expected word, accepted before
  the last slice of that window leaves the deskew buffer, and no more than 127
  windows ahead of it. The order between lanes and windows is free.

Both stream senders can pace themselves on the window numbers of the result
records, or on WINDOW. After a core reset the X-list rings and expected slots
are empty, and the senders go on with the windows after the one being
delivered. Windows whose records they do not send again are aborted.

Result receiver:

- res_tready may be held low for any time. The block keeps 8 records and
  counts the records that it then drops (DROPPED and STATUS[24]). Windows that
  fail are still kept in the fail log.

Interrupt
---------

irq is an active-high level on hclk, registered in the block. It stays high
while the fail log is not empty or a sticky error bit is set, for the causes
that IRQ_ENABLE enables. Reading the fail log to empty and clearing the sticky
bits lowers it.
