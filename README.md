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

![Routed layout](runs/img/routed-006.png)

Routed layout of run 006 (commit ae9e5b6): lanes 0 to 3 west to east in the
north band, register port, file and Kalman update at the west end (orange),
the SRAM row on the south edge with the drive, profile and record pin gaps
between the macros.

## Targets and results

Figures from the whole `signoff` run of run 006 (RTL of commit 8d2cff4,
flow of commit ae9e5b6) unless the source says otherwise. The block is not
signed off: that run ended SIGNOFF FAIL on one check (electrical), and the
plan's clock skew budget is missed; both stand in `signoff/pending`.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, slow corner with 5% OCV | 7.30 ns, slack >= 0 | setup +0.031 ns (func, slow) | run 006 |
| Hold, every corner | 50 ps uncertainty, slack >= 0 | +0.049 ns (func, fast); shift +0.062 ns | run 006 |
| Register port and scan shift clocks | 20 ns, 40 ns | met in both modes; shift setup +2.837 ns | run 006 |
| Port delays and budgets | pix 2.9 ns in; prof, rec, drv 3.3 ns; reg 10 ns | sdc, constrained, exceptions and clocks checks pass | run 006 |
| Frame time | 16,384 cycles | 16,384 cycles | run 006 bench |
| Tracking and filtering | within the following frame | drive update 292 cycles after the last pixel | run 006 bench |
| Profile latency | constant per lane, at most 15 | 10 + lane, at most 13 | run 006 bench |
| Bit-exact against the model | every run, RTL and netlists | 10 of 10 runs on RTL; gatesim on both netlists passes | run 006 |
| Outline | 5:1, 53% starting utilization | 2,547.30 x 509.46 um (5.0000), 53.0% by the plan's formula | run 003, run 006 |
| Placed cells | about 33,000 | 37,352 standard cells after the tree and repairs (35,285 at placement) | run 006, run 003 |
| Pin edges, layers | pix north; prof, rec, drv south; rest west; signals Metal1 to Metal5; nothing on TopMetal2 | final layout check passes these items | run 006 |
| Full scan, clock gating | every flop on a chain | 9 chains, 4,794 flops, all shift the pattern back; 7 clock gates | run 006 |
| Static IR drop | 3% per rail | 0.12% (1.46 mV) | run 006 |
| Clock skew (plan's budget) | 200 ps | 305 ps, **missed** | run 006 |
| Slew, capacitance, fanout | Liberty and SDC limits | 3 SRAM read-data pins at 65 to 81.5 fF against 64 fF, **missed** | run 006 |
| DRC, LVS | no marker, no fault | 0, 0 | run 006 |
| Power | reported | 56.6 mW on the workload at 7.30 ns | run 006 |
| Mutants, coverage | 85% and 70%; 90% lines and branches | 29 of 30, 20 of 20; 100% lines, 98.6% branches | run 006 |

## State

Closed: the specification, interface and review table; the reference model
and its ten test runs; the full RTL, frozen at commit 8d2cff4; the testbench,
bit-exact on every run and on both netlists, with mutants and coverage in CI;
the lane-count test at three and six lanes; the mode constraints; the flow
from synthesis to GDS with register cloning, the clock trunk and its early
SRAM branch (DR-9), routing with no marker, DRC and LVS clean; the
project's own scan shift, four-state and final layout checks.

Run 007 (after the flow placed the SRAM read registers beside the macros and
balanced the gated clock branches) cleared both misses of run 006: every
capacitance item passes and the clock skew is 150 ps. Its verdict was still
SIGNOFF FAIL, on two project files: the stale pending row (now removed) and
runs/signoff.csv, which holds run 006's figures. Open, in `signoff/pending`:
recording run 007's layout with `--record`. The hand-off Liberty
views are written by `make signoff` but not yet compared with the layout.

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

It runs the model's own checks, `signoff run --only lock,design,bench,coverage,mutants`
on the RTL, the lane-count test at three and six lanes, the lane timing test,
the flow from synthesis through placement with its constraint, macro and
supply checks and the floorplan check, and `signoff run --early` on the placed
database. `.ci/run` installs what it needs and calls it.

`make signoff` rebuilds everything from a clean checkout to GDS and the
hand-off views (LEF, Liberty at both corners, netlist, SPEF, SDC in
build/views), runs the whole `signoff` run and then the project's own
checks (`make scan-shift`, `make xprop`, `make check-final`). It takes about
an hour and runs outside CI.

Other targets: `make bench` (the testbench runs), `make cases` (writes the
test cases again from the model), `make place` (the flow through placement),
`make check-floorplan BREAK=macro` (the floorplan check on a broken copy,
which must fail).
