010 Release 1.0
===============

A clean clone of commit d715fd7, the release commit, with an empty build/,
ran ``make signoff THREADS=8``: the layout to GDS in 22 minutes, the
``signoff`` run in 29 (DRC 28 of them), then the own checks and reports, 58
minutes in all while run 009 finished on the same machine. Between 3fe1e0a
(run 009) and d715fd7 only documents, run records and the Makefile's
separate extra-rules target changed.

Verdict::

    SIGNOFF PASS lenoir_boa: 30 passed; not applicable: frozen, rebuilt, levels, faults
    make signoff: the sign-off run and every own check passed

signoff/pending was empty, and ``record`` passed against run 008's figures.
The routed DEF has run 008's MD5 (39eead12321af8ae97767916a4186daa); of the
95 figures only ``rtl_simulation_s`` (1.9 s, a wall time) differs, so every
figure of the record of run 008 holds for the release. The worst-path
report, the per-stage table and the clone report equal run 008's.

Own checks: scan shift through the nine chains (4,792 flops), the four-state
simulation, the final floorplan check (``clk_core`` skew 177 ps at slow),
and the Liberty check (largest difference -0.8 ps at each corner, tolerance
3 ps).

Views written by this run into build/views:

.. list-table::
   :header-rows: 1

   * - View
     - Bytes
   * - lenoir_boa.gds
     - 39,281,884
   * - lenoir_boa.lef
     - 50,914
   * - lenoir_boa.v
     - 6,189,092
   * - lenoir_boa_slow.spef, lenoir_boa_fast.spef
     - 34,418,434 each
   * - lenoir_boa_func.sdc, lenoir_boa_shift.sdc
     - 140,534 and 154,104
   * - lenoir_boa_slow.lib, lenoir_boa_fast.lib
     - 255,816 and 255,818

Not run: the kit's density rules (the block is not filled).
