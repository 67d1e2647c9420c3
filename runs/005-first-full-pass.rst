005 First full pass to GDS and the first whole sign-off run
===========================================================

RTL of commit 8d17c6e (unchanged since 8d2cff4). The back-end stages (clone,
clock tree, routing, fill, GDS) ran from build/flow/place.odb as they stood
before they were committed; the database and GDS were copied to build/snap1
and judged whole with
``signoff run signoff/lenoir_boa.toml -D layout=build/snap1 -D synthesis=build/snap1 -j 6``
(about 27 minutes, most of it DRC).

Verdict::

    SIGNOFF FAIL lenoir_boa (not signed off): 23 passed; failed: equiv, rtl,
    structure, crossings, slack, electrical, record

Passed: lock, design, bench, coverage, mutants, gatesim, size, placement,
macros, grid, routing, antenna, parasitics, corners, clocks, sdc,
constrained, exceptions, power, ir, drc, lvs, goals.

Timing (worst slack, ns, extracted parasitics, 5% derates):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow_1p08V_125C
     - -0.408 (``u_records.head[1]`` to ``rec_data[16]``)
     - 0.120
   * - func
     - typ_1p20V_25C
     - 1.428
     - 0.048
   * - func
     - fast_1p32V_m40C
     - 2.310
     - 0.003
   * - shift
     - slow_1p08V_125C
     - 2.768
     - -0.064 (``scan_in[1]`` to ``u_banks.frames_dropped[13]/SCD``)
   * - shift
     - typ_1p20V_25C
     - 4.629
     - -0.055
   * - shift
     - fast_1p32V_m40C
     - 5.663
     - -0.065

The tool's own lines on the misses::

    fail setup/func/slow_1p08V_125C: -0.29037 ns (at least 0), u_banks.pass_busy$_DFFE_PN0P_/Q to u_banks.frames_tracked[15]$_DFFE_PN0P_/D; 4 of 9809 endpoints miss, by 0.4462 ns in all
    fail output_setup/func/slow_1p08V_125C: -0.40757 ns (at least 0), u_records.head[1]$_DFFE_PN0P_/Q to rec_data[16]; 2 of 188 endpoints miss, by 0.7689 ns in all
    fail hold/shift/fast_1p32V_m40C: -0.06486 ns (at least 0), scan_in[1] to u_banks.frames_dropped[13]$_DFFE_PN0P_/SCD; 8 of 9744 endpoints miss, by 0.3155 ns in all
    fail slew/func/slow_1p08V_125C: 18 pins over; worst u_tracking_gate.u_cell_region6/SCE 3.133 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 11 pins over; worst u_tracker.width_row[7]$_DFFE_PP_/Q 376.4 fF (at most 300)
    fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_0_clk_reg/X 16 (at most 8)
    fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input": reg_wdata[16], ...
    fail unlisted/func: 64 crossings with no [[crossing]] entry
    fail registers: 4758 of 4790 registers' next states differ from the synthesised netlist

Other figures of the run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells (no fill)
     - 36,631
   * - Cell area
     - 620,726 um2
   * - Utilization, signoff's (cells and macros over the core)
     - 68.2%
   * - Die
     - 1,297,747 um2, aspect ratio 5.00
   * - Global-route overflow
     - 0
   * - Router markers, DRC markers, LVS faults
     - 0, 0, 0
   * - Clock latency (mean register arrival, slow), skew
     - 1.876 ns, 0.310 ns
   * - Clock slew at register clock pins (typical)
     - 61 ps
   * - Power at 7.30 ns on the workload
     - 56.5 mW (clock 25.8 mW)
   * - Static IR drop
     - 1.67 mV, 0.14% of 1.2 V
   * - Wire length
     - 1,508,906 um (Metal2 430,703; Metal3 588,289; Metal4 166,041; Metal5 323,872)

From the clock-tree stage's own report (macro input pins and the early SRAM
branch)::

    clk_core slow  4727 registers  insertion min 1.911  mean 2.081  max 2.176 ns  spread 0.265 ns
    u_banks.u_bank_a.u_macro             slow 1.168 lead 0.914   fast 0.691 lead 0.412
    u_records.u_queue_low.u_macro        slow 1.172 lead 0.909   fast 0.697 lead 0.406
    SRAM input pins after cts: 204 timed pins
      hold misses: 0 at slow, 0 at fast; setup misses at slow: 0
      hold buffers inserted by the stage: 56, of which 0 drive an SRAM input

Diagnosis and fixes:

- equiv and rtl compared the scan-stitched netlist with netlists that have no
  scan, because the configuration lacked its ``[[inserted]]`` entry; the
  scan swap and stitching are now declared (``scan_en`` held at 0).
- structure and crossings failed on configuration only: the unread upper
  write-data bits now have an ``[[allow]]`` with its reason, and the six
  crossing schemes (request and acknowledge synchronizers, three reset
  synchronizers, two qualified data crossings) are listed.
- The record port's ``rec_data`` is an AND-OR of the output slots selected by
  the one-hot head pointer, which leaves 3.3 ns for the output after a
  logic level and the wire to the record pins.
- Shift-mode hold on scan inputs and the slew, capacitance and fanout misses
  were not repaired, because the stages repaired the functional mode only.
- record needs ``runs/signoff.csv`` from a run with ``--record``.

Not judged: the die outline against a frozen one, DRC density, the kit's
extra DRC rules. The IR drop assumes every TopMetal1 supply pin is fed, as
the chip's TopMetal2 grid would above it.
