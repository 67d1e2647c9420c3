009 Repeat of the run of record
===============================

A clean clone of commit 3fe1e0a, which holds run 008's figures in
runs/signoff.csv, with an empty build/, ran ``make signoff THREADS=8``
without ``--record``. It was the first ``make signoff`` to write every view
and to run the Liberty check and the routed timing reports itself. It took
56 minutes: the layout to GDS in 21, the ``signoff`` run in 30 (DRC 29 of
them), then the own checks and reports. Other runs shared the machine, so
those times are longer than run 008's.

Verdict::

    SIGNOFF PASS lenoir_boa: 30 passed; not applicable: frozen, rebuilt, levels, faults
    make signoff: the sign-off run and every own check passed

``record`` passed its 20 items against run 008's figures. signoff/pending
was empty.

Repeatability
-------------

The routed DEF of run 009 is byte for byte that of run 008 (MD5
39eead12321af8ae97767916a4186daa for both), and so are the GDS size, the
cloning report and the routing stage's timing report. Of the 95 figures in
the two runs' report.json files, one differs: ``rtl_simulation_s``, the wall
time of the RTL simulation (1.5 s and 2.4 s). The views (apart from the
line that names the script and the SPEF's date), the worst-path report, the
per-stage table and the clone report equal those made from run 008's
database. Every figure of run 008's record therefore stands for run 009.

Own checks
----------

- Scan shift: 9 chains, 4,792 flops, each chain returns the pattern.
- Four-state simulation: no unknown control output after reset.
- Final floorplan check: every item passes; ``clk_core`` skew 177 ps at
  slow against the plan's 200 ps.
- Liberty check, 726 arcs a model: largest difference -0.8 ps at the slow
  corner (``scan_out[8]`` clock to output, rise) and -0.8 ps at the fast
  corner (``reg_rdata[26]``), against a tolerance of 3 ps.
- Routed timing reports: as in the record of run 008.

Not run: the kit's density rules (the block is not filled).
