019 Release 1.4 run of record
=============================

A clean clone of commit e650671, the release 1.4 commit, with an empty
build/ ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from 05:38 to
08:07 UTC, without a stop. Its last lines:

::

    SIGNOFF PASS lenoir_boa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    make signoff-release: the sign-off run of release 1.0 and every own check passed
    SIGNOFF PASS lenoir_boa-memtest: 30 passed; not applicable: rebuilt, levels, faults, record
    make signoff: release 1.0 and the memory test ECO signed off, every own check passed and signoff/pending is empty

Release 1.4 is signed off by this run: SIGNOFF PASS in both configurations,
with the ECO's goals, every own check passed, and signoff/pending was empty.
Every target of release 1.4 is met. Open beside it are the capacitance of
four joined clock nets (DR-30) and the ECO's clock cells at 0.057 mW against
the 0.05 mW aim.

Runs stopped before it
----------------------

Three release runs, from clean clones and empty builds, were stopped by hand
before this one, each once a development run of the same stages (see below)
showed that it would fail in the ECO's repair stage. None reached the ECO's
route stage, and none is a run of record:

- commit a875d2a, 03:57 to 04:35 UTC, stopped in the ECO's joined stage: the
  repair stage's detailed router refused its guides after the antenna repair
  (DRT-0352; DR-35);
- commit 5e0f7c6, 04:36 to 05:07 UTC, stopped in the ECO's place stage: the
  repair stage routed ``u_memtest._182_`` with 838 um of wire for pins
  122 um apart, and setup fell to -1.343 ns (DR-36);
- commit fb40907, 05:08 to 05:37 UTC, stopped in release 1.0's stages: the
  repair stage's new detour check stopped on a Tcl error, since ``dbWire
  getLength`` returns a pointer in Tcl.

Development runs
----------------

Each of these started from a database of run 018's release run (its
netlist, place and joined stages, of which later commits change only the
joined stage) or from one of the runs before it, in a build folder of its
own under /var/cache, with the stage scripts of the commit named, at 6
threads:

- route stage from run 018's joined database with the antenna repair on the
  global routes (commit c259acf's script): 48 diodes before the detailed
  route, 8 nets over the rules after it, and the route after their 12 diodes
  went 499, 16, 6 and 0 markers; 0 markers at the end;
- joined clock and joined stages from run 018's place database (commit
  c259acf), and the route stage on their result (commit a875d2a): 0 markers
  in each; its repair stage stopped with DRT-0352 after the antenna repair's
  21 diodes, and with that repair allowing congestion (commit 5e0f7c6) it
  routed ``u_memtest._182_`` round and read -1.343 ns;
- the repair stage of commit e650671 on that routed database: 20 nets came
  out routed round and were routed again alone, none was left, 0 markers,
  and the stage's extracted setup read +0.176 ns at slow.

These runs are the evidence behind the commits; the figures below are run
019's own.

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

The joined clock stage routed the six joined clock nets alone with 0
markers, and the joined stage the 435 joined signal nets with 11,886
blockages beside the protected wires, with 0 markers:

.. list-table::
   :header-rows: 1

   * - Joined clock net, wire (um)
     - 1.0
     - run 019, joined stage
   * - ``clock_tap_gates_0_net``
     - 309.2
     - 320.3 (+3.6%)
   * - ``clock_tap_gates_1_net``
     - 357.1
     - 387.4 (+8.5%)
   * - ``clock_tap_gates_2_net``
     - 207.5
     - 215.3 (+3.8%)
   * - ``clock_tap_gates_3_net``
     - 302.8
     - 329.2 (+8.7%)
   * - ``clock_sram_west_1_net``
     - 615.9
     - 635.8 (+3.2%)
   * - ``clock_sram_east_1_net``
     - 444.3
     - 479.6 (+7.9%)

The route stage's global route left no overflow, with 12,481 blockages
beside the 1,458 protected released nets, and its antenna repair on the
global routes put in 58 diodes. The detailed route went 8,698, 1,912, 1,875,
134 and 0 markers; 6 nets were over the antenna rules, and after their 8
diodes the route went 467, 13, 10 and 0. The stage ended with 0 markers and
0 antenna nets in 23 minutes.

The repair stage shortened the five branches by 13 stages, inserted one
hold buffer, sized 3 drivers of macro input pins for slew, routed again the
73 nets of 29 sized or moved gates and 405 new nets found beside protected
wires, and then two antenna rounds (21 and 2 diodes). 20 nets came out
routed round, among them ``u_memtest._182_`` with 838.6 um for a half
perimeter of 138.3 um; each was routed again alone and none was left. The
stage ended with 0 markers and 0 antenna nets, and read +0.176 ns of setup
at func slow on its own extraction.

Sign-off and figures
--------------------

::

    SIGNOFF PASS lenoir_boa-memtest: 30 passed; not applicable: rebuilt, levels, faults, record

The own checks (scan shift, four-state simulation, final floorplan check,
both Liberty checks, LEF check) passed for both designs. Worst slack of each
mode and corner, from the runs' report.json, in ns:

