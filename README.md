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

![Placed layout](runs/img/placed.png)

Placed layout of run 003 (commit 8d17c6e): lanes 0 to 3 west to
east in the north band, register port, file and Kalman update at the west end,
the SRAM row on the south edge with the pin gaps between the macros.

## Targets and results

Figures from run 003 and from `make verify` on commit 8d17c6e. Nothing here
is signed off yet: the clock tree, routing and the full `signoff` run are
still to come, so timing is at placement with ideal clocks.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, slow corner with 5% OCV | 7.30 ns, slack >= 0 | WNS -0.027 ns, TNS -0.027 ns (placed, ideal clocks) | run 003 |
| Divider stages `s6_`, `s7_`, `s8_` | slack >= 0 | 0.736, 0.134, 0.520 ns (placed) | run 003 |
| Hold, fast corner | 50 ps uncertainty, slack >= 0 | not timed before the clock tree | |
| Register port clock, scan shift clock | 20 ns, 40 ns | constrained; `signoff --early`: sdc, constrained, exceptions pass | run 003 |
| Port delays | pix 2.9 ns in; prof, rec, drv 3.3 ns; reg 10 ns | in the SDC; early sdc check passes | run 003 |
| Frame time | 16,384 cycles at 4 pixels a cycle | 16,384 cycles | `make verify` |
| Tracking and filtering | within the following frame | drive update 292 cycles after the last pixel | `make verify` |
| Profile latency | constant per lane, at most 15 | 10 + lane, at most 13 | `make verify` |
| Bit-exact against the model | every run | 10 of 10 runs pass | `make verify` |
| Outline | 5:1, 53% starting utilization | 2,547.30 x 509.46 um (5.0000), 53.00% (plan's formula), 63.74% (signoff's) | run 003 |
| Placed cells | about 33,000 | 35,285 standard cells, 4 SRAMs | run 003 |
| Pin edges, layers | pix north; prof, rec, drv south; rest west; nothing on TopMetal2 | floorplan check passes | run 003 |
| Full scan, clock gating | every flop on a chain | 4,790 of 4,790 scan flops on 9 chains; 7 clock gates | run 003 |
| Static IR drop | 3% per rail | not measured (grid estimate 6 mV of 32 mV) | |
| Mutants, coverage | 85% and 70%; 90% lines and branches | 29 of 30, 20 of 20; 100% lines, 98.6% branches | `make verify` |

## State

Closed: the specification, interface and review table; the reference model
and its ten test runs; the full RTL; the testbench, bit-exact on every run,
with mutants and coverage over their bars; the lane-count test at three and
six lanes; the mode constraints; the flow through placement, within 5% of the
period at the slow corner, with its floorplan check.

Open: the clock tree with its early SRAM branch (DR-9), hold at the fast
corner, routing, GDS, extraction, DRC, LVS, IR drop and the first full
`signoff` run; the per-stage slack table from the routed database; the
register cloning list. The block is not signed off.

## Documents

- `doc/specification.rst`: the plan of record, with the floorplan and clocking.
- `doc/interface.rst`: ports, registers, resets and where requests meet.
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

It runs the model's own checks, `signoff run --only lock,design,bench,mutants`
on the RTL, the lane-count test at three and six lanes, the lane timing test,
the flow from synthesis through placement with its constraint, macro and
supply checks and the floorplan check, and `signoff run --early` on the placed
database. `.ci/run` installs what it needs and calls it.

Other targets: `make bench` (the testbench runs), `make cases` (writes the
test cases again from the model), `make place` (the flow through placement),
`make check-floorplan BREAK=macro` (the floorplan check on a broken copy,
which must fail).
