Lenoir-BOA specification
========================

Lenoir-BOA finds the edges of the fluid jet in every image row, tracks the
jet's width down the frame, finds the break-off row and the drops below it,
and steers the drop delay and drive amplitude of the sorter once per frame.
It is one flat block, ``lenoir_boa``, in IHP SG13G2 at 137 MHz (7.30 ns at
the slow corner), with four kit SRAMs. This note is the plan of record. The
ports and registers are tabulated in the interface note, and the review
findings in the design review table.

Sizes and names
---------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Row lanes ``LANES`` (N)
     - 4, a constant of ``lenoir_pkg`` that the testbench shares; 3 to 6 are
       supported
   * - Frame
     - 256 rows of W pixels, 32 <= W <= 256, 12-bit pixels
   * - Core clock ``clk_core``
     - 7.30 ns, at most about 8.2 ns with ``clk_reg`` at 20 ns (Core reset),
       reset ``rst_core_n``
   * - Register clock ``clk_reg``
     - 20 ns, asynchronous to and slower than ``clk_core``, reset
       ``rst_reg_n``
   * - Modes
     - ``func`` and ``shift`` (both clocks at 40 ns)
   * - Lane depth B
     - 10 register stages from the pixel pins to the profile port
   * - Profile latency
     - B + i cycles for lane i, at most 15 for N = 6

Normal operation
----------------

The sensor receiver presents N rows of one frame at a time, one pixel of each
row per cycle, all at the same column. Lane i of group g carries image row
g x N + i. A frame of 256 rows of width W therefore takes W x ceil(256/N)
cycles (16,384 cycles for N = 4 and W = 256). A lane never stalls, and
``pix_valid`` may drop between any two pixels.

Each lane filters its row, suppresses non-maxima, fits each edge to sub-pixel
precision and pairs the edges that bracket the jet center. At the row's end
the lane's profile word leaves on the profile port, lanes in order, and is
written into the filling profile bank at the row's address. When the frame's
last word has been written the two banks swap. During the next frame the
neck tracker reads the filled bank, finds the break-off row, and the drop
labeler writes one record per drop into the record queue. The frame's records
are committed in one step at the end of that pass, and the Kalman update then
presents one drive update.

Frame, row and abort rules
--------------------------

A pixel is accepted in a cycle with ``pix_valid`` high and ``pix_abort`` low,
while a frame is open or when ``pix_frame_first`` is high.

* A frame opens with an accepted pixel that carries ``pix_frame_first``. That
  pixel is column 0 of group 0.
* ``pix_row_last`` marks the last pixel of the group's rows. The next accepted
  pixel is column 0 of the next group.
* ``pix_frame_last`` marks the frame's last pixel and implies
  ``pix_row_last``. The frame closes after that pixel.
* ``pix_abort`` is read in every cycle, whether or not ``pix_valid`` is high.
  It closes an open frame at once, and the pixel of that cycle is not
  accepted. An abort in the same cycle as ``pix_frame_last`` therefore
  discards that frame, and an abort in the same cycle as
  ``pix_frame_first`` keeps the frame from opening. An abort with no frame
  open has no effect and is not counted.
* A ``pix_frame_first`` while a frame is open discards the open frame, counts
  it as aborted, and opens the new one.
* Pixels outside an open frame are ignored. After a reset, a frame that is
  already streaming is ignored until its next ``pix_frame_first``.

Rows of a discarded frame whose last pixel was accepted before the abort have
already left on the profile port and stay valid there. The discarded frame's
bank is never swapped in, so it is never tracked and gives no records and no
drive update.

The lane row number is nine bits wide. Lane i starts each frame at row i and
adds N at every row end, holding at 256 or above. A lane row above 255 is
invalid: it sends no profile word and writes no bank entry. This happens in
the last group when N does not divide 256, and for any group beyond
ceil(256/N). The number of valid rows of a frame, R, is one more than the highest row
written to its bank since that bank's last row-0 write. It is at most 256 and
is stored with the bank.

The minimum row width is 32 pixels. At that width a frame outlasts a tracking
pass at every N (1,376 cycles for N = 6 against a pass of at most 1,000).
Rows narrower than 32 pixels are processed by the same rules, but a frame
that ends while the previous pass still runs is dropped and counted. Rows
narrower than N pixels are not allowed. A new group's row end restarts the
word sequence of the one before, so such rows lose profile words, and with
frames back to back such a frame also cuts the last word sequence of the
frame before and writes its row 0 into that frame's bank before the swap.
They cannot hold an edge anyway, since an edge needs nine pixels.

Lane pipeline
-------------

