015 Release 1.2
===============

A clean clone of commit 11998c9, the release 1.2 commit, with an empty build/
ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` once, without a stop, from
13:38 to 15:03 UTC. Six earlier starts of the release run, at
commits 5dfaff3, 67f268f, 9b28c69, f7a9109, dd0d797 and 926900f, each from an
empty build, were stopped before the ECO's sign-off run to take a fix (the
retiming of the clock gate copies, an empty pending list, the place stage's
load list, a comment rule of the exceptions check, the clock gates' drive
buffers and the released long nets' buffers); none of them is recorded.

Verdicts::

    SIGNOFF PASS lenoir_boa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    make signoff-release: the sign-off run of release 1.0 and every own check passed
    SIGNOFF PASS lenoir_boa-memtest: 30 passed; not applicable: rebuilt, levels, faults, record
    make signoff-eco: failed:  eco-check-final

The ECO's final floorplan check failed on ``clk_core`` skew, so ``make
signoff`` stopped there, before its last step; ``make power-breakdown
eco-wiring THREADS=8`` was then run in the same build at the same commit,
and its tables are below. ``record`` is not applicable in a run that records;
the figures of both designs are in runs/signoff.csv.

Release 1.0
-----------

The routed DEF has run 008's MD5 (39eead12321af8ae97767916a4186daa). Every sign-off figure equals run 008's; its
own checks passed, among them the final floorplan check (``clk_core`` skew
177 ps) and the LEF check with the new obstructions over the whole die.

Release 1.2
-----------

Worst slack of each mode and corner, from the runs' report.json, in ns, with
release 1.1 (run 013) and release 1.0 (this run) beside it:

.. list-table::
   :header-rows: 1

   * - Worst slack
     - 1.0
     - 1.1
     - 1.2
   * - setup, func, slow
     - +0.125
     - +0.006
     - +0.047
   * - hold, func, slow
     - +0.184
     - +0.148
     - +0.074
   * - setup, func, typ
     - +1.685
     - +1.690
     - +1.707
   * - hold, func, typ
     - +0.074
     - +0.085
     - +0.038
   * - setup, func, fast
     - +2.482
     - +2.489
     - +2.499
   * - hold, func, fast
     - +0.015
     - +0.023
     - +0.023
   * - setup, shift, slow
     - +2.793
     - +2.076
     - +2.210
   * - hold, shift, slow
     - +0.276
     - +0.148
     - +0.074
   * - setup, shift, typ
     - +4.612
     - +4.207
     - +4.281
   * - hold, shift, typ
     - +0.148
     - +0.106
     - +0.038
   * - setup, shift, fast
     - +5.650
     - +5.423
     - +5.463
   * - hold, shift, fast
     - +0.067
     - +0.069
     - +0.023

The figures are the ``setup_slack_*`` and ``hold_slack_*`` figures of each
design's report.json, of this run for releases 1.0 and 1.2 and of run 013 for
release 1.1. runs/signoff.csv as this run wrote it holds two of them for each
design, its worst setup and worst hold (``setup_slack_ns``, ``hold_slack_ns``),
and they agree.

Setup at func slow is limited by release 1.0's own path from
``u_labeler.records_done`` to ``u_records.rolled_back[15]`` (+0.408 ns in
release 1.0): the ECO's new wires run beside its nets, whose extracted
capacitance rises up to twice (``records_done`` from 49 to 94 fF on the
development layout), and the ECO leaves released gates at their size. The
target of no worse than release 1.0's +0.125 ns is missed after the attempts
of run 014 and this run's, which took the ECO's own paths off the limit:
the register-file read path keeps its gates, the selected word has two
cycles, and ten released weak drivers on near-failing paths drive their long
nets through a buffer. Hold at func fast (+0.023 ns, on the BIST data pins of
bank A) is no worse than release 1.0's +0.015 ns.

What the ECO changed, from the ``frozen`` check's figures:

- cells added 1,389 (goal at most 1,906), removed 372 (the BIST tie
  cells), resized 0, moved 0;
- nets rerouted 2,918 (1,163 released nets with other shapes, 372 removed
  and 1,389 new, by ``make eco-wiring``).

The ECO's cells take 21,238 um2 (27,690 in release 1.1), by kind of
cell: 106 scan flops, 6,846 um2 (148 and 9,522 in 1.1); 589 buffers of
``buf_1`` to ``buf_8``, 7,319 um2, of which 14 drive the clock gate copies'
registers, 10 drive released long nets, and the rest repair long and
high-fanout new nets (1.1: 819 buffers, 12,184 um2); 18 clock gates, 555
um2; 112 ``a21o`` and 48 ``and2`` select gates of the read registers, 1,926
um2; 30 tie cells and 24 antenna diodes, 348 um2; and the test module's and
the hold inputs' gates, about 4,240 um2. Less the 372 tie cells removed,
signoff's cell area rises from 633,057 to 651,595 um2 and its utilisation
from 69.14% to 70.61%.

Power on the workload
---------------------

Sign-off's power figure split by ``make power-breakdown`` (the workload's
activity from each design's own sign-off run, typical corner), in mW.
Release 1.1's column is the same script on run 013's databases and
activity.

.. list-table::
   :header-rows: 1

   * - Group
     - 1.0
     - 1.1
     - 1.2
   * - clock buffers and gates, with the clock nets
     - 26.119
     - 26.596
     - 26.349
   * - register clock pins
     - 18.616
     - 19.469
     - 18.615
   * - of the clock, the ECO's cells
     - 0
     - 0.865
     - 0.037
   * - ECO cells, less taps and their clock share
     - 0
     - 0.002
     - 0.001
   * - taps and select gates, with their output nets
     - 0
     - 0.002
     - 0.000
   * - rest (SRAM macros 0.337, 0.504, 0.337)
     - 12.247
     - 12.452
     - 12.282
   * - total (sign-off's figure)
     - 56.982
     - 58.521
     - 57.247

Release 1.2 draws 0.265 mW more than release 1.0, within the 0.3 mW target.
With the mode never entered, the test registers' and the restored read
registers' gates stay closed, so their clock pins draw 0.037 mW where 1.1's
148 free-running registers drew 0.865 mW, the macros' BIST clocks are gated
(the macros draw 0.337 mW as in 1.0, 0.504 in 1.1), and the select gates hold
the long read wires still. What remains is the clock tree's added load, the
gates' clock pins and the branches to them (+0.230 mW), and released nets'
switching into the new wires beside them.

Scan chains
-----------

The new flops join the ends of the eight core chains: chains 0 to 6 hold
604 flops, chain 7 603 and the ``clk_reg`` chain 67 (release 1.0: 590 to
593 and 67; release 1.1: chain 0 738). The scan shift check flushed its
pattern through all nine chains of the final netlist (4,898 flops).

Floorplan check
---------------

From the ECO's final floorplan check::

    utilization, signoff's (release 1.0: at most 70%) (651595 + 240677) / 1263738 um2, 70.61%, not held for the ECO
    densest 50 um bin with new cells             95.9% over 173 bins, release 1.0's cells at most 93.8%
    clk_core insertion delay, slow               2.167 to 2.470 ns, mean 2.249      PASS
    clk_core skew, slow (at most 200 ps)         303 ps over 4831 registers         FAIL
    SRAM clocks ahead of the register mean       0.908, 0.922, 0.963, 0.962 ns, west to east

The utilisation is held instead to the specification's bars for the ECO
(section "Floorplan"): its global route left no overflow (the stage stops
otherwise) and its detailed route no marker. The skew misses the plan's 200
ps: the clock gate copies join the released tree above its leaves and shift
the released registers below them, and the repair stage's retiming moved 11
of the 14 copies. Sign-off's own ``clock_skew_ns`` reads 0.322 ns (0.180 in
release 1.0, 0.233 in 1.1); its clocks check passed.

Wiring
------

``make eco-wiring`` against release 1.0: routed wire 1,991.0 mm against
1,586.3 mm (+25.5%; 1.1: 2,034.0 mm, +28.2%). The growth by kind: the select
chains of the read registers 126.4 mm (289 nets), nets into the BIST pins
89.2 mm, repair buffers' nets 80.5 mm, the rest of the test module 41.8 mm,
the scan chain 26.2 mm, read data into the register file 16.1 mm, reset and
scan-enable trees 11.4 mm, clock gates 9.5 mm, rerouted released nets
+11.7 mm. The test module's cells lie from x 23 to 2,152 um with their
centroid at (617, 209) um, beside bank A (x 118 to 714 um) and below the
register file (centroid (408, 376) um); the chains run along the macro row
from queue high (x 1,911 to 2,328 um) to bank A.

Own checks
----------

Release 1.2: scan shift (nine chains, 4,898 flops), the four-state
simulation, the strict Liberty read and the Liberty check of both models,
and the LEF check passed; the final floorplan check failed on skew, as
above. The ECO's place stage listed its 30 macro outputs with a new load at
6.8 to 36.1 fF; sign-off's electrical check passed every pin.

.. image:: img/routed-015.png

Routed layout of release 1.2 (run 015, commit 11998c9). The ECO's gates and
registers are red, its buffers and antenna diodes yellow, and release 1.0's
cells are drawn in their units' colours, faded.

What failed or was not checked
------------------------------

- ``clk_core`` skew 303 ps at slow against the plan's 200 ps (final
  floorplan check); signoff/pending lists it.
- Setup at func slow +0.047 ns against the target of +0.125 ns, on a
  released path slowed by coupling to the ECO's wires.
- Signoff's utilisation 70.61%, not held for the ECO by the specification.
- The BIST clock gates and the released long nets' buffers are not
  balanced against anything; the hold they leave was judged by sign-off's
  slack check only.
- ``make signoff`` stopped at the failed floorplan check; the power and
  wiring reports were run after it, in the same build.
