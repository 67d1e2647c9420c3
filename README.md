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

Placed layout of run PLACED_RUN (commit PLACED_COMMIT): lanes 0 to 3 west to
east in the north band, register port, file and Kalman update at the west end,
the SRAM row on the south edge with the pin gaps between the macros.

## Targets and results

RESULTS_TABLE

## State

STATE_TEXT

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