.. list-table::
   :header-rows: 1

   * - Worst slack
     - 1.0
     - 1.3 (run 017)
     - 1.4
   * - setup, func, slow
     - +0.125
     - +0.140
     - +0.176
   * - hold, func, slow
     - +0.184
     - +0.187
     - +0.186
   * - setup, func, typ
     - +1.685
     - +1.740
     - +1.762
   * - hold, func, typ
     - +0.074
     - +0.075
     - +0.076
   * - setup, func, fast
     - +2.482
     - +2.514
     - +2.525
   * - hold, func, fast
     - +0.015
     - +0.015
     - +0.016
   * - setup, shift, slow
     - +2.793
     - +2.131
     - +2.195
   * - hold, shift, slow
     - +0.276
     - +0.274
     - +0.186
   * - setup, shift, typ
     - +4.612
     - +4.266
     - +4.277
   * - hold, shift, typ
     - +0.148
     - +0.150
     - +0.101
   * - setup, shift, fast
     - +5.650
     - +5.458
     - +5.464
   * - hold, shift, fast
     - +0.067
     - +0.067
     - +0.052

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - 1.4 (run 019)
   * - power on the workload
     - at most 57.282 mW (1.0 + 0.3)
     - 57.113 mW (+0.131)
   * - of which the ECO's clock cells (``make power-breakdown``)
     - under 0.05 mW (aim)
     - 0.057 mW (1.3: 0.240)
   * - setup, func, slow
     - at least +0.125 ns
     - +0.176 ns
   * - hold, func, fast
     - at least +0.0148 ns
     - +0.0156 ns
   * - ``clk_core`` skew, final floorplan check
     - at most 200 ps
     - 174 ps over 4,831 registers (sign-off's ``clock_skew_ns`` 0.195)
   * - cells added, removed, resized, moved
     - at most 1,906 added, none resized or moved
     - 1,361, 372, 0, 0; 3,402 nets rerouted
   * - global-route overflow, router markers
     - none
     - none; 0 in the joined, route and repair stages
   * - utilisation, cell area, placed cells
     - reported
     - 70.60%, 651,580 um2, 38,637
   * - wire
     - reported
     - 1,984 mm (1.0: 1,586 mm)
   * - IR drop
     - 3%
     - 0.154% (1.84 mV)
   * - March C-
     - every read as the model's
     - 1,066,369 core cycles, 48,653 accesses
   * - mutants, control mutants, coverage
     - 85%, 70%, 90%
     - 29 of 30, 16 of 20; 100% lines, 98.7% branches

The repair stage's own count is 1,450 cells added, fill aside; the
difference to sign-off's 1,361 is the 89 antenna diodes (58, 8, 21 and 2),
which sign-off's count leaves out. Both are within the goal.

The mutation run's survivors are release 1.0's three (``filling_rows``
never reset, ``row_valid`` stuck at 1 twice), ACTIVE's hold term and
``merge`` stuck at 0 in the entry gate's enable, as on run 018's development
layout, each proven unobservable by ``make proofs``. No new survivor.

``make eco-shift``, each design with its own final floorplan check's
extraction:

.. list-table::
   :header-rows: 1

   * - Joined clock net
     - wire 1.0 / 1.4 (um)
     - capacitance 1.0 / 1.4 (fF)
   * - ``clock_tap_gates_0_net``
     - 309.2 / 320.3 (+3.6%)
     - 42.38 / 54.65 (+29.0%)
   * - ``clock_tap_gates_1_net``
     - 357.1 / 387.4 (+8.5%)
     - 55.39 / 66.26 (+19.6%)
   * - ``clock_tap_gates_2_net``
     - 207.5 / 215.3 (+3.8%)
     - 31.85 / 29.66 (-6.9%)
   * - ``clock_tap_gates_3_net``
     - 302.8 / 325.4 (+7.4%)
     - 45.11 / 48.46 (+7.4%)
   * - ``clock_sram_west_1_net``
     - 616.1 / 636.0 (+3.2%)
     - 96.06 / 108.91 (+13.4%)
   * - ``clock_sram_east_1_net``
     - 444.5 / 479.8 (+7.9%)
     - 112.25 / 79.84 (-28.9%)

Every joined clock net keeps its wire within 10% of release 1.0's; four
miss the 10% on capacitance (DR-30, open). ``clock_sram_west_1_net``'s
largest neighbour is the rerouted released net ``net6267``, 243.8 um beside
it on Metal3, and ``clock_tap_gates_0_net``'s the new net
``eco_scan_enable_3_net``, 34.9 um on Metal2, which stays open. Clock nets
in all rose by 387 fF (+2.2%). The released registers' arrivals moved by
+1.8 / +14.6 / +35.5 ps (minimum / median / maximum), and the new registers
lie -66.1 to +89.5 ps from the released mean. Signal nets at the 50th / 90th
/ 99th percentile rose by 0.0 / 14.7 / 57.2%, and ``records_done`` by
9.3 fF (+19.0%).

``make power-breakdown`` (typical corner, as sign-off's figure; it matches
sign-off's 57.113 mW):

.. list-table::
   :header-rows: 1

   * - Power on the workload (mW)
     - 1.0
     - 1.4
   * - total
     - 56.982
     - 57.113
   * - clock network
     - 44.735
     - 44.838
   * - of which the ECO's clock cells
     - 0
     - 0.057
   * - register clock pins
     - 18.616
     - 18.616
   * - SRAM macros
     - 0.337
     - 0.337

The ECO's clock cells that still run while the test is idle are the four
taps and branch gate heads, the entry gate's ungated chain and the four
BIST clock gates on the SRAM clock nets, 0.057 mW in all, over the 0.05 mW
aim. ``make eco-wiring``: 1,984.248 mm of routed wire in the ECO against
1,586.291 mm in release 1.0.

Picture
-------

.. image:: img/routed-019.png

The ECO's gates and registers in red, its buffers and antenna diodes in
yellow, release 1.0's cells in their units' colours, faded.

CI
--

``.ci/run`` on a clean clone of commit e650671 with an empty HOME passed
``make ci`` in 832 s, beside this run: the model's checks, ``signoff run
--only lock,design,bench,coverage,mutants`` on the RTL and on the ECO's
patched copy, the lane tests of both, ``make assertions`` and the flow
through placement with ``signoff run --early``.

Not run
-------

The kit's fill and density decks and a current density check, as in earlier
runs.
