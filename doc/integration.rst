Lenoir-BOA integration notes
============================

``lenoir_boa`` is a hard block for the chip's strip between the sensor
receiver and the sort-timing block. These notes give the chip's integrator
what the block needs from the chip and what the hand-off views contain. The
ports, registers and handshakes are specified in the interface document; the
figures below come from the run of record, run 008 (flow of commit 6ee136c),
unless a row says otherwise.

Outline and pins
----------------

The outline and the pins are frozen. The die is 2,547.30 x 509.46 um
(1.298 mm2), five times as wide as it is tall, with the origin at its lower
left corner. The LEF abstract is the source of every pin's coordinates; the
table gives the sides.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
   * - North
     - ``pix_*``, lane by lane west to east, the strobes at the middle
     - Metal2
   * - South
     - ``drv_*`` west of the first SRAM, ``prof_*`` between the second and
       third, ``rec_*`` east of the fourth
     - Metal2
   * - West
     - ``clk_core`` at the middle; ``clk_reg``, ``rst_reg_n`` and ``reg_*``
       above it; ``scan_*``, ``scan_mode`` and ``rst_core_n`` below it
     - Metal3

Signal pins are 0.2 x 0.8 um (north and south) or 0.8 x 0.2 um (west),
on the routing tracks, and touch the die edge. The block uses Metal1 to
TopMetal1, and the LEF has obstructions on all six. The chip may route only
on TopMetal2 over the block. Nothing of the block is drawn on TopMetal2.

Supplies and power feed
-----------------------

``VDD`` and ``VSS`` are the block's only supplies, 1.2 V nominal. Their pins
are the TopMetal1 straps of the grid, 2.2 um wide and running the full core
height (y 3.14 to 506.73 um). There are 33 ``VDD`` straps from x = 68.2 um
and 34 ``VSS`` straps from x = 30.4 um, each net every 75.6 um. The four
SRAMs are fed from the same nets through Metal5 straps over them.

The chip's TopMetal2 grid must feed every TopMetal1 strap through TopVia2 at
two points or more, none more than 127 um from a strap end and none more than
255 um from the next. The static IR figure assumes the sparsest such feed:
each strap at a quarter and at three quarters of its length (y 129.0 and
380.8 um), 134 points in all, which stand as ``[power] sources`` in the
sign-off configuration. At the workload's power of 57.0 mW (typical
corner, 137 MHz) the worst drop is 0.154% of the supply (1.85 mV, on
``VSS``). The drop of the chip's own grid down to those points adds to it,
so the chip's share of the 3% is what this figure leaves.

Metal fill and density
----------------------

The block is not filled here. Its GDS holds the standard cells, the filler
cells and the routing, and no fill shapes on any layer, so the kit's density
rules were not run on it. The chip's fill run on the merged GDS may place fill
on Activ, GatPoly and Metal1 to TopMetal2 over the block wherever the kit's
rules allow it against the block's own shapes, and the chip's density check
covers the block's area.

The block's timing was signed off without fill. Floating fill on Metal1 to
Metal5 beside the signal wires adds coupling capacitance that the SPEF does
not hold. The smallest setup slack, 0.125 ns at the slow corner, and the
smallest hold slack, 0.015 ns at the fast corner, are all the margin left
for it, and its effect was not analysed.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Mode
   * - ``clk_core``
     - 7.30 ns (137 MHz)
     - ``func``
   * - ``clk_reg``
     - 20 ns (50 MHz), asynchronous to ``clk_core``
     - ``func``
   * - ``clk_core``, ``clk_reg``
     - 40 ns (25 MHz)
     - ``shift``

Each clock has its own tree inside the block. The chip's tree should deliver
each clock to the pin so that the chip's launching and capturing registers
line up with the block's mean register arrival, which the table gives from
the pin, at each corner. The SRAM clock pins take an early branch of
``clk_core``; their arrival is given for the chip's own hold and setup
reasoning only, since no SRAM pin is a port.

.. list-table::
   :header-rows: 1

   * - Clock pins
     - Slow: min / mean / max (ns)
     - Fast: min / mean / max (ns)
   * - ``clk_core``, 4,725 registers
     - 2.108 / 2.195 / 2.288
     - 0.908 / 0.969 / 1.007
   * - ``clk_reg``, 67 registers
     - 0.458 / 0.462 / 0.466
     - 0.194 / 0.197 / 0.201
   * - ``A_CLK`` of the four SRAMs (``clk_core``)
     - 1.252 to 1.262
     - 0.550 to 0.555

Latency is from the clock pin, midway between the early and late arrival,
with extracted parasitics. The Liberty models carry the same insertion as
minimum and maximum clock-tree arcs of ``clk_core`` and ``clk_reg``.

Port timing
-----------

