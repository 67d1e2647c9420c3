018 Release 1.4 run, stopped in the ECO's route
================================================

A clean clone of commit eac3e7f, meant as the release 1.4 commit, with an
empty build/ ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from 00:27
UTC. Release 1.0 was rebuilt and signed off. The ECO's route stage then
stopped making progress in its second detailed route, after the antenna
repair, and the run was stopped at 02:04 without a verdict for the ECO.
Release 1.4 therefore has no run of record and is not signed off. The
figures of release 1.4 below come from a development layout of the same
scripts, built stage by stage in another build folder and signed off there
(see "Development layout"); they are not a release run.

Release 1.0
-----------

::

    SIGNOFF PASS lenoir_boa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    make signoff-release: the sign-off run of release 1.0 and every own check passed

The routed DEF has run 008's MD5 (39eead12321af8ae97767916a4186daa), and the
final floorplan check read 177 ps of ``clk_core`` skew over 4,725
registers.

The ECO's stages
----------------

The netlist stage added 820 cells (786 of the test module, 30 read
registers and their ties) and the place stage the branches: 13 clock gate
copies at the leaves, the entry gate, 4 BIST clock gates, 4 gated branches
and the entry gate's ungated chain from region 1's tap. The joined stage
routed the 441 released nets that had gained a pin alone, with 0 markers:

.. list-table::
   :header-rows: 1

   * - Joined clock net, wire (um)
     - 1.0
     - 1.3 (run 017)
     - run 018, joined stage
   * - ``clock_tap_gates_0_net``
     - 309.2
     - 316.3
     - 319.1 (+3.2%)
   * - ``clock_tap_gates_1_net``
     - 357.1
     - 360.5
     - 376.6 (+5.4%)
   * - ``clock_tap_gates_2_net``
     - 207.5
     - 218.2
     - 215.2 (+3.7%)
   * - ``clock_tap_gates_3_net``
     - 302.8
     - 308.3
     - 332.4 (+9.8%)
   * - ``clock_sram_west_1_net``
     - 616.1
     - 1,103.9
     - 644.7 (+4.7%)
   * - ``clock_sram_east_1_net``
     - 444.5
     - 478.7
     - 479.6 (+7.9%)

The route stage's global route left no overflow, with 12,357 blockages
beside the 1,458 protected released nets. Its first detailed route reached
0 violations in its seventh round (8,487, 2,120, 2,170, 72, 2, 2, 0), and
the antenna check found 29 violations. The detailed route after the diode
repair went 1,430, 80 and 59 violations in its first three rounds and then
printed nothing more from 01:29 on: its fourth round stood at "Completing
80% with 27 violations" for 35 minutes, on about 2.6 cores and 9.4 GB. The
run was stopped at 02:04, since no later stage could have finished inside
the session. The development layout's route stage, at 8 threads in place
of the release run's 6, ended with 0 markers after the same antenna repair
in 27 minutes. The router's work depends on the thread count, and the
stall's cause was not found.

Development layout
------------------

The development layout was built in /var/cache/lenoir-boa/dev4 from
release 1.0's routed database of run 017, with the scripts of the commits
from e9eb071 to d1c1fde. Its netlist, place and joined stages ran at 8
threads with the released flow's layer adjustments (Metal2 0.65, Metal3 0.5)
in the joined stage, its route stage at 8 threads with 0.5 and 0.3, and its
repair stage at 6 threads with the committed script. It differs from what
eac3e7f builds in those thread counts and the joined stage's adjustments.
``make signoff-eco`` then ran on it. Its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (run 008)
     - 1.3 (run 017)
     - 1.4 development layout
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS (31 checks, with the goals)
   * - power on the workload
     - 56.982 mW
     - 57.302 mW (+0.320)
     - 57.114 mW (+0.132)
   * - of which the ECO's clock cells (``make power-breakdown``)
     - 0
     - 0.240 mW
     - 0.057 mW
   * - setup, func, slow
     - +0.125 ns
     - +0.140 ns
     - +0.189 ns
   * - hold, func, fast
     - +0.0148 ns
     - +0.0153 ns
     - +0.0152 ns
   * - ``clk_core`` skew, final floorplan check
     - 177 ps
     - 170 ps
     - 171 ps over 4,831 registers (2.070 to 2.241 ns)
   * - cells added, removed, resized, moved
     - no ECO
     - 1,413, 372, 0, 0
     - 1,361, 372, 0, 0
   * - router markers, route and repair stages
     - 0
     - 0, 0
     - 0, 0
   * - scan shift
     - 4,792 flops
     - passes
     - 9 chains, 4,898 flops

