Lenoir-BOA interface
====================

The block has five interfaces: the pixel input, three output streams
(profile, record and drive), the register port on its own clock, and the scan
port. N is ``lenoir_pkg::LANES``. All pixel, profile, record and drive ports
are sampled or launched on the rising edge of ``clk_core``; the register port
is on ``clk_reg``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - west
     - core clock, 7.30 ns, at most about 8.2 ns with ``clk_reg`` at 20 ns
   * - ``rst_core_n``
     - in
     - 1
     - west
     - core reset, asynchronous, low for at least 60 ns
   * - ``clk_reg``
     - in
     - 1
     - west
     - register port clock, 20 ns, asynchronous to and slower than
       ``clk_core``
   * - ``rst_reg_n``
     - in
     - 1
     - west
     - register port reset, asynchronous, low for at least 60 ns
   * - ``pix_valid``
     - in
     - 1
     - north
     - a pixel of every lane is presented
   * - ``pix_data``
     - in
     - 12N
     - north
     - lane i's pixel in bits 12i+11 to 12i, unsigned
   * - ``pix_row_last``
     - in
     - 1
     - north
     - last pixel of the group's rows
   * - ``pix_frame_first``
     - in
     - 1
     - north
     - first pixel of a frame (column 0 of group 0)
   * - ``pix_frame_last``
     - in
     - 1
     - north
     - last pixel of the frame, implies ``pix_row_last``
   * - ``pix_abort``
     - in
     - 1
     - north
     - discard the open frame, read in every cycle
   * - ``prof_valid``
     - out
     - 1
     - south
     - a profile word is presented, one cycle per word
   * - ``prof_data``
     - out
     - 56
     - south
     - profile word, holds while ``prof_valid`` is low
   * - ``rec_valid``
     - out
     - 1
     - south
     - a committed record is presented
   * - ``rec_data``
     - out
     - 64
     - south
     - drop record
   * - ``rec_ready``
     - in
     - 1
     - south
     - the reader takes the record in this cycle
   * - ``drv_valid``
     - out
     - 1
     - south
     - one-cycle drive update strobe
   * - ``drv_delay``
     - out
     - 16
     - south
     - drop delay, Q6.10 drop periods
   * - ``drv_amplitude``
     - out
     - 16
     - south
     - drive amplitude code
   * - ``reg_req``
     - in
     - 1
     - west
     - register request, four-phase
   * - ``reg_we``
     - in
     - 1
     - west
     - write when high, read when low
   * - ``reg_addr``
     - in
     - 8
     - west
     - register address
   * - ``reg_wdata``
     - in
     - 32
     - west
     - write data
   * - ``reg_ack``
     - out
     - 1
     - west
     - acknowledge, four-phase
   * - ``reg_rdata``
     - out
     - 32
     - west
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable, opens the clock gates
   * - ``scan_mode``
     - in
     - 1
     - west
     - test mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 9
     - west
     - chain inputs: 0 to 7 on ``clk_core``, 8 on ``clk_reg``
   * - ``scan_out``
     - out
     - 9
     - west
     - chain outputs, low in the RTL until the chains are stitched

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``pix_*``
     - ``clk_core``
     - 2.9 ns
     -
   * - ``prof_*``, ``drv_*``
     - ``clk_core``
     -
     - 3.3 ns
   * - ``rec_*``
     - ``clk_core``
     - 3.3 ns
     - 3.3 ns
   * - ``reg_*``
     - ``clk_reg``
     - 10 ns
     - 10 ns
   * - ``scan_*`` (``shift`` only)
     - either, 40 ns
     - 10 ns
     - 10 ns

Pixel port
----------

The sensor receiver drives every pixel port on ``clk_core``. The frame, row
and abort rules are those of the specification. A frame is presented as
ceil(256/N) groups of W pixels, with W from 32 to 256 and the same for every
row of the frame. A frame of fewer groups is tracked from the R rows that it
wrote, and any group beyond ceil(256/N) carries invalid rows.
``pix_row_last``, ``pix_frame_first`` and ``pix_frame_last`` are read only
with ``pix_valid``; ``pix_abort`` is read in every cycle.