Every port budget counts from the mean arrival of its clock at the block's
registers, not from the clock pin. The sign-off constraints drive every input
with ``sg13g2_buf_4`` and load every output with 20 fF; the chip's drivers
must be as strong or stronger and its loads no larger. Each switching port
meets a buffer inside the block first.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay allowed outside
     - Output delay allowed outside
   * - ``pix_*``
     - ``clk_core``
     - 2.9 ns
     -
   * - ``prof_*``, ``drv_*``
     - ``clk_core``
     -
     - 3.3 ns
   * - ``rec_ready``; ``rec_valid``, ``rec_data*``
     - ``clk_core``
     - 3.3 ns
     - 3.3 ns
   * - ``reg_*``
     - ``clk_reg``
     - 10 ns
     - 10 ns
   * - ``scan_*`` (``shift`` only)
     - ``clk_core`` or ``clk_reg``, 40 ns
     - 10 ns
     - 10 ns

The minimum input and output delays are 0 ns. The Liberty models carry the
same arcs, measured from the clock pins.

Resets and the register port
----------------------------

``rst_core_n`` and ``rst_reg_n`` are active low and asserted asynchronously;
each is released inside the block through a two-stage synchronizer in its
own domain. Each must stay low for at least 60 ns, three ``clk_reg`` periods,
with both clocks running. They may be asserted together or in any order.
``rst_core_n`` clears the pixel pipeline, the banks' state, the record
queue, the Kalman states and the register file, and holds off the register
port's acknowledge. ``rst_reg_n`` clears only the register port. The
register port is a four-phase request and acknowledge on ``clk_reg``: the
chip raises ``reg_req`` with the address, write flag and data stable, waits
for ``reg_ack``, then drops the request and waits for the acknowledge to
fall. The interface document gives the full rules, the register map and what
happens when a reset meets an access.

Scan
----

``scan_mode`` high selects test operation: it bypasses the reset
synchronizers. ``scan_en`` high shifts and opens every clock gate. Both are
held low in normal operation. Shift runs at 25 MHz on both clocks.

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan in, scan out
     - Clock
     - Flops
   * - 0 to 7
     - ``scan_in[0]`` to ``scan_in[7]``, ``scan_out[0]`` to ``scan_out[7]``
     - ``clk_core``
     - 590, 593, 590, 592, 590, 590, 590, 590
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``clk_reg``
     - 67

The 4,792 flops are every flop of the block, two register clones included.

The chains hold no SRAM. Each chain stays in one clock domain, so the chip's test controller must pulse both clocks. In
``shift`` the scan ports are timed with 10 ns outside input and output
delays, a quarter of the shift period, from the mean clock arrival.

SRAM test
---------

Release 1.0 gives the chip no access to the four SRAMs: scan does not reach
them and their BIST ports are tied off, so they are exercised only through
normal operation. Release 1.2 adds the memory test of the specification
("Memory test"), which drives each macro's BIST port from registers and reads
every word back through the register port. Release 1.1 had the same register
interface and was not signed off. Scan still does not reach the macros. With
the mode never entered, the test registers' clock gate stays closed and the
read registers' select gates hold the long read wires at zero.

The chip's test controller runs it through the register port alone:

#. Stop the sensor stream, or let it run: frames are ignored while the mode
   is on. Read the record port empty, or at least keep ``rec_ready`` high.
#. Write MEMTEST with ENABLE set, then poll MEMTEST until ACTIVE (bit 8) is
   set. This takes at least 33 ``clk_core`` cycles after the write is
   performed, and longer while a tracking pass or the queue drains.
#. For each macro, write SELECT, and for each word write MEM_DATA0 to
   MEM_DATA2 when the data change, then MEM_ACCESS with the address and the
   write flag. A read is a write of MEM_ACCESS with the flag clear, followed by
   reads of MEM_READ_LOW and, for a bank, MEM_READ_HIGH. These return zero
   unless ACTIVE was set when the read was performed, so the poll of the
   previous step must have seen ACTIVE first.
#. Write MEMTEST with ENABLE clear. The block processes the next frame that
   starts. After a core reset during the test, restart the march.

A register access takes about eight ``clk_reg`` cycles (160 ns at 50 MHz).
March C- on all four macros with a solid and a checkerboard background takes
48,640 accesses, about 7.8 ms. The testbench's ``march`` run does exactly
this and checks every read.

The memory test's constraints (eco/memtest.sdc) are part of the hand-off SDC
of both modes. They give the paths from the macros' read registers and the
registered selects to the register file's read data register two cycles,
which the ``read_word_held`` assertion holds in simulation, and set nothing on
A_BIST_EN.

What stays uncovered:

- the macros' own BIST ports carry the test, so nothing tests the functional
  address, data and enable pins of the macros from the test controller; they
  are exercised only by normal operation, as in release 1.0;
- accesses are one register access each, far below full speed, so faults that
  show only at back-to-back accesses at 137 MHz (write recovery, read after
  write on the same column) are not covered;
- the write mask is tied high, so the mask inputs are not tested;
- A_BIST_EN is a quasi-static mode select with no timing check in the
  macro's Liberty view, so it is untimed and the ECO's constraints set
  nothing on it; the mode changes only while neither port of a macro is
  enabled, which the ``change_over`` assertions of the bank and queue units
  hold in every simulation (``make assertions`` shows them fail on an RTL
  copy that breaks the rule).

