=========================
Rigel-DSP design review
=========================

Before design work the plan was checked by working concrete cases through it:
area and pin counts against the floorplan, timing budgets across boundaries
and corners, the clock and power plans, and the design's own hazards. Every
fault found is listed with its failing case, and the specification carries
each fix. A second round, made once the specification was written, covered the
load path, result visibility, fill arbitration and resets.

Testbench runs are named by their ``+test=`` argument and flow runs by their
name in ``runs/runs.csv``. Every testbench run named here passed on the RTL,
which was then built with ``MAC_SLOTS = 3``, and passed again with two slots
in the sign-off run ``signoff-5r``. An entry marked (pending) has not
been run yet.

First round
===========

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R1
     - Bundle A loads from ``dx0`` and the next bundle B loads from ``dx0`` in
       both LS slots. The conflict stall holds A in E2 while ``dx0`` delivers
       B's first word, so A writes B's word to its register and B loses it.
     - high
     - Each macro has a capture register, and each LS slot an in-order load
       queue behind it, so every word waits until its own bundle reaches E3.
     - ``+test=conflicts``: loads before, inside and after one conflict, two
       and three conflicts in a row and forced grants between the accesses of
       a conflict (``conflict_mix.s``, ``conflict_pairs.s``), against the
       model.
   * - R2
     - In straight-line code a stall holds F2 while the program buffer
       delivers the next line. The line queue drops line 8 and takes line 9
       twice.
     - high
     - F1 and F2 are not held by the stall. Fetch runs on line queue credits,
       so a line read during a stall lands in its reserved entry.
     - ``+test=random``, seeds 1 and 2: conflicting bundles of every length
       at every line offset, and bundles of every length right after a
       conflict, with fill traffic, against the model.
   * - R3
     - Two conflicting bundles in a row. The second registers its conflict
       while held in RD, the stall repeats every cycle and the core hangs. A
       forced fill grant in the cycle of a conflict gives three accesses two
       cycles.
     - high
     - The conflict is registered only when RD advances. A forced grant that
       meets a conflict is granted one cycle later with its own stall cycle,
       so no fill half waits more than 17 cycles.
     - ``+test=conflicts``: a one-bundle loop that conflicts in every
       iteration takes exactly two cycles a bundle, a body of three
       conflicting bundles and one clean bundle exactly seven cycles, and fill
       reads during the conflict loop 16 or 17 cycles more than on an idle
       core.
   * - R4
     - A four-word loop bundle starting at word 1 spans two lines, so fetch
       delivers one bundle every two cycles and the loop gives three MACs per
       cycle instead of six.
     - high
     - Loop bodies start at word 0 of a line, and the assembler pads in front
       of the LOOP bundle. An unaligned body runs correctly at the lower rate.
     - ``+test=workload``: 6.00 MACs a cycle on the aligned loop with three
       slots. ``+test=loops``: an unaligned body of four bundles takes five
       cycles an iteration against four aligned, with the model's results.
   * - R5
     - Both loop levels end on one bundle. Fetch spends an outer iteration
       before the inner LOOP reaches AL, the refetch restores nothing, and a
       count of 4 runs three times. A predicated LOOP cannot be honoured in
       AL, where predicates are not yet read.
     - high
     - The committed loop state lives in AL. Fetch predicts from a copy that
       every refetch reloads. LOOP takes no predicate, and the assembler and
       the model reject one.
     - ``+test=loops``: common loop end, counts 0, 1, 2 and 255, the shortest
       body, LOOP directly before its body. Model tests in
       ``model/test_model.py``.
   * - R6
     - In the FIR loop the two macros of a bank are busy on alternate cycles,
       so a 64-bit fill beat never finds both free and every beat costs a
       forced stall. The loop drops to 5.65 MACs per cycle.
     - medium
     - A data-bank beat is granted as two 32-bit halves, each to its own
       macro in the first cycle that macro is free.
     - ``+test=workload`` with fill traffic: 6.00 MACs a cycle and 0.33 fill
       beats a cycle with three slots. ``+test=fill``: forced data-bank
       halves cost exactly 16 cycles of waiting.
   * - R7
     - ``presetn`` alone during a run changes the configuration under the
       core. ``rst_n`` alone leaves an APB start either lost or stalled for
       the whole reset.
     - medium
     - The core copies the configuration at each start. During a core reset
       APB answers start and halt with ``apb_pslverr`` and shows
       ``STATUS.CORE_RESET``.
     - ``+test=resets``: each reset alone in mid-traffic, both at their
       minimum lengths alone and together, and each in every one of the 16
       ``clk`` cycles after a START write.
   * - R8
     - If three MAC slots measure over about 35,000 cells, the sizing rule
       picks two slots and the loop peak falls to four MACs per cycle.
     - medium
     - Three slots came to 39,017 logic cells and two to 29,534, so the block
       is built with ``MAC_SLOTS = 2`` and peaks at four lane MACs a cycle, two
       per slot. The specification's goal for the workload run is 4.0 MACs a
       cycle with two slots.
     - Trial synthesis ``synth-m2`` and ``synth-m3``. The sign-off size check
       counts 29,970 logic cells with two slots. The workload run with two
       slots gives 4.00 (``signoff-5r``).
   * - R9
     - At the estimate the core is 1,607 um wide, and the program buffer row
       with a 40 um gap needs 1,609 um.
     - low
     - The gap is a dead end against the north edge and needs 15 um, so the
       row needs 1,584 um. The measured area decides between the row and a
       face-to-face pair.
     - Placements ``place-3`` and ``place-4`` keep the row in a 1,610 um core
       at 54.1 % utilization. ``flow/check_floorplan.py`` passed on
       ``place-3`` and failed on a copy with ``dx1`` mirrored. The routed
       ``route-3`` reached 60.0 %, so the outline at RTL freeze is a core of
       1,664 x 1,110 um. ``route-8`` on it reached 56.8 % (``signoff-5r``).
   * - R10
     - A channel flop a few microns from an SRAM input misses hold by up to
       0.76 ns at the slow corner and 0.39 ns at the fast corner, on 578
       pins. The plan had the macro's hold and setup figures wrong.
     - medium
     - The macros are clocked early, A_CLK gets a sharp edge, and each
       byte's mask pins come from one strobe flop. Release 1.0 used 0.5 ns
       and about 700 delay cells. From release 1.1 the advance is 1.0 ns,
       which covers the fast-corner hold (plan, Early SRAM clock).
     - ``place-4``: SRAM input hold -0.692 ns slow and -0.288 ns fast before
       repair. ``cts-3``: 0.056 ns slow and 0.051 ns fast after 236 hold
       buffers, read path slack 0.407 ns slow. With extracted
       parasitics (``signoff-5r``, ``route-8``) hold passes everywhere, worst
       +0.002 ns, and the read path is off the list of setup misses.
       Release 1.0 had 725 delay cells on macro inputs (``clock-1``), and
       the 1.1 tree stage ``cts-13`` 162. The routed 1.1 tree of ``int7``
       has 104, with the macros clocked 0.90 to 1.05 ns ahead of the mean
       register arrival at the slow corner (``runs/int7.rst``). The
       release 1.1 build (``int9``, rebuilt by ``release-1.1b``) also has
       104, with the macros 0.96 to 1.13 ns ahead (``runs/int9.rst``).
   * - R11
     - A 100 um bank channel with the kit's 40 um halo leaves a 20 um strip,
       which cannot hold the bank's 214 flops.
     - medium
     - The channel is 120 um with a 10 um halo on the pin faces, which leaves
       100 um of rows against about 64 um needed.
     - ``flow/check_floorplan.py`` checks halos and channel width, and passed
       on ``place-3`` and ``place-7``. In ``place-7`` the channels are 37.4 %
       (bank X) and 23.8 % (bank Y) full.


