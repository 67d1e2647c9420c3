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

A release is signed off only where one run gave `SIGNOFF PASS` and every own
check passed. Release 1.0's figures are those of run 008, the run of record,
`make signoff` from an empty build of commit 6ee136c, which ended in SIGNOFF
PASS. Runs 009 and 010 repeated it from empty builds with the same routed
layout and figures, run 010 at the release commit d715fd7. Release 1.3's
figures are those of run 017, one `make signoff` from an empty build of
commit d65f675. The figures come from each run's sign-off report and record
and from `runs/signoff.csv` as the run wrote it.

| Target | Required | Source | Release 1.0 (run 008) | Release 1.3 (run 017) |
|---|---|---|---|---|
| Every sign-off check | SIGNOFF PASS | signoff | 29 passed | 30 passed |
| Core clock, slow corner with 5% OCV | 7.30 ns, slack >= 0; the ECO no worse than release 1.0 | signoff slack | setup +0.125 ns (func, slow) | +0.140 ns (func, slow), met |
| Hold, every corner | 50 ps uncertainty, slack >= 0; the ECO no worse than release 1.0 | signoff slack | +0.015 ns (func, fast); shift +0.067 ns | +0.015 ns (func, fast), met; shift +0.067 ns |
| Register port and scan shift clocks | 20 ns, 40 ns, slack >= 0 | signoff slack | met in both modes; shift setup +2.793 ns | met in both modes; shift setup +2.131 ns |
| Port delays and budgets | pix 2.9 ns in; prof, rec, drv 3.3 ns; reg 10 ns | signoff | sdc, constrained, exceptions and clocks pass; port skew 74 ps (at most 500) | sdc, constrained, exceptions and clocks pass; port skew 83 ps |
| Frame time | 16,384 cycles | signoff bench | 16,384 cycles | 16,384 cycles |
| Tracking and filtering | within the following frame | signoff bench | drive update 292 cycles after the last pixel | 292 cycles |
| Profile latency | constant per lane, at most 15 | signoff bench | 10 + lane, at most 13 | at most 13 |
| Bit-exact against the model | every run, RTL and netlists | signoff bench, gatesim | 10 of 10 runs on RTL; gatesim on both netlists | bench and gatesim pass |
| March C-, two backgrounds, every word | every read as the model's | signoff bench | no memory test | 1,066,369 core cycles, 48,653 accesses; RTL and both netlists |
| Outline | 5:1, 53% starting utilization | floorplan stage, signoff goals | 2,547.30 x 509.46 um (5.0000), 53.0% by the specification's formula | frozen |
| Signoff's utilisation | release 1.0 at most 70%; the ECO held instead to routing with no overflow and no marker (specification, "Floorplan") | final floorplan check | 69.1% | 70.63%, not held; no overflow, 0 markers |
| Placed cells | about 33,000 | signoff size | 37,559 standard cells after the tree and repairs, 633,057 um2; 28,065 logic cells | 38,643 placed cells, cell area 651,930 um2 |
| Cells added (goal) | at most 1,906 | signoff frozen | no ECO | 1,413; 372 removed, 0 resized, 0 moved; 1,673 released nets rerouted |
| Pin edges, layers | pix north; prof, rec, drv south; rest west; signals Metal1 to Metal5; nothing on TopMetal2 | final floorplan check | every item passes | every item passes |
| Full scan, clock gating | every flop on a chain | scan shift, final floorplan check | 9 chains, 4,792 flops (core 590 to 593, clk_reg 67), each shifts the pattern back; 7 clock gates | scan shift passes; 18 clock gates added |
| Static IR drop | 3% per rail | signoff ir | 0.154% (1.85 mV), fed as the integration notes require | 0.154% (1.84 mV) |
| Clock skew | 200 ps over every `clk_core` register at slow (specification, "Power and clock structure") | final floorplan check | 177 ps (signoff's clock_skew_ns 0.180) | 170 ps, met (clock_skew_ns 0.172) |
| Slew, capacitance, fanout | Liberty and SDC limits | signoff electrical | every pin within | every pin within |
| DRC, LVS | no marker, no fault | signoff drc, lvs | 0 markers (862 rules of the kit's main and extra decks), clean | 0 markers (862 rules), clean |
| Power | reported; the ECO within 0.3 mW of release 1.0 | signoff power | 56.982 mW on the workload at 7.30 ns | 57.302 mW (+0.320), missed |
| Routed wire | reported | signoff | 1,586 mm | 1,994 mm |
| Mutants, coverage | 85% and 70%; 90% lines and branches | signoff mutants, coverage | 29 of 30, 18 of 20; 100% lines, 98.6% branches | 29 of 30, 17 of 20; 100% lines, 98.7% branches |
| Liberty models | agree with the layout | liberty check | largest difference 0.8 ps over 726 arcs a corner | pass, with the strict read |

The per-stage slack table, the worst paths of each mode and the cloned
registers are in the record of [run 008](runs/008-run-of-record.rst), and
release 1.3's figures in the record of [run 017](runs/017-release-1.3.rst).

## State

Release 1.0 (commit d715fd7) is signed off by run 010. Its figures come from
commit 6ee136c (run 008), whose routed layout runs 009, 010, 012, 013, 015
and 017 rebuild exactly. Release 1.1 (commit ae78a3a) is not signed off, because the
ECO's run gave SIGNOFF FAIL (run 013). Release 1.2 (commit 11998c9, run 015)
gave SIGNOFF PASS in both configurations but is not signed off, because its
final floorplan check fails on `clk_core` skew (303 ps against 200 ps).
Release 1.3 (commit d65f675, run 017) is signed off: SIGNOFF PASS in both
configurations and every own check passed, with 170 ps of skew. It misses
the ECO's own power target by 0.020 mW (signoff/pending). The
[release notes](doc/releases.rst) give each release's verdicts, changes and
misses; the commits after d65f675 add only run records, documents,
signoff/pending and runs/signoff.csv.

Closed: the specification, interface, integration notes and review table;
the reference model and its test runs; the RTL, frozen at commit 8d2cff4;
the testbench, bit-exact on every run and on both netlists, with mutants and
coverage in CI; the lane-count test at three and six lanes; the mode
constraints; the flow from synthesis to GDS and the hand-off views, with the
checks of the Liberty models and of the LEF against the layout; release
1.0's whole sign-off run, recorded, with the project's scan shift, four-state
and final layout checks; the memory test as an RTL and testbench patch with
its model, runs and assertions, and the ECO flow that builds it into release
1.0's routed database.

Open items and known weaknesses:

- Three mutants survive, and no test at the ports can show them.
  `filling_rows` never reset: it is read only at the swap and by the compare
  for rows above 0, and every frame's first profile word (lane 0, row 0)
  loads it with 1 before that frame's end, so the reset value never reaches
  a swap. `row_valid` stuck at 1 for the tracker's `width` and `width_row`:
  those registers are read only under `width_valid`, which is `row_valid`
  registered, so every read follows a cycle in which the design loads the
  same value, and the extra loads of the held SRAM word are overwritten
  before anything reads them. `make proofs` (outside CI) proves each of
  them, and the ECO's fourth survivor, equivalent to the original by
  induction in Yosys: each miter asserts the unit's outputs equal together
  with a correspondence between the two copies' registers, and closes at
  induction length 1 from a start of zeros with the reset free. On the
  outputs alone no induction closes up to length 20. Each miter also gives a
  counterexample for a mutant that a test kills (`make proofs
  MUTANT=next_row_inverted`). The ECO's own copy of the `filling_rows`
  survivor was not proven. The bars pass (29 of 30, 18 of 20).
- The block is not filled, and its timing holds no fill capacitance. The
  kit's density rules were not run on it (integration notes, "Metal fill and
  density").
- The static IR figure rests on the chip feeding every TopMetal1 strap as the
  integration notes require. Current density was not checked.
- Release 1.0's SRAMs have no structural test, since its BIST ports are tied
  off. The memory test reaches every word through the BIST ports at
  register-port speed, and the functional SRAM pins, the write mask and
  back-to-back accesses at 137 MHz stay untested (integration notes, "SRAM
  test").
- The LEF's obstructions now cover the whole die on Metal1 to TopMetal1 less
  the pins, for both designs, and the LEF check asserts it. Release 1.0's LEF
  as `make signoff` writes it therefore differs in its obstructions from that
  of runs 008 to 013. Its routed layout does not.
- The kit's SRAM Liberty views fail the strict read (`when` and `sdf_cond`
  lines without semicolons), so the strict parser reads only the block's own
  models.
- A_BIST_EN is a quasi-static mode select with no timing check in the SRAM's
  Liberty view and is untimed (eco/memtest.sdc sets nothing on it). The
  `change_over` assertions hold the change-over rule in simulation only.
- The selected read word's paths to the register file are constrained over
  two cycles. The `read_word_held` assertion holds the premise in every
  simulation, and no formal proof was run.
- A read of a test register whose acknowledge meets a core reset in the next
  cycle returns zero (DR-24, specified). The bench's clocks never reach that
  cycle.
- A fourth mutant survives in the ECO's design: ACTIVE's hold term forced to
  0 (`test_active || ...` in `active_next`). In the mode the drain count
  stays at its end, no pass runs and the queue stays idle, so the other term
  holds ACTIVE high as well and no port shows the difference; `make proofs`
  proves it by induction within the block. The bars pass (29 of 30, 17 of
  20, run 015).
- The second review's harness gave different bank entries in Icarus and in
  Verilator because it held both resets low from time zero: in Verilator,
  whose variables start at 0, the core reset never fell and the register
  file's settings kept 0 (design review, DR-27). With the reset asserted
  after the synchronizers have released, both simulators give the model's
  entries (`make simulators`).
- Release 1.3 misses the ECO's power target: 57.302 mW on the workload,
  0.320 mW above release 1.0 against 0.3 mW (run 017, signoff/pending). The
  ECO's clock branches, gate copies and their drive buffers take 0.240 mW,
  toggling on every core cycle while the test is idle.
- In release 1.3 the SRAM clock net `clock_sram_west_1_net` gains 65 fF,
  since the BIST clock gates join it and it is routed again whole (DR-30),
  and Metal2 carries no routing blockage, so new wires can run beside
  protected released wires there (DR-31).
- Release 1.2 is not signed off: its final floorplan check reads 303 ps of
  `clk_core` skew against 200 ps (run 015), and its setup at func slow is
  +0.047 ns against release 1.0's +0.125 ns.
- Release 1.1 is not signed off. In run 013, 14 of bank A's `A_DOUT` pins
  are over their 64 fF limit (worst 157 fF), and its final floorplan check
  misses the 70% utilisation and 200 ps skew bars (71.1%, 224 ps).
- The record port gives three records in five cycles and can dip below one
  in two briefly while the labeler writes, as the specification says.
- `duplicates` reports shape-alike runs in the divider digits, the clock-gate
  instances and port lists. They are left as they are, since the RTL is
  frozen.

## Documents

- `doc/specification.rst`: the plan of record, with the floorplan and clocking.
- `doc/interface.rst`: ports, registers, resets and where requests meet.
- `doc/integration.rst`: what the chip needs from the block and the hand-off views.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/releases.rst`: each release with its commit, run of record, verdicts, changes and misses.
- `runs/`: the run table and a record of each run that decided something.

## Tools

The project needs the machine's EDA tools where they are installed:
OpenROAD with OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit under
`$PDK_ROOT`. Sign-off is the installed `signoff` command, which the project
needs and does not contain.

## Commands

The test command is

```
make ci
```

It runs the model's own checks, `signoff run --only
lock,design,bench,coverage,mutants` on the RTL, the lane-count test at three
and six lanes, the lane timing test, the flow through placement with its
constraint, macro, supply and floorplan checks, and `signoff run --early` on
the placed database. For the memory test it applies the ECO's patches to
copies in build/eco/src (`make eco-sources`), runs the same function checks
on the patched design (`make verify-eco`, with eco/design.json and
signoff/lenoir_boa_memtest.toml) and the test at six lanes (`make
lanes-eco`), and `make assertions` shows the `change_over` and
`read_word_held` assertions fire on RTL copies that break their rules.
`.ci/run` installs what it needs and calls it.

`make signoff` rebuilds both designs from a clean checkout, outside CI, at
the pinned 8 threads for release 1.0 and 6 for the ECO. For release 1.0 it
builds the layout to GDS and the hand-off views in build/views (GDS, LEF,
Liberty and SPEF at both corners, netlist, SDC of both modes), runs the
whole `signoff` run, the own checks (`make scan-shift`, `xprop`,
`check-final`, `liberty-check`, `lef-check`) and the routed timing reports
(`make reports`, into build/reports). On release 1.0's routed database it
runs the ECO's stages, writes the ECO's views into build/eco/views and runs
the `signoff` run of signoff/lenoir_boa_memtest.toml with the same own
checks (`make signoff-eco`). The ECO's layout stages need that database, so
they never run in CI. It ends with the power breakdown of both designs
(`make power-breakdown`, into build/power), the ECO's wiring by kind of net
(`make eco-wiring`, into build/wiring) and the ECO's clock arrival shift and
the capacitance change of the released nets (`make eco-shift`, into
build/shift), even where a check failed. `SIGNOFF_ARGS=--record` records the
runs' figures in runs/signoff.csv.

Other targets: `make bench` (the testbench runs), `make cases` (the test
cases again from the model), `make place` (the flow through placement),
`make simulators` (one frame in Icarus and in Verilator, DR-27), `make
proofs` (the induction proofs of the surviving mutants), and
the checks on broken inputs, each of which must fail: `make check-floorplan
BREAK=macro`, `make liberty-check MODEL=build/views/lenoir_boa_slow.lib
CORNER=fast` (a model at the wrong corner) and `make lef-check BREAK=pin`,
`BREAK=obstruction` or `BREAK=cover`. `make liberty-check MODEL=FILE` reads
another model strictly, and fails on release 1.0's first models.
