011 Memory test ECO, development
================================

The memory test of release 1.1 was brought into release 1.0's routed
database (run 008's layout, routed DEF MD5 39eead12321af8ae97767916a4186daa)
by the stages in eco/, in five rounds on the development build. Each round
started from the released database; none changed a released cell's place or
size. This record gives what each round showed and what the next one changed.
The figures are from the stages' own reports; the sign-off figures of the
final flow are in runs 012 and 013.

Patch
-----

The test module synthesized alone with the frozen settings has 742 cells,
61 of them ABC buffers, which the netlist stage drops as the released flow
does (the module had 685 to 742 cells over the rounds as the RTL patch
changed). Besides the module, the netlist stage adds:

- 30 read registers, with a tie cell each, for bank bits 32 to 45 and 47,
  which no unit of release 1.0 reads, so that synthesis had dropped them;
- one OR gate behind the ``pix_abort`` port buffer and one in front of each
  of the 32 read data registers of the register file;
- one buffer beside each released register that the module reads (179), so
  that a released net only gains a short branch and repair acts on new nets.

That is 953 cells, the estimate from the patch's synthesis, and the
sign-off goal caps the cells added at twice that, 1,906. The patched design
synthesized flat has only 564 cells more than release 1.0, because flat
synthesis shares logic across the module's boundary, so that figure is not
the estimate. The 372 tie cells that held the BIST pins low are removed; the
mask pins join the functional mask's tie-high nets and ``A_BIST_CLK`` joins
``A_CLK``.

Rounds
------

.. list-table::
   :header-rows: 1

   * - Round
     - Change
     - Outcome
   * - 1
     - new cells at the mean of their connections, then legalized
     - detailed routing 2,708 s (10,338 markers after the first pass); new
       cells up to 157 in one 100 x 100 um tile beside bank B; setup
       -1.178 ns extracted on ``core_rdata``, +0.016 ns on global routes
   * - 2
     - global placement of the new cells among the locked released ones
     - detailed routing 499 s; setup -0.736 ns extracted, on the path from
       the read registers through the read multiplexer to ``core_rdata``
   * - 3
     - the selected word registered in the test module (RTL patch)
     - setup -0.949 ns extracted, now from ``access_address`` through the
       address decode; weak gates drove 0.1 pF with slews up to 2.05 ns,
       inside the library's 2.5 ns, so repair left them; sizing the failing
       gates up on the extracted layout reached -0.586 ns
   * - 4, 5
     - slew of new nets held to 0.75 ns (round 4) or 1.0 ns with a buffer
       every 1,000 um (round 5)
     - 872 and 614 repair buffers; setup +0.295 and +0.468 ns on global
       routes; round 4 would have passed the cell ceiling, so round 5's
       settings were kept
   * - 6
     - round 5's settings with the first three fixes below
     - setup -0.635 ns extracted, on release 1.0's own read path of the
       register file: the OR gate in front of ``core_rdata[2]`` had been
       placed by its connections, away from the register, which added
       0.43 ns of wire (+0.861 ns at that endpoint in release 1.0)
   * - 7
     - the gates on released paths placed beside the cells they serve;
       setup repaired on global routes to a margin of 0.8 ns
     - -0.055 ns at ``u_memtest.test_address[5]`` with a margin of 0.4 ns;
       -0.011 ns at ``core_rdata[4]`` with 0.8 ns, which sizing could not
       mend; the layout of run 012

A partial sign-off run on round 3's layout (``--only`` the logic, layout and
timing checks) found the faults that round 6 fixes:

- each new buffer and OR gate had a net of its own name, which the written
  netlist cannot hold (Yosys: "Cannot add cell ``\eco_pixel_abort`` because
  a signal with the same name was already created"), so every netlist check
  stopped; the nets now end in ``_net``;
- the restored read registers had been placed by the placer's pull towards
  the read multiplexer, so bank A's ``A_DOUT[33]`` drove 132.5 fF against
  the macro's 64 fF; they are now placed beside their pins;
- the one released register already at the fanout limit
  (``u_records.flight_capture``) hands a load to its tap, and that net kept
  its old wire, which left an open; it now loses its wire and is routed again.

The same run passed placement, antenna, grid, macros, clocks, corners, sdc,
constrained and exceptions, with hold +0.029 ns at the fast corner.

Other findings
--------------

- The placer diverged (GPL-0305) with cell padding among so many fixed
  cells, on some netlists and not others; the stage now tries target
  densities of 0.75, 0.7, 0.8 and 0.65 in turn and records the one used.
- Timing repair with OpenROAD's resizer on the routed, extracted layout
  either stopped (RSZ-0074, no global route for a routed net) or crashed in
  the global router's callback (signal 11 in ``GlobalRouter::addDirtyNet``),
  as the released route stage had found. The repair stage therefore only
  swaps new gates for stronger ones on the extracted layout and routes their
  nets again.
- Extraction changes the routed wires in memory, after which detailed
  routing stops with DRT-1010 (non-orthogonal wire); the route stage
  extracts after saving, and the repair stage reads those parasitics.
- The first round's global placement experiment and rounds 4 and 5 used
  separate folders (build/eco/run4, build/eco/run5); only the committed
  stages are part of the flow.
