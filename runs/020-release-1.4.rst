020 Sign-off run of commit 3b3371a, after release 1.4
=====================================================

A clean clone of commit 3b3371a with an empty build/ ran ``make signoff
THREADS=8 SIGNOFF_ARGS=--record`` from 12:22 UTC. Its verdicts:

::

    SIGNOFF PASS lenoir_boa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    make signoff-release: the sign-off run of release 1.0 and every own check passed
    FAIL  routing      5 of 9 items passed, 302 s

The ECO's sign-off run had passed every other check that had ended (26 of
them, electrical, slack, frozen and goals among them) and failed routing
when the run was stopped by hand at 14:31 UTC, in the ECO's DRC, to land
within the session's time. So it printed no SIGNOFF line for the ECO, and
the ECO's own checks and figure targets did not run.

Commit 3b3371a is not signed off, and release 1.4 stays at e650671 (run
019). Against e650671 the commit routes the joined clock nets on release
1.0's guides and tracks (DR-30), places the entry gate at its tap with its
chain behind it (DR-38) and repairs the new nets' slews after the repair
stage's own route (DR-37). That last repair extracted parasitics in the
repair stage, which drops the detailed router's patches from the wires, and
the ECO failed sign-off's routing check on it (DR-39):

::

    FAIL  routing      5 of 9 items passed, 302 s
            fail rules/Metal_Spacing/Metal2: 6 in .../signoff/eco/routing/violations.txt: g_lane[1].u_lane.s9_right_strength[5] at 1275.840 268.567 um, ...
            fail rules/Min_Area/Metal2: 7706 in .../signoff/eco/routing/violations.txt: _00079_ at 236.160 243.600 um, ...
            fail rules/Min_Area/Metal3: 1529 in .../signoff/eco/routing/violations.txt: _00310_ at 562.560 357.420 um, ...
            fail rules/Min_Area/Metal4: 520 in .../signoff/eco/routing/violations.txt: _00316_ at 546.240 349.440 um, ...
            note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

Commit 7f3c3f7 moves the extraction of that check to a session of its own
(eco/slew_check.tcl) on a copy of the database.

Runs stopped before it
----------------------

Three release runs, from clean clones and empty builds, were stopped by hand
before this one. None is a run of record:

- commit b0d2f4d, 10:25 to 10:26 UTC, in release 1.0's synthesis: the
  sign-off run of a development layout (below) had just failed its
  electrical check on a slew that the repair stage leaves (DR-37);
- commit 1d3270a, 10:29 to 11:41 UTC, in the ECO's route stage: the same
  repair stage on a development layout of the same stages left two slews
  over their limits at sign-off, both with drivers at their largest size;
- commit b16da04, 11:44 to 12:21 UTC, before the ECO's route stage: the
  repair stage of that commit stopped on a development layout with EST-0104
  (inconsistent parasitics state) in ``insert_buffer``.

Development runs
----------------

Each ran in a build folder of its own under /var/cache, with the stage
scripts of the commit named, at 6 threads unless said otherwise:

- joined clock stage of commit 8bcd0bc on run 019's place database, at 8
  threads: with release 1.0's guides in place of a global route, every
  joined clock net took release 1.0's layers (``clock_sram_east_1_net``
  420 um of Metal5 against release 1.0's 421, where run 019 had 429 um of
  Metal3), 0 markers;
- netlist database of run 019, then the place, joined clock, joined, route
  and repair stages of commits 263725e and 8bcd0bc, and ``make signoff-eco``
  on the result: SIGNOFF FAIL on the electrical check alone, bank A's
  A_BIST_REN at 0.689 ns against 0.595 ns (DR-37), every other check and
  the goals passed; 57.096 mW on the workload, of which the ECO's clock
  cells 0.034 mW (``make power-breakdown``); the final floorplan check read
  182 ps of skew; three joined clock nets were outside 10% of release 1.0's
  capacitance, ``clock_sram_west_1_net`` at +32.8%, its Metal5 run 6.7 um
  off release 1.0's track;
