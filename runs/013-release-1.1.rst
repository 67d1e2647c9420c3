013 Release 1.1
===============

A clean clone of commit 05f52d2 with an empty build/ ran
``make signoff THREADS=8 SIGNOFF_ARGS=--record``. While release 1.0's stages
ran, the clone was advanced to 5635e4c (the repair stage's clock buffers),
which no stage had read yet. Release 1.0 was signed off; the ECO's repair
stage with two buffers in series then left seven router markers after thirty
detailed-routing passes, and the run was stopped. The clone was advanced to
ae78a3a (one buffer, which had routed clean on the development layout) and
``make signoff`` was started again in the same build: make redid the ECO's
repair stage and everything after it, and the release 1.0 sign-off run, and
kept every earlier stage, whose inputs had not changed. Every file that the
second invocation read is ae78a3a's; ae78a3a is the release 1.1 commit.

Verdicts of the second invocation::

    SIGNOFF PASS lenoir_boa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    make signoff-release: the sign-off run of release 1.0 and every own check passed
    SIGNOFF FAIL lenoir_boa-memtest (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record
    make signoff-eco: failed: signoff eco-check-final

It took 34 minutes (the ECO's repair stage, its views and both sign-off runs
beside each other). The first invocation had already signed off release 1.0
with the same verdict. signoff/pending was empty during the run; the two
misses of release 1.1 stand there now, so a run of this commit reads OPEN
for release 1.1. ``record`` is not applicable in a run that records; the
run's figures of both designs are in runs/signoff.csv.

Release 1.0
-----------

The routed DEF has run 008's MD5 (39eead12321af8ae97767916a4186daa), and
the sign-off figures equal run 008's. Release 1.0's own checks passed,
the strict Liberty read and the LEF-against-GDS check among them.

Release 1.1
-----------

Worst slack of each mode and corner, from the run's report.json, with
release 1.0's (run 008) beside it, in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup 1.1
     - Hold 1.1
     - Setup 1.0
     - Hold 1.0
   * - func
     - slow
     - +0.006
     - +0.148
     - +0.125
     - +0.184
   * - func
     - typ
     - +1.690
     - +0.085
     - +1.685
     - +0.074
   * - func
     - fast
     - +2.489
     - +0.023
     - +2.482
     - +0.015
   * - shift
     - slow
     - +2.076
     - +0.148
     - +2.793
     - +0.276
   * - shift
     - typ
     - +4.207
     - +0.106
     - +4.612
     - +0.148
   * - shift
     - fast
     - +5.423
     - +0.069
     - +5.650
     - +0.067

The setup limit is release 1.0's read path of the register file into
``u_reg_file.core_rdata[4]``, which now passes through the memory test's OR
gate; three such read data registers take their clock through a buffer. Hold
is limited, as in release 1.0, by the pixel port into lane 2's stage 1 at the
fast corner. The BIST pins keep at least 0.148 ns of hold at slow (the stage's
macro pin report); no hold buffer was needed.

Other figures: 38,804 placed cells (37,559 in release 1.0), cell area
658,047 um2, signoff's utilisation 71.1%, wire 2,034,130 um (1,586,407),
58.5 mW on the workload (57.0), IR drop 0.155%, DRC 0 markers, LVS clean,
``clk_core`` skew 0.233 ns by signoff's measure, port skew 0.117 ns. The
bench's twelve runs pass on the RTL and on both netlists (gatesim, 24 items),
the march run in 1,066,368 core cycles with 48,653 accesses and every read
checked; mutants 29 of 30 and 18 of 20, coverage 100% of lines and 98.7% of
branches. equiv, rtl, crossings, structure and frozen pass.

The one failed check::

    FAIL  electrical   13 of 19 items passed
        fail capacitance/func/slow_1p08V_125C: 14 pins over; worst u_banks.u_bank_a.u_macro/A_DOUT[35] 157 fF (at most 64), u_banks.u_bank_a.u_macro/A_DOUT[34] 114.1 fF (at most 64)

The restored read registers of bank A's bits 32 to 45 lie 275 to 478 um from
their pins. The place stage legalizes them first, beside their pins, but
unlocks them before its last legalization, which then moves them out of the
full rows above bank A. The fix is to keep them locked after their first
legalization; it was not run in this session.

What the ECO changed, from the ``frozen`` check's figures:

- cells added 1,593 (goal at most 1,906), removed 372 (the BIST tie
  cells), resized 0, moved 0;
- nets rerouted 3,276.

Own checks of release 1.1: scan shift through the nine chains (4,940 flops,
148 of them new, on chain 0), the four-state simulation of the patched RTL,
the strict Liberty read and the Liberty check of both models (largest
difference 0.8 ps), and the LEF check passed. The final floorplan check
failed two of the plan's bars::

    utilization, signoff's (at most 70%)         (658047 + 240677) / 1263738 um2, 71.12% FAIL
    clk_core skew, slow (at most 200 ps)         224 ps over 4873 registers         FAIL

Both follow from the ECO: its 1,593 cells go into a frozen outline, and the
skew holds the new registers on the leaves and the three read data
registers clocked through a buffer. signoff/pending lists both misses.

.. image:: img/routed-013.png

Routed layout of release 1.1 (run 013). The memory test's cells are drawn
grey with the other cells that belong to no unit of release 1.0.