Stage registers carry their stage number (``s1_`` to ``s10_``). Each stage
acts on a valid item from the stage before it and passes the item's row
markers along, so the latency from a row's last pixel to its word is fixed.
History registers inside a stage (the pixel window and the neighbour values)
move only on a valid item.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - Input registers with no logic in front: the pixel, a private copy of
       every strobe, the frame-open flag, the column count and the settings
       snapshot. A window of the last seven pixels of the row.
   * - 2
     - Gradient of column c = j - 3 when pixel j is in stage 1: three
       pre-differences and the weighted sum, a signed 17-bit value.
   * - 3
     - Magnitude, sign, leading-one position and normalization.
   * - 4
     - 32-entry table with interpolation, log2 of the magnitude; neighbour
       compares of the column before.
   * - 5
     - Suppression decision against the threshold, fit numerator and
       denominator.
   * - 6
     - Zero and clamp tests, quotient bits 2 and 3 as one radix-4 digit, and
       the multiples of the denominator that the later digits need.
   * - 7
     - Quotient bits 4 to 6 as one radix-8 digit, and the column less one.
   * - 8
     - Quotient bits 7 and 8 as one radix-4 digit, clamp and zero select, and
       the edge position in Q8.8 without a carry, as the column above q for
       +q and the column less one above 256 - q for -q.
   * - 9
     - Pairing update against the group center, the nine-bit row count and
       the start center of the frame.
   * - 10
     - Row-end selection into the profile output register (lane 0) or the
       lane's holding register.

The log2 is computed once per column and delayed, so the fit reads three
stored values rather than running three log units. A radix-2 divide step
costs about 3.3 ns at the slow corner in this library, so each divider stage
forms its digit in one step: it compares the scaled remainder with the
precomputed multiples of the denominator and takes the largest that fits,
which gives exactly the bits of restoring division.

Filter
~~~~~~

With p(x) the pixel at column x of the row, the gradient of column c is

    g(c) = -p(c-3) - 4 p(c-2) - 5 p(c-1) + 5 p(c+1) + 4 p(c+2) + p(c+3)

computed as 5 (p(c+1) - p(c-1)) + 4 (p(c+2) - p(c-2)) + (p(c+3) - p(c-3)).
Its range is +/-40,950, held as a signed 17-bit value. A gradient exists for
columns 3 to W-4. The window never mixes two rows: a gradient is formed only
once the row has given seven pixels, which the column count in stage 1
decides.

Magnitude and log2
~~~~~~~~~~~~~~~~~~

The magnitude m(c) = |g(c)| fits in 16 bits. Its log2 L(c) is an unsigned
Q4.8 value (12 bits):

* For m = 0, L = 0 (the same as for m = 1).
* Otherwise e is the position of the leading one (0 to 15) and
  f = (m << (15 - e)) mod 2^15 is the 15-bit normalized fraction.
* The table index is k = f[14:10] and the interpolation weight t = f[9:4].
* L = 256 e + T[k] + (((T[k+1] - T[k]) x t) >> 6).

T[k] = round(256 log2(1 + k/32)) for k = 0 to 32, with T[32] = 256 implied:

    0, 11, 22, 33, 44, 54, 63, 73, 82, 92, 100, 109, 118, 126, 134, 142,
    150, 157, 165, 172, 179, 186, 193, 200, 207, 213, 220, 226, 232, 238,
    244, 250, (256)

T rises strictly, so L never falls as m rises.

Non-maximum suppression
~~~~~~~~~~~~~~~~~~~~~~~

Column c holds an edge when gradients c-1, c and c+1 all exist in the row and

