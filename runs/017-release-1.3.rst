017 Release 1.3
===============

A clean clone of commit d65f675, the release 1.3 commit, with an empty build/
ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` once, without a stop, from
19:45 to 21:31 UTC. Two earlier starts at commits 7eaceb1 and 3c302a7 were
stopped during the ECO's route stage to take fixes (the router's round limit
around the blockages, then Metal2 left open); run 016 records what they
showed. Neither is recorded here.

Verdicts::

    SIGNOFF PASS lenoir_boa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    make signoff-release: the sign-off run of release 1.0 and every own check passed
    SIGNOFF PASS lenoir_boa-memtest: 30 passed; not applicable: rebuilt, levels, faults, record
    make signoff-eco: the sign-off run of the memory test ECO and every own check passed
    make signoff: release 1.0 and the memory test ECO signed off, and every own check passed

Release 1.0
-----------

The routed DEF has run 008's MD5 (39eead12321af8ae97767916a4186daa), and
every own check passed, among them the final floorplan check (``clk_core``
skew 177 ps).

Release 1.3
-----------

Worst slack of each mode and corner, from the runs' report.json, in ns:

.. list-table::
   :header-rows: 1

   * - Worst slack
     - 1.0
     - 1.2 (run 015)
     - 1.3
   * - setup, func, slow
     - +0.125
     - +0.047
     - +0.140
   * - hold, func, slow
     - +0.184
     - +0.074
     - +0.187
   * - setup, func, typ
     - +1.685
     - +1.707
     - +1.740
   * - hold, func, typ
     - +0.074
     - +0.038
     - +0.075
   * - setup, func, fast
     - +2.482
     - +2.499
     - +2.514
   * - hold, func, fast
     - +0.015
     - +0.023
     - +0.015
   * - setup, shift, slow
     - +2.793
     - +2.210
     - +2.131
   * - hold, shift, slow
     - +0.276
     - +0.074
     - +0.274
   * - setup, shift, typ
     - +4.612
     - +4.281
     - +4.266
   * - hold, shift, typ
     - +0.148
     - +0.038
     - +0.150
   * - setup, shift, fast
     - +5.650
     - +5.463
     - +5.458
   * - hold, shift, fast
     - +0.067
     - +0.023
     - +0.067

Setup at func slow is +0.140 ns (release 1.0 +0.125 ns), limited by release
1.0's own path from ``u_kalman.step[4]`` into the gate enable of
``u_kalman_gate.u_cell_region1``; ``records_done`` to
``u_records.rolled_back[15]`` is off the limit. Hold at func fast is
+0.015 ns (+0.0153 against release 1.0's +0.0148), on release 1.0's own
pixel port path into ``g_lane[2].u_lane.s1_pixel[7]``. Every own check of
the ECO passed: scan shift, the four-state simulation, the final floorplan
check (170 ps of ``clk_core`` skew over 4,831 registers, 2.074 to
2.244 ns), both Liberty checks and the LEF check. Sign-off's
``clock_skew_ns`` reads 0.172 and its frozen check 0 changes of ports,
pins, outline and placement. The route stage ended with 0 markers and the
repair stage with 0, and no global route overflowed. The ECO's own stage
report read +0.140 ns of setup and a spread of 172 ps, as sign-off did.

Clock arrivals
--------------

``make eco-shift`` reads both designs with the parasitics of their own final
floorplan check (release 1.2 from run 015's databases, its check run again,
since run 015's release check file had been overwritten):

.. list-table::
   :header-rows: 1

   * - Arrivals at slow
     - 1.0
     - 1.2 (run 015)
     - 1.3
   * - released registers, earliest to latest
     - 2.054 to 2.231 ns
     - 2.167 to 2.396 ns
     - 2.074 to 2.244 ns
   * - released registers' own spread
     - 177 ps
     - 228 ps
     - 170 ps
   * - shift of each released register, minimum / median / maximum
     -
     - +69.7 / +83.4 / +213.4 ps
     - +2.2 / +14.1 / +30.2 ps
   * - new registers against the released mean
     -
     - +24.8 to +222.6 ps
     - -59.3 to +73.8 ps
   * - skew over every register (final floorplan check)
     - 177 ps (4,725)
     - 303 ps (4,831)
     - 170 ps (4,831)

The largest shifts in 1.3 are +30 ps on registers of the register file's
settings and of the tracker, under gated leaf trees; the trunk's entry net
gained 7.8 fF, against 40.9 fF in 1.2. The repair stage shortened the four
branches by 10 stages (4, 2, 2 and 2) on the routed layout; the place
stage's estimates had put the branches' registers 0.19 to 0.46 ns early,
as in run 016.

Capacitance of released nets
----------------------------

.. list-table::
   :header-rows: 1

   * - Extracted capacitance against 1.0
     - 1.2 (run 015)
     - 1.3
   * - clock nets, total (17,856 fF in 1.0)
     - +1,293 fF (+7.2%)
     - +416 fF (+2.3%)
   * - worst clock net, ``clock_sram_west_1_net`` (96.1 fF)
     - +113.0 fF (+117.6%)
     - +65.3 fF (+67.9%)
   * - ``records_done`` (49.0 fF)
     - +42.1 fF (+86.0%)
     - +5.7 fF (+11.7%)
   * - signal nets, 50th / 90th / 99th percentile
     - +0.0% / +13.0% / +54.5%
     - +0.0% / +13.6% / +54.0%

The SRAM clock net is still the worst clock net: the BIST clock gates join
it, so it is routed again whole (DR-30). The signal nets' percentiles did
not move, because only the nets of paths up to 0.5 ns of slack and the
clock nets are protected, and Metal2 stays open (DR-31). The repair stage
routed again 446 new nets that the route stage had left beside protected
wires.

Paths of the test
-----------------

Worst paths between the test's registers and the released ones, from
``make eco-shift`` (the final floorplan check's extraction), with the clock
reconvergence pessimism that their common clock path removes:

.. list-table::
   :header-rows: 1

   * - Paths
     - 1.2 setup slow / hold fast (ns)
     - 1.3 setup slow / hold fast (ns)
     - CRPR 1.2 / 1.3, setup (ps)
   * - test registers to the read data
     - +2.009 / +0.659
     - +1.613 / +0.669
     - 99.3 / 88.5
   * - bank A read registers to the read data
     - +9.351 / +0.789
     - +9.048 / +0.760
     - 191.9 / 179.9
   * - every register to the test registers
     - +0.905 / +0.118
     - +0.713 / +0.093
     - 99.3 / 88.5
   * - test registers to every register
     - +1.670 / +0.015
     - +1.613 / +0.093
     - 80.6 / 88.5

The branch from the trunk region's gate feed keeps the common path down to
the region's trunk tap, so the pessimism removed is within 11 ps of release
1.2's, where copies hung on leaf-tree nets.

Power, cells and wire
---------------------

.. list-table::
   :header-rows: 1

   * - Power on the workload (mW), ``make power-breakdown``
     - 1.0
     - 1.2 (run 015)
     - 1.3
   * - total (sign-off's figure)
     - 56.982
     - 57.247
     - 57.302
   * - clock network
     - 44.735
     - 44.964
     - 45.025
   * - of which the ECO's clock cells
     - 0
     - 0.037
     - 0.240
   * - register clock pins
     - 18.616
     - 18.615
     - 18.616
   * - SRAM macros
     - 0.337
     - 0.337
     - 0.337

Power is 0.320 mW above release 1.0, over the 0.3 mW target; the ECO's
clock branches (tap, chain, drive buffer, the 14 copies and their drive
buffers) take 0.240 mW of it, toggling on every core cycle while the test
is idle. It stays open in signoff/pending.

The ECO added 1,413 cells by sign-off's count (goal at most 1,906), removed
372, and resized and moved none; the picture's legend counts 1,456 new
instances, 803 gates and registers and 653 buffers and antenna diodes. It
added 1,413 nets and rerouted 1,673 released nets (1,163 in 1.2). Routed
wire is 1,994 mm, +25.7% on release 1.0 (1.2: 1,991 mm); the new clock
nets take 11.7 mm. Signoff's utilisation is 70.63%.

Picture
-------

.. image:: img/routed-017.png

The ECO's gates and registers are red, its buffers and antenna diodes
yellow, release 1.0's cells in their units' colours, faded.

Not run
-------

No separate DRC run with the kit's extra rules was made; sign-off's drc
check runs them as in every whole run. Current density on the grid and the
fill of the block were not checked, as for release 1.0.
