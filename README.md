# Lenoir-BOA

Lenoir-BOA is the droplet break-off image analyzer of the cell sorter, one
flat block (`lenoir_boa`) in IHP SG13G2 at 137 MHz with four kit SRAMs. Row
lanes find the jet's edges in every image row, a neck tracker finds the
break-off row, a labeler queues one record per drop, and once per frame a
Kalman update steers the drop delay and drive amplitude. Release 1.0 is
frozen for integration, and later releases add an SRAM memory test by an ECO
on its routed database.

![Routed layout](runs/img/routed-008.png)

Routed layout of run 008 (commit 6ee136c), with the lanes in the north band,
register port and Kalman update in the west (orange), tracker and labeler
(green), banks and queue (purple) and the SRAMs on the south edge.

## Targets and results

A release is signed off only where one run gave `SIGNOFF PASS` in both
configurations (release 1.0 and the memory test ECO), every own check passed
and signoff/pending was empty. Release 1.0 came before the ECO and had only
its own configuration.

Release 1.0's figures are from [run 008](runs/008-run-of-record.rst) (commit
6ee136c), which runs 009 and 010 repeated exactly, and the last column's from
[run 017](runs/017-release-1.3.rst) (release 1.3, commit d65f675), the latest
ECO release with a run of record.

| Target | Required | Release 1.0 (run 008) | Latest ECO release, 1.3 (run 017) |
|---|---|---|---|
| Every sign-off check | SIGNOFF PASS | 29 passed | 30 passed |
| Core clock, slow corner with 5% OCV | 7.30 ns, slack >= 0, the ECO no worse than 1.0 | setup +0.125 ns (func, slow) | +0.140 ns (func, slow), met |
| Hold, every corner | 50 ps uncertainty, slack >= 0, the ECO no worse than 1.0 | +0.015 ns (func, fast); shift +0.067 ns | +0.015 ns (func, fast), met; shift +0.067 ns |
| Register port and scan shift clocks | 20 ns, 40 ns, slack >= 0 | met in both modes; shift setup +2.793 ns | met in both modes; shift setup +2.131 ns |
| Port delays and budgets | pix 2.9 ns in; prof, rec, drv 3.3 ns; reg 10 ns | sdc, constrained, exceptions and clocks pass; port skew 74 ps (at most 500) | sdc, constrained, exceptions and clocks pass; port skew 83 ps |
| Frame time | 16,384 cycles | 16,384 cycles | 16,384 cycles |
| Tracking and filtering | within the following frame | drive update 292 cycles after the last pixel | 292 cycles |
| Profile latency | constant per lane, at most 15 | 10 + lane, at most 13 | at most 13 |
| Bit-exact against the model | every run, RTL and netlists | 10 of 10 runs on RTL; gatesim on both netlists | bench and gatesim pass |
| March C-, two backgrounds, every word | every read as the model's | no memory test | 1,066,369 core cycles, 48,653 accesses; RTL and both netlists |
| Outline | 5:1, 53% starting utilization | 2,547.30 x 509.46 um (5.0000), 53.0% by the specification's formula | frozen |
| Signoff's utilisation | 1.0 at most 70%, the ECO a route with no overflow or marker (specification, "Floorplan") | 69.1% | 70.63%, not held; no overflow, 0 markers |
| Placed cells | about 33,000 | 37,559 standard cells after the tree and repairs, 633,057 um2; 28,065 logic cells | 38,643 placed cells, cell area 651,930 um2 |
| Cells added (goal) | at most 1,906 | no ECO | 1,413; 372 removed, 0 resized, 0 moved; 1,673 released nets rerouted |
| Full scan, clock gating | every flop on a chain | 9 chains, 4,792 flops (core 590 to 593, clk_reg 67), each shifts the pattern back; 7 clock gates | scan shift passes; 18 clock gates added |
| Static IR drop | 3% per rail | 0.154% (1.85 mV), fed as the integration notes require | 0.154% (1.84 mV) |
| Clock skew | 200 ps over every `clk_core` register at slow | 177 ps (signoff's clock_skew_ns 0.180) | 170 ps, met (clock_skew_ns 0.172) |
| DRC, LVS | no marker, no fault | 0 markers (862 rules of the kit's main and extra decks), clean | 0 markers (862 rules), clean |
| Power | reported, the ECO within 0.3 mW of 1.0 | 56.982 mW on the workload at 7.30 ns | 57.302 mW (+0.320), missed |
| Routed wire | reported | 1,586 mm | 1,994 mm |
| Mutants, coverage | 85% and 70%, 90% lines and branches | 29 of 30, 18 of 20; 100% lines, 98.6% branches | 29 of 30, 17 of 20; 100% lines, 98.7% branches |
| Liberty models | agree with the layout | largest difference 0.8 ps over 726 arcs a corner | pass, with the strict read |

## State

Release 1.0 (commit d715fd7) is signed off by run 010. No ECO release is
signed off yet. Release 1.1 (run 013) gave SIGNOFF FAIL, and release 1.2 (run
015) failed its final floorplan check on `clk_core` skew. Release 1.3 (commit
d65f675, run 017) gave SIGNOFF PASS in both configurations and every own check
passed, but it is not signed off, because it misses the ECO's power target. It
takes 57.302 mW on the workload against release 1.0's 56.982 mW, +0.320 mW
against the 0.3 mW the ECO may add (its signoff/pending row `power-eco`).

Release 1.4 (commit eac3e7f) stops the memory test's clock branches while
the test is idle. It has no run of record and is not signed off: its release
run, run 018, signed off release 1.0 again and then stalled in the ECO's
detailed route and was stopped. On a development layout of the same scripts
(run 018's record) the ECO gives SIGNOFF PASS with its goals, with 57.114 mW on the workload
(+0.132 mW against release 1.0) and 0.057 mW in its clock cells, against
0.240 mW in release 1.3.

Closed are the specification, interface, integration notes and review, the
model, the RTL (frozen at commit 8d2cff4), the testbench, the flow to GDS and
the hand-off views, release 1.0's sign-off and the ECO flow.

Open items:

- Release 1.4's run of record (run 018 stalled in the ECO's route; release
  notes, "Release 1.4")
- Joined clock nets' capacitance +30.9% and +40.4% (design review, DR-30)
- Metal2 not blocked in the ECO's route (design review, DR-31)
- Five mutants survive, each proven unobservable (release notes, "Open
  items")
- No fill, density or current density check (release notes, "Open items")
- Functional SRAM pins untested at 137 MHz (release notes, "Open items")
- A_BIST_EN untimed, read word paths unproven (release notes, "Open items")
- Test register read across a core reset returns zero (design review, DR-24)
- Kit SRAM Liberty fails the strict read (release notes, "Open items")
- LEF obstructions differ from runs 008 to 013 (release notes, "Open items")
- Record port rate, `duplicates` findings (release notes, "Open items")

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
