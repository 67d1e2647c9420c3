Lenoir-BOA design review
========================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. Each finding below holds a failing case,
its severity, the fix taken into the specification, and the test or run that
covers it. A second reading of the plan added the findings DR-12 to DR-15,
and the review of the memory test (release 1.1), before its RTL was written,
added DR-16 to DR-22. Two reviews of the revised memory test patch of
release 1.2, before its layout, added DR-23 to DR-26, each shown by a
failing simulation. DR-27 settles a difference between Icarus and Verilator
that the second of those reviews saw in its own harness. A review of release
1.3's clock and routing changes, before its release run, added DR-28 to
DR-32, each shown on a development layout. Release 1.4 added DR-33, its
reason, DR-34 from the mutation run of its patch, and DR-35 and DR-36 from
a stopped release run and a development layout of its layout stages.
DR-37 to DR-39 came from development layouts and a release run after
release 1.4, and DR-40 from a simulation of frames back to back (release
1.5).
The state column gives the outcome of the last run of that test on the
committed design.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 22 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - DR-1
     - Four divide steps in one stage, at 1.5 to 1.8 ns each, exceed the
       6.0 ns of usable logic time of a stage at the slow corner.
     - high
     - The clamp test and two quotient bits in stage 6, three in stage 7 and
       two in stage 8; the sign is applied in the stage-9 adder.
     - Lane timing script (``edge_lane`` alone, slow corner, slack per
       ``s6_``, ``s7_``, ``s8_`` group), then placed timing of the block.
     - passes: routed ``s6_`` 1.216, ``s7_`` 0.953, ``s8_`` 0.693 ns at the
       slow corner (run 008)
   * - DR-2
     - At N = 3 or 6 the last group carries rows 256 and 257, which wrap onto
       rows 0 and 1 in an eight-bit row count.
     - high
     - Nine-bit lane row count; a row above 255 sends no word and writes no
       bank entry.
     - Lane-count test: the workload at N = 3 and N = 6, every row once per
       frame.
     - passes
   * - DR-3
     - A zero magnitude has no leading one, and a flat-topped peak gives a
       zero fit denominator.
     - medium
     - log2 of zero is zero; a zero denominator gives an offset of zero.
     - ``directed`` run: one bright pixel, a flat top (3001, 3003, 3001),
       edges at columns 4 and W-5, against the model.
     - passes
   * - DR-4
     - Column 252 of a 256-pixel row needs pixel 256, which belongs to the
       next row.
     - medium
     - Edges lie in columns 4 to W-5; the last is decided in the slot of the
       row's last pixel.
     - ``directed`` run with gradient peaks at columns 251 and 252; workload
       latency per lane at N = 4 and 6.
     - passes
   * - DR-5
     - A snapshot taken at frame start judges the previous frame's last edges,
       still in the pipeline, with the new threshold; the tracker would use
       the next frame's settings.
     - medium
     - One snapshot per frame travels with the data; the back-end snapshot is
       stored with the bank.
     - ``registers`` run: writes in mid-frame and one cycle before a frame's
       last pixel, an edge between the old and new threshold.
     - passes
   * - DR-6
     - A core reset released in mid-frame makes the rest of that frame look
       like a whole frame.
     - medium
     - A frame-open flag set by ``pix_frame_first`` and cleared by reset and
       abort; lanes write nothing outside an open frame.
     - ``reset_core`` run: release at random pixels and in the cycle before
       ``pix_frame_first``.
     - passes
   * - DR-7
     - With short rows the group words collide on the profile port, and a
       frame can end before the previous pass.
     - medium
     - A minimum row width of 32 pixels; a frame that ends during a pass is
       dropped and counted.
     - ``short`` run at W = 32, with a frame that must be dropped.
     - passes
   * - DR-8
     - A core reset in mid-transfer can acknowledge a write that the reset
       erased, or repeat it.
     - medium
     - The core reset reaches ``reg_port`` through a synchronizer; the request
       is withdrawn and kept pending during the reset.
     - ``reset_both`` run: core reset of minimum length in each core cycle of
       a write and of a read, alone and with the register port reset.
     - passes
   * - DR-9
     - With balanced macro clocks the SRAM address and data pins miss hold by
       about 0.6 ns.
     - medium
     - An early clock branch for the four A_CLK pins.
     - Hold report on every macro input pin after the tree, at both corners.
     - passes: no hold miss and no hold buffer on any of the 204 SRAM
       inputs after routing, A_CLK 0.93 ns ahead at slow (run 008)
   * - DR-10
     - The flow's utilization counts the macros and its margins break the 5:1
       outline.
     - medium
     - Die and core given explicitly at 5:1; utilization by the plan's
       formula.
     - Floorplan check in CI.
     - passes (run 003)
   * - DR-11
     - The bank writes per group were stated for four lanes only.
     - low
     - N writes per group, at most one per cycle.
     - Lane-count test at N = 6: N words per group and 256 per frame.
     - passes
   * - DR-12
     - A core reset asserted just before a ``clk_reg`` edge reaches the
       request and acknowledge flops of ``reg_port`` inconsistently, so an
       access can be acknowledged and repeated.
     - medium
     - The core reset is synchronized into ``clk_reg`` for assertion and
       release; the core takes a request only after seeing it low since its
       own reset.
     - ``reset_both`` run.
     - passes
   * - DR-13
     - The previous frame's last center update can land after the next frame
       has loaded its start center.
     - medium
     - A frame's first item in stage 9 loads the start center after any
       update from the frame before; group 0 always uses the start center.
     - ``workload`` run: the first frame's last group pairs around a satellite
       drop at column 200, and the next frame, back-to-back, has its jet at
       columns 118 to 138 with the start center at 128.
     - passes
   * - DR-14
     - Storing the snapshot with the filling bank at frame start overwrites
       the previous frame's settings before its swap.
     - medium
     - The snapshot is held pending and stored when the frame's row 0 is
       written.
     - ``workload`` run: new gains and slopes written in the middle of the
       second frame, with the third frame back-to-back; the second is
       filtered with the old values and the third with the new.
     - passes
   * - DR-15
     - An abort together with the last pixel would still swap in the frame.
     - medium
     - ``pix_abort`` has priority: the pixel is not accepted and the frame is
       discarded.
     - ``abort`` run.
     - passes
   * - DR-16
     - At N = 6 a frame whose last pixel meets the ENABLE write swaps 16
       cycles later. A 16-cycle drain lets ACTIVE rise with that pass, whose
       bank reads and record writes then miss the macros.
     - high
     - ACTIVE waits for ENABLE to be set for 32 cycles, above the N + 12 of
       the swap for every supported N.
     - ``memtest_modes`` run: ENABLE written with the last pixel of a frame;
       its last rows, pass and drive update are checked against the model;
       the same run at six lanes (``make lanes-eco``).
     - passes
   * - DR-17
     - ACTIVE, formed from the ENABLE register, would fall one cycle after
       the pixel port reopens.
     - medium
     - ACTIVE is formed from the next value of ENABLE, so both change from
       the cycle after the write.
     - ``memtest_modes`` run: leaving the mode, the next frame is processed.
     - passes
   * - DR-18
     - A core reset in the cycle of a test write clears SELECT, the address
       and the strobe over reset branches up to 2 mm apart, so an enable
       formed from SELECT can pulse in another macro.
     - medium
     - Each macro's A_BIST_MEN comes from a register of its own, so a reset
       only ends an access. The specification says that one word of the
       macro being written can be left undefined.
     - ``memtest_modes`` run: core reset of 60 ns during a memory access;
       the other macros are read back unchanged.
     - passes
   * - DR-19
     - A_BIST_EN has no timing check in the macro's Liberty view, yet it
       switches the macro's port and clock mux while the clocks run.
     - medium
     - The specification states the rule that A_MEN and A_BIST_MEN are low
       in the cycles before and after ACTIVE changes. The bound on the
       A_BIST_EN paths in the ECO's constraints has no effect (STA-1551),
       so the pin stays untimed.
     - Assertion in the bank and queue units of the RTL patch, judged in
       every run of the ECO bench; it fails the ``memtest_modes`` run when
       ACTIVE may rise during a pass.
     - passes
   * - DR-20
     - The table of what changes while ENABLE is set said that results,
       counters and queue pointers are unchanged, while a pass under way and
       the record reader still change them.
     - medium
     - The table lists what changes until ACTIVE rises and what holds once
       it is high.
     - ``memtest_modes`` run: ENABLE written while a pass runs and records
       are taken.
     - passes
   * - DR-21
     - The port's view of entry was stated by a frame's first pixel, so a
       frame that had ended before the write was said to be discarded.
     - low
     - The outcome is stated by the frame's last pixel.
     - ``memtest_modes`` run: ENABLE written while a frame is open.
     - passes
   * - DR-22
     - Release 1.1 cannot be told from release 1.0 by its ID register.
     - low
     - No change to ID, whose value is a released register's. The
       specification gives the check: write MEMTEST with only SELECT set and
       read it back; release 1.0 returns zero.
     - ``memtest_modes`` run: the read-back of MEMTEST.
     - passes
   * - DR-23
     - With the test registers behind their clock gate, the drain count keeps
       its end value while ENABLE is clear. When ENABLE is cleared and set
       again, ACTIVE rises in the next cycle, and a pass whose frame ended
       with the write then reads the banks while they are on their BIST pins.
     - high
     - ACTIVE waits for ENABLE to be set before it looks at the drain count,
       which the write that sets ENABLE clears.
     - ``memtest_modes`` run: ENABLE cleared and set again at once, and set,
       cleared during the drain and set; MEMTEST and MEM_READ read inside the
       32 cycles must show ACTIVE low and zero. The run failed on the patch
       before the fix (MEMTEST read 0x105 within 32 cycles of the write).
     - passes
   * - DR-24
     - The test registers' read data joins the holding register one cycle
       after the acknowledge rises. A core reset in that cycle clears the
       merge, so a read of a test register acknowledged across the reset
       returns zero where release 1.1 returned the value before the reset.
     - low
     - The specification states it: such a read returns zero, the value of
       every test register after the reset, and the controller restarts the
       march after a core reset. The review's sweep of reset times at
       137 MHz and 50 MHz never placed a reset in that cycle; it was reached
       with a core clock of 8.5 ns and 10 ns.
     - Review simulation with a 10 ns core clock, run outside the bench; no
       bench case.
     - specified
   * - DR-25
     - The selects follow ACTIVE's next value, so the selected word changes
       when ACTIVE rises at the end of the drain, with no register access. A
       read of MEM_READ performed in the cycle before returned part of the
       newly selected word, not zero, and a read in ACTIVE's first cycle met
       bits 47 and 45:32 still holding an earlier session's values; in both
       the word changed within the two cycles that the constraints allow.
     - high
     - A read of MEM_READ returns the word only if ACTIVE was high when it
       was performed, and the gate of the bits that only the test reads opens
       on ACTIVE's next value, so the word is settled on the edge on which
       ACTIVE rises.
     - ``memtest_modes`` run: MEM_READ reads swept over the rise of ACTIVE,
       each zero or the macro's last word; ``read_word_held`` assertion.
     - passes
   * - DR-26
     - The ``read_word_held`` assertion judged every read of a test register,
       so a MEMTEST poll that joined in ACTIVE's first cycle, or one before
       the selected macro was ever read, made it fire with nothing wrong.
     - low
     - The assertion judges reads of MEM_READ performed while ACTIVE is high
       and compares four-state values.
     - ``memtest_modes`` and ``march`` runs, and ``make assertions``, which
       shows the assertion fire on a copy whose selects toggle.
     - passes
   * - DR-27
     - The second review's harness gave different bank entries for the same
       frame in Icarus (0x9000_0000_0B80) and in Verilator
       (0xA000_1480_0000), on the released RTL as on the patch. It drove
       both resets low from time zero. Verilator starts every variable at 0,
       so the core reset synchronizer's output never fell, and the register
       file's settings, whose clock gate stays closed through a reset, kept
       0 instead of their reset values (START_CENTER 0 for 0x8000). The
       lanes then judged the jet's edges against a center at column 0 and
       kept only its right edge. Icarus starts at X, and the step from X to
       0 is a falling edge that resets them. With the reset asserted after
       release the entries agreed, and the sweep's read times still differed
       in two sessions, because the harness waits on a cycle count that
       another of its processes increments on the same edge.
     - none (harness)
     - No design change, because the reset clears these registers by its
       level in silicon. A testbench holds both resets high until the
       synchronizer outputs have risen and then asserts them, as the
       testbench's power-up does.
     - ``make simulators``: one frame in both simulators, with the reset low
       from time zero and asserted after release, against the model. It
       fails if the entries differ after release or agree from time zero.
       The same run on the patch's RTL gives the same entries.
     - passes
   * - DR-28
     - The branch lengths of the ECO's clock gate copies were set from
       placement estimates, and their registers came 0.19 to 0.46 ns later
       once extracted: the final floorplan check read 535 ps of ``clk_core``
       skew over 4,831 registers on a development layout.
     - high
     - The repair stage measures each branch on the routed layout and
       removes or adds buf_2 stages at its end, taking of the two nearest
       counts the one that widens the spread of every register least.
     - Final floorplan check (``make eco-check-final``) in the release run.
     - passes: 170 ps over 4,831 registers (run 017)
   * - DR-29
     - Every released register's clock arrived later than in release 1.0,
       by 17.8 to 64.4 ps, from the trunk on: new Metal5 wires ran two and
       three tracks beside the trunk nets (715 um beside
       ``clock_trunk_entry_net``), where the blockages covered only the
       adjacent track.
     - high
     - The trunk's nets keep two tracks free on each side while the ECO
       routes.
     - ``make eco-shift`` in the release run: shift of the released
       registers and the trunk nets' capacitance.
     - passes: released registers +2.2 to +30.2 ps, trunk entry net +7.8 fF (run 017)
   * - DR-30
     - Released clock nets that the ECO joins, the gate feeds of regions 0
       to 3 and both SRAM clock nets, lose their wires and are routed again
       whole, with no blockage beside them, since a net has no wire when the
       blockages are laid: ``clock_sram_west_1_net`` went from 618 to
       1,102 um and from 96 to 187 fF. Each SRAM clock net also takes two
       BIST clock gates (4.6 fF each, one 28.75 um from the released wire).
     - high
     - A stage of its own routes the joined clock nets first and alone, on
       release 1.0's own guides, which their released wires followed, with a
       short guide path from each new pin to the nearest of those gcells, so
       that the detailed router gives them release 1.0's gcells and layers;
       the global router does not route them again. While they are routed,
       routing blockages take every other track of the guide's gcell row or
       column along each of release 1.0's segments of 10 um or more on
       Metal3 to Metal5, so that each such segment takes its released
       track. The joined stage then
       routes the joined signal nets, with the route stage's blockages
       beside every protected wire, the new clock wires among them, and the
       route stage keeps new wires off those tracks too. The BIST clock
       gates stay on the SRAM clock nets, one at each macro's clock pin,
       since their macros' hold needs the early branch.
     - The joined stage's wire of each joined clock net, and ``make
       eco-shift`` in the release run: wire and capacitance of each joined
       clock net against release 1.0, with the verdict on the 10% as the
       table's last line (on run 019's layout: four outside).
     - open on two of six (run 021): every joined clock net's wire within
       10% of release 1.0's (+0.5 to +8.1%) and four within 10% on
       capacitance (-2.6 to +9.8%), where run 019 had four outside;
       ``clock_tap_gates_1_net`` +12.1% and ``clock_tap_gates_3_net``
       +11.1%. The tap on ``clock_tap_gates_3_net`` stands 18 um from the
       feed's wire after its legalisation, so its stub takes 19 um of
       Metal4, and rerouted released nets run beside the new stubs on Metal2
       and Metal3. Tried on development layouts: release 1.0's guides alone
       gave release 1.0's layers but not its tracks
       (``clock_sram_west_1_net`` +32.8%); before run 019, the joined clock
       nets held to Metal4 and Metal5 brought ``clock_tap_gates_0_net`` to
       +5.7% but ``clock_tap_gates_2_net`` to -24%, and keeping release
       1.0's wires left the new pins unconnected, since the detailed router
       takes a net with a wire as routed
   * - DR-31
     - New wires still ran on tracks beside protected released wires:
       2.07 mm, 1.19 mm of it on Metal2, which was left open, and 0.88 mm on
       Metal3 over cells whose pins were still to be routed.
     - high
     - The repair stage routes again the new nets found beside protected
       wires on Metal3 to Metal5. Metal2 stays open: blocked again with the
       fault of DR-32 mended, it left 61 markers against pin access from the
       router's eighth round on, which no round removed (run 016).
     - Release run: the repair stage's count of new nets beside protected
       wires, and ``make eco-shift``.
     - open on Metal2; 446 new nets routed again (run 017)
   * - DR-32
     - A blockage could end 0.175 um from a shape just past the end of a
       protected segment, where Metal2 needs 0.21 um: the search for shapes
       on the blocked track covered only the segment's own span. 409
       released shapes were too close, and the router stayed at 82 markers
       from its 10th round on.
     - high
     - The search reaches a spacing and a width past both ends, and the
       router stops after its ninth round around the blockages. It keeps a
       session's blockages after they leave the database, so the stages count
       the markers between nets apart from those against a blockage, which
       the saved layout no longer has.
     - The route and repair stages' marker counts in the release run, and
       sign-off's routing and DRC checks.
     - passes: 0 markers in both stages (run 017)
   * - DR-33
     - The memory test's clock branches ran on every core cycle while the
       test was idle: the tap, the buf_2 chain, the drive buffer and the
       clock pins of the gate copies took 0.240 mW of the workload's power
       (run 017), over the 0.3 mW that the ECO may add with the rest.
     - high
     - A branch gate on ENABLE, with ``scan_en`` as its test enable, heads
       each branch right behind the tap; ENABLE, SELECT and the read-back
       flag take an entry gate of their own on the core clock, so that the
       test can be entered and MEMTEST read back while the branches are
       still.
     - ``make assertions``: the ``branch_clock`` check on the patched RTL
       (still while idle, running in the test and in shift) and on a copy
       whose branch gate is always open, where it must fire; ``make
       power-breakdown`` in the release run.
     - passes: ``branch_clock`` still in 55,775 cycles and running in 90,721
       of the test and 64 of shift, and it fires on the always-open copy;
       the ECO's clock cells 0.057 mW (run 019)
   * - DR-34
     - The mutation run of the new patch left a survivor: ``merge`` stuck at
       0 in the entry gate's enable. It differs only while ENABLE is clear,
       where the read-back flag can stay set after a read, and the register
       port's read data then cannot differ.
     - low
     - No design change. A miter of the register port, file and test module
       proves that the survivor leaves every output unchanged while at least
       two core clock edges fall between two register port clock edges and
       each reset lasts three register port cycles; without those bounds an
       acknowledge can reach the port an access late, and then it differs.
     - ``make proofs`` case ``entry_merge``.
     - passes: proven at induction length 1 under the specification's clock
       ratio and reset times (``make proofs``)
   * - DR-35
     - After the route stage's first detailed route the antenna check found
       29 nets over the rules. The detailed route after their diodes began
       with 1,430 markers and stood for 35 minutes at "Completing 80% with
       27 violations" in its fourth round, and the release run was stopped
       (run 018).
     - high
     - The route stage repairs antennas on the global routes before its
       detailed route, as the released route stage does, with every placed
       cell locked. The repair after a detailed route allows congestion, as
       the repair stage's global route does: without it the detailed router
       refused the guides after the repair stage's diodes (DRT-0352).
     - The route and repair stages' antenna rounds and markers in the
       release run.
     - passes: 58 diodes on the global routes, 6 nets over the rules after
       the detailed route, one repair round of 8 diodes, then 0 markers and
       0 antenna nets in the route stage; two rounds (21 and 2 diodes) and
       0 of each in the repair stage (run 019)
   * - DR-36
     - In the repair stage ``u_memtest._182_``, on the ECO's worst setup
       path, took 838 um of wire for pins 122 um apart: its driver moved by
       one row in the repair's legalisation, and the global route of the
       repaired nets went round the over-full cells in the memory test's
       area. Setup fell to -1.343 ns at func slow (development layout of
       commit 5e0f7c6).
     - high
     - A net that the repair stage routes, whose wire is over twice its
       pins' half perimeter and 50 um longer, loses its wire and is routed
       again alone, up to twice; the stage lists each such net.
     - The repair stage's detour lines and sign-off's setup slack in the
       release run.
     - passes: 20 nets came out routed round (``u_memtest._182_`` 838.6 um
       for a half perimeter of 138.3 um), each was routed again alone, none
       was left, 0 markers, and the stage's extracted setup read +0.176 ns
       at func slow (run 019)
   * - DR-37
     - The repair stage read the new nets' slews before its own route. Bank
       A's A_BIST_REN net (``net8373``) then went from 686 to 1,077 um when
       it was routed again beside the protected wires, its buf_4 driver
       stayed as it was, and sign-off's electrical check failed at 0.689 ns
       against the pin's 0.595 ns limit (bank B's 0.608 ns), on a
       development layout of commit b0d2f4d.
     - high
     - After its last route the repair stage reads the slews again from its
       own extraction; each new driver of a macro input pin still over
       0.5 ns goes up a size, and its nets and those of any cell that the
       legaliser moves are routed again, in up to two rounds.
     - The repair stage's slew lines and sign-off's electrical check in the
       release run.
     - passes: after the last route 5 macro input pins read over 0.5 ns;
       one driver was sized and four flops at their largest size
       (``test_active``, ``test_data[10]``, ``test_data[8]``,
       ``test_enable[1]``) got a buf_8 each, and the second round found none
       over; sign-off's electrical check passes (run 020); in run 021 three
       pins read over, one driver was sized and two flops got a buf_8, and
       the electrical check passes
   * - DR-38
     - The entry gate's chain ran ahead of the gate, ungated: its four
       buf_2 stages and buf_2 drive took 0.023 of the 0.057 mW that the
       ECO's clock cells drew on the workload (run 019), over the 0.05 mW
       aim.
     - medium
     - The entry gate stands at the tap nearest its registers, beside that
       region's branch gate, with its chain behind it, so that the chain is
       still while the gate is closed (specification, "Memory test").
     - ``make power-breakdown`` in the release run.
     - passes: the ECO's clock cells take 0.034 mW on the workload, against
       0.057 mW in run 019 (run 021)
   * - DR-39
     - The repair stage's slew check after its last route extracted
       parasitics in the stage, and extract_parasitics drops the detailed
       router's patches from the wires it reads. The saved layout then had
       7,706 Metal2, 1,529 Metal3 and 520 Metal4 wires under their minimum
       area, and sign-off's routing check failed (run 020, commit 3b3371a).
     - high
     - The slew check extracts a copy of the database in a session of its
       own (eco/slew_check.tcl) and the repair stage reads only its report.
     - Sign-off's routing check on the ECO.
     - passes: sign-off's routing check on the ECO, 6 of 6 items, no wire
       under its minimum area (run 021)
   * - DR-40
     - A frame of N-pixel rows that follows a frame at once has its row-0
       word leave in that frame's swap cycle, and release 1.0 writes it into
       row 0 of the bank being swapped in. At N = 4 a frame of 32-pixel rows
       with a band in row 0 and on every odd row from row 3 was then tracked
       with no break-off (RESULT 0x100) and no record, where it breaks off at
       row 1 with a drop on every odd row.
     - high
     - The macros' write, enable and address follow ``bank_a_filling ^
       swap``, the bank state that the swap's edge sets (specification,
       "Ping-pong banks"). The ECO forms that value beside the bank
       registers and feeds the banks' pin cones from it.
     - The ECO's bench run ``short_swap`` at N = 4 and, in ``make
       lanes-eco``, at N = 6; sign-off's equivalence and gate-level runs on
       the ECO's layout.
     - passes: ``short_swap`` fails on the patch before the mend and passes
       with it at N = 4 and N = 6; bench, gatesim (24 of 24), equivalence
       and RTL checks pass on the ECO (run 021)