* m(c) > m(c-1), m(c) >= m(c+1), and
* m(c) > THRESHOLD (the frame's snapshot).

The tie rule keeps the left column of a plateau. Edges therefore lie in
columns 4 to W-5, and the last one is decided in the slot of the row's last
pixel. The edge is rising where g(c) > 0 and falling where g(c) < 0; a zero
gradient cannot pass the threshold test.

Sub-pixel fit
~~~~~~~~~~~~~

The Gaussian three-point fit uses the logs of the three magnitudes. With
L- = L(c-1), L0 = L(c) and L+ = L(c+1):

* numerator n = L+ - L- (signed), N = |n|;
* denominator D = 2 (2 L0 - L- - L+), which the suppression rule keeps at zero
  or above.

The offset magnitude q, in units of 1/256 pixel (Q1.8), is

* 0 where D = 0 (a flat-topped peak);
* 128 (half a pixel) where 2N >= D, the clamp;
* otherwise floor(256 N / D), between 0 and 127.

The divider is restoring: the remainder starts at N, and each of eight steps
doubles it and subtracts D where it can, giving quotient bits 2^-1 to 2^-8.
The first bit is the clamp test. The offset is +q where n > 0, -q where n < 0
and 0 where n = 0. The edge position is P = 256 c + offset, in Q8.8, which
always lies inside the row.

Pairing and the group center
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The jet is back-lit, so it is darker than the background: its left boundary
is a falling edge and its right boundary a rising edge. Against the group
center C (Q8.8), each lane keeps for its row:

* left: the last falling edge with P <= C (the nearest to the center from the
  left), with its magnitude;
* right: the first rising edge with P > C, with its magnitude.

All lanes of a group use the same center. Group 0 of a frame uses the start
center from the frame's snapshot. Each later group uses the midpoint
(left + right) >> 1 (a 17-bit sum, truncated) of the highest-numbered lane of
the group before that has a valid row and both edges. A group without such a
lane keeps the center it had. The update from a frame's last group is never
applied to the next frame, because the next frame's group 0 always uses its
start center; the same holds after an abort.

The midpoints and the lane choice span the whole strip, so the update is
registered at the row end and reaches the center register one cycle later.
The next group's first edge is in stage 9 at least eight cycles after the row
end, so it always sees the update. A frame's first item in stage 9 loads the
start center and drops an update still pending from the frame before. The
start-center flag (bit 47) is cleared at the row end itself, because a group
of one-pixel rows can end in the next cycle.

Profile word
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 55:48
     - row, 0 to 255
   * - 47:44
     - flags: bit 44 left found, bit 45 right found, bit 46 pair (both found),
       bit 47 the group used the start center (no update since frame start)
   * - 43:32
     - strength: min(left magnitude, right magnitude) >> 4 for a pair, else 0
   * - 31:16
     - right edge, Q8.8, 0 if not found
   * - 15:0
     - left edge, Q8.8, 0 if not found

Lane i's word leaves B + i cycles after the row's last pixel was presented.
``prof_data`` keeps its last word while ``prof_valid`` is low. A bank entry is
the word without its row (bits 47:0).

Settings snapshot
~~~~~~~~~~~~~~~~~

Each lane takes a snapshot of THRESHOLD and START_CENTER from the register
file in the cycle after a frame's first pixel is presented, when that pixel
is in stage 1 and the lane's own strobe copies show it. The threshold is
copied into stage 4 and the start center into stage 9 when the frame's first
item reaches that stage, so the previous frame's last group, still further
down the lane, is judged with its own settings.

In the same cycle the register file takes a pending snapshot of the tracking
and filter settings (BREAK_WIDTH, HYSTERESIS, TARGET_ROW, DELAY_BASE,
DELAY_PER_ROW, DELAY_GAIN, AMP_PER_ROW, AMP_GAIN, DELAY_INIT, AMP_INIT and
CONTROL.restart), enabled by a register copy of the frame-start strobe that is
taken straight from the pins. The pending snapshot is stored with the filling
bank when the frame's row 0 is written to it. With back-to-back frames this is
always after the previous frame's swap, so every frame is tracked and filtered
with the settings in force when it started. The exception is a frame of one
group whose next frame starts before its row-0 word is written, ten cycles
after its last pixel. That frame is tracked with the next frame's settings,
and a restart that it took is lost. A register write that lands in the
same cycle as a snapshot is taken by the next frame. A restart taken by a
frame that is later discarded or dropped is lost with that frame.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Use
   * - bank A, bank B
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 596.48 x 118.78
     - profile ping-pong, address = row
   * - queue low, queue high
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - record queue, 256 records

The macros' clock-to-output is about 5.3 ns at the slow corner, so every read
data bit goes straight into a register beside the macro, with no logic in
between. A read issued in cycle t is in that register in cycle t + 2. A_DLY
is tied high. The BIST inputs serve the memory test (release 1.1) and are
tied off in release 1.0. Each macro is either written or read in a cycle,
never both.

Ping-pong banks
~~~~~~~~~~~~~~~

Bank A fills first after a core reset. Every valid profile word is written
into the filling bank at its row. At most one word leaves per cycle, so a bank
takes N writes per group. When the word sequence of a frame's last group ends
and no pass is running, the filled bank becomes the tracked bank together with
its settings and R, and a pass starts. The decision falls N + 10 cycles after
the frame's last pixel, in the cycle in which the next frame's first word can
already leave, and that word is written into the bank that the swap makes
filling. A pass runs until its drive update, so the frame is dropped where the
previous frame's ``drv_valid`` comes in that cycle or later: it is counted,
the banks do not swap, and the next frame fills the same bank again. A
discarded frame never reaches the swap.

Tracking pass
~~~~~~~~~~~~~

The neck tracker reads rows 0 to R-1 of the tracked bank, one per cycle. The
width of row r is w(r) = right - left where the pair flag is set, else 0.

* Smoothing: s(r) = (w(r-1) + 2 w(r) + w(r+1)) >> 2 in an 18-bit sum, with
  w(-1) = w(0) and w(R) = w(R-1).
* Break-off row: the first row whose s(r) is below BREAK_WIDTH, counted only
  after an earlier row had s at or above BREAK_WIDTH. Without one the
  break-off row is 256 (none).
* Necks: from the first row with s >= BREAK_WIDTH up to the row before the
  break-off, a two-phase search with hysteresis H = HYSTERESIS. The first of
  these rows only sets max = s and starts the rising phase. Rising: a larger s becomes max; an s with
  s + H <= max switches to falling with min = s. Falling: a smaller s becomes
  min; an s with s >= min + H records a neck of width min and switches to
  rising with max = s. Sums are 17 bits wide. The neck count saturates at
  255 and the narrowest neck reads 0xFFFF when none was found.

The drop labeler forms one record for each maximal run of rows r with the
pair flag set, where break-off < r < R. Without a break-off row there are no
drops.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:56
     - label, 1 for the frame's first drop from the top, then 2, 3, ...
   * - 55:48
     - first row
   * - 47:40
     - last row
   * - 39:16
     - area: sum of w(r) over the drop's rows, Q16.8
   * - 15:0
     - minimum width: the smallest w(r) of the drop, Q8.8

Record queue
~~~~~~~~~~~~

The queue holds 256 records, bits 31:0 in queue low and bits 63:32 in queue
high, under three pointers: read, committed and write. The labeler writes a
frame's records as tentative entries. Records are committed in one step at the
end of the pass, in the manner of the commit and rollback of the PoC stream
buffer (the reference documents' frame buffer), so the reader never sees part
of a frame. A record that finds the queue full (256 entries committed, unread
or tentative) is not written, and at the end of the pass the whole frame is
rolled back and counted. Records leave in order on the valid/ready port; a
record is taken in a cycle with ``rec_valid`` and ``rec_ready`` both high.
``rec_data`` holds while ``rec_valid`` is high and not taken, and keeps its
last record while ``rec_valid`` is low. A committed record is presented
within 32 cycles of its commit. With the reader always ready the queue gives
three records every five cycles, and at least one every two cycles over any
100 cycles, also while the labeler writes.

Kalman update
~~~~~~~~~~~~~

Once per tracked frame, after the commit, a steady-state Kalman filter with
programmed gains updates two states, drop delay x_d and drive amplitude x_a.
Both are Q16.16 values in 32 bits, zero after reset: x_d is signed and x_a,
which is never negative, is unsigned, so that it covers the whole 16-bit
amplitude code. The model is a
random walk (F = 1), so each state moves by its gain times its innovation.
One time-shared 18x18 signed multiplier forms every product. With b the
break-off row and the frame's settings:

#. If CONTROL.restart was set in the snapshot, x_d = DELAY_INIT << 6 and
   x_a = AMP_INIT << 16, and nothing else changes.
#. Otherwise, if b = 256, both states hold.
#. Otherwise:

   * z_d = (DELAY_BASE << 6) + b x DELAY_PER_ROW, the delay that the
     break-off row stands for;
   * v_d = sat32(z_d - x_d);
     x_d = sat32(x_d + rnd(op18(v_d) x DELAY_GAIN, 10));
   * v_a = ((b - TARGET_ROW) x AMP_PER_ROW) << 8, the amplitude change that
     would move the break-off row to the target;
     x_a = usat32(x_a + rnd(op18(v_a) x AMP_GAIN, 10)).

Here op18(v) is v >>> 6 (arithmetic, Q10.10) saturated to 18 signed bits,
the gains are unsigned Q0.16, rnd(p, k) divides by 2^k and rounds to nearest
with ties away from zero, sat32 saturates to 32 signed bits and usat32 to
the unsigned range 0 to 2^32 - 1. DELAY_PER_ROW
is unsigned Q0.16 and AMP_PER_ROW signed Q8.8.

Every tracked frame then presents one drive update: ``drv_delay`` =
clamp(rnd(x_d, 6), 0, 65535) in Q6.10 drop periods and ``drv_amplitude`` =
clamp(rnd(x_a, 16), 0, 65535), with ``drv_valid`` high for one cycle. Both
keep their value between updates and are zero after reset.

The status results (FRAMES, RESULT, NECK, DRIVE and the rolled-back count)
change only between a frame's swap and its drive update, and the dropped
count within four cycles of the dropped frame's swap time. A pass ends well
inside the following frame: it reads R rows, and its drive
update comes at most 1,000 cycles after the frame's last pixel.

Memory test
-----------

Release 1.1 gives the chip's test controller access to every word of the
four macros through the register port, so that they can be tested with a
march. The mode is entered and left by register writes and adds no port.
Release 1.0 has no memory test: its addresses 0x18 to 0x1E read zero and
ignore writes, and its BIST inputs are tied off.

We use each macro's BIST port for the test. While A_BIST_EN is high the macro
takes its address, data, enables and clock from the BIST pins in place of the
functional ones, so the functional pins and the logic ahead of them stay as
in release 1.0. A_BIST_CLK comes from the macro's A_CLK net, the early SRAM
clock branch, through a clock gate that is open while ENABLE is set, so the
BIST clock runs from before ACTIVE rises until after it falls and both clocks
run when the port changes over. A_BIST_BM is tied high, so a test write sets
the whole word. A test read, like a functional read, lands in the read
register beside the macro. The BIST pins have the same setup and hold
constraints as the functional pins, about 1.0 ns of hold on data and 0.85 ns
on the address at the slow corner, which the early branch again provides; the
test registers that drive them are clocked through their own gate, which
delays them about as much as the BIST clock's gate delays the macro.

The tracker reads only bits 46, 31:16 and 15:0 of a bank entry. The read
registers of the other bits (47 and 45:32) serve the memory test alone and
take their clock through a gate that is open from the edge on which ACTIVE
rises to the edge on which it falls.

Normal use
~~~~~~~~~~

#. The controller sets MEMTEST.ENABLE. From the cycle after that write is
   performed, the pixel port treats every cycle as an abort, so an open frame
   is discarded and counted as aborted, and no frame opens.
#. MEMTEST.ACTIVE rises when the block has finished its work: ENABLE has been
   set for 32 cycles; no pass is running; and every committed record has left
   the queue macros for the record port's output buffer, with no queue read in
   flight. A frame whose last pixel is accepted in the cycle of the write swaps
   N + 12 cycles later (lane 0's row end in stage 9 and the word sequence of
   the other lanes), at most 18 cycles for N = 6, so its pass is always seen.
   ACTIVE rises in the cycle after the last of these conditions is met, two
   cycles after the drive update where a pass was the last. The controller
   polls ACTIVE.
#. For each word it selects the macro with MEMTEST.SELECT, writes the data
   into MEM_DATA0 to MEM_DATA2 and then writes MEM_ACCESS with the word address
   and the write flag. For a read it writes MEM_ACCESS with the flag clear and
   reads MEM_READ_LOW and, for a bank, MEM_READ_HIGH.
#. It clears ENABLE. ACTIVE falls, the macros return to their functional pins
   and the pixel port accepts the next frame that starts, all from the cycle
   after that write is performed.

A write of MEM_ACCESS while ACTIVE is high starts the access in the next
cycle. The word read is in the macro's read register three cycles after the
write is performed, well before the next access can be performed.
MEM_READ_LOW and MEM_READ_HIGH show the read register of the selected macro,
that is, the word of that macro's last read; a test write leaves it unchanged.
While ENABLE is set and ACTIVE is low, writes of MEM_ACCESS and MEM_DATA0 to
MEM_DATA2 are stored and start nothing. While ENABLE is clear they are not
stored, and these registers keep their values (zero after a core reset). Reads
of MEM_READ_LOW and MEM_READ_HIGH return zero while ACTIVE is low; what counts
is the value of ACTIVE in the cycle that the read is performed. SELECT may be
changed while ACTIVE is high; the next access and the read registers then
refer to the newly selected macro.

Each read register bit is ANDed with its macro's select (ACTIVE and SELECT
naming that macro, from a register) beside the macro, and the four gated
words are ORed, so only the selected word crosses the macro row towards the
register file at its west end, and the long wires stay still outside the
mode. The register file
loads its read data register as in release 1.0 when a read is performed, with
zero for the test addresses, and the test module's read data joins in the
next cycle through the register's hold term. The released load path keeps its
gates. The acknowledge rises with the load, so the test data lands one
``clk_core`` period (7.3 ns) after it and reaches ``reg_port`` within the
crossing bound of another period. ``reg_port`` reads the register on the
``clk_reg`` edge after the acknowledge has passed both stages of its
synchronizer, at least two ``clk_reg`` periods (40 ns) after it rises, so the
word is stable by then. This holds while ``clk_reg`` is slower than
``clk_core``. The selects and the gated read registers take their values on the
edge on which ACTIVE rises, and while ACTIVE is high the selected word changes
only with a test read or a write of MEMTEST, each at least one register access
(about 22 core cycles) before the next read. A read of MEM_READ_LOW or
MEM_READ_HIGH performed while ACTIVE is high therefore finds the word stable
for two cycles before it joins, and the paths from the read registers and the
selects to the register file are constrained over two cycles. The
``read_word_held`` assertion of the test module holds this in every
simulation.

The test's clock network is still while the test is idle. Two clock gates
serve it, both open in shift (``scan_en`` high):

.. list-table::
   :header-rows: 1

   * - Gate
     - Open
     - Registers behind it
   * - entry gate, on the core clock
     - while ENABLE is set, in the cycle of a register access to 0x18 to 0x1E
       and in the cycle after a read of one of them
     - ENABLE, SELECT and the read-back flag
   * - branch gate
     - while ENABLE is set
     - every other test register (MEM_ACCESS, MEM_DATA0 to MEM_DATA2, the
       drain count, ACTIVE, the macro enables, the selects and the read flag)
       and the gate of the read registers beside the macros

The registers that the write setting ENABLE must reach, and those that a
read of MEMTEST passes through, are behind the entry gate, so the test can
be entered, and MEMTEST read back, while the branch gate is closed. The
write that clears ENABLE is the last edge that the branch gate passes, and
on it ACTIVE, the macro enables and the selects take zero and the drain
count clears, so the test is left in the state from which the next write of
ENABLE starts it. The branch gate's enable is the ENABLE register itself, so
its enable path is timed like that of any other gate. In the layout the
branch gate is copied to the head of each of the test's clock branches,
right behind the tap on the region's gate feed, so that the whole branch is
still while ENABLE is clear, and to each group of at most eight registers,
as every gate of the test is. The entry gate stands at the tap nearest to
its registers, beside that region's branch gate, with a branch of its own
behind it, so that this branch too is still while the entry gate is closed.

ACTIVE switches each macro between its two ports through A_BIST_EN, which the
macro's Liberty view gives no timing check. A_BIST_EN is a quasi-static mode
select and is untimed; no delay constraint can apply at a pin without a check.
The switch is safe because both A_MEN and A_BIST_MEN are low in the cycles
before and after ACTIVE changes: no functional access can be under way when it
rises or after it falls, and a test access is started only while it is high.
The ``change_over`` assertions in the bank and queue units hold this rule in
every simulation, and ``make assertions`` shows them fail on an RTL copy in
which ACTIVE may rise while a pass reads the banks.

The ID register keeps its release 1.0 value, because the released registers
are unchanged. A controller tells release 1.1 by writing MEMTEST with only
SELECT set and reading it back: release 1.0 returns zero.

.. list-table::
   :header-rows: 1

   * - SELECT
     - Macro
     - Word bits
   * - 0
     - bank A
     - 47:0
   * - 1
     - bank B
     - 47:0
   * - 2
     - queue low (record bits 31:0)
     - 31:0
   * - 3
     - queue high (record bits 63:32)
     - 31:0

While ENABLE is set
~~~~~~~~~~~~~~~~~~~

No functional access reaches a macro once ACTIVE is high, because nothing can
start one: no frame opens, so no bank is written and no pass starts, and no
record is written or fetched. Work already under way when ENABLE is set ends
by the usual rules, so until ACTIVE rises a pass can still change the results,
counters, drive outputs and queue, as the table says.

.. list-table::
   :header-rows: 1

   * - Part
     - While ENABLE is set
     - After ENABLE is cleared
   * - Pixel port
     - every cycle is an abort; an open frame is discarded and counted as
       aborted, no frame opens and nothing is counted
     - the next frame that starts is processed
   * - Profile port
     - words of rows whose last pixel was accepted up to and including the
       cycle of the write leave as usual, then none
     - as usual
   * - Banks
     - those words are written to the filling bank; a frame they end swaps
       or is dropped as usual; the test overwrites both banks
     - the next frame fills the same filling bank, and a pass reads only rows
       that its own frame wrote
   * - Tracking pass and drive update
     - a pass under way ends with its records, commit and drive update; no
       pass starts
     - as usual
   * - Record port and queue
     - records are presented and taken as usual, so the read pointer and
       QUEUE move; a pass under way writes, commits or rolls back its records
       and they are fetched; once ACTIVE is high only the output buffer (at
       most three records) holds unread records, and only takes move a
       pointer
     - pointers continue from where they were; the next frame's records are
       written before they are read, so test data never leaves the port
   * - Settings, counters, results
     - a frame discarded on entry counts as aborted; until ACTIVE rises a pass
       under way updates FRAMES, ERRORS, RESULT, NECK and DRIVE, and a frame
       that ends in the lanes can be dropped and counted; a frame that opened
       in the cycle of the write takes the settings snapshot and a pending
       restart, which is lost with it; once ACTIVE is high nothing changes
     - unchanged

Accesses and a march
~~~~~~~~~~~~~~~~~~~~

An access through the register port takes about eight ``clk_reg`` cycles,
160 ns at 50 MHz, with a master that raises its next request on the edge after
``reg_ack`` falls. The least number of accesses for one word is:

.. list-table::
   :header-rows: 1

   * - Operation
     - Bank (48 bits)
     - Queue macro (32 bits)
   * - Write, data as for the previous word
     - 1
     - 1
   * - Write, new data
     - 4
     - 3
   * - Read
     - 3
     - 2

The testbench runs March C-, {any(w0); up(r0, w1); up(r1, w0); down(r0, w1);
down(r1, w0); any(r0)}, ten operations a word, on every word of all four
macros with two data backgrounds. The solid background writes all zeros as 0
and all ones as 1. The checkerboard writes 0x5555_5555_5555 as 0 at even
addresses and its complement at odd ones, so its data change every word. A
solid pass needs 256 x (2 x 20 + 2 x 15) = 17,920 accesses and a checkerboard
pass 256 x (2 x 35 + 2 x 25) = 30,720, 48,640 in all (the data writes at the
start of each element add a few more). At 160 ns an access, both backgrounds
take about 7.8 ms at 50 MHz, about 1.07 million ``clk_core`` cycles.

Resets during the test
~~~~~~~~~~~~~~~~~~~~~~

The core reset clears MEMTEST, MEM_ACCESS and MEM_DATA0 to MEM_DATA2, so the
mode ends at once and the macros return to their functional pins. Macro
contents are not reset. Each macro's A_BIST_MEN comes from a register of its
own, so a reset can only end an access, never start one in another macro. A
core reset that falls in the cycle of a test write can still leave one word of
the macro being written undefined, because its address and data registers
clear at the same time; every other macro keeps every word. The controller
restarts the march after a core reset. A register access meeting a
core reset lands exactly once, as for any register; a MEM_ACCESS write
performed after the reset finds ACTIVE low and starts nothing. A read of a
test register whose acknowledge is followed at once by a core reset, in the
cycle before its data join the holding register, returns zero, the value of
every test register after the reset.

The register port reset leaves the core, and so the mode, as they are. A
memory access under way when ``rst_reg_n`` falls may or may not have been
performed; if it was, the word was read or written. The access after the
reset is held until the synchronizer releases, and is then performed once.

The new registers are scan flops on ``clk_core``. They join the ends of the
eight core chains, shared so that the chains stay within one flop of each
other, and their clock comes from the existing ``clk_core`` tree, through the
entry and branch gates of the test module.

Clocks, resets and modes
------------------------

Each domain has its own reset, asserted asynchronously and released through a
``reset_sync`` in its own domain on the second clock edge. Registers that only
carry data through a pipeline have no reset; every valid, state and count
register has one.

Core reset
~~~~~~~~~~

While ``rst_core_n`` is low, the pixel port ignores its inputs, the output
valids are low, open frames, tentative and committed records, passes, the
Kalman states, the register file and its counters are cleared, and the
register port acknowledges nothing new. The first pixel accepted after release is
the one presented after the second rising edge of ``clk_core`` that follows
the release of ``rst_core_n``.

The core reset reaches the ``clk_reg`` domain only through a ``sync_2ff``, for
its assertion as well as its release, so that every ``clk_reg`` register sees
it on the same edge. While that copy is set, ``reg_port`` holds ``reg_ack``
low, withdraws its request to the core and keeps the access pending. After the
copy clears it raises the request again, two ``clk_reg`` periods after
``rst_core_n`` rises at the earliest. The core takes a request only after it
has seen the request low once since its own reset ended. That takes up to
three ``clk_core`` periods, one more for a synchronizer's resolution, and the
up to 7.3 ns that the constraints allow between the reset pin's two paths, so
four core periods and 7.3 ns must fit in two register periods. With
``clk_reg`` at 20 ns, ``clk_core`` must therefore be at most about 8.2 ns, or
a core reset that meets an access can leave it unanswered for good. An access
therefore lands exactly once: either it was acknowledged before the core reset
took effect (its write is then cleared by that reset), or it is performed and
acknowledged after the reset ends. Because the copy takes two ``clk_reg``
edges, ``reg_ack`` can still rise at the first or second ``clk_reg`` edge
after ``rst_core_n`` falls, for an access that the core completed before the
reset; from the third edge on it stays low until the reset has ended.

The minimum low time of ``rst_core_n`` is 60 ns, three ``clk_reg`` periods,
so that the ``clk_reg`` copy is caught; this also covers the two-stage core
synchronizer and the ten-stage lanes, whose valids are cleared at once.

Register port reset
~~~~~~~~~~~~~~~~~~~

``rst_reg_n`` clears ``reg_port``: ``reg_ack`` and ``reg_rdata`` go low and
the request to the core is withdrawn. The core then drops its acknowledge,
and ``reg_port`` waits for that before it takes a new request. An access in
progress when ``rst_reg_n`` asserts may or may not have been performed; it is
not acknowledged. Its minimum low time is 60 ns, three ``clk_reg`` periods.
The core domain is unaffected.

Both resets may be asserted together or in any order.

Register handshake
~~~~~~~~~~~~~~~~~~

The port uses a four-phase request and acknowledge. ``reg_port`` captures the
address, write flag and write data into holding registers without reset when
it takes a request, and the core reads them only after its synchronized
request rises. The core captures read data into a holding register before it
raises its acknowledge, and ``reg_port`` reads that register only after its
synchronized acknowledge rises. Both request and acknowledge cross through
``sync_2ff``. A write takes effect in the core in the cycle that it is
performed; configuration then applies from the next frame that starts.

Clock gates and scan
~~~~~~~~~~~~~~~~~~~~

``clock_gate`` (sg13g2_slgcp_1, its test enable on ``scan_en``) stops each
lane while it has no pixel, abort or item in flight, the tracker and labeler
outside a pass, the Kalman filter outside an update and the configuration
registers outside a write or snapshot.

In ``shift`` mode ``scan_mode`` is high, which bypasses the reset
synchronizers, ``scan_en`` opens every gate, and both clocks run at 25 MHz.
Eight chains run on ``clk_core`` and one on ``clk_reg``. No chain mixes
domains, and no chain ends on a synchronizer's first stage. The scan ports
have no port budget in the requirements; in ``shift`` they are timed with
10 ns input and output delays against the 40 ns shift clock, a quarter of the
period, which the tester provides.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - ``reg_port`` request level
     - core
     - ``sync_2ff``
   * - core acknowledge level
     - ``reg_port``
     - ``sync_2ff``
   * - address, write flag, write data
     - core
     - held, qualified by the synchronized request
   * - read data
     - ``reg_port``
     - held, qualified by the synchronized acknowledge
   * - ``rst_core_n``
     - ``clk_reg``
     - ``sync_2ff`` (both edges)
   * - ``rst_core_n``, ``rst_reg_n``
     - own domain
     - ``reset_sync``

Crossing paths are bounded by set_max_delay of one ``clk_core`` period, so
that the held data is stable for at least one synchronizer stage.

Floorplan
---------

The die is five times as wide as it is tall, and the core margins keep the
same ratio, so the core is 5:1 too. Utilization is the standard-cell area
entering the floorplan (after the scan flop swap, before any later buffer)
over the core area less the macros' area, and it starts at 53%. Signoff's
``utilisation_pct`` counts the macros too and reads higher.

The macros stand in one row on the south core edge, mirrored so that their
pin edge faces north. The south pins sit in the gaps the row leaves: drive
pins west of bank A, profile pins between bank B and queue low, record pins
east of queue high. The lanes are vertical slices of the north band in lane
order under their own pixel pins. The register port, register file and Kalman
filter sit at the west end beside the west pins. The tracker, labeler and
queue control sit in the band between the lanes and the macro row.

The flow's floorplan script derives the core from the synthesized netlist,
so the sizes below move with the RTL. For the run of record (run 008; run 003
gave the same figures):

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard-cell area, flops counted as their scan twins
     - 542,194 um2
   * - SRAM area (two 256x48, two 256x32)
     - 240,677 um2
   * - Core needed, 542,194 / 0.53 + 240,677
     - 1,263,685 um2
   * - Core, 133 rows of 3.78 um at 5:1
     - 2,513.70 x 502.74 um (1,263,738 um2, 53.0%)
   * - Margins, west and east / south and north
     - 16.80 / 3.36 um (5:1)
   * - Die
     - 2,547.30 x 509.46 um (1.298 mm2)

The core height is a whole number of rows and its width five times that. The
SRAM row uses 2,026 um of the core width; the rest is split among the three
pin gaps in proportion to their pin counts. The macros have halos of 9.6 um
at the sides and 7.56 um to the north.

Release 1.0's final layout keeps signoff's utilisation at or below 70%, which
leaves room for routing and for an ECO. The memory test is such an ECO: its
cells go into the frozen outline, among release 1.0's placed and routed cells,
so the bar cannot guard its routability any more, and the final floorplan
check reports its utilisation without judging it. The ECO's layout is held
instead to what the bar stands for: its global route of the new and changed
nets leaves no overflow (the route stage stops otherwise), its detailed route
ends with no marker and every net routed (signoff's drc and routing checks),
and the densest 50 um bin that holds a new cell is reported beside the
densest bin of release 1.0's cells.

The lane count was set at the first synthesis (run 001): a lane costs about
4,090 logic cells, and four lanes placed 33,658 cells, nearest the planned
33,000, so N = 4 and a frame takes 16,384 cycles.

Power and clock structure
-------------------------

Signals use Metal1 to Metal5. The grid uses Metal1 rails, Metal5 horizontal
straps over the macros and where the drop needs them, and TopMetal1 vertical
straps that are the block's supply pins. Nothing is drawn on TopMetal2, which
belongs to the chip, and the block has no ring. The static drop limit is 3%
of the supply on each rail. The chip's TopMetal2 grid feeds each TopMetal1
strap at two points or more, as the integration notes require, and the drop
is judged at the sparsest such feed.

``clk_core`` enters on the west edge. A trunk of buffers runs along the middle
of the strip, and leaf trees hang from its taps. The four A_CLK pins take their
own early branch, 0.6 to 1.0 ns ahead of the register leaves, because the
macros need about 1.0 ns of hold on A_DIN and 0.85 ns on A_ADDR at the slow
corner, and the early clock also widens the read path. ``clk_reg`` has a small
tree at the west end.

We budget 200 ps of ``clk_core`` skew across the die at the slow corner, from
the earliest to the latest register arrival over every ``clk_core`` register.
The clock gates are left out of the figure, and so are the SRAM clock pins,
whose branch is early on purpose. The port budgets count from the mean register
arrival (integration notes, "Port timing"), so the port registers must stay
near that mean. A pixel register that arrives late needs as much more hold on
the 0 ns minimum input delay, beyond the 50 ps hold uncertainty, and a
register that launches an output late loses as much of its setup. A spread
of at most 200 ps, under 3% of the 7.30 ns period, keeps every register within
200 ps of the mean. The ECO releases are held to the same budget over every
register, new ones included.

RTL freeze
----------

The RTL is frozen at commit 8d2cff4, the last RTL change, which the first
full pass to GDS and its sign-off run did not call into question. From here
an RTL change needs a reason from a report, a review finding or a failing
test, and the run record that shows it.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Work
     - Copies
   * - ``edge_lane``
     - stages 1 to 10 of one row lane
     - N
   * - ``group_center``
     - the group center shared by the lanes
     - 1
   * - ``profile_out``
     - the profile port register and the word sequence
     - 1
   * - ``profile_banks``
     - ping-pong control, bank settings, two ``sram_256x48``
     - 1
   * - ``neck_tracker``
     - reads the tracked bank, smoothing, necks, break-off row
     - 1
   * - ``drop_labeler``
     - drop records
     - 1
   * - ``record_queue``
     - commit and rollback pointers, two ``sram_256x32``, valid/ready output
     - 1
   * - ``kalman_update``
     - sequencer, Q16.16 arithmetic, one 18x18 multiplier
     - 1
   * - ``reg_port``
     - ``clk_reg`` side of the register handshake
     - 1
   * - ``reg_file``
     - configuration, snapshots and status in the ``clk_core`` domain
     - 1
