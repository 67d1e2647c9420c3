# Lenoir-BOA

Lenoir-BOA is the droplet break-off image analyzer of the cell sorter: one flat
block, `lenoir_boa`, in IHP SG13G2 at 137 MHz (7.30 ns at the slow corner),
with four kit SRAMs. Four row lanes find the jet's edges in every image row at
a fixed latency and stream a 56-bit width profile. Two ping-pong banks hold the
profile of a frame while the neck tracker finds the break-off row and the drop
labeler writes one record per drop into a commit-and-rollback queue. Once per
frame a steady-state Kalman update steers the drop delay and drive amplitude.
Configuration goes through a request/acknowledge register port on its own
clock.

![Routed layout](runs/img/routed-008.png)

Routed layout of run 008 (flow of commit 6ee136c): lanes 0 to 3 west to east
in the north band, register port, file and Kalman update at the west end
(orange), tracker and labeler (green) and the bank, queue and profile logic
(purple) above the SRAM row on the south edge, with the drive, profile and
record pin gaps between the macros.

## Targets and results

Figures from run 008, the run of record: `make signoff` from an empty build
of commit 6ee136c, which ended in SIGNOFF PASS and whose figures stand in
`runs/signoff.csv`. Runs 009 and 010, each from an empty build, repeated it
with the same routed layout and figures. The block is signed off.