Second round
============

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R12
     - Bundles B and C both conflict on ``dx0`` right after a load A. In the
       cycle after C's stall, A, B0 and B1 still wait for their bundles and
       C0 arrives, four words of one macro at once. One capture register and
       one skid register per macro hold two, so a word is lost.
     - high
     - Fixed by the load queue. A per-slot in-order queue sits behind the
       per-macro capture registers. At most two stall cycles come in a row,
       so only the bundles in E2 and E3 can have words queued, two entries
       per slot are enough, and the RTL asserts that a queue never
       overflows.
     - ``+test=conflicts`` with back-to-back conflicts and forced grants
       (``conflict_pairs.s``). No queue held more than two words.
   * - R13
     - ``li r1`` is followed two bundles later by a read of ``r1``. Without
       fill traffic the read comes two cycles after the write and sees the
       old value. Bubbles from forced program-buffer grants can move the read
       to four cycles after the write, where it sees the new value, so the
       result depends on the DMA.
     - high
     - Fixed by the three-bundle rule. A read within three bundles of a write
       to the same register or predicate is illegal. The model raises
       ``HazardError`` for it and the assembler lists every place where it can
       occur.
     - Model tests in ``model/test_model.py``. ``+test=bypass`` checks a read
       at exactly four bundles. ``+test=random`` uses only programs the model
       accepts.
   * - R14
     - A fill half to the program buffer reaches 16 cycles of waiting during
       a tight loop. The forced grant and the F1 line read both load the
       macro's input flops in one cycle, and one of them is lost.
     - high
     - Fixed by letting the forced program-buffer grant block the F1 read in
       that cycle. Fetch retries the line in the next cycle, and the core does
       not stall.
     - ``+test=fill``: during the one-line loop of ``pb_loop.s`` the
       program-buffer reads are forced within 16 or 17 cycles, writes to
       other lines land, and the loop's results stay right.
   * - R15
     - ``presetn`` pulses while the core runs. It clears the request toggle
       at once, and if the ``clk`` half of the crossing were cleared by
       ``presetn`` as well, or saw the toggle change unmasked, it would
       produce a start or halt pulse that nobody wrote.
     - high
     - Fixed by masking the receiving half and never clearing it
       asynchronously. The core half of each crossing has no reset. It is
       masked by the synchronized APB reset through two flops, which arrive no
       later than the 3-flop synchronized toggle, and while masked it follows
       the toggle without producing a command.
     - ``+test=resets``: ``presetn`` alone during a run with fill and APB
       traffic, 17 ns after the launch of a START, and in each of the 16
       ``clk`` cycles after a START write. The runs finish with the model's
       results.
   * - R16
     - ``rst_n`` falls just before a ``clk`` edge while a store is loaded in
       a data wrapper. An asynchronous clear changes the wrapper's address
       and enable flops as the macro samples them, and a wrong row can be
       written.
     - high
     - Fixed by the synchronous core reset and wrapper inputs without reset.
       ``core_rst_n`` is a flop output behind a 2-flop synchronizer, so it
       changes just after a ``clk`` edge, and every macro request is 0 a full
       cycle before the wrapper flops sample it.
     - ``+test=resets``: ``rst_n`` at eight consecutive phases of the store
       loop with fill traffic, every row outside the program's and the
       traffic's reach read back unchanged. Recovery and removal of the
       reset tree pass at sign-off (``signoff-5r``).

