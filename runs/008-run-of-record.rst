008 Run of record
=================

RTL of commit 8d2cff4, flow of commit 6ee136c. A clean clone of 6ee136c with
an empty build/ ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record``: the
layout from synthesis to GDS in 18 minutes (the routing stage 13 of them),
the whole ``signoff`` run in 26 minutes (DRC 26 of them, beside the other
checks), then the own checks; 46 minutes in all.
The run wrote its figures to runs/signoff.csv, which commit 3fe1e0a holds.
The views, the Liberty check and the routed timing reports were added by
3fe1e0a; they were run on this run's database with the scripts of that
commit. Changes to the back end since run 007: the cloning stage undoes
every clone that does not improve its register's worst path, and the static
IR run takes the sparsest feed that the integration notes allow.

Verdict::

    SIGNOFF PASS lenoir_boa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    make signoff: the sign-off run and every own check passed

``record`` is not applicable in a run that records. signoff/pending was
empty.

Timing
------

Worst slack of each mode and corner, extracted parasitics, 5% OCV (from the
run's report.json):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
   * - func
     - slow_1p08V_125C
     - 0.125
     - 0.184
   * - func
     - typ_1p20V_25C
     - 1.685
     - 0.074
   * - func
     - fast_1p32V_m40C
     - 2.482
     - 0.015
   * - shift
     - slow_1p08V_125C
     - 2.793
     - 0.276
   * - shift
     - typ_1p20V_25C
     - 4.612
     - 0.148
   * - shift
     - fast_1p32V_m40C
     - 5.650
     - 0.067

The five worst paths of each mode, with distinct endpoints, from
``make reports`` (scripts/worst_paths.tcl, one corner a session, the same
parasitics and SDC as sign-off; its worst figures equal sign-off's to 0.1 ps)::

    func mode, setup at the slow corner
      output setup    0.125  u_records.head[0]/Q               rec_data[18]                   record queue -> record port
      output setup    0.307  u_records.head[0]/Q               rec_data[16]                   record queue -> record port
      output setup    0.351  u_records.head[0]/Q               rec_data[30]                   record queue -> record port
      output setup    0.402  u_records.head[0]/Q               rec_data[21]                   record queue -> record port
      setup           0.408  u_labeler.record_valid/Q          u_records.rolled_back[15]/D    drop labeler -> record queue
      recovery        2.341  u_core_reset.stage2_q/Q           g_lane[0].u_lane.s9_row_count[7]/RESET_B

    func mode, hold at the fast corner
      hold            0.015  pix_data[31]                      g_lane[2].u_lane.s1_pixel[7]/D     pixel port -> lane 2 stage 1
      hold            0.036  pix_data[35]                      g_lane[2].u_lane.s1_pixel[11]/D    pixel port -> lane 2 stage 1
      hold            0.042  pix_data[33]                      g_lane[2].u_lane.s1_pixel[9]/D     pixel port -> lane 2 stage 1
      hold            0.056  pix_data[6]                       g_lane[0].u_lane.s1_pixel[6]/D     pixel port -> lane 0 stage 1
      hold            0.067  u_tracker.next_row[3]/Q           u_tracker.width_row[6]/SCD         scan chain
      removal         0.366  u_reg_reset.stage2_q/Q            u_reg_port.u_ack_sync.sync_out/RESET_B

    shift mode, setup at the slow corner
      setup           4.048  rst_core_n                        wire7564/X                         reset input -> unclassified
      setup           4.101  rst_core_n                        wire7538/X                         reset input -> unclassified
      setup           5.457  u_reg_port.hold_wdata[9]/Q        u_reg_file.access_data[9]/D        register port
      setup           5.678  u_reg_port.hold_wdata[10]/Q       u_reg_file.access_data[10]/D       register port
      setup           5.696  u_reg_port.hold_addr[2]/Q         u_reg_file.access_address[2]/D     register port
      recovery        2.793  rst_core_n                        g_lane[0].u_lane.s9_row_count[7]/RESET_B

    shift mode, hold at the fast corner
      hold            0.067  u_tracker.next_row[3]/Q           u_tracker.width_row[6]/SCD         scan chain
      hold            0.075  g_lane[0].u_lane.s9_start_center[15]/Q  g_lane[0].u_lane.s6_column[4]/SCD  scan chain
      hold            0.081  g_lane[0].u_lane.s5_column[4]/Q   g_lane[0].u_lane.s6_column[4]/D    lane 0 stage 5 -> lane 0 stage 6
      hold            0.081  scan_in[8]                        u_reg_port.reg_ack/SCD             scan chain
      hold            0.085  g_lane[1].u_lane.s5_strength[9]/Q g_lane[1].u_lane.s6_strength[9]/D  lane 1 stage 5 -> lane 1 stage 6

(Yosys's ``$_DFF...`` suffixes are cut from the register names here.)

What limits them:

- Setup is limited by the record port. Its data leave through a word select
  from the queue's head pointer bit 0, a three-level buffer tree and a NAND
  mux, to the pins east of the last SRAM. A ``sg13g2_nand3_1`` in that mux
  drives 86 fF of wire and takes 1.0 ns of the 3.8 ns that the 3.3 ns output
  budget leaves. The lanes' worst stage is 0.62 ns (s9_).
- Functional hold is limited by the pixel port. The pixel inputs reach the
  first-stage registers of lane 2 through the port buffer and a short wire,
  and lane 2's leaf trees arrive after the mean arrival that the input
  budget counts from; 15 ps remain after the 50 ps uncertainty.
- In shift mode the two worst setup ends are maximum delays of one core
  period from ``rst_core_n`` to the repair buffers ahead of the reset bypass
  muxes (a buffer output, so the report names no unit). Shift hold is set by
  the chain links between neighbouring flops, 67 ps and more.

Per-stage table
---------------

Functional mode, routed, extracted (``make reports``, stage_slack.txt). Setup
at the slow corner, hold at the fast corner; a stage row holds the paths that
end in that stage's registers and start at a register.

.. list-table::
   :header-rows: 1

   * - Path
     - Setup (ns)
     - Lane, endpoint
     - Hold (ns)
     - Lane, endpoint
   * - ``pix_*`` to ``s1_``
     - 2.508
     - 0, ``s1_pixel[4]``
     - 0.015
     - 2, ``s1_pixel[7]``
   * - ``s1_``
     - 2.935
     - 0, ``s1_window[0][49]``
     - 0.198
     - 2, ``s1_window[0][43]``
   * - ``s2_``
     - 0.872
     - 3, ``s2_gradient[15]``
     - 0.228
     - 1, ``s2_column[2]``
   * - ``s3_``
     - 1.039
     - 2, ``s3_index[4]``
     - 0.154
     - 1, ``s3_column[2]``
   * - ``s4_``
     - 1.152
     - 3, ``s4_log[6]``
     - 0.130
     - 3, ``s4_log[11]``
   * - ``s5_``
     - 1.964
     - 2, ``s5_numerator[11]``
     - 0.142
     - 2, ``s5_strength[4]``
   * - ``s6_``
     - 1.216
     - 1, ``s6_remainder[4]``
     - 0.081
     - 0, ``s6_column[4]``
   * - ``s7_``
     - 0.953
     - 0, ``s7_remainder[9]``
     - 0.089
     - 0, ``s7_column[5]``
   * - ``s8_``
     - 0.693
     - 3, ``s8_position[3]``
     - 0.132
     - 2, ``s8_strength[1]``
   * - ``s9_``
     - 0.620
     - 0, ``s9_left_strength[6]``
     - 0.170
     - 2, ``s9_row_end``
   * - ``s10_``
     - 1.231
     - 2, ``s10_word[34]``
     - 0.197
     - 0, ``s10_word[43]``
   * - ``u_profile`` to ``prof_*``
     - 2.268
     - ``prof_data[20]``
     - 0.216
     - ``prof_data[1]``

Setup of each lane at the slow corner (ns)::

    stage    lane 0  lane 1  lane 2  lane 3
    s1_       2.508   2.795   2.600   2.769
    s2_       1.240   1.230   1.040   0.872
    s3_       1.232   1.179   1.039   1.105
    s4_       1.415   1.257   1.176   1.152
    s5_       2.435   3.006   1.964   2.811
    s6_       1.331   1.216   1.265   1.425
    s7_       0.953   1.060   1.110   1.219
    s8_       2.160   1.387   1.000   0.693
    s9_       0.620   0.930   1.171   0.908
    s10_      2.382   2.840   1.231   2.380

The run 006 table came from one session with both corners loaded; these
come from one corner a session, as sign-off times.

Cloned registers
----------------

The cloning stage's report (clones.txt, placed timing at the slow corner)
with the routed slack from ``make reports`` (clones_routed.txt). Slack is
the worst setup slack of the paths into and out of the register and its
copy::

                                                  placed   placed   placed     routed   routed
    register                         fanout clone  before     with    final   original     copy
    u_records.head[2]                    68 kept   -0.411    0.407    0.424      0.644    0.493
    u_records.head[1]                    67 kept   -0.410    0.452    0.477      0.445    0.893
    u_kalman.step[4]                     63 undone -0.270   -0.326    0.323      0.555        -
    u_banks.bank_a_filling               55 undone -0.127   -0.172    0.157      0.950        -

"with" is the slack with the clone, after its loads were buffered; "final"
is at the end of the cloning stage, after timing repair. The clones of
``step[4]`` and ``bank_a_filling`` made the worst path through the register
worse, so they were undone and the nets buffered again as one tree, and
repair then met timing on both.

Clock tree
----------

From the routing stage's clock report (register clock pins, latency from the
port) and sign-off's ``clocks`` check:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Insertion min / mean / max (ns)
     - Spread (ns)
   * - ``clk_core``, slow
     - 2.108 / 2.195 / 2.288
     - 0.180
   * - ``clk_core``, fast
     - 0.908 / 0.969 / 1.007
     - 0.098
   * - ``clk_reg``, slow
     - 0.458 / 0.462 / 0.466
     - 0.008
   * - ``clk_reg``, fast
     - 0.194 / 0.197 / 0.201
     - 0.007

The SRAM clock pins arrive 0.93 to 0.94 ns ahead of the register mean at
slow and 0.41 to 0.42 ns at fast. Sign-off's ``clock_skew_ns`` is 0.180 and
its clock-pin slew at the typical corner 63 ps. The final floorplan check
reads 177 ps of skew over 4,725 ``clk_core`` registers at slow, against the
plan's 200 ps.

Layout and power
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 007
     - Run 008
   * - Standard cells (without fill), cell area
     - 37,530, 632,799 um2
     - 37,559, 633,057 um2
   * - Utilization, the specification's formula (at the floorplan)
     - 53.0%
     - 53.0% (542,194 um2 of cells)
   * - Utilization, signoff's
     - 69.1%
     - 69.1%
   * - Wire length, vias
     - 1,587,867 um
     - 1,586,407 um, 246,132 vias
   * - Power (typical corner, workload at 7.30 ns)
     - 57.0 mW
     - 57.0 mW (clock 26.1 mW)
   * - Static IR drop, worst rail
     - 0.12% (every TopMetal1 strap fed)
     - 0.154% (1.85 mV on VSS, 134 feed points)
   * - Router markers, DRC, LVS
     - 0, 0, clean
     - 0, 0 (862 rules), clean (80,607 instances, 37,806 nets, 310 ports)

Own checks in the same ``make signoff``: scan shift through all nine chains
(4,792 flops, eight chains of 590 to 593 on ``clk_core``, one of 67 on
``clk_reg``), the four-state simulation (no unknown control output after
reset), and the final floorplan check (outline, macros, pins, chains, layers,
skew). The Liberty check on this database: 726 arcs a model, largest
difference 0.8 ps (tolerance 3 ps).

DRC ran the kit's main deck and its extra rules (the decks extra0 to
extra5 in the run's drc folder), 862 rules with no marker. A second
``signoff run --only drc`` on the same GDS, from a configuration that adds
``extra_rules = true`` to the project's, ran the same decks and rules in
24 minutes with no marker: a whole run of this size already includes the
extra rules, and only ``--release`` leaves them out. Not run: the kit's
density rules, because the block is not filled (integration notes, "Metal
fill and density").

.. image:: img/routed-008.png