Profile port
------------

One 56-bit word leaves for every valid row, lane i's word exactly 10 + i
cycles after the cycle in which its group's last pixel was presented. The port
has no ready. Word fields are those of the specification.

Record port
-----------

A valid/ready stream of committed drop records, oldest first. A record is
taken in a cycle in which ``rec_valid`` and ``rec_ready`` are both high.
``rec_valid`` never falls and ``rec_data`` never changes until the record is
taken. A frame's records become visible together, after all of them have been
written.

Drive port
----------

``drv_valid`` is high for one cycle per tracked frame, at most 1,000 cycles
after the frame's last pixel. ``drv_delay`` and ``drv_amplitude`` change only
in that cycle.

Register port
-------------

An access is a four-phase handshake on ``clk_reg``:

#. The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
   ``reg_wdata`` stable.
#. The block raises ``reg_ack``; after a read ``reg_rdata`` holds the data
   while ``reg_ack`` is high.
#. The master lowers ``reg_req``; the address and data may then change.
#. The block lowers ``reg_ack``, and the master may raise the next request.

An access takes about eight ``clk_reg`` cycles. Without a reset in between,
a write is performed in the core within 24 ``clk_core`` cycles of ``reg_req``
rising, and a read samples its register in that window. ``reg_rdata`` is zero after
``rst_reg_n``, changes only when a read is acknowledged and keeps its value
through writes. A master must hold ``reg_req`` low while ``rst_reg_n`` is low.

Registers
~~~~~~~~~

