# Lenoir-BOA

Lenoir-BOA is the droplet break-off image analyzer of the cell sorter, one
flat block (`lenoir_boa`) in IHP SG13G2 at 137 MHz with four kit SRAMs. Row
lanes find the jet's edges in every image row, a neck tracker finds the
break-off row, a labeler queues one record per drop, and once per frame a
Kalman update steers the drop delay and drive amplitude. Release 1.0 is
frozen for integration, and later releases add an SRAM memory test by an ECO
on its routed database.

![Routed layout](runs/img/routed-021.png)

Routed layout of release 1.5, run 021 (commit ed51d07): the memory test's
gates and registers in red, its buffers and diodes in yellow, over release
1.0's units faded (lanes in the north band, register port and Kalman update
in the west, tracker and labeler, banks and queue, SRAMs on the south edge).

## Targets and results

A release is signed off only where one run gave `SIGNOFF PASS` in both
configurations (release 1.0 and the memory test ECO), every own check passed
and signoff/pending was empty. Release 1.0's figures are from
[run 008](runs/008-run-of-record.rst) (commit 6ee136c), which runs 009, 010
and 019 to 021 repeated exactly, and the last column's from
[run 021](runs/021-release-1.5.rst) (release 1.5, commit ed51d07).

| Target | Required | Release 1.0 (run 008) | Release 1.5 (run 021) |
|---|---|---|---|
| Every sign-off check | SIGNOFF PASS | 29 passed | 30 passed, with the ECO's goals |
| Core clock, slow corner with 5% OCV | 7.30 ns, slack >= 0, the ECO no worse than 1.0 | setup +0.125 ns (func, slow) | +0.208 ns (func, slow), met |
| Hold, every corner | 50 ps uncertainty, slack >= 0, the ECO no worse than 1.0 | +0.015 ns (func, fast); shift +0.067 ns | +0.016 ns (func, fast), met; shift +0.065 ns |
| Register port and scan shift clocks | 20 ns, 40 ns, slack >= 0 | met in both modes; shift setup +2.793 ns | met in both modes; shift setup +2.043 ns |
| Port delays and budgets | pix 2.9 ns in; prof, rec, drv 3.3 ns; reg 10 ns | sdc, constrained, exceptions and clocks pass; port skew 74 ps (at most 500) | sdc, constrained, exceptions and clocks pass; port skew 86 ps |
| Frame time, tracking, profile latency | 16,384 cycles; within the following frame; constant per lane, at most 15 | 16,384 cycles; drive update 292 cycles after the last pixel; 10 + lane, at most 13 | 16,384 cycles; 292 cycles; at most 13 |
| Bit-exact against the model | every run, RTL and netlists | 10 of 10 runs on RTL; gatesim on both netlists | bench and gatesim pass |
| March C-, two backgrounds, every word | every read as the model's | no memory test | 1,066,369 core cycles, 48,653 accesses; RTL and both netlists |
| Outline | 5:1, 53% starting utilization | 2,547.30 x 509.46 um (5.0000), 53.0% by the specification's formula | frozen |
| Signoff's utilisation | 1.0 at most 70%, the ECO a route with no overflow or marker (specification, "Floorplan") | 69.1% | 70.62%, not held; no overflow, 0 markers |
| Placed cells | about 33,000 | 37,559 standard cells after the tree and repairs, 633,057 um2; 28,065 logic cells | 38,644 placed cells, cell area 651,769 um2; 36,477 synthesized against at most 49,500 |
| Cells added (goal) | at most 1,906, none resized or moved | no ECO | 1,368; 372 removed, 0 resized, 0 moved; 1,731 released nets rerouted |
| Full scan, clock gating | every flop on a chain | 9 chains, 4,792 flops, each shifts the pattern back; 7 clock gates | scan shift passes on 9 chains |
| Static IR drop | 3% per rail | 0.154% (1.85 mV), fed as the integration notes require | 0.153% (1.84 mV) |
| Clock skew | 200 ps over every `clk_core` register at slow | 177 ps (signoff's clock_skew_ns 0.180) | 175 ps, met (clock_skew_ns 0.196) |
| DRC, LVS | no marker, no fault | 0 markers (862 rules of the kit's main and extra decks), clean | 0 markers (862 rules), clean |
| Power | reported, the ECO within 0.3 mW of 1.0 | 56.982 mW on the workload at 7.30 ns | 57.089 mW (+0.106), met; the ECO's clock cells 0.034 mW |
| Routed wire | reported | 1,586 mm | 1,975 mm |
| Mutants, coverage | 85% and 70%, 90% lines and branches | 29 of 30, 18 of 20; 100% lines, 98.6% branches | 28 of 30 (2 equivalent), 16 of 20 (1 equivalent); 100% lines, 98.7% branches |
| Liberty models | agree with the layout | largest difference 0.8 ps over 726 arcs a corner | pass, with the strict read |

## State

Release 1.0 (commit d715fd7) is signed off by run 010, and release 1.5
(commit ed51d07) by run 021: one `make signoff` from an empty build gave
`SIGNOFF PASS` in both configurations with the ECO's goals, every own check
passed and signoff/pending was empty, with release 1.0 rebuilt exactly.
Release 1.5 mends the banks' choice at the swap (DR-40), and on its layout
the ECO's clock cells take 0.034 mW. Release 1.4 (commit e650671, run 019)
was signed off before it; releases 1.1 to 1.3 are not (release notes).

Closed are the specification, interface, integration notes and review, the
model, the RTL (frozen at commit 8d2cff4), the testbench, the flow to GDS and
the hand-off views, release 1.0's sign-off and the ECO flow.

Open items:

- Joined clock nets' capacitance, two over 10% in run 021 (design review,
  DR-30)
- Metal2 not blocked in the ECO's route (design review, DR-31)
- Six mutants survive in the ECO's draw; five are proven unobservable, and
  the lane's `s3_valid` stuck at 1 is neither killed nor proven (release
  notes, "Open items")
