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

Release 1.1 adds the memory test (RTL and testbench patches in eco/, the
model, the `march` and `memtest_modes` runs, the run at six lanes) and the
ECO flow that brings it into release 1.0's routed database.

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
  Release 1.1's memory test reaches every word through the BIST ports at
  register-port speed; the functional SRAM pins, the write mask and
  back-to-back accesses at 137 MHz stay untested (integration notes, "SRAM
  test").
- The LEF's obstructions end at x = 2,530.08 um, where the block's shapes
  end, so a strip 17.22 um wide along the east edge is open on Metal1 to
  TopMetal1; the GDS has nothing there, and the LEF check passes.
- The kit's SRAM Liberty views themselves fail the strict read (`when` and
  `sdf_cond` lines without semicolons); the strict parser is run only on
  the block's own models.
- A_BIST_EN has no timing check in the SRAM's Liberty view and stays
  untimed: the bound that eco/memtest.sdc sets on it has no effect, because
  OpenSTA does not take such a pin as an endpoint (STA-1551), which the
  sign-off's sdc and exceptions checks did not flag. An RTL assertion holds
  the change-over rule in simulation only.
- Release 1.1 is not signed off: 14 of bank A's `A_DOUT` pins are over
  their 64 fF limit (worst 157 fF), and its final floorplan check misses the
  plan's 70% utilisation and 200 ps skew bars (71.1%, 224 ps). The cause and
  the fix of the first are in the record of run 013; the second follows from
  adding 1,593 cells to a frozen outline.
- The ECO's new nets span the strip; its timing closed only after a
  post-route sizing stage and a clock buffer on three read data registers
  (runs 011 to 013), with 6 ps of setup margin at the slow corner.
- The record port gives three records in five cycles and can dip below one
  in two briefly while the labeler writes; the specification says so.
- `duplicates` reports shape-alike runs in the divider digits, the clock-gate
  instances and port lists; left as they are, since the RTL is frozen.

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
c8517f2 add only run records and this section; release 1.1 follows, and
`make signoff` still rebuilds release 1.0 exactly (runs 012 and 013).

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
(`make eco-sources`), runs the same function checks on the design of release
1.1 (`make verify-eco`, with its design file eco/design.json and its
configuration signoff/lenoir_boa_memtest.toml), and the memory test at six
lanes (`make lanes-eco`).

`make signoff` rebuilds everything from a clean checkout. For release 1.0 it
builds the layout to GDS and the hand-off views in build/views (GDS, LEF,
Liberty at both corners, netlist, SPEF at both corners, SDC of both modes),
runs the whole `signoff` run and then the project's own checks
(`make scan-shift`, `make xprop`, `make check-final`, `make liberty-check`,
`make lef-check`) and the routed timing reports (`make reports`, into
build/reports). Beside that, once release 1.0 is routed, it runs the ECO
stages of eco/ on that routed database, writes release 1.1's views into
build/eco/views, runs the `signoff` run of signoff/lenoir_boa_memtest.toml
and the same own checks on release 1.1 (`make signoff-eco`). The ECO's
layout stages need the released routed database, so they run only in
`make signoff`, never in CI. It runs outside CI, at the pinned 8 threads for
release 1.0 and 6 for the ECO. `SIGNOFF_ARGS=--record` records the runs'
figures in runs/signoff.csv.

Other targets: `make bench` (the testbench runs), `make cases` (writes the
test cases again from the model), `make place` (the flow through placement),
`make check-floorplan BREAK=macro` (the floorplan check on a broken copy,
which must fail), `make liberty-check MODEL=build/views/lenoir_boa_slow.lib
CORNER=fast` (a model against the wrong corner, which must fail),
`make liberty-check MODEL=FILE` (the strict Liberty read of another model,
which fails on release 1.0's first models), `make lef-check BREAK=pin` or
`BREAK=obstruction` (the LEF-against-GDS check on a broken copy, which must
fail).