- from that place database, the joined clock stage of commit b0d2f4d
  (release 1.0's tracks held by blockages) and the joined, route and repair
  stages of commit 1d3270a: every long segment on its released track, 5 of
  the 6 joined clock nets within 10% of release 1.0's capacitance, and the
  final floorplan check 186 ps of skew; ``signoff run --only electrical``
  failed on bank A's A_BIST_EN (1.064 ns against 1.0) and A_BIST_DIN[10]
  (0.627 against 0.595), whose flops were at their largest size;
- the repair stage of commit b16da04 on that routed database stopped with
  EST-0104 at its first slew buffer; that of commit 3b3371a found 5 macro
  input pins over 0.5 ns after the route, sized one driver and gave a buf_8
  to the flops behind ``test_active``, ``test_data[10]``, ``test_data[8]``
  and ``test_enable[1]``, and its second round found none over; 0 markers,
  and ``signoff run --only electrical`` passed (19 of 19). Its routed DEF
  has the MD5 of run 020's (027042fc21a8a259d461c40db6c0a37d).

These runs are the evidence behind the commits.

Release 1.0
-----------

::

    SIGNOFF PASS lenoir_boa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    make signoff-release: the sign-off run of release 1.0 and every own check passed

The routed DEF has run 008's MD5 (39eead12321af8ae97767916a4186daa).

The ECO's stages
----------------

The joined clock stage routed the six joined clock nets on release 1.0's
guides with 888 blockages holding 29 released segments to their tracks,
and every such segment landed on its released track. The joined stage's
wire of each joined clock net against release 1.0's: +0.5, +3.6, +4.5,
+6.2, +5.1 and +8.1% (``clock_tap_gates_0_net`` to ``_3_net``,
``clock_sram_west_1_net``, ``clock_sram_east_1_net``). The joined, route
and repair stages ended with 0 markers between nets, and the route stage's
global route with no overflow. The repair stage's own extraction read
+0.180 ns of setup at func slow.

Figures of the layout
---------------------

The ECO's make targets after sign-off did not run in this run (the run was stopped before them).
The figures below are from the development layout of commit 3b3371a's
repair stage, whose routed DEF is run 020's byte for byte, with the project's
scripts (final floorplan check, ``eco_shift.tcl``, ``power_breakdown.tcl``
with the workload activity of the development sign-off run of commit
263725e's layout):

.. list-table::
   :header-rows: 1

   * - Joined clock net
     - wire 1.0 / 3b3371a (um)
     - capacitance 1.0 / 3b3371a (fF)
   * - ``clock_tap_gates_0_net``
     - 309.2 / 310.9 (+0.5%)
     - 42.38 / 43.67 (+3.0%)
   * - ``clock_tap_gates_1_net``
     - 357.1 / 366.8 (+2.7%)
     - 55.39 / 60.19 (+8.7%)
   * - ``clock_tap_gates_2_net``
     - 207.5 / 216.8 (+4.5%)
     - 31.85 / 33.70 (+5.8%)
   * - ``clock_tap_gates_3_net``
     - 302.8 / 321.7 (+6.2%)
     - 45.11 / 50.16 (+11.2%)
   * - ``clock_sram_west_1_net``
     - 616.1 / 647.8 (+5.1%)
     - 96.06 / 107.00 (+11.4%)
   * - ``clock_sram_east_1_net``
     - 444.5 / 480.6 (+8.1%)
     - 112.25 / 118.28 (+5.4%)

Four joined clock nets are within 10% of release 1.0's wire and
capacitance, against two in run 019. ``clock_tap_gates_3_net``'s tap stands
18 um from the feed's wire after its legalisation, and its stub takes 19 um
of Metal4; the two BIST clock gates on ``clock_sram_west_1_net`` take 32 um
of stubs. Clock nets in all rose by 426 fF (+2.4%), ``records_done`` by
9.4 fF (+19.1%), and signal nets at the 50th / 90th / 99th percentile by
0.0 / 14.3 / 56.8%.

- Final floorplan check: 185 ps of ``clk_core`` skew over 4,831 registers
  (2.071 to 2.255 ns), FLOORPLAN CHECK PASSED. The released registers moved
  by +1.3 / +13.6 / +34.3 ps (minimum / median / maximum).
- Power on the workload 57.094 mW, of which the ECO's clock cells 0.034 mW
  (run 019: 57.113 and 0.057 mW), under the 0.05 mW aim.
- The repair stage's count: 1,431 cells added, fill aside (run 019: 1,450).

Picture
-------

.. image:: img/routed-020.png

The layout as run 020's ECO stages left it, drawn by ``make`` from its
routed DEF: the ECO's gates and registers in red, its buffers and antenna
diodes in yellow, release 1.0's cells faded.

CI
--

``.ci/run`` on a clean clone of commit 3b3371a with an empty HOME passed
``make ci`` in 795 s, beside this run.

Not run
-------

The kit's fill and density decks and a current density check, as in earlier
runs. Commit 7f3c3f7 has no sign-off run.
