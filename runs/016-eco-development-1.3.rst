016 Memory test ECO, development of release 1.3
===============================================

Release 1.2 (run 015) gave SIGNOFF PASS in both configurations, but its final
floorplan check read 303 ps of ``clk_core`` skew against 200 ps, and its
setup at func slow fell to +0.047 ns. This record gives the development
layouts that led to the ECO flow of release 1.3. Each was built from the
working tree on release 1.0's routed database (run 008's DEF) at 6 threads,
between commits 4efd6d9 and 7eaceb1; none of them is a release. Figures
marked "stage" are the ECO stages' own reports (OpenROAD's extraction with
the flow's rules); the others come from ``make eco-shift``, which reads the
final floorplan check's extraction of both designs.

Causes in release 1.2
---------------------

``make eco-shift`` on run 015's layouts (the checks' parasitics of both
designs regenerated, since run 015's release check file had been
overwritten by the ECO's, which the check's own folder now prevents):

- Every released register arrived later than in release 1.0, by +69.7 to
  +213.4 ps (median +83.4), and the released registers alone spanned
  228 ps. The largest shifts sat below ``clknet_0_clock_tap_1_net``, which
  carried four clock gate copies after the repair stage's retiming.
- The clock nets gained 1,293 fF in all (+7.2%). The trunk gained on its
  own, with no new load: ``clock_trunk_root_2_net`` +67.9 fF beside a new
  tap net that ran 601 um along it on Metal5, ``clock_trunk_entry_net``
  +40.9 fF and ``clock_trunk_west_1_net`` +35.0 fF beside others.
- ``records_done`` went from 49.0 to 91.2 fF, beside five new nets on
  Metal5 (180.8 um of parallel run with one of them).
- Signal nets: +0.0%, +13.0% and +54.5% at the 50th, 90th and 99th
  percentile.

Clock branches
--------------

The clock gate copies no longer join released tree nets. Release 1.0's own
gate copies take their clock from a gate feed of each trunk region
(``clock_tap_gates_R_net``), ahead of a subtree and balance buffers of their
own; the ECO's copies now do the same, through one branch a region: a buf_1
tap (2.1 fF) beside the feed's pin nearest the copies, a chain of buf_2
stages and a buf_8 that drives the region's copies. The released feed
gains one small input on a short stub. The test's paths keep the common
clock path down to the trunk region, as release 1.0's gated registers do:
on the second layout below, 91 ps of clock reconvergence pessimism on the
worst path from the test registers to the register file's read data
(99 ps in release 1.2).

The first choice, a buf_2 tap per copy on the released net whose arrival
fitted, found no such nets with a strong driver: at placement the copies'
registers came out 0.14 to 0.15 ns late from the second level of the leaf
trees, and the nets that fitted were release 1.0's balance chains, driven
by buf_2, where an added load shifts whole regions.

The place stage sets each chain's length in passes from placement
estimates; they converged at seven stages a region, the registers at 2.18
to 2.24 ns against the released mean of 2.195 ns. Extracted, they came
0.19 to 0.46 ns later (stage, 2.43 to 2.73 ns): the buf_8 into six copies
spread over 300 um took 0.25 ns, and each copy with its drive buffer
0.4 ns. The final floorplan check read 535 ps. The repair stage now
measures each branch on the routed layout and removes or adds chain stages
at its end, of the two nearest counts the one that widens the spread least.
On that layout it removed 10 stages (4, 2, 2 and 2), and the stage's
extraction then read 190 ps over every register (2.163 to 2.353 ns), the
released registers 2.161 to 2.339 ns. The shorter branches took hold
margin from the test data into bank A's BIST pins (+0.002 ns at fast), so
the repair stage now also repairs hold on the new nets (three buffers).

Wires beside released wires
---------------------------

The netlist stage lists, from release 1.0's own parasitics, its clock nets
(1,374) and the nets of every path up to 0.5 ns of setup slack at func slow
(84 nets): 0.3 ns of sign-off's worst of +0.125 ns, and up to 0.035 ns more
for the difference between this extraction and sign-off's. While the ECO
routes, routing blockages lie on the free tracks beside those wires; they go
before each save.

.. list-table::
   :header-rows: 1

   * - Layout
     - Blockages
     - Router
     - Result
   * - 1
     - Metal2 to Metal5, 22,280, with the 21 nets of a first path list
     - stopped at 82 markers from the 10th to the 12th round
     - stopped
   * - 2
     - Metal3 to Metal5, 11,150
     - no marker after 5 rounds
     - released shift +17.8 to +64.4 ps (median +30.8), spread of the
       released registers 177 ps, clock nets +3.1%, ``records_done``
       +21.4%; setup +0.142 ns at func slow (stage)
   * - 3
     - Metal2 to Metal5, 23,288, with the fault below mended and two tracks
       beside the trunk
     - 61 markers from the 8th round on; the 10th round had taken 7.5
       minutes and 11.5 GB at half its tiles
     - stopped; the router now stops after its ninth round while the
       blockages stand

On the first layout every marker was a spacing of 0.175 um between a
blockage and a shape of a net just past the end of a protected segment,
where Metal2 needs 0.21 um: the search for shapes on the blocked track
covered only the segment's own span. It now reaches a spacing and a width
past both ends. Markers against blockages still stood on the third layout,
where Metal2 was blocked again, so the router stops after its ninth round
while the blockages stand. A first release run at commit 3c302a7 then showed
that the router keeps a session's blockages after they leave the database:
with 159 markers left, 154 of them against blockages on Metal2, a detailed
route without blockages in the same session read 208 markers in each of
eight rounds. That run was stopped at 19:44 UTC, Metal2 is open again, and
the stages count the markers between nets apart from those against a
blockage, which the saved layout does not have.

The second layout's remaining coupling: ``clock_sram_west_1_net`` rose from
96 to 187 fF. It was routed again whole, from 618 to 1,102 um of wire,
because the BIST clock gates join it; so were the gate feeds of regions 0
to 3. A net without a wire when the route stage starts gets no blockage, so
the repair stage now routes again every new net on a track beside a
protected wire, with those nets protected. The trunk nets kept rising
(entry +15.5 fF, west +19.4 fF) beside new Metal5 wires two and three
tracks away, so they keep two tracks free on each side.

The repair stage with those changes was run once on the second layout's
routed database: it shortened the branches by 10 stages, added three hold
buffers and routed again 549 new nets found beside protected wires, most of
them on Metal2, which that layout had left open. Its first detailed route
stood at 68 markers after nine rounds and one antenna round followed at
126; the run was stopped there, since the release run then needed the
cores.

Review
------

A fresh review of the clock and routing changes ran the stages on a copy
and reported five faults, each with a failing case; they are DR-28 to DR-32
in doc/design_review.rst, with the run that covers each.

Not run
-------

No sign-off run was made on a development layout. The setup figures above
are the stages' own; release 1.2's stage figure equalled sign-off's.