Addresses count 32-bit registers. Unlisted addresses read zero and ignore
writes. Release 1.0 has no memory test, so 0x18 to 0x1E are unlisted there. Bits that a register does not list read zero and ignore writes. All
registers are cleared to their reset values by the core reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Meaning
   * - 0x00
     - ID
     - RO
     - 31:0
     - 0x4C42_NN01
     - block code 0x4C42, N in bits 15:8, version 1
   * - 0x01
     - CONTROL
     - RW
     - 0
     - 0
     - restart: the next frame that starts loads the Kalman states from
       DELAY_INIT and AMP_INIT; cleared when that frame's snapshot takes it
   * - 0x02
     - THRESHOLD
     - RW
     - 15:0
     - 0x0200
     - edge magnitude threshold
   * - 0x03
     - START_CENTER
     - RW
     - 15:0
     - 0x8000
     - jet center for a frame's first group, Q8.8 column
   * - 0x04
     - BREAK_WIDTH
     - RW
     - 15:0
     - 0x0400
     - smoothed width below which the jet has broken off, Q8.8
   * - 0x05
     - HYSTERESIS
     - RW
     - 15:0
     - 0x0100
     - neck hysteresis, Q8.8
   * - 0x06
     - TARGET_ROW
     - RW
     - 7:0
     - 0x80
     - break-off row that the amplitude update steers to
   * - 0x07
     - DELAY_BASE
     - RW
     - 15:0
     - 0
     - delay at break-off row 0, unsigned Q6.10 drop periods
   * - 0x08
     - DELAY_PER_ROW
     - RW
     - 15:0
     - 0
     - delay per row, unsigned Q0.16 drop periods
   * - 0x09
     - DELAY_GAIN
     - RW
     - 15:0
     - 0x2000
     - Kalman gain of the delay, unsigned Q0.16
   * - 0x0A
     - AMP_PER_ROW
     - RW
     - 15:0
     - 0
     - amplitude change per row of break-off error, signed Q8.8 codes
   * - 0x0B
     - AMP_GAIN
     - RW
     - 15:0
     - 0x2000
     - Kalman gain of the amplitude, unsigned Q0.16
   * - 0x0C
     - DELAY_INIT
     - RW
     - 15:0
     - 0
     - delay state loaded by a restart, unsigned Q6.10
   * - 0x0D
     - AMP_INIT
     - RW
     - 15:0
     - 0
     - amplitude state loaded by a restart, code
   * - 0x10
     - FRAMES
     - RO
     - 31:0
     - 0
     - bits 15:0 tracked frames, bits 31:16 frames dropped because a pass
       was still running; both wrap
   * - 0x11
     - ERRORS
     - RO
     - 31:0
     - 0
     - bits 15:0 aborted frames, bits 31:16 frames rolled back from the
       queue; both wrap. An aborted frame is counted three cycles after the
       cycle in which it is discarded (that of the abort or of the
       ``pix_frame_first``, or the first cycle that ENABLE closes the port)
   * - 0x12
     - RESULT
     - RO
     - 31:0
     - 0x0000_0100
     - last pass: bits 8:0 break-off row (256 for none), bits 23:16 drop
       records formed, bits 31:24 neck count
   * - 0x13
     - NECK
     - RO
     - 15:0
     - 0xFFFF
     - last pass: narrowest neck, Q8.8 (0xFFFF for none)
   * - 0x14
     - DRIVE
     - RO
     - 31:0
     - 0
     - bits 15:0 ``drv_delay``, bits 31:16 ``drv_amplitude``
   * - 0x15
     - QUEUE
     - RO
     - 8:0
     - 0
     - committed records not yet read
   * - 0x18
     - MEMTEST
     - RW
     - 2:0, 8
     - 0
     - memory test (release 1.1): bit 0 ENABLE closes the pixel port and
       enters the mode; bits 2:1 SELECT the macro (0 bank A, 1 bank B, 2 queue
       low, 3 queue high); bit 8 ACTIVE, read only, the macros are on their
       test ports
   * - 0x19
     - MEM_ACCESS
     - RW
     - 8:0
     - 0
     - bits 7:0 word address, bit 8 write; a write of this register while
       ACTIVE is high reads or writes that word of the selected macro;
       MEM_ACCESS and MEM_DATA0 to MEM_DATA2 take writes only while ENABLE is
       set (release 1.4)
   * - 0x1A
     - MEM_DATA0
     - RW
     - 15:0
     - 0
     - test write data, word bits 15:0
   * - 0x1B
     - MEM_DATA1
     - RW
     - 15:0
     - 0
     - test write data, word bits 31:16
   * - 0x1C
     - MEM_DATA2
     - RW
     - 15:0
     - 0
     - test write data, word bits 47:32 (banks only)
   * - 0x1D
     - MEM_READ_LOW
     - RO
     - 31:0
     - 0
     - bits 31:0 of the selected macro's last read word; zero while ACTIVE is
       low
   * - 0x1E
     - MEM_READ_HIGH
     - RO
     - 15:0
     - 0
     - bits 47:32 of the selected bank's last read word; zero for a queue
       macro and while ACTIVE is low

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Register write and a frame's snapshot in the same core cycle
     - The snapshot takes the old value; the write applies from the next
       frame. As seen from the port, a write acknowledged before a frame's
       first pixel is presented applies to that frame, a write requested
       after it does not, and in between the order is free.
   * - CONTROL write and the snapshot that clears restart
     - The snapshot takes the old bit and clears it; a restart written in
       that cycle is kept for the next frame.
   * - Status read and a counter update in the same cycle
     - The read returns the value before the update.
   * - Record taken and a commit in the same cycle
     - Both happen; the committed records follow the one taken.
   * - Record taken and a rollback in the same cycle
     - Both happen; a rollback removes only tentative records.
   * - Tentative write and a queue read on one macro in the same cycle
     - The write goes first; the read waits a cycle.
   * - Abort and a bank swap
     - An abort of the filling frame never stops a swap already due for the
       frame before it; the aborted frame itself never swaps.
   * - Frame end while a pass runs
     - The frame is dropped and counted in FRAMES.
   * - Core reset and a register access
     - The access lands exactly once: acknowledged before the reset took
       effect (a write is then cleared by the reset), or performed and
       acknowledged after the reset ends. ``reg_ack`` can rise at the first
       or second ``clk_reg`` edge after ``rst_core_n`` falls (an access
       completed before the reset), and stays low from the third edge until
       the reset has ended. A read of a test register (0x18 to 0x1E)
       acknowledged at the first or second of those edges can return zero.
   * - Register port reset and a register access
     - The access is not acknowledged and may or may not have been
       performed.
   * - Core reset and a register port reset together
     - Each acts as alone; the master restarts the access.
   * - MEMTEST.ENABLE set while a frame is open
     - The frame is discarded and counted as aborted, as for ``pix_abort``;
       its rows already on the profile port stay valid. As seen from the
       port, a frame whose last pixel was presented before ``reg_req`` rose
       is kept, one still open when ``reg_ack`` rises is discarded, and in
       between either can happen. A frame whose first pixel is presented
       after ``reg_ack`` rises never opens.
   * - MEMTEST.ENABLE set while a pass runs
     - The pass ends as usual, with its records, commit and drive update.
       ACTIVE rises after it and after its records have left the queue
       macros.
   * - MEMTEST.ENABLE set while the last rows of a frame are in the lanes
     - The rows leave and are written, and the frame swaps or is dropped as
       usual; its pass, if any, runs before ACTIVE rises.
   * - Frame start while ENABLE is set
     - Ignored and not counted, with or without ACTIVE.
   * - Record taken in the cycle that ENABLE is set, or while it is set
     - Taken as usual. ACTIVE waits until no committed record is left in the
       queue macros, so a reader that never takes a record keeps ACTIVE low
       while more than three are committed.
   * - MEM_ACCESS written while ACTIVE is low
     - With ENABLE set, the address and flag are stored and no macro is
       accessed. With ENABLE clear, the write is not stored (as for MEM_DATA0
       to MEM_DATA2).
   * - MEMTEST written with SELECT changed while ACTIVE is high
     - ACTIVE stays high. The next access and MEM_READ_LOW and MEM_READ_HIGH
       refer to the new macro.
   * - MEMTEST.ENABLE cleared
     - ACTIVE falls and the macros return to their functional pins from the
       cycle after the write is performed; a frame whose first pixel is
       presented from then on is processed.
   * - Core reset during a memory access
     - The register access lands exactly once, as for any register, and the
       mode ends at once. A reset that falls in the cycle of a test write can
       leave one word of that macro undefined; no other macro is written.
   * - Register port reset during a memory access
     - The core is unaffected and the mode stays as it is. The access may or
       may not have been performed; if it was, its word was read or written.
   * - Memory access in the first ``clk_reg`` cycle after ``rst_core_n``
       rises
     - Held until the core takes requests again, then performed once. MEMTEST
       is clear after the reset, so a MEM_ACCESS write starts nothing and
       MEM_READ_LOW reads zero.
   * - Memory access in the first ``clk_reg`` cycle after ``rst_reg_n``
       rises
     - Held until the synchronizer releases, then performed once, in the mode
       as it stands.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - Unaffected
   * - ``rst_core_n``
     - 60 ns
     - lanes, profile port, banks' control, pass, queue and its records,
       Kalman states, register file with the memory test registers, counters;
       ``reg_ack`` held low from the third ``clk_reg`` edge
     - ``reg_port`` holding registers, SRAM contents
   * - ``rst_reg_n``
     - 60 ns
     - ``reg_port``: ``reg_ack``, ``reg_rdata``, request
     - everything on ``clk_core``

No port accepts a transfer while the logic behind it is in reset. The first
pixel accepted after ``rst_core_n`` rises is the one presented after the
second rising edge of ``clk_core`` that follows the release, and an access requested in the first
``clk_reg`` cycle after ``rst_reg_n`` rises is held until the synchronizer
releases and then performed once.
