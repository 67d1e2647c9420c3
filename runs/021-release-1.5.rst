021 Release 1.5: the banks' choice at the swap
==============================================

A clean clone of commit ed51d07 with an empty build/ ran ``make signoff
THREADS=8 SIGNOFF_ARGS=--record`` from 22:15 UTC. Its verdicts:

::

    SIGNOFF PASS lenoir_boa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    make signoff-release: the sign-off run of release 1.0 and every own check passed
    SIGNOFF PASS lenoir_boa-memtest: 30 passed; not applicable: rebuilt, levels, faults, record
    make signoff-eco: the sign-off run of the memory test ECO and every own check passed
    make signoff: release 1.0 and the memory test ECO signed off, every own check passed and signoff/pending is empty

The run ended at 01:29 UTC. Commit ed51d07 is release 1.5: one run gave
SIGNOFF PASS in both configurations, with the ECO's goals (14 of 14), every
own check passed and signoff/pending was empty.

The bug
-------

A frame of N-pixel rows that follows a frame at once has its row-0 word
leave in that frame's swap cycle (N + 10 cycles after its last pixel), and
release 1.0 chooses the written bank by ``bank_a_filling``, which changes
only on the swap's edge. The word went into row 0 of the bank being swapped
in, and that frame's pass read it in place of its own row 0 (DR-40). The RTL
patch has the macros' write, enable and address follow ``bank_a_filling ^
swap``.

The ECO's bench run ``short_swap`` (the release's short run, then two band
frames each followed at once by a frame of N-pixel rows) fails on the patch
before the mend:

::

    MISMATCH at cycle 12471: drive update 5: expected delay 1188 amplitude 081d, seen delay 109b amplitude 0806
    MISMATCH at cycle 13202: read 3 of register 12: expected 007f0001 under mask ffffffff, seen 00000100

and passes with it, at N = 4 (sign-off's bench) and N = 6 (``make
lanes-eco``).

The netlist change
------------------

The netlist stage forms the next value again beside the registers, a
nor2b of ``pass_busy`` and ``frame_done`` and an xor2 with
``bank_a_filling``, and moves onto it the inputs in the banks' pin cones
that read ``bank_a_filling``'s output tree:

::

    ECO: 4 inputs moved to bank_a_filling's next value for 82 gates in the banks' pin cones, 64 of them changed
    ECO: 824 cells added, 372 removed, 1199 nets to route, 80607 cells before

Two development runs of the stages, each in a build folder of its own at 6
threads, led there:

- a first version, before commit e1abade, took the register's own D net
  and moved 36 gate inputs onto it. At placement bank A's A_MEN read
  -1.45 ns at func slow: ``pass_busy``'s clock arrives at 2.54 ns against
  the macro's 1.35 ns, and the swap reaches the register's xnor2 at 5.94 ns
  through its buffer tree. Commit e1abade forms the value again beside the
  registers, which gave A_MEN +1.32 ns at placement.
- commit e1abade left three of release 1.0's fanout buffers
  (``fanout7934``, ``fanout7936``, ``fanout7938``) with no load, and the
  joined clock stage's detailed route stopped on ``[ERROR DRT-0222] Pin
  fanout7934/X is not visited by any guide``. Commit ed51d07 moves a
  buffer's input in place of all its loads, and the stage fails if a buffer
  of the tree is left without a load.

On the netlist database of each of the three, sign-off's equivalence check proved every
pin of both banks equal to the patched RTL's synthesis (the points left
open were the new registers' clocks, resets and BIST clocks, which the
place stage joins).

The development layout of commit ed51d07 has the routed DEF of this run
(MD5 1ff0edbd45cb1365eb50668fec3d8c47), and ``signoff run --only
routing,electrical,equiv,rtl,frozen,structure,slack,parasitics,corners`` on
it passed all nine with +0.208 ns of setup and +0.0161 ns of hold.

Stopped start
-------------

The first start of this run, on commit 7df1808 at 22:11 UTC, was stopped
by hand at 22:14 UTC in release 1.0's clone stage, once the development run
of the same ECO stages had stopped on DRT-0222. It is no run of record.

Release 1.0
-----------

::

    SIGNOFF PASS lenoir_boa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    make signoff-release: the sign-off run of release 1.0 and every own check passed

The routed DEF has run 008's MD5 (39eead12321af8ae97767916a4186daa).
Release 1.0's synthesized netlist has 35,518 cells against the size bar of
the planned 33,000 cells (at most 49,500), and passes it.

The ECO's stages
----------------

