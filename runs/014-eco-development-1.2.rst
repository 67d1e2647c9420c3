014 Memory test ECO, development of release 1.2
===============================================

Release 1.1 (run 013) missed three of its targets at their causes: 14
``A_DOUT`` pins of bank A over their 64 fF limit, 6 ps of setup margin bought
with a clock buffer on three read data registers, and the final floorplan
check's utilisation and skew bars. This record gives the development layouts
that led to the ECO flow of release 1.2. Each was built from the working tree
in one build folder, with ``make eco-place`` and ``make eco-repair`` on
release 1.0's routed database (run 008's DEF), at 6 threads; the states lie
between commits 3665ac8 and 67f268f, and none of them is a release. Figures
are the stages' own reports (OpenROAD's extraction of the routed layout at
the slow corner), not sign-off's.

Restored read registers
-----------------------

The place stage legalized the restored read registers of bank bits 32 to 45
and 47 beside their pins first, then unlocked them before its last
legalization, which took them 275 to 478 um away. They now stay locked from
their first legalization on, and the repair of the place stage keeps their
size (a sized-up register overlapped its neighbours, DPL-0033). The stage log
lists each macro output that drives a new cell with its load: 30 outputs, 6.4
to 32.5 fF at placement on the last development layout.

Read data path
--------------

The OR gate in front of each ``core_rdata`` D pin lengthened release 1.0's
register-file read path. The test's read data now joins on the register's
hold input one cycle after the load: in the released netlist each D pin is
driven by an ``o21ai`` whose A1 input is the inverted register output, and a
``nor2b`` of the test's read data and that inverted output takes the
inverter's place there. The released load path through B1 keeps its gates and
loads, and the repair stage adds no useful-skew buffer. The RTL patch says the
same (``core_rdata <= core_rdata | read_extra`` on the hold branch).

The test's own read path then became the limit. Three attempts on the
setup target of +0.125 ns at func slow:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Worst setup, routed
     - Limited by
   * - 1
     - read data on the hold input; selects decoded from ACTIVE and SELECT;
       the test module's register of the selected word removed
     - -0.908 ns (-0.021 ns after the post-route sizing)
     - ``read_select[3]`` through its fanout tree, four chained ``a21o`` gates
       and the read decode into ``core_rdata[8]``
   * - 2
     - selects registered; the selected word's paths constrained over two
       cycles (``read_word_held`` assertion); global-route repair to a 1.2 ns
       margin; post-route sizing of paths within 0.2 ns
     - +0.042 ns
     - a released path, ``u_labeler.records_done`` to
       ``u_records.rolled_back[15]`` (+0.408 ns in release 1.0): the ECO's new
       wires run beside its nets, whose extracted capacitance rose from 49 to
       94 fF on ``records_done`` alone
   * - 3
     - clock gate copies retimed on the routed layout (below)
     - +0.050 ns
     - ``u_reg_file.access_address[3]`` through the test module's address
       decode into ``core_rdata[4]``
   * - 4
     - clock gate copies with a drive buffer, eight registers each (below)
     - -0.070 ns after the post-route sizing
     - release 1.0's own read decode into ``core_rdata[3]``: a released
       ``nor3_1`` on a net that the ECO's wires beside it had brought to
       123 fF, with a 2.4 ns slew
   * - 5
     - a ``buf_4`` beside each weak released driver on more than 60 fF on the
       paths within 0.15 ns of failing takes over its net (ten nets)
     - +0.019 ns after sizing, before the reroute
     - see the release run

Across the released nets, the ECO's wiring raised the extracted capacitance
of the median net by 0.2%, of the 90th percentile by 16% and of the 99th by
54%; the whole clock tree came 0.07 to 0.13 ns later, from its root on.

Clock gates
-----------

The test module's registers, the restored read registers and the macros'
BIST clocks take their clock through gates of their own. One gate for
all of them broke the fanout limit and put a weak gate on a long net: with
eight registers a copy, the copies' delay read 0.3 to 0.8 ns at placement.
With at most three registers a copy, cut in halves across the longer side of
their spread, it reads 0.16 to 0.18 ns. Each copy is joined to the tree net
whose arrival plus that delay comes nearest the released mean. With
placement estimates for the released clock nets the stage aimed 0.2 ns late,
so it reads release 1.0's extracted parasitics for them. Joining copies to
nets high in the tree shifted hundreds of released registers (a hold miss of
-0.044 ns on ``u_banks.filling_settings[115]`` at global route); each released
net now takes at most two copies within 200 um, up to two levels above the
leaves.

The gated registers still came 0.25 to 0.3 ns later extracted than at
placement, and the final floorplan check read 368 ps of ``clk_core`` skew
(2.186 to 2.553 ns). The repair stage now retimes them with the extracted
parasitics of the routed layout: 28 copies moved to a net up to three levels
above the leaves within 150 um, and the skew read 254 ps (2.188 to 2.442 ns),
with no router marker. The released registers alone then spanned 222 ps:
the retimed copies' new branches shift the registers of the nets they join.

Sign-off's clocks check, run on that layout, failed: a copy with three
registers on the bare ``slgcp_1`` gave 225 ps of clock slew at the typical
corner on 30 register pins, against 150 ps. Each copy now drives a ``buf_8``
at its group's centre, which drives up to eight registers, so 14 copies
stand where 36 stood. At placement their registers read 2.21 to 2.25 ns
against the released mean of 2.195 ns, and after routing the retiming moved
11 of them.

Other findings
--------------

- repair_timing stopped on held released nets when it removed a buffer,
  cloned a gate, split loads (ODB-0373) or swapped pins (ODB-0372); the ECO
  uses sizing and new buffers only.
- With buf_8 and buf_16 left out of the long-net repair, the resizer took
  delay cells as repeaters (0.8 to 1 ns each); they are left out too.
- Moving each select register to its taps put a 2 mm wire on its single-cycle
  input path (-0.965 ns at global route); the placer's place was kept.
- The repair stage's incremental global route of the sized gates' nets reads
  a few cells over capacity among the released wires (GRT-0116) and keeps
  ``-allow_congestion``; the ECO's own global route allows no overflow.
- The ECO's cells came to 19,700 to 21,400 um2 (27,690 in release 1.1), and
  signoff's utilisation by the final floorplan check's formula to 70.5 to
  70.6%.