150 MHz grade
=============

The plan's section on the 150 MHz grade was checked against the release
requirements by working cases, budgets and the 1.1 design through it, before
the RTL changed. An entry marked (pending) has not been run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R17
     - The lane's equivalence proof treats every register as clocked in every
       step. Both accumulators then hold the same sum after one step, so a
       lane whose final select is swapped proves equal to 1.1, and with the
       gates modelled the correct lane fails from a free start with
       ``e3_select`` = 11 (1.1 extracts from ``acc0 | acc1``).
     - high
     - The proof models the clock gates as enables and starts the induction
       from states that the lane can reach (``e3_select`` never 11).
     - ``make equiv-check``: the lane proves equal to 1.1 with the clocks as
       free inputs and ``e3_select`` = 11 assumed away, and the lane with its
       selects swapped is rejected (16 cells unproven).
   * - R18
     - The plan counted all 127 failing ``u_regfile`` endpoints of
       ``base-150`` as operand reads. 75 of them are the write path: WB
       write enable and destination into the entries (-0.449 ns) and the
       entry gate enables (-0.416 ns), which the read change does not touch.
     - high
     - The write hits of each entry are decoded in E3 and registered in the
       register file on the select gate, so WB keeps only the priority mux
       and the gate's OR.
     - ``make equiv-check`` proves decode and register file equal to 1.1 by
       k-induction from reset. The write path left the failing list at every
       trial placement from ``t150b`` on, but it is again the worst path of
       the 150 MHz sign-off of ``rel12d`` (-0.309 ns from the registered
       hits through the priority mux), and in that of ``rel12f`` the
       registered hits into an entry's gate enable read -0.321 ns. With the
       upsizing stage of 1.5 every 150 MHz endpoint meets, these included,
       and the grade signs off at +0.058 ns (``release-1.5``) and at +0.045 ns
       (``release-1.6``).
   * - R19
     - The stage table did not add up to the 191 failing endpoints and had
       no rows for the SRAM address path, the data-macro read or DE.
     - medium
     - The table is recounted from ``base-150`` by path class, with a row
       for every class the release requirements name.
     - ``runs/base-150.rst``
   * - R20
     - The budget took 0.33 to 0.43 ns of setup and OCV on one branch only.
       The E3 scan flop needs up to 0.53 ns, and the capture branch is
       derated early as well, which leaves E3 5.67 ns rather than 5.9 ns.
     - medium
     - The budget gives setup from 0.33 to 0.53 ns and derates both
       branches.
     - ``doc/plan.rst`` (150 MHz grade, Period budget)
   * - R21
     - The bypass NOR sat in series after the priority pick, with 32 loads,
       so DE would lose 0.6 to 0.7 ns, and the plan gave DE's spare slack
       without a source.
     - medium
     - The NOR is taken from the match bits beside the pick. DE has +2.42 ns
       at 6.667 ns on ``base-150``.
     - The select flops' D inputs have +1.02 ns at the placement of
       ``rel12a``.
   * - R22
     - Select flops left in ``u_decode`` sit outside the register-file fence
       and drive 16 loads inside it, the load that made ``rd_syllable[80]``
       slow.
     - medium
     - The select flops and the write hits live in ``u_regfile``, inside the
       fence, on a clock gate of their own.
     - Fence density 52.7 % at the placement of ``rel12a``, against 53.8 %
       in 1.1.
   * - R23
     - With ``MAC_SLOTS = 2`` and ``keep`` on the copies, the M2 ports and
       the M2 bypass term would keep 84 flops that serve nothing.
     - medium
     - Select flops are built only for the ports and terms of the built
       slots.
     - 4,254 flops after synthesis in ``rel12a``, 272 more than 1.1's 3,982.
   * - R24
     - An empty slot read entry 0 in 1.1 because ``rd_syllable`` is zeroed.
       A select decoded from the raw address puts another entry on
       ``ls_store_data`` and into a bank's ``wdata_q``.
     - low
     - The file select decodes ``slot_valid ? address : 0``.
     - ``make equiv-check`` (decode with register file, k-induction, which
       compares ``ls_store_data`` in every cycle).
   * - R25
     - The front end was left to repair with no path breakdown, and in 1.1
       routing cost about 0.2 ns more than placement there.
     - medium
     - The worst front-end path spent 0.8 ns in the fan-out of the
       line-queue head before the window mux. The aligner now takes the
       template and the LOOP syllable from the queue's nibbles and the word
       at pc, off the bundle mux, and the fetch release keeps a cone of
       its own. One-hot window copies of the head were tried and taken out
       again. The placement of ``rel12d`` reads -0.063 ns.
     - ``runs/place-150.rst``; ``make equiv-check`` for the aligner
   * - R26
     - No power or IR plan for either grade.
     - medium
     - Sign-off simulates the workload at each grade's period. The plan
       predicts the 150 MHz figure and the causes of the rise at 137 MHz, and
       IR is checked at both.
     - ``power`` and ``ir`` pass in both sign-offs of ``rel12d``: 28.2 mW
       at 137 MHz and 30.8 mW at 150 MHz, IR 0.157 % and 0.172 %; and of
       ``rel12f``: 27.8 and 30.4 mW, IR 0.160 % and 0.175 %.
   * - R27
     - The bench, coverage and mutants cannot show that every copy of every
       select is right. A copy stuck at 0 for LS1 reading r15 corrupts only
       the upper half of a store of r15 from LS1.
     - medium
     - A formal comparison of decode and register file against 1.1 checks
       every port, half and term.
     - ``make equiv-check``: proven by k-induction, and a module whose upper
       copy loads the partner port's select fails at step 2.
   * - R28
     - The plan counted two extra incrementers a lane and left out the load
       that the second extraction adds to the accumulators.
     - low
     - Corrected to one incrementer, clamp and AND-OR a lane. The
       accumulate path had +0.430 ns at 6.667 ns on ``base-150``.
     - The accumulators are not among the 61 failing endpoints of the
       150 MHz sign-off of ``rel12d``, nor among the 70 of ``rel12f``.
   * - R29
     - The new flops on ``u_decode``'s RD gate would stretch that gate's tree
       across the decode band and the fence, with 7 ps of spread margin left
       in 1.1.
     - low
     - The register file has its own gate for the new flops.
     - ``make clock-report`` on ``rel12d``: spreads 0.405 and 0.203 ns, both
       just over their targets (``runs/rel12d.rst``). On the release build
       ``rel12f``: 0.361 and 0.199 ns, both met (``runs/rel12f.rst``).
   * - R30
     - The plan left out the SDC set of each grade, that both sign-off files
       judge one build, the failing equivalence run, the new scan chain
       length and the outcome after three missed attempts.
     - low
     - Added to the plan.
     - ``make scan-check`` on ``rel12d`` and on ``rel12f``: eight chains of
       529 to 530 flops (4,238 in all) shift.