::

    ECO: joined clock net clock_tap_gates_0_net, 309.2 um in release 1.0, 310.9 um now (+0.5%)
    ECO: joined clock net clock_tap_gates_1_net, 357.1 um in release 1.0, 370.0 um now (+3.6%)
    ECO: joined clock net clock_tap_gates_2_net, 207.5 um in release 1.0, 216.8 um now (+4.5%)
    ECO: joined clock net clock_tap_gates_3_net, 302.8 um in release 1.0, 321.7 um now (+6.2%)
    ECO: joined clock net clock_sram_west_1_net, 615.9 um in release 1.0, 647.6 um now (+5.1%)
    ECO: joined clock net clock_sram_east_1_net, 444.3 um in release 1.0, 480.4 um now (+8.1%)
    ECO: sizing round 2: 0 gates sized, worst setup 0.164 ns
    ECO: slew after the route, round 1: 3 macro input pins on new nets over 0.5 ns, 1 drivers sized, 2 buffers inserted
    ECO: slew after the route, round 2: 0 macro input pins on new nets over 0.5 ns, 0 drivers sized, 0 buffers inserted
    ECO: 0 router markers, 0 of them between nets

The route stage's global route had no overflow, and the joined, route and
repair stages ended with 0 markers. The slew check after the last route
read its slews from an extraction of a copy of the database in a session of
its own, and sign-off's routing check found no wire under its minimum area
(DR-39).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - 1.4 (run 019)
     - 1.5 (run 021)
   * - power on the workload
     - within 0.3 mW of release 1.0 (56.982 mW)
     - 57.113 mW (+0.131)
     - 57.089 mW (+0.106)
   * - of which the ECO's clock cells
     - under 0.05 mW (aim)
     - 0.057 mW
     - 0.034 mW
   * - setup, func, slow
     - at least +0.125 ns
     - +0.176 ns
     - +0.208 ns
   * - hold, func, fast
     - at least +0.0148 ns
     - +0.0156 ns
     - +0.0161 ns
   * - ``clk_core`` skew (final floorplan check)
     - 200 ps
     - 174 ps
     - 175 ps over 4,831 registers
   * - cells added (sign-off's count)
     - at most 1,906, none resized or moved
     - 1,361
     - 1,368; 372 removed, 0 resized, 0 moved
   * - synthesized cells
     - at most 1.5 times the planned 33,000
     - 36,698
     - 36,477
   * - routed wire
     - reported
     - 1,984 mm
     - 1,975 mm
   * - joined clock nets within 10% of 1.0's wire and capacitance (DR-30)
     - all six
     - wire six, capacitance two
     - wire six, capacitance four

On the ECO, sign-off's bench ran its twelve runs in 28.0 s, the mutants
scored 93.3% and 80.0% (bars 85% and 70%), coverage was 100% of lines and
98.7% of branches, and gatesim passed 24 of 24.

``make eco-shift`` gives the joined clock nets against release 1.0:

::

    net                                 new  wire 1.0  wire ECO   change   cap 1.0   cap ECO   change
    clock_tap_gates_0_net                 1     309.2     310.9    +0.5%     42.38     43.86    +3.5%
    clock_tap_gates_1_net                 1     357.1     366.4    +2.6%     55.39     62.12   +12.1%
    clock_tap_gates_2_net                 1     207.5     216.8    +4.5%     31.85     33.49    +5.2%
    clock_tap_gates_3_net                 1     302.8     321.7    +6.2%     45.11     50.10   +11.1%
    clock_sram_west_1_net                 2     616.1     647.8    +5.1%     96.06    105.45    +9.8%
    clock_sram_east_1_net                 2     444.5     480.6    +8.1%    112.25    109.37    -2.6%
    2 of 6 outside 10% of release 1.0's wire or capacitance: clock_tap_gates_1_net (wire +2.6%, capacitance +12.1%), clock_tap_gates_3_net (wire +6.2%, capacitance +11.1%)

The released registers moved by -8.3 / +5.8 / +24.4 ps (minimum, median,
maximum), the largest on the tracker's clock net ``clknet_3_3_0_tracking_clk``
(+11.8 fF, +13.0%). Clock nets in all rose by 413 fF (+2.3%), and signal nets
at the 50th, 90th and 99th percentile by 0.0, 14.6 and 56.8%. ``frame_done``
rose by 57.8 fF (+123%): it feeds the new swap gate, and the repair stage
drives it through a buffer (``eco_repeat_2``). Routed wire grew by 388.7 mm
(+24.5%) against release 1.0, 5.8 mm of it on 1,731 rerouted released nets.

Picture
-------

.. image:: img/routed-021.png

The layout as run 021's ECO stages left it, drawn by ``make`` from its
routed DEF: the ECO's gates and registers in red, its buffers and antenna
diodes in yellow, release 1.0's cells faded.

CI
--

``.ci/run`` on a clean clone of commit ed51d07 with an empty HOME passed
``make ci`` in 753 s, beside this run.

Not run
-------

The kit's fill and density decks and a current density check, as in earlier
runs.