| Target | Required | Measured (run 008) | Source |
|---|---|---|---|
| Core clock, slow corner with 5% OCV | 7.30 ns, slack >= 0 | setup +0.125 ns (func, slow) | signoff slack |
| Hold, every corner | 50 ps uncertainty, slack >= 0 | +0.015 ns (func, fast); shift +0.067 ns | signoff slack |
| Register port and scan shift clocks | 20 ns, 40 ns | met in both modes; shift setup +2.793 ns | signoff slack |
| Port delays and budgets | pix 2.9 ns in; prof, rec, drv 3.3 ns; reg 10 ns | sdc, constrained, exceptions and clocks pass; port skew 74 ps (at most 500) | signoff |
| Frame time | 16,384 cycles | 16,384 cycles | signoff bench |
| Tracking and filtering | within the following frame | drive update 292 cycles after the last pixel | signoff bench |
| Profile latency | constant per lane, at most 15 | 10 + lane, at most 13 | signoff bench |
| Bit-exact against the model | every run, RTL and netlists | 10 of 10 runs on RTL; gatesim on both netlists | signoff bench, gatesim |
| Outline | 5:1, 53% starting utilization | 2,547.30 x 509.46 um (5.0000), 53.0% by the specification's formula | floorplan stage, signoff goals |
| Placed cells | about 33,000 | 37,559 standard cells after the tree and repairs; 28,065 logic cells | signoff size |
| Pin edges, layers | pix north; prof, rec, drv south; rest west; signals Metal1 to Metal5; nothing on TopMetal2 | every item passes | final floorplan check |
| Full scan, clock gating | every flop on a chain | 9 chains, 4,792 flops, each shifts the pattern back; 7 clock gates | scan shift, final floorplan check |
| Static IR drop | 3% per rail | 0.154% (1.85 mV), fed as the integration notes require | signoff ir |
| Clock skew (plan's budget) | 200 ps | 177 ps at slow (signoff's clock_skew_ns 0.180) | final floorplan check |
| Slew, capacitance, fanout | Liberty and SDC limits | every pin within | signoff electrical |
| DRC, LVS | no marker, no fault | 0 markers (862 rules of the kit's main and extra decks), clean | signoff drc, lvs |
| Power | reported | 57.0 mW on the workload at 7.30 ns | signoff power |
| Mutants, coverage | 85% and 70%; 90% lines and branches | 29 of 30, 18 of 20; 100% lines, 98.6% branches | signoff mutants, coverage |
| Liberty models | agree with the layout | largest difference 0.8 ps over 726 arcs a corner | liberty check |

The per-stage slack table along the pixel-to-profile path, the worst paths of
each mode and the list of cloned registers are in the record of
[run 008](runs/008-run-of-record.rst).

## State

Closed: the specification, interface, integration notes and review table;
the reference model and its test runs; the full RTL, frozen at commit
8d2cff4; the testbench, bit-exact on every run and on both netlists, with
mutants and coverage in CI; the lane-count test at three and six lanes; the
mode constraints; the flow from synthesis to GDS with register cloning that
keeps only clones that help, the clock trunk with its early SRAM branch,
routing with no marker; the hand-off views with a check of the Liberty models
against the layout, a strict read of the models and a check of the LEF
abstract against the GDS; a whole sign-off run that passes, recorded, with
the project's scan shift, four-state and final layout checks.

Releases 1.1 and 1.2 add the memory test (RTL and testbench patches in eco/,
the model, the `march` and `memtest_modes` runs, the run at six lanes, the
assertions and the runs that show them fire) and the ECO flow that brings it
into release 1.0's routed database. Release 1.2 closes release 1.1's misses
at their causes: the restored read registers stay beside their pins, the
test's read data joins the register file's read data register on its hold
input so that release 1.0's read path keeps its gates, the test registers,
the BIST clocks and the read registers that only the test reads take their
clocks through gates of their own, the selects gate each read register
beside its macro, the new flops are shared among the eight core chains, the
LEF blocks the whole die less the pins, and the layout picture shows the
ECO's cells.

Open items and known weaknesses:

- Three mutants survive, and no test at the ports can show them.
  `filling_rows` never reset: it is read only at the swap and by the compare
  for rows above 0, and every frame's first profile word (lane 0, row 0)
  loads it with 1 before that frame's end, so the reset value never reaches
  a swap. `row_valid` stuck at 1 for the tracker's `width` and `width_row`:
  those registers are read only under `width_valid`, which is `row_valid`
  registered, so every read follows a cycle in which the design loads the
  same value, and the extra loads of the held SRAM word are overwritten
  before anything reads them. A one-step induction proof in Yosys of the
  tracker and labeler, with each mutant against the original, was run once
  outside the repository and passed; it is not committed and not part of
  any check. The bars pass (29 of 30, 18 of 20).
- The block is not filled, and its timing holds no fill capacitance; the
  kit's density rules were not run on it (integration notes, "Metal fill and
  density").
- The static IR figure rests on the chip feeding every TopMetal1 strap as the
  integration notes require. Current density was not checked.
- Release 1.0's SRAMs have no structural test; its BIST ports are tied off.
  The memory test reaches every word through the BIST ports at
  register-port speed; the functional SRAM pins, the write mask and
  back-to-back accesses at 137 MHz stay untested (integration notes, "SRAM
  test").
- The LEF's obstructions now cover the whole die on Metal1 to TopMetal1 less
  the pins, for both designs, and the LEF check asserts it. Release 1.0's
  hand-off LEF as written by `make signoff` therefore differs from the one
  of runs 008 to 013 in its obstructions; its routed layout does not.
- The kit's SRAM Liberty views themselves fail the strict read (`when` and
  `sdf_cond` lines without semicolons); the strict parser is run only on
  the block's own models.
- A_BIST_EN is a quasi-static mode select with no timing check in the SRAM's
  Liberty view and is untimed; eco/memtest.sdc sets nothing on it. The
  `change_over` assertions hold the change-over rule in simulation only.
- The selected read word's paths to the register file are constrained over
  two cycles; the `read_word_held` assertion holds the premise in every
  simulation, and no formal proof was run.
- A read of a test register whose acknowledge meets a core reset in the next
  cycle returns zero (DR-24, specified); the bench's clocks never reach that
  cycle.
- A fourth mutant survives in the ECO's design: ACTIVE's hold term forced to
  0 (`test_active || ...` in `active_next`). In the mode the drain count
  stays at its end, no pass runs and the queue stays idle, so the other term
  holds ACTIVE high as well; no port shows the difference. The bars pass (29
  of 30, 17 of 20).
- The second review of the patch saw the released RTL give different bank
  entries for the same frame in Icarus and in Verilator in a harness of its
  own; the cause was not found, and the bench, which runs Verilator, is
  bit-exact against the model.
- Release 1.2 is signed off but misses three of its own targets: `clk_core`
  skew 303 ps against the plan's 200 ps (signoff/pending), setup +0.047 ns
  at func slow against release 1.0's +0.125 ns, and signoff's utilisation
  70.61%, which the specification no longer holds the ECO to (section
  "Floorplan"); the Release 1.2 section gives the causes.
- Release 1.1 is not signed off: 14 of bank A's `A_DOUT` pins are over
  their 64 fF limit (worst 157 fF), and its final floorplan check misses the
  plan's 70% utilisation and 200 ps skew bars (71.1%, 224 ps).
- The record port gives three records in five cycles and can dip below one
  in two briefly while the labeler writes; the specification says so.
- `duplicates` reports shape-alike runs in the divider digits, the clock-gate
  instances and port lists; left as they are, since the RTL is frozen.

## Release 1.2

Release 1.2 is the memory test of release 1.1 with release 1.1's misses closed
at their causes: the same registers at 0x18 to 0x1E (specification, "Memory
test"; integration notes, "SRAM test"), again an ECO on release 1.0's routed
database with the `[frozen]` table and goals of
signoff/lenoir_boa_memtest.toml. The RTL patch, the ECO's stages and the
review are described in the records of [run 014](runs/014-eco-development-1.2.rst)
(development) and [run 015](runs/015-release-1.2.rst) (the release run), and
in doc/design_review.rst (DR-23 to DR-26).

Release 1.2 is commit 11998c9; the commits after it add only run records,
this section, signoff/pending and runs/signoff.csv. Run 015, one `make
signoff THREADS=8 SIGNOFF_ARGS=--record` from an empty build of that commit,
signed off both designs:

    SIGNOFF PASS lenoir_boa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lenoir_boa-memtest: 30 passed; not applicable: rebuilt, levels, faults, record

Release 1.0 is rebuilt with run 008's routed DEF and passes every own check.
Of release 1.2's own checks, scan shift, the four-state simulation, the
Liberty checks and the LEF check pass, and the final floorplan check fails on
`clk_core` skew (303 ps against the plan's 200 ps); signoff/pending lists
it. Figures of run 015, with release 1.1 (run 013) and 1.0 beside them:

| Target | Required | Release 1.2 (run 015) | Release 1.1 (run 013) | Release 1.0 |
|---|---|---|---|---|
| Setup, func, slow | no worse than 1.0 | +0.047 ns (missed) | +0.006 ns | +0.125 ns |
| Hold, func, fast | no worse than 1.0 | +0.023 ns (met) | +0.023 ns | +0.015 ns |
| Setup / hold, shift | slack >= 0 | +2.210 / +0.023 ns | +2.076 / +0.069 ns | +2.793 / +0.067 ns |
| Every sign-off check | SIGNOFF PASS | 30 passed | electrical failed | 29 passed |
| `clk_core` skew, slow, final floorplan check | at most 200 ps | 303 ps (missed) | 224 ps | 177 ps |
| Signoff's utilisation | release 1.0 at most 70%; the ECO held instead to routing with no overflow and no marker (specification, "Floorplan") | 70.61%, not held; no overflow, 0 markers | 71.12% | 69.14% |
| Power on the workload | within 0.3 mW of release 1.0 | 57.247 mW (+0.265, met) | 58.521 mW | 56.982 mW |
| Cells added (goal) | at most 1,906 | 1,389; 372 removed, 0 resized, 0 moved; 2,918 nets rerouted | 1,593; 3,276 nets | |
| Scan chains | every flop on a chain | 8 core chains of 603 to 604 flops, clk_reg 67 | chain 0 of 738 | 590 to 593, 67 |
| Routed wire | | 1,991 mm | 2,034 mm | 1,586 mm |
| March C-, two backgrounds, every word | every read as the model's | 1,066,369 core cycles, 48,653 accesses; RTL and both netlists | same | |
| Mutants, coverage | 85% and 70%; 90% | 29 of 30, 17 of 20; 100% lines, 98.7% branches | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 |

The setup target was missed after four attempts on development layouts and a
fifth in the release run (records of runs 014 and 015): the worst path is release 1.0's own,
`u_labeler.records_done` to `u_records.rolled_back[15]` (+0.408 ns in
release 1.0), slowed by the ECO's new wires beside its nets, whose extracted
capacitance rises up to twice; the ECO keeps released gates at their size.
The skew target was missed because the test registers' clock gates join the
released tree above its leaves, which shifts the released registers below
them as well, and the retiming on the routed layout brought the spread down
but not under 200 ps.

![Routed layout of release 1.2](runs/img/routed-015.png)

Routed layout of release 1.2, run 015 (commit 11998c9): the ECO's gates and
registers red, its buffers and antenna diodes yellow, release 1.0's cells in
their units' colours, faded. Most of the ECO sits above bank A at the west
end, near the register file; the select chains run along the macro row.

## Release 1.1

Release 1.1 adds the memory test: the chip's test controller writes and
reads every word of the four SRAMs through the register port (registers 0x18
to 0x1E; specification, "Memory test"; integration notes, "SRAM test"). It
is an ECO on release 1.0's routed database. The released RTL, testbench and
flow are unchanged, and `make signoff` still rebuilds release 1.0 with run
008's routed DEF. eco/ holds the RTL and testbench patches, which make applies
to copies in build/eco/src, and the ECO's stages (netlist, place, route,
repair); signoff/lenoir_boa_memtest.toml is its sign-off configuration, with
release 1.0's limits, a `[frozen]` table against release 1.0's database and
its own goals. Its hand-off views go to build/eco/views.

Release 1.1 is commit ae78a3a and is **not signed off**. Run 013, `make
signoff THREADS=8` from an empty build (record of [run 013](runs/013-release-1.1.rst)),
gave:

    SIGNOFF PASS lenoir_boa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL lenoir_boa-memtest (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record

Release 1.0 is rebuilt with run 008's routed DEF and passes every own check.
Release 1.1 misses the SRAM read data pins' capacitance limit on 14 of bank
A's `A_DOUT` pins (worst 157 fF against 64 fF), because the place stage lets
the restored read registers of bank bits 32 to 45 drift from their pins, and
two of the plan's bars in the final floorplan check (signoff's utilisation
71.1% against 70%, `clk_core` skew 224 ps against 200 ps); signoff/pending
lists them. Figures of run 013:

| Target | Required | Release 1.1 (run 013) |
|---|---|---|
| Setup, slow corner, func / shift | slack >= 0 | +0.006 / +2.076 ns |
| Hold, fast corner, func / shift | slack >= 0 | +0.023 / +0.069 ns |
| Every other target of release 1.0 | as above | met; 29 checks pass, electrical fails |
| Cells added (goal) | at most 1,906, twice the 953 that the patch brings | 1,593; 372 removed, 0 resized, 0 moved; 3,276 nets rerouted |
| Released cells moved | none | none (frozen placement passes) |
| March C-, two backgrounds, every word of the four macros | every read as the model's | 1,066,368 core cycles, 48,653 accesses, passes on RTL and both netlists |
| Mutants, coverage | 85% and 70%; 90% | 29 of 30, 18 of 20; 100% lines, 98.7% branches |

![Routed layout of release 1.1](runs/img/routed-013.png)

Routed layout of release 1.1, run 013 (commit ae78a3a); the memory test's
cells are grey.

## Release 1.0

Release 1.0 is commit d715fd7. Run 010, `make signoff THREADS=8` from an
empty build of that commit, signed it off: `SIGNOFF PASS lenoir_boa: 30
passed`, every own check passed, signoff/pending empty, and the views in
build/views (record of [run 010](runs/010-release.rst)). The outline and the
pins are frozen for chip integration from that commit on. The commits up to
c8517f2 add only run records and this section; releases 1.1 and 1.2
follow, and `make signoff` still rebuilds release 1.0's routed layout exactly
(runs 012, 013 and 015).

## Documents

- `doc/specification.rst`: the plan of record, with the floorplan and clocking.
- `doc/interface.rst`: ports, registers, resets and where requests meet.
- `doc/integration.rst`: what the chip needs from the block and the hand-off views.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `runs/`: the run table and a record of each run that decided something.

## Tools

The project needs the machine's EDA tools where they are installed:
OpenROAD with OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit under
`$PDK_ROOT`. Sign-off is the installed `signoff` command, which the project
needs and does not contain; only its `SIGNOFF PASS` counts as signed off.

## Test command

```
make ci
```

It runs the model's own checks, `signoff run --only lock,design,bench,coverage,mutants`
on the RTL, the lane-count test at three and six lanes, the lane timing test,
the flow from synthesis through placement with its constraint, macro and
supply checks and the floorplan check, and `signoff run --early` on the placed
database. `.ci/run` installs what it needs and calls it.

`make ci` also applies the ECO's patches to copies in build/eco/src
(`make eco-sources`), runs the same function checks on the design with the
memory test (`make verify-eco`, with its design file eco/design.json and its
configuration signoff/lenoir_boa_memtest.toml), the memory test at six lanes
(`make lanes-eco`), and `make assertions`, which shows the memory test's
`change_over` and `read_word_held` assertions fire on RTL copies that break
their rules.

`make signoff` rebuilds everything from a clean checkout. For release 1.0 it
builds the layout to GDS and the hand-off views in build/views (GDS, LEF,
Liberty at both corners, netlist, SPEF at both corners, SDC of both modes),
runs the whole `signoff` run and then the project's own checks
(`make scan-shift`, `make xprop`, `make check-final`, `make liberty-check`,
`make lef-check`) and the routed timing reports (`make reports`, into
build/reports). Beside that, once release 1.0 is routed, it runs the ECO
stages of eco/ on that routed database, writes the ECO's views into
build/eco/views, runs the `signoff` run of signoff/lenoir_boa_memtest.toml
and the same own checks on the ECO's layout (`make signoff-eco`). At the end
it writes the power breakdown of both designs (`make power-breakdown`, into
build/power) and the ECO's wiring by kind of net (`make eco-wiring`, into
build/wiring). The ECO's layout stages need the released routed database, so
they run only in `make signoff`, never in CI. It runs outside CI, at the
pinned 8 threads for release 1.0 and 6 for the ECO. `SIGNOFF_ARGS=--record`
records the runs' figures in runs/signoff.csv.

Other targets: `make bench` (the testbench runs), `make cases` (writes the
test cases again from the model), `make place` (the flow through placement),
`make check-floorplan BREAK=macro` (the floorplan check on a broken copy,
which must fail), `make liberty-check MODEL=build/views/lenoir_boa_slow.lib
CORNER=fast` (a model against the wrong corner, which must fail),
`make liberty-check MODEL=FILE` (the strict Liberty read of another model,
which fails on release 1.0's first models), `make lef-check BREAK=pin`,
`BREAK=obstruction` or `BREAK=cover` (the LEF-against-GDS check on a broken
copy, which must fail).
