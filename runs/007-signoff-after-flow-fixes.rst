007 Sign-off after the read-register placement and tree balancing
=================================================================

RTL of commit 8d2cff4, flow of the commit that adds this record, built by
``make signoff THREADS=8`` into build/flow and judged there (about 26
minutes after the layout, DRC 1,414 s).

Changes to the back end since run 006: the cloning stage first buffers every
switching port and moves the 130 SRAM read-data capture registers beside
their macro pins; the clock-tree stage copies each clock gate into every
region holding at least 16 of its registers (7 gates become 26) and balances
the gated branches against the trunk taps; hold repair also covers the scan
chain heads and tails in shift mode.

Verdict::

    SIGNOFF FAIL lenoir_boa (not signed off): 28 passed; failed: electrical, record

Both failures were against the project's own files: electrical passed every
item and failed only on the pending row for the SRAM pin capacitance, which
had nothing left under it and is removed; record failed because
runs/signoff.csv still holds run 006::

    fail wire_length_um: 1.5879e+06, recorded as 1.5143e+06 (within 3.03e+04)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006
     - Run 007
   * - Setup, worst (ns)
     - 0.031
     - 0.175
   * - Hold, worst (ns)
     - 0.049
     - 0.040
   * - Clock skew, signoff (ns)
     - 0.313
     - 0.155
   * - SRAM read-data pin capacitance
     - up to 81.5 fF (limit 64)
     - within the limit
   * - Placed cells, cell area
     - 37,352, 630,205 um2
     - 37,530, 632,799 um2
   * - Power, IR drop
     - 56.6 mW, 0.12%
     - 57.0 mW, 0.12%
   * - Wire length
     - 1,514,262 um
     - 1,587,867 um
   * - Utilization, signoff's
     - 68.9%
     - 69.1%

The own checks of ``make signoff`` passed on this layout: scan shift (nine
chains, 4,794 flops), four-state simulation, and the final floorplan check
with a clk_core skew of 150 ps against the 200 ps budget.

Not done: a run with ``--record`` on this layout, so record stays open in
signoff/pending; DRC density. The kit's extra rules, listed here as not run
when this record was written, were in fact part of this run's DRC, as of
every whole run at this size (run 008 shows it).
