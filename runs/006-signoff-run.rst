006 Whole sign-off run on the committed back end
================================================

RTL of commit 8d2cff4, flow of commit ae9e5b6 (``make signoff`` stages from
floorplan to GDS, 8 threads). The routed database and GDS were copied to
build/snap2 and judged with
``signoff run signoff/lenoir_boa.toml -D layout=build/snap2 -D synthesis=build/snap2 --record -j 7``
(about 30 minutes, DRC 28 of them). ``runs/signoff.csv`` holds this run's
figures. Note that ``flow/clone.tcl`` was edited once more after this run's
cloning stage had run, and the commit holds the later text, so a rebuild from
ae9e5b6 may differ in the cloning stage; it has not been rerun.

Verdict::

    SIGNOFF FAIL lenoir_boa (not signed off): 28 passed; failed: electrical;
    not applicable: frozen, rebuilt, levels, faults, record

The one failing check, as the tool gives it::

    fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_banks.u_bank_b.u_macro/A_DOUT[24] 81.54 fF (at most 64), u_banks.u_bank_a.u_macro/A_DOUT[15] 70.56 fF (at most 64)
    fail capacitance/func/fast_1p32V_m40C: 1 pins over; worst u_banks.u_bank_b.u_macro/A_DOUT[24] 65.02 fF (at most 64)

It stands in signoff/pending. The read-data capture registers sit where the
placer put them, up to a few tens of microns from the macro's pin edge, so
the pin carries that wire. The next pass places them beside the pins.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
   * - func
     - slow_1p08V_125C
     - 0.031
     - 0.235
   * - func
     - typ_1p20V_25C
     - 1.850
     - 0.123
   * - func
     - fast_1p32V_m40C
     - 2.574
     - 0.049
   * - shift
     - slow_1p08V_125C
     - 2.837
     - 0.235
   * - shift
     - typ_1p20V_25C
     - 4.634
     - 0.126
   * - shift
     - fast_1p32V_m40C
     - 5.659
     - 0.062

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 005
     - Run 006
   * - Checks passed / failed
     - 23 / 7
     - 28 / 1
   * - Worst setup, func slow (ns)
     - -0.408
     - 0.031
   * - Worst hold, any mode and corner (ns)
     - -0.065 (shift)
     - 0.049
   * - Placed cells (no fill), cell area
     - 36,631, 620,726 um2
     - 37,352, 630,205 um2
   * - Router, DRC and LVS faults
     - 0, 0, 0
     - 0, 0, 0
   * - Clock latency, skew (slow)
     - 1.876, 0.310 ns
     - 1.922, 0.313 ns
   * - Power, static IR drop
     - 56.5 mW, 0.14%
     - 56.6 mW, 0.12% (1.46 mV)
   * - Wire length
     - 1,508,906 um
     - 1,514,262 um

Per-stage worst setup slack along the pixel-to-profile path, from the
routed database with extracted parasitics at the slow corner
(``openroad scripts/stage_slack.tcl``)::

    group      slack ns  endpoint
    s1_           2.412  g_lane[0].u_lane.s1_pixel[7]$_DFF_P_/D
    s2_           0.775  g_lane[3].u_lane.s2_gradient[15]$_DFF_P_/D
    s3_           0.990  g_lane[2].u_lane.s3_index[4]$_DFF_P_/D
    s4_           1.007  g_lane[2].u_lane.s4_log[6]$_DFF_P_/D
    s5_           1.871  g_lane[2].u_lane.s5_numerator[11]$_DFF_P_/D
    s6_           1.046  g_lane[1].u_lane.s6_remainder[3]$_DFF_P_/D
    s7_           0.773  g_lane[0].u_lane.s7_remainder[9]$_DFF_P_/D
    s8_           0.894  g_lane[3].u_lane.s8_position[3]$_DFF_P_/D
    s9_           0.556  g_lane[1].u_lane.s9_left[0]$_SDFFE_PP0P_/D
    s10_          0.559  u_profile.prof_data[34]$_DFFE_PP_/D

Clock structure and the SRAM pins (from the route stage's own report, copied
into ``006-macro-pin-timing.txt``)::

    clk_core slow  4727 registers  insertion min 1.733  mean 1.922  max 2.046 ns  spread 0.313 ns
    u_banks.u_bank_a.u_macro             slow 1.009 lead 0.913   fast 0.460 lead 0.394
    u_records.u_queue_low.u_macro        slow 0.990 lead 0.933   fast 0.449 lead 0.406
    SRAM input pins after route: 204 timed pins
      hold misses: 0 at slow, 0 at fast; setup misses at slow: 0

The clock-tree stage inserted 41 hold buffers and global routing 3, none on
an SRAM input; the early branch leaves every A_DIN and A_ADDR pin at least
0.296 ns of hold at slow and 0.130 ns at fast. The cloning stage cloned four
registers (``006-clones.txt``): the record queue's head pointer bits went
from -0.132 and -0.126 ns to 1.017 and 0.685 ns.

The project's own checks on this layout:

- ``scan_shift.py`` on the final netlist: all nine chains return the
  pattern, 4,794 flops (591, 593, 591, 592, 590, 590, 590, 590 and 67). The
  first try failed on its own chain trace, which did not follow a chain
  through the output port buffer; the trace was mended and the run repeated.
- ``xprop.py`` on the RTL: no control output unknown after reset.
- ``check_floorplan.tcl`` on the final layout: insertion 1.687 to 1.992 ns,
  skew 305 ps against the plan's 200 ps budget, which fails and stands in
  signoff/pending; every other item passes.

Not checked: DRC density and the kit's extra rules (the default run leaves
them out above 10,000 cells), shift-mode scan capture, and the hand-off
Liberty views against the layout.

.. image:: img/routed-006.png