Views
-----

``make views`` writes every view of release 1.0 into build/views from the
routed database of the run. The views of the memory test ECO are written
the same way, one session each, from the ECO's routed database into
build/eco/views; the table gives release 1.0's sizes.

.. list-table::
   :header-rows: 1

   * - View
     - Made by
     - Size (run 008)
   * - ``lenoir_boa.gds``
     - KLayout's def2stream from the routed DEF with the kit's cell and SRAM
       layouts, copied
     - 39.3 MB
   * - ``lenoir_boa.lef``
     - OpenROAD ``write_abstract_lef``, its obstructions then replaced by the
       whole die on each layer from Metal1 to TopMetal1 less that layer's pins
     - 51 kB
   * - ``lenoir_boa.v``
     - OpenROAD ``write_verilog``, the routed netlist with fill left out
     - 6.2 MB
   * - ``lenoir_boa_slow.spef``, ``lenoir_boa_fast.spef``
     - OpenRCX with the kit's extraction rules, capacitance scaled by 1.12
       and 0.88
     - 34.4 MB each
   * - ``lenoir_boa_func.sdc``, ``lenoir_boa_shift.sdc``
     - OpenSTA ``write_sdc`` after the mode's constraints were read on the
       routed database with the SPEF
     - 141 kB, 154 kB
   * - ``lenoir_boa_slow.lib``, ``lenoir_boa_fast.lib``
     - OpenSTA ``write_timing_model``, one corner a session, from the
       ``func`` constraints with the inputs undriven, the outputs unloaded,
       then given the die's area and the supplies as ``pg_pin``
     - 256 kB each

The corner SPEFs are made exactly as sign-off makes its own: one nominal
extraction, then the capacitance unit scaled by 1.12 at the slow corner and
0.88 at the fast corner, with resistance nominal at both. The SPEFs of run
008 equal the sign-off run's own corner SPEFs line for line, apart from the
date and the first line, which names the script that wrote them.

The SDCs stand alone: they source nothing and hold every port delay and case
value that the project's constraints set, resolved to a number against a
reference register's clock pin (``-reference_pin``), which is how the
project's constraints count from the mean register arrival. ``make views``
stops if one is missing. They serve timing of the block itself, from the
netlist and SPEF. The chip's own constraints time the block through the
Liberty models.

The models leave out the SDC's derates, drivers and loads, so that the
chip's own apply. ``make liberty-check`` times the routed database at each
corner, with the view's SPEF and ``func`` SDC, and compares every arc of the
model (setup and hold of each input against its clock, clock to output rise
and fall, and the clock insertion): 726 arcs a model, largest difference
0.8 ps against a tolerance of 3 ps. The slow model checked at the fast
corner fails on every arc. ``scan_en``, ``scan_mode``, ``scan_in*`` and
``reg_wdata[31:16]`` have no arc, because the ``func`` constraints time
nothing through them.

The models are written for a strict Liberty compiler. The cell's area is the
die's, 1,297,747.458 um2, and ``VDD`` and ``VSS`` are ``pg_pin`` groups of
type ``primary_power`` and ``primary_ground``, with a ``voltage_map`` at the
corner's supply and both named as the related power and ground pin of every
signal pin. ``write_timing_model`` gives the area of the placed instances on a
line without its semicolon and lists the supplies as plain input pins, so
``make views`` corrects both after it. Before the timing comparison,
``make liberty-check`` reads each model with a strict parser of the Liberty
syntax and fails on a simple attribute without its semicolon, an unknown
statement, unbalanced braces, a supply written as a plain pin, or an area
other than the LEF's. The models handed off with release 1.0 fail this read.

``make lef-check`` compares the LEF abstract with the GDS, taking the layer
and datatype numbers from the kit's KLayout layer properties. The macro's
size must equal the die (the GDS ``prBoundary`` shape), every LEF pin
rectangle must be covered by GDS pin shapes of its layer and hold the pin's
text label, and every shape on Metal1 to TopMetal2 of the flattened GDS must
lie under an obstruction or a pin of its own layer. On every layer that
carries obstructions or pins, these must also cover the whole die, so that
the chip can reach the block on those layers only at its pins. Release 1.1's
LEF fails that part: its obstructions ended at x = 2,530.08 um, where the
block's shapes end, and left a strip 17.22 um wide along the east edge open
on Metal1 to TopMetal1. ``make lef-check BREAK=cover`` checks a copy with one
layer's obstructions pulled back from the east edge, which must fail.

What was not checked
--------------------

- The LEF check compares the metal layers only. Vias and the layers below
  Metal1 have no counterpart in the abstract.
- The models carry no ``shift`` arcs. Shift timing at the chip stands on the
  block's own ``shift`` sign-off and the scan port budgets above.
- No commercial Liberty compiler was run on the models. The strict read
  covers the syntax, the area and the supplies, not the meaning of the other
  attributes.
- Fill: the block's timing holds no fill capacitance, and the kit's density
  rules were not run on the block.
- Current density on the supply grid was not checked.