Spare cells and metal changes
=============================

The plan for spare cells and metal-only changes (specification, Spare cells
and metal changes) was reviewed against the requirements alone, before the
first build with spare cells.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R31
     - The one planned metal change, error responses on writes to read-only
       registers, was not worked through. Its address decode may exist in no
       single net of the flat netlist, and the gates it needs may not fit in
       the clusters by the APB registers.
     - high
     - ``apb_pslverr`` is already a flop-driven port, so the change adds
       logic in front of that flop only. The ECO stage of 1.3.1 builds the
       decode from spare cells of the clusters nearest the APB registers and
       from existing decode nets, and names every cell it uses.
     - Sign-off of ``rel131``: ``frozen``, ``equiv``, ``rtl`` and
       ``gatesim`` passed, and the bench writes every read-only register
       (``runs/rel131.rst``). Nine spare cells of clusters 25 and 29 were
       enough.
   * - R32
     - Using a spare flop adds a load to a clock leaf, a reset net and
       ``scan_en``, and any of them may already carry eight. A new leaf
       buffer delays its sinks by a buffer, and the new shift path may miss
       hold at the fast corner.
     - medium
     - The plan states the cost: a spare buffer for each full net, a changed
       tree listed as an exception, and hold on the shift path with no delay
       cell. No delay cell is added to the clusters, because the planned
       change has no register and the area band has no room for one.
     - None yet. The 1.3.1 record gives what a change with a register would
       need.
   * - R33
     - The plan said a metal revision reroutes the changed net only, but the
       detailed router also moves neighbouring wires, clock wires among
       them, whatever their wire type or dont-touch mark.
     - medium
     - Corrected. The ECO record gives the nets rerouted and the clock
       arrivals before and after, and ``frozen`` allows changes on the
       signal metal and via layers only.
     - ``runs/rel131.rst``: 26 nets changed and ``frozen`` counts 27
       rerouted. The ``clk`` arrivals are unchanged and the ``pclk``
       arrivals moved by 3 to 4 ps.
   * - R34
     - A metal change cannot add an antenna diode, and a spare gate input
       reached by a long new wire can break the antenna ratio.
     - medium
     - Each cluster carries an unconnected ``sg13g2_antennanp``.
     - The change's longest new nets needed no diode: no antenna violation
       after its routing, and sign-off's ``antenna`` check passed on
       ``rel131``. The diodes are still unused.
   * - R35
     - Cutting the setup margin of the repair at 6.667 ns from 0.3 ns
       spends timing room that a metal change needs, since it cannot size
       or buffer.
     - medium
     - Cut further, to no margin, because 0.2 ns still headed past 57 %
       (``rel13``, 56.19 % after the tree). The ECO rounds still close
       7.30 ns with a 0.1 ns margin as in 1.2, and a change on ``pclk`` has
       20 ns. The build's utilization and slack are recorded.
     - ``runs/rel13b.rst``: 56.23 %, setup +0.444 ns at 7.30 ns. The
       changed paths of 1.3.1 have 6.126 ns of setup slack at the slow
       corner (``runs/rel131.rst``).
   * - R36
     - Later metal revisions were undefined: one built from the release's
       base would drop the revision before it, or reuse its spare cells.
     - medium
     - Metal revisions accumulate on the release's base, which stays the
       ``frozen`` start, and a spare counts as free only while its inputs
       are on its tie nets and its outputs open, checked by query.
     - The metal stage of ``rel131`` counted 387 free spare gates and flops
       before the change and 378 after it.
   * - R37
     - The plan did not say which hand-off views change in a metal revision.
     - low
     - The integration notes list them for 1.3.1.
     - The integration notes (Revisions and spare cells) list them from a
       comparison of the views of ``rel13b`` and ``rel131``.
   * - R38
     - The clusters had no tie-high cell, and the revision row stood at a
       typed-in coordinate.
     - low
     - One of the three ties is a tie-high, and the revision row is placed
       from the APB pins found by query.
     - The scan shift check on the 1.3 build, which accepts only spare
       flops whose inputs all come from tie cells (``runs/release-1.3.rst``).