- No fill, density or current density check (release notes, "Open items")
- Functional SRAM pins untested at 137 MHz (release notes, "Open items")
- A_BIST_EN untimed, read word paths unproven (release notes, "Open items")
- Test register read across a core reset returns zero (design review, DR-24)
- Kit SRAM Liberty fails the strict read (release notes, "Open items")
- LEF obstructions differ from runs 008 to 013 (release notes, "Open items")
- Record port rate: 49 records in the worst 100 cycles, against the
  specification's 50 (release notes, "Open items")
- The ECO's bench near sign-off's 40 s for all runs (release notes, "Release
  1.5")
- `duplicates` findings (release notes, "Open items")

## Documents

- `doc/specification.rst`: the plan of record.
- `doc/interface.rst`: ports, registers and resets.
- `doc/integration.rst`: what the chip needs and the hand-off views.
- `doc/design_review.rst`: review findings and their tests.
- `doc/releases.rst`: releases, their misses and the open items.
- `runs/`: the run table and run records.

## Tools

The project needs OpenROAD with OpenROAD-flow-scripts, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, the
IHP SG13G2 kit under `$PDK_ROOT`, and the machine's `signoff` command, which
it does not contain. Only its `SIGNOFF PASS` verdict signs a design off.

## Commands

The test command is

```
make ci
```

It runs the model's checks, `signoff run --only
lock,design,bench,coverage,mutants` on the RTL and on the ECO's patched copy,
the lane tests, the flow through placement with `signoff run --early`, and
`make assertions`, which shows the memory test's assertions fire on broken
copies. `.ci/run` calls it.

`make signoff`, outside CI, rebuilds release 1.0 to GDS and its views, builds
the ECO on that routed database, and runs `signoff` and the own checks on
both, then the power, wiring and clock shift reports. `SIGNOFF_ARGS=--record`
records the figures in runs/signoff.csv.

Other targets: `make bench`, `cases`, `place`, `simulators`, `proofs`, and
checks that must fail on a broken input (`make check-floorplan BREAK=macro`,
`make lef-check BREAK=pin`).
