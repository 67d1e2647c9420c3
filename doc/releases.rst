Lenoir-BOA releases
===================

Release 1.0 is the block as frozen for chip integration. Releases 1.1 to 1.5
add the memory test (specification, "Memory test") by an ECO on release 1.0's
routed database, and release 1.5 also mends the banks' choice at the swap; it
is the latest, signed off by run 021. The released RTL,
testbench and flow stay as they are, and ``make signoff`` still rebuilds
release 1.0 with run 008's routed DEF beside the ECO. eco/ holds the RTL and
testbench patches and the ECO's stages (netlist, place, route, repair), and
signoff/lenoir_boa_memtest.toml is the ECO's sign-off configuration, with
release 1.0's limits, a ``[frozen]`` table against release 1.0's database and
goals of its own.

We call a release signed off only where one run gave ``SIGNOFF PASS`` in both
configurations (release 1.0 and the memory test ECO), every own check passed
and signoff/pending was empty. Release 1.0 came before the ECO, and its run
had only its own configuration.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Run of record
     - State
   * - 1.0
     - d715fd7
     - 010
     - signed off
   * - 1.1
     - ae78a3a
     - 013
     - not signed off (SIGNOFF FAIL)
   * - 1.2
     - 11998c9
     - 015
     - not signed off (SIGNOFF PASS, final floorplan check fails on skew)
   * - 1.3
     - d65f675
     - 017
     - not signed off (SIGNOFF PASS in both configurations and every own check
       passed, power target of the ECO missed, signoff/pending ``power-eco``)
   * - 1.4
     - e650671
     - 019 (run 018, at eac3e7f, stopped in the ECO's route)
     - signed off
   * - 1.5
     - ed51d07
     - 021 (run 020, at 3b3371a, failed the ECO's routing check)
     - signed off

Release 1.0
-----------

Release 1.0 is commit d715fd7, and its run of record is run 010 (`record of
run 010 <../runs/010-release.rst>`__), ``make signoff THREADS=8`` from an
empty build of that commit:

::

    SIGNOFF PASS lenoir_boa: 30 passed; not applicable: frozen, rebuilt, levels, faults
    make signoff: the sign-off run and every own check passed

signoff/pending was empty. The RTL is that of commit 8d2cff4 and the layout
that of run 008 (flow of commit 6ee136c), whose routed DEF run 010 rebuilt
with the same MD5. Between the two, commit 3fe1e0a adds the hand-off views,
the Liberty check and the routed timing reports to ``make signoff``, d715fd7
drops the separate extra-rules DRC target, and the other commits hold
documents and run records. The outline and the pins are frozen from this
commit on, and runs 012, 013, 015 and 017 rebuild the same routed layout.

No target was missed. The kit's density rules were not run, because the
block is not filled. Found after the release:

- The hand-off Liberty models of run 010 fail a strict read (missing
  semicolon, instance area, supplies as plain pins). Commit 560d80c writes
  strict models, and the strict read passes on release 1.0's views from
  run 012 on.
- The LEF was not compared with the GDS, and its obstructions left a strip
  of the east edge open on Metal1 to TopMetal1. Commit bbd3d74 writes them
  over the whole die less the pins and checks the cover, so the LEF that
  ``make signoff`` writes now differs from that of runs 008 to 013 in its
  obstructions. The routed layout does not change.
- A frame of N-pixel rows that follows a frame at once has its row-0 word
  leave in that frame's swap cycle, and release 1.0 writes it into row 0 of
  the bank being swapped in, so that frame is tracked with the wrong row 0
  (design review, DR-40). Release 1.5 mends it by the ECO.

Release 1.1
-----------

Release 1.1 is commit ae78a3a and is not signed off. Its run of record is
run 013 (`record of run 013 <../runs/013-release-1.1.rst>`__), which gives
the layout picture. Its first invocation was stopped in the ECO's repair
stage, and the second, in the same build at ae78a3a, gave:

::

    SIGNOFF PASS lenoir_boa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    make signoff-release: the sign-off run of release 1.0 and every own check passed
    SIGNOFF FAIL lenoir_boa-memtest (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record
    make signoff-eco: failed: signoff eco-check-final

What changed: the memory test's registers at 0x18 to 0x1E reach every word
of the four SRAMs through their BIST ports (integration notes, "SRAM test"),
built into release 1.0's routed database. Run 012 (commit ca8cfc7) was the
first whole run of both designs, and commit 05f52d2 answers its five failed
checks. In run 013 the ECO added 1,593 cells (goal at most 1,906), removed
372 (the BIST tie cells), resized and moved none and rerouted 3,276 nets.
Setup at func slow was +0.006 ns and hold at func fast +0.023 ns.

What was missed, in run 013:

- Capacitance on 14 of bank A's ``A_DOUT`` pins over the 64 fF limit (worst
  157 fF). The place stage unlocked the restored read registers of bank bits
  32 to 45 before its last legalization, which moved them 275 to 478 um from
  their pins.
- Signoff's utilisation 71.12% against 70% and ``clk_core`` skew 224 ps
  against 200 ps in the final floorplan check. The ECO's cells go into a
  frozen outline, and the skew holds the new registers on the leaves and three
  read data registers clocked through a buffer.
- Those three buffers bought a setup margin of only 6 ps on release 1.0's
  register-file read path, which passes through the memory test's OR gate
  (record of run 014).

Release 1.2
-----------

Release 1.2 is commit 11998c9. Its run of record is run 015 (`record of run
015 <../runs/015-release-1.2.rst>`__), one ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` from an empty build of that commit, which gives the
layout picture:

::

    SIGNOFF PASS lenoir_boa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    make signoff-release: the sign-off run of release 1.0 and every own check passed
    SIGNOFF PASS lenoir_boa-memtest: 30 passed; not applicable: rebuilt, levels, faults, record
    make signoff-eco: failed:  eco-check-final

Release 1.2 passes sign-off in both configurations but is not signed off,
because its final floorplan check fails on ``clk_core`` skew. The commits
after it, 15b03d8 and 650b3d8, add run records, documents, signoff/pending
and runs/signoff.csv. Commit 6edfc01 then gives the ECO's final floorplan
check a folder of its own for the extracted parasitics, which at 11998c9 both
designs' checks wrote to the same file.

What changed against release 1.1, with the same registers (record of run
014 for the development):

- The restored read registers stay locked beside their pins from their first
  legalization on.
- The test's read data joins the register file's read data register on its
  hold input, so release 1.0's load path keeps its gates.
- The test registers, the read registers that only the test reads and the
  macros' BIST clocks take their clock through gates of their own. The
  registers' gate stands as 14 copies that each drive a ``buf_8`` and are
  retimed on the routed layout.
- The selects gate each read register beside its macro, and the selected
  word's paths to the register file are constrained over two cycles.
- The new flops are shared among the eight core chains.
- Ten released weak drivers on near-failing paths drive their long nets
  through a buffer.
- The LEF's obstructions cover the whole die less the pins, for both designs.

In run 015 the ECO added 1,389 cells, removed 372, resized and moved none and
rerouted 2,918 nets. Power on the workload was 57.247 mW, 0.265 mW above
release 1.0 and within the 0.3 mW target. The record of run 015 gives the
other figures.

What was missed, in run 015:

- ``clk_core`` skew 303 ps at slow against 200 ps (final floorplan check,
  listed in signoff/pending). The clock gate copies join the released tree
  above its leaves and shift the released registers below them, and the
  repair stage's retiming moved 11 of the 14 copies without bringing the
  spread under 200 ps. Sign-off's ``clock_skew_ns`` read 0.322 ns.
- Setup +0.047 ns at func slow against the target of release 1.0's
  +0.125 ns, after the attempts of run 014 and the release run. The limit is
  release 1.0's own path from ``u_labeler.records_done`` to
  ``u_records.rolled_back[15]``, an endpoint with +0.408 ns in run 008. The
  ECO's new wires run beside its nets, whose extracted capacitance rises up
  to twice, and the ECO keeps released gates at their size.
- Signoff's utilisation 70.61%, which the specification no longer holds the
  ECO to (section "Floorplan"). Its global route left no overflow and its
  detailed route no marker.
- The BIST clock gates and the released long nets' buffers are not balanced
  against anything, and the hold they leave was judged by sign-off's slack
  check only.
- ``make signoff`` stopped at the failed floorplan check, and the power and
  wiring reports were run after it in the same build.

Release 1.3
-----------

Release 1.3 is the ECO on release 1.0 with the memory test's clocks and wires
kept off the released tree and paths. It is commit d65f675, and its run of
record is run 017 (`record of run 017 <../runs/017-release-1.3.rst>`__), one
``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from an empty build of that
commit:

::

    SIGNOFF PASS lenoir_boa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    make signoff-release: the sign-off run of release 1.0 and every own check passed
    SIGNOFF PASS lenoir_boa-memtest: 30 passed; not applicable: rebuilt, levels, faults, record
    make signoff-eco: the sign-off run of the memory test ECO and every own check passed

Release 1.3 gave SIGNOFF PASS in both configurations and every own check
passed, the final floorplan check with 170 ps of ``clk_core`` skew. It is not
signed off, because it misses the ECO's power target. It takes 57.302 mW on
the workload against release 1.0's 56.982 mW, +0.320 mW against the 0.3 mW the
ECO may add, and signoff/pending held the row ``power-eco``. The run's last
line calls release 1.0 and the memory test ECO signed off, which the rule
above does not allow for the ECO while signoff/pending holds a row. Release
1.0's routed DEF is run 008's. The commits after d65f675 add only run records,
documents, signoff/pending and runs/signoff.csv.

What changed against release 1.2, with the same RTL patch (record of run 016
for the development):

- The clock gate copies take their clock where release 1.0's own gate copies
  do, from the gate feed of their trunk region, through one branch of the
  ECO's own a region: a buf_1 tap beside the feed's pin nearest the copies, a
  chain of buf_2 stages and a buf_8 that drives the copies. No copy joins a
  released tree net, and the repair stage's retiming of copies onto other
  released nets is gone.
- The place stage sets each chain's length from placement estimates and the
  repair stage sets it again from the routed layout's parasitics, so that the
  new registers come near the middle of the released registers' arrivals.
  The repair stage then repairs hold on the new nets.
- While the ECO routes, routing blockages on Metal3 to Metal5 keep new and
  rerouted wires off the tracks beside release 1.0's clock wires and beside
  the wires of its paths up to 0.5 ns of setup slack at func slow, two tracks
  on each side of the trunk. The repair stage routes again the new nets found
  beside them.
- ``make eco-shift`` reports the released registers' clock shift, the new
  registers against the released mean, the capacitance change of the
  released nets with their new neighbours, and the test's paths to the
  released registers with their common clock pessimism.
- The ECO's final floorplan check writes its parasitics to a folder of its
  own, and ``make signoff`` writes the figures even after a failed check.

In run 017 setup at func slow was +0.140 ns and hold at func fast +0.015 ns,
against release 1.0's +0.125 and +0.015 ns. The released registers' clocks
came +2.2 to +30.2 ps later than in release 1.0 (+69.7 to +213.4 ps in 1.2),
and the new registers within -59 to +74 ps of the released mean. The ECO
added 1,413 cells, removed 372, resized and moved none, and rerouted 1,673
released nets.

What was missed, in run 017:

- Power on the workload 57.302 mW, 0.320 mW above release 1.0 against the
  0.3 mW target (signoff/pending, ``power-eco``), so release 1.3 is not
  signed off. The ECO's clock branches, copies and their drive buffers take
  0.240 mW, toggling on every core cycle while the test is idle.
- ``clock_sram_west_1_net`` gained 65 fF (+68%): the BIST clock gates join
  it, so it is routed again whole, before any blockage can lie beside it
  (DR-30).
- Metal2 carries no blockage, so new wires can still run beside protected
  released wires there (DR-31). The released signal nets' capacitance rose
  +13.6% at the 90th percentile and +54.0% at the 99th, as in 1.2.

Release 1.4
-----------

Release 1.4 stops the memory test's clock branches while the test is idle,
where release 1.3's toggled on every core cycle and took 0.240 mW (run 017).
Its release commit is e650671 and its run of record run 019 (`record of run
019 <../runs/019-release-1.4.rst>`__), one ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` from an empty build of a clean clone:

::

    SIGNOFF PASS lenoir_boa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    make signoff-release: the sign-off run of release 1.0 and every own check passed
    SIGNOFF PASS lenoir_boa-memtest: 30 passed; not applicable: rebuilt, levels, faults, record
    make signoff: release 1.0 and the memory test ECO signed off, every own check passed and signoff/pending is empty

Release 1.4 is signed off: one run gave SIGNOFF PASS in both
configurations, with the ECO's goals, every own check passed and
signoff/pending was empty. Release 1.0 was rebuilt exactly (run 008's routed
DEF MD5).

Run 018, at commit eac3e7f, stalled in the ECO's detailed route after the
antenna repair and was stopped (DR-35); three release runs after it were
stopped by hand before the ECO's route stage, each once a development run of
the same stages showed that it would fail (run 019's record).

What changes against release 1.3:

- A copy of the branch gate (``u_memtest.u_branch_gate``, enable ENABLE,
  test enable ``scan_en``) heads each of the ECO's clock branches right
  behind its tap, and another drives each group of at most eight registers.
- ENABLE, SELECT and the read-back flag take the core clock through an entry
  gate of their own, on an ungated chain from the nearest tap.
- MEM_ACCESS and MEM_DATA0 to MEM_DATA2 are stored only while ENABLE is set
  (specification, "Memory test"; interface, registers).
- The ECO's own targets (power, worst setup and worst hold against release
  1.0, no resized cell) are goals in signoff/lenoir_boa_memtest.toml.
- A stage of its own routes the joined clock nets first and alone, and the
  joined stage the joined signal nets with blockages beside the clock nets'
  new wires, which the route stage keeps as well (DR-30).
- The route stage repairs antennas on the global routes before its detailed
  route, and the repair after a detailed route allows congestion (DR-35).
- The repair stage routes again alone each net whose wire comes out over
  twice its half perimeter (DR-36), and sizes the drivers of new nets whose
  macro input pins read over 0.5 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - 1.0 (run 008)
     - 1.3 (run 017)
     - 1.4 (run 019)
   * - verdicts
     - SIGNOFF PASS in both configurations, every own check, signoff/pending
       empty
     - SIGNOFF PASS, every own check
     - SIGNOFF PASS in both, every own check, ``power-eco`` pending
     - SIGNOFF PASS in both (30 checks, with the goals), every own check, pending empty
   * - power on the workload
     - the ECO within 0.3 mW of release 1.0
     - 56.982 mW
     - 57.302 mW (+0.320)
     - 57.113 mW (+0.131)
   * - of which the ECO's clock cells
     - under 0.05 mW while idle (aim)
     - 0
     - 0.240 mW
     - 0.057 mW, aim missed
   * - setup, func, slow
     - no worse than release 1.0
     - +0.125 ns
     - +0.140 ns
     - +0.176 ns
   * - hold, func, fast
     - no worse than release 1.0
     - +0.0148 ns
     - +0.0153 ns
     - +0.0156 ns
   * - ``clk_core`` skew (final floorplan check)
     - 200 ps
     - 177 ps
     - 170 ps
     - 174 ps over 4,831 registers
   * - cells added
     - at most 1,906, none resized or moved
     - no ECO
     - 1,413
     - 1,361; 372 removed, 0 resized, 0 moved
   * - global-route overflow, router markers
     - none
     - 0, 0
     - 0, 0
     - 0; 0 in the joined, route and repair stages
   * - ``clock_sram_west_1_net`` against 1.0 (616.1 um, 96.1 fF)
     - within 10%
     - no ECO
     - 1,103.9 um, +65.3 fF (+67.9%)
     - 636.0 um (+3.2%), +12.9 fF (+13.4%)

Open in release 1.4:

- DR-30 is met for wire (every joined clock net within 10% of release 1.0's)
  but not for capacitance: ``clock_tap_gates_0_net`` +29.0%,
  ``clock_tap_gates_1_net`` +19.6%, ``clock_sram_west_1_net`` +13.4% and
  ``clock_sram_east_1_net`` -28.9% (run 019). Routed alone, the global router
  gives them other layers than release 1.0's, and new or rerouted nets still
  run beside them on Metal2 and Metal3 (design review, DR-30, with what was
  tried).
- The ECO's clock cells take 0.057 mW on the workload, over the 0.05 mW
  aim: the four taps and branch gate heads, the entry gate's chain and the
  four BIST clock gates on the SRAM clock nets run on every cycle.
- DR-31 (Metal2 open) stands as in release 1.3.
- The ECO's own stage reports read -0.002 ns of hold at fast on release
  1.0's pixel port path into ``g_lane[2].u_lane.s1_pixel[7]``, where
  sign-off reads +0.0156 ns: the flow loads both corners, so the port
  budgets' reference register is chosen against both, while sign-off times
  one corner at a time.
- The repair stage's global route asks for the tenth of the nets with the
  worst slack to be kept short; on the development layout its guides gave
  the same detailed route as without it, and the detour check (DR-36) does
  the work.

signoff/pending is empty.

Release 1.5
-----------

Release 1.5 mends the banks' choice at the swap (DR-40) and carries the work
on release 1.4's open items. Its release commit is ed51d07 and its run of
record run 021 (`record of run 021 <../runs/021-release-1.5.rst>`__), one
``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from an empty build of a
clean clone:

::

    SIGNOFF PASS lenoir_boa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    make signoff-release: the sign-off run of release 1.0 and every own check passed
    SIGNOFF PASS lenoir_boa-memtest: 30 passed; not applicable: rebuilt, levels, faults, record
    make signoff: release 1.0 and the memory test ECO signed off, every own check passed and signoff/pending is empty

Release 1.5 is signed off: one run gave SIGNOFF PASS in both
configurations, with the ECO's goals, every own check passed and
signoff/pending was empty. Release 1.0 was rebuilt exactly (run 008's routed
DEF MD5), and its synthesized netlist (35,518 cells) and the ECO's (36,477)
pass the size bar of the planned 33,000 cells.

What changes against release 1.4:

- The banks' write, enable and address follow ``bank_a_filling ^ swap``,
  so a profile word that leaves in the swap cycle is written into the bank
  that the swap makes filling (specification, "Ping-pong banks"; DR-40).
  The ECO forms that value beside the bank registers (a nor2b of
  ``pass_busy`` and ``frame_done``, an xor2 with ``bank_a_filling``), since
  the register's own D net arrives about 2.5 ns late through the swap's
  buffer tree, and drives from it the four buffers of ``bank_a_filling``'s
  output tree that serve only the banks' pin cones.
- The ECO's bench runs ``short_swap`` in place of ``short``: the release's
  short run followed by two band frames, each followed at once by a frame
  of N-pixel rows. It fails on the patch before the mend at N = 4 and
  N = 6. ``make lanes-eco`` runs it at six lanes.
- The joined clock stage routes the joined clock nets on release 1.0's own
  guides, with a short guide path from each new pin, and holds each
  released segment of 10 um or more to its released track (DR-30).
- The entry gate stands at the tap nearest its registers with its chain
  behind it, so that the chain is still while the gate is closed (DR-38).
- After its last route the repair stage reads the new nets' slews from an
  extraction in a session of its own, on a copy of the database, sizes each
  new driver of a macro input pin over 0.5 ns, gives a buf_8 to a driver at
  its largest size, and routes their nets again (DR-37, DR-39).
- ``make eco-shift`` ends its joined-net table with DR-30's verdict.
- Both configurations are judged against the planned 33,000 cells: the
  size check passes a synthesized netlist of at most 1.5 times that.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - 1.0 (run 008)
     - 1.4 (run 019)
     - 1.5 (run 021)
   * - verdicts
     - SIGNOFF PASS in both configurations, every own check, signoff/pending
       empty
     - SIGNOFF PASS, every own check
     - SIGNOFF PASS in both, every own check, pending empty
     - SIGNOFF PASS in both (30 checks, with the goals), every own check, pending empty
   * - power on the workload
     - the ECO within 0.3 mW of release 1.0
     - 56.982 mW
     - 57.113 mW (+0.131)
     - 57.089 mW (+0.106)
   * - of which the ECO's clock cells
     - under 0.05 mW while idle (aim)
     - 0
     - 0.057 mW, aim missed
     - 0.034 mW
   * - setup, func, slow
     - no worse than release 1.0
     - +0.125 ns
     - +0.176 ns
     - +0.208 ns
   * - hold, func, fast
     - no worse than release 1.0
     - +0.0148 ns
     - +0.0156 ns
     - +0.0161 ns
   * - ``clk_core`` skew (final floorplan check)
     - 200 ps
     - 177 ps
     - 174 ps over 4,831 registers
     - 175 ps over 4,831 registers
   * - cells added
     - at most 1,906, none resized or moved
     - no ECO
     - 1,361; 372 removed, 0 resized, 0 moved
     - 1,368; 372 removed, 0 resized, 0 moved
   * - global-route overflow, router markers
     - none
     - 0, 0
     - 0; 0 in the joined, route and repair stages
     - 0; 0 in the joined clock, joined, route and repair stages
   * - joined clock nets within 10% of 1.0's wire and capacitance
     - all six (DR-30)
     - no ECO
     - wire six, capacitance two
     - wire six, capacitance four

Open in release 1.5:

- DR-30 is met for wire but not for capacitance on two joined clock nets:
  ``clock_tap_gates_1_net`` +12.1% and ``clock_tap_gates_3_net`` +11.1%
  (run 021). The tap of the latter stands 18 um from the feed's wire after
  its legalisation.
- DR-31 (Metal2 open) stands as in release 1.3.
- The ECO's bench took 28.0 s of simulation for its twelve runs in run 021,
  most of it in the ``march`` run, so little is left of the 40 s within
  which sign-off asks the runs to stay, since the mutation and gate-level
  checks repeat them.

Run 020, at commit 3b3371a, failed the ECO's routing check on the wires
that an in-stage extraction had stripped of their patches (DR-39), and run
021's first start, at commit 7df1808, was stopped in release 1.0's stages
once a development run of the ECO stopped on DRT-0222 in its joined clock
stage. Their records give the details.


Open items
----------

Release 1.5's open items above stand. The block's other open items and known
weaknesses follow, with the run each figure comes from.

- Three of release 1.0's mutants survive, and no test at the ports can show
  them. ``filling_rows`` never reset: it is read only at the swap and by the
  compare for rows above 0, and every frame's first profile word (lane 0,
  row 0) loads it with 1 before that frame's end, so the reset value never
  reaches a swap. ``row_valid`` stuck at 1 for the tracker's ``width`` and
  ``width_row``: those registers are read only under ``width_valid``, which
  is ``row_valid`` registered, so every read follows a cycle in which the
  design loads the same value, and the extra loads of the held SRAM word are
  overwritten before anything reads them. The bars pass (29 of 30, 18 of 20,
  run 008).
- A fourth mutant survives in the ECO's design: ACTIVE's hold term forced to
  0 (``test_active || ...`` in ``active_next``). In the mode the drain count
  stays at its end, no pass runs and the queue stays idle, so the other term
  holds ACTIVE high as well and no port shows the difference. The bars pass
  (29 of 30, 17 of 20, runs 015 and 017). With release 1.4's patch the ECO's
  mutation run keeps 29 of 30 and 16 of 20 (``make verify-eco`` on the
  working tree of commit 1d62279), and its new survivor is ``merge`` stuck at
  0 in the entry gate's enable (DR-34).
- Release 1.5's mutant draw of the ECO (run 021, 28 of 30 and 16 of 20)
  keeps those five survivors and adds a sixth: lane 3's ``s3_valid`` stuck at
  1 as the condition of the update of ``s4_negative_prior``. The prior then
  also takes ``s4_negative`` in a cycle with no item, but ``s4_negative``
  holds in such a cycle, so the next item should find the same prior. No
  test kills it and no proof was run, so it stays open.
- ``make proofs`` (outside CI) proves the three survivors and the ECO's
  fourth equivalent to the original by induction in Yosys. Each miter
  asserts the unit's outputs equal together with a correspondence between
  the two copies' registers, and closes at induction length 1 from a start
  of zeros with the reset free. On the outputs alone no induction closes up
  to length 20. Each miter also gives a counterexample for a mutant that a
  test kills (``make proofs MUTANT=next_row_inverted``). For release 1.4 the
  ECO's own copy of the ``filling_rows`` survivor is proven in a miter of the
  ECO's bank unit, and the entry gate's survivor in one of the register
  port, file and test module, under the specification's clock ratio and
  reset times; both close at length 1. On release 1.5's patch every one of
  these proofs closes again, the ECO's bank unit with the mended bank choice
  among them.
- The block is not filled, and its timing holds no fill capacitance. The
  kit's density rules were not run on it (integration notes, "Metal fill and
  density"), nor in run 017.
- The static IR figure (0.154%, 1.85 mV in run 008 and 1.84 mV in run 017)
  rests on the chip feeding every TopMetal1 strap as the integration notes
  require. Current density was not checked, in run 017 as for release 1.0.
- Release 1.0's SRAMs have no structural test, since its BIST ports are tied
  off. The memory test reaches every word through the BIST ports at
  register-port speed, and the functional SRAM pins, the write mask and
  back-to-back accesses at 137 MHz stay untested (integration notes, "SRAM
  test").
- The LEF's obstructions now cover the whole die on Metal1 to TopMetal1 less
  the pins, for both designs, and the LEF check asserts it. Release 1.0's LEF
  as ``make signoff`` writes it therefore differs in its obstructions from
  that of runs 008 to 013. Its routed layout does not.
- The kit's SRAM Liberty views fail the strict read (``when`` and
  ``sdf_cond`` lines without semicolons), so the strict parser reads only the
  block's own models.
- A_BIST_EN is a quasi-static mode select with no timing check in the SRAM's
  Liberty view and is untimed (eco/memtest.sdc sets nothing on it). The
  ``change_over`` assertions hold the change-over rule in simulation only.
- The selected read word's paths to the register file are constrained over
  two cycles. The ``read_word_held`` assertion holds the premise in every
  simulation, and no formal proof was run.
- A read of a test register whose acknowledge meets a core reset in the next
  cycle returns zero (design review, DR-24, specified). The bench's clocks
  never reach that cycle.
- The second review's harness gave different bank entries in Icarus and in
  Verilator because it held both resets low from time zero. In Verilator,
  whose variables start at 0, the core reset never fell and the register
  file's settings kept 0 (design review, DR-27). With the reset asserted
  after the synchronizers have released, both simulators give the model's
  entries (``make simulators``). No design change was made.
- The record port misses the specification's rate of at least one record
  every two cycles over any 100 cycles while the labeler writes. With the
  reader always ready and the labeler writing one record every second cycle,
  the port goes from three records in five cycles to exactly one in two, with
  extra idle cycles where the rate changes, so the worst 100-cycle window
  holds 49 records against the 50 required.
- ``duplicates`` reports shape-alike runs in the divider digits, the
  clock-gate instances and port lists. They are left as they are, since the
  RTL is frozen.