The repair stage shortened the five branches by 14 stages (placement had
put their registers 0.23 to 0.39 ns late), inserted one hold buffer, sized
two repeaters of the A_BIST_REN nets to buf_8 for slew, and routed again
419 new nets found beside protected wires. The ECO's own timing report
reads -0.005 ns of hold at fast on release 1.0's pixel port path into
``g_lane[2].u_lane.s1_pixel[7]``, where sign-off reads +0.015 ns: the flow
loads both corners, so the port budgets' reference register is chosen
against both, while sign-off times one corner at a time.

Sign-off of the development layout::

    SIGNOFF PASS lenoir_boa-memtest: 31 passed; not applicable: rebuilt, levels, faults
    make signoff-eco: the sign-off run of the memory test ECO and every own check passed

The own checks are scan shift (9 chains, 4,898 flops), the four-state
simulation, the final floorplan check, both Liberty checks and the LEF check.

The goals that now judge the ECO's own targets read power_mw 57.114 (at most
57.282078), setup_slack_ns +0.189066 (at least +0.125092) and hold_slack_ns
+0.01522 (at least +0.014828), with 1,361 cells added, 372 removed and none
resized or moved. Sign-off's ``clock_skew_ns`` reads 0.191. Its mutation run
catches 29 of 30 mutants (3 equivalent) and 16 of 20 control mutants; the
survivors are release 1.0's three, ACTIVE's hold term and ``merge`` stuck at
0 in the entry gate's enable, each proven unobservable by ``make proofs``.

``make eco-shift`` on the development layout, each design with its own final
floorplan check's extraction:

.. list-table::
   :header-rows: 1

   * - Joined clock net
     - wire 1.0 / 1.4 (um)
     - capacitance 1.0 / 1.4 (fF)
   * - ``clock_tap_gates_0_net``
     - 309.2 / 317.6 (+2.7%)
     - 42.38 / 59.51 (+40.4%)
   * - ``clock_tap_gates_1_net``
     - 357.1 / 376.6 (+5.4%)
     - 55.39 / 59.17 (+6.8%)
   * - ``clock_tap_gates_2_net``
     - 207.5 / 216.2 (+4.2%)
     - 31.85 / 29.26 (-8.1%)
   * - ``clock_tap_gates_3_net``
     - 302.8 / 328.6 (+8.5%)
     - 45.11 / 47.22 (+4.7%)
   * - ``clock_sram_west_1_net``
     - 616.1 / 637.3 (+3.4%)
     - 96.06 / 125.72 (+30.9%)
   * - ``clock_sram_east_1_net``
     - 444.5 / 479.8 (+7.9%)
     - 112.25 / 84.71 (-24.5%)

Every joined clock net keeps its wire within 10% of release 1.0's, where
release 1.3 had ``clock_sram_west_1_net`` at 1,103.9 um. Two miss the 10% on
capacitance. ``clock_sram_west_1_net``'s nearest neighbours are released
nets that the joined stage routed at the same time, 84.5 and 80.6 um of
them on Metal5 (``net7849``, ``u_banks.capture_a[27]``), beside its two
BIST clock gate pins of 4.6 fF each. The joined stage routes all 441 nets
at once with no blockage, so the joined nets can run beside each other.
Clock nets in all rose by 425 fF (+2.4%, 1.3: +416 fF). The released
registers' arrivals moved by +0.5 / +11.6 / +32.0 ps (minimum / median /
maximum), and the new registers lie -79.6 to +82.5 ps from the released
mean. Signal nets at the 50th / 90th / 99th percentile rose by 0.0 / 14.5 /
57.2%, and ``records_done`` by 11.4 fF (+23.2%).

``make power-breakdown`` on the development layout (typical corner, as
sign-off's figure):

.. list-table::
   :header-rows: 1

   * - Power on the workload (mW)
     - 1.0
     - 1.3 (run 017)
     - 1.4, development layout
   * - total (sign-off's figure)
     - 56.982
     - 57.302
     - 57.114
   * - clock network
     - 44.735
     - 45.025
     - 44.840
   * - of which the ECO's clock cells
     - 0
     - 0.240
     - 0.057
   * - register clock pins
     - 18.616
     - 18.616
     - 18.616
   * - SRAM macros
     - 0.337
     - 0.337
     - 0.337

The ECO's clock cells that still run while the test is idle are the four
taps and branch gate heads, the entry gate's ungated chain and the four
BIST clock gates on the SRAM clock nets, 0.057 mW in all, over the 0.05 mW
aim.

Picture
-------

.. image:: img/routed-018-development.png

The development layout: the ECO's gates and registers in red, its buffers
and antenna diodes in yellow, release 1.0's cells in their units' colours,
faded.

Not run
-------

Release 1.4's run of record, and the release run's ``make power-breakdown``,
``make eco-wiring`` and ``make eco-shift``; the figures from those reports
above come from the development layout, and ``make eco-wiring`` was not run
on it. runs/signoff.csv is unchanged: the release run recorded release 1.0's
figures, which are those of run 008, and no ECO figures.
