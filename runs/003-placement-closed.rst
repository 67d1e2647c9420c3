003 Placement within the period after the RTL fixes
===================================================

Commit 8d17c6e, ``make place`` (8 threads), then ``make check-floorplan``
and ``make early``. Same conditions as run 002: slow corner, functional
constraints with scan flops and clock gates, ideal clocks, placement
parasitics, 5% derates, 0.219 ns setup uncertainty.

From ``build/flow/logs/place.log``::

    Setup at the slow corner, functional mode, ideal clocks
      worst slack         -0.027 ns  u_records.rolled_back[15]$_DFFE_PN0P_/D
    tns max -0.027
      worst slack s6_     0.736 ns  g_lane[1].u_lane.s6_remainder[8]$_DFF_P_/D
      worst slack s7_     0.134 ns  g_lane[0].u_lane.s7_remainder[9]$_DFF_P_/D
      worst slack s8_     0.520 ns  g_lane[3].u_lane.s8_position[3]$_DFF_P_/D
      standard cells 35285, 564890 um2
      utilization, cells entering the floorplan over the core less the macros  53.0%
      utilization, placed cells and macros over the core  63.7%
    Total           760559        189243           24.88%             0 /  0 /  0

Setup repair took the worst slack from -0.687 to -0.045 ns with 23 resized
cells and 5 buffers; the last legalization left -0.027 ns on the 16-bit
rolled-back counter of the record queue. That is within the 0.365 ns (5% of
the period) allowed at placement, with clocks still ideal.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 002
     - Run 003
   * - WNS (ns)
     - -4.146
     - -0.027
   * - TNS (ns)
     - -459.3
     - -0.027
   * - ``s6_`` / ``s7_`` / ``s8_`` (ns)
     - 0.372 / -0.122 / -0.757
     - 0.736 / 0.134 / 0.520
   * - Standard cells
     - 33,658
     - 35,285
   * - Cell area (um2)
     - 544,051
     - 564,890
   * - Global-route overflow
     - not run
     - 0

Floorplan (from ``make check-floorplan``)::

    die aspect ratio (4.99 to 5.01)              2547.30 x 509.46 um, 5.0000        PASS
    core aspect ratio (4.99 to 5.01)             2513.70 x 502.74 um, 5.0000        PASS
    core margins 5:1, equal on opposite sides    16.80 16.80 / 3.36 3.36 um, 5.0000 PASS
    utilization, plan (52 to 54%)                542194 / (1263738 - 240677) um2, 53.00% PASS
    utilization, signoff's (at most 70%)         (564890 + 240677) / 1263738 um2, 63.74% PASS
    every scan flop on a chain                   4790 of 4790                       PASS
    nothing on TopMetal2                         0 shapes or pins                   PASS
    FLOORPLAN CHECK PASSED

The same check on a copy with bank A moved 50 um north
(``make check-floorplan BREAK=macro``) fails as it should::

    Broken copy: u_banks.u_bank_a.u_macro moved 50 um north
    u_bank_a on the south core edge              y 53.36 um                         FAIL
    u_bank_a halo and keep-out                   halo 9.6 7.56 um                   FAIL
    FLOORPLAN CHECK FAILED: 2 items

``signoff run --early`` on ``build/flow/place.odb``::

    PASS  constrained  19 of 19 items passed, 28 s
    PASS  sdc          21 of 21 items passed, 28 s
    PASS  exceptions   3 of 3 items passed, 28 s
    SIGNOFF PARTIAL lenoir_boa (not signed off)

Failed on the way: the first try of this run stopped on the stage's own
supply check (``FLOW-ERROR: supply pin rebuffer7222/VDD is not connected``),
because setup repair ran after ``global_connect``; commit 8d17c6e reorders
them.

Cell count and lane count. Setup repair and the RTL fixes moved the placed
count from 33,658 to 35,285. At three lanes the block would place about
30,800 cells, about as far from the planned 33,000 on the other side, so the
four lanes chosen in run 001 stay; they also keep the requirements' 16,384
cycles per frame.

Not checked here: anything after placement (clock tree, hold, routing,
extraction, DRC, LVS, IR drop), and shift-mode timing beyond the early run.
SRAM input hold is known to fail with ideal clocks (about -0.5 ns on A_DIN)
until the early macro clock branch is built.
