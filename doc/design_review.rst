=========================
Rigel-DSP design review
=========================

Before design work the plan was checked by working concrete cases through it:
area and pin counts against the floorplan, timing budgets across boundaries
and corners, the clock and power plans, and the design's own hazards. Every
fault found is listed with its failing case, and the specification carries
each fix. A second round, made once the specification was written, covered the
load path, result visibility, fill arbitration and resets.

Testbench runs are named by their ``+test=`` argument. A flow run marked
(pending) has not been set up yet.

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
       conflicts in a row and a forced fill grant, against the model.
   * - R2
     - In straight-line code a stall holds F2 while the program buffer
       delivers the next line. The line queue drops line 8 and takes line 9
       twice.
     - high
     - F1 and F2 are not held by the stall. Fetch runs on line queue credits,
       so a line read during a stall lands in its reserved entry.
     - ``+test=conflicts``: stalls in straight-line code at every bundle
       length and line offset, issue order against the model trace.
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
       iteration takes exactly two cycles a bundle. ``+test=fill``: a forced
       grant timed onto a conflict.
   * - R4
     - A four-word loop bundle starting at word 1 spans two lines, so fetch
       delivers one bundle every two cycles and the loop gives three MACs per
       cycle instead of six.
     - high
     - Loop bodies start at word 0 of a line, and the assembler pads in front
       of the LOOP bundle. An unaligned body runs correctly at the lower rate.
     - ``+test=workload`` measures ``macs_per_cycle`` on an aligned loop.
       ``+test=loops`` checks an unaligned loop's results and cycle count.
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
     - ``+test=workload`` with fill traffic, reporting ``macs_per_cycle`` and
       the fill rate.
   * - R7
     - ``presetn`` alone during a run changes the configuration under the
       core. ``rst_n`` alone leaves an APB start either lost or stalled for
       the whole reset.
     - medium
     - The core copies the configuration at each start. During a core reset
       APB answers start and halt with ``apb_pslverr`` and shows
       ``STATUS.CORE_RESET``.
     - ``+test=resets``: each reset alone in mid-traffic, at its minimum
       length and in each cycle of a crossing transfer.
   * - R8
     - If three MAC slots measure over about 35,000 cells, the sizing rule
       picks two slots and the loop peak falls to four MACs per cycle.
     - medium
     - The throughput target is two MACs per slot per cycle, and two slots
       are accepted. Note that the specification's goal of 6.0 MACs per cycle
       in the workload run is met only with three slots.
     - Trial synthesis at ``MAC_SLOTS`` 2 and 3 with both counts in runs/
       (pending).
   * - R9
     - At the estimate the core is 1,607 um wide, and the program buffer row
       with a 40 um gap needs 1,609 um.
     - low
     - The gap is a dead end against the north edge and needs 15 um, so the
       row needs 1,584 um. The measured area decides between the row and a
       face-to-face pair.
     - Floorplan from the measured area and the floorplan check in CI
       (pending).
   * - R10
     - A channel flop a few microns from an SRAM input misses hold by up to
       0.76 ns at the slow corner and 0.39 ns at the fast corner, on 578
       pins. The plan had the macro's hold and setup figures wrong.
     - medium
     - The macros are clocked about 0.5 ns early, A_CLK gets a sharp edge,
       each byte's mask pins come from one strobe flop, and about 700 delay
       cells are budgeted.
     - Placed and clock tree timing at both corners, reporting SRAM input
       hold and the read path (pending).
   * - R11
     - A 100 um bank channel with the kit's 40 um halo leaves a 20 um strip,
       which cannot hold the bank's 214 flops.
     - medium
     - The channel is 120 um with a 10 um halo on the pin faces, which leaves
       100 um of rows against about 64 um needed.
     - Floorplan check in CI for halos and channel width, and the channel
       density of the first placement (pending).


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
     - A per-slot in-order load queue sits behind the per-macro capture
       registers. Only the bundles in E1, E2 and E3 can have words waiting in
       one slot, so three entries per slot are enough, and the RTL asserts
       that a queue never overflows.
     - ``+test=conflicts`` with back-to-back conflicts and forced grants.
   * - R13
     - ``li r1`` is followed two bundles later by a read of ``r1``. Without
       fill traffic the read comes two cycles after the write and sees the
       old value. Bubbles from forced program-buffer grants can move the read
       to four cycles after the write, where it sees the new value, so the
       result depends on the DMA.
     - high
     - A read within three bundles of a write to the same register or
       predicate is illegal. The model raises ``HazardError`` for it and the
       assembler lists every place where it can occur.
     - Model tests in ``model/test_model.py``. ``+test=bypass`` checks a read
       at exactly four bundles. ``+test=random`` uses only programs the model
       accepts.
   * - R14
     - A fill half to the program buffer reaches 16 cycles of waiting during
       a tight loop. The forced grant and the F1 line read both load the
       macro's input flops in one cycle, and one of them is lost.
     - high
     - The forced program-buffer grant blocks the F1 read in that cycle, and
       fetch retries the line in the next cycle.
     - ``+test=fill``: program-buffer fills during a run with forced grants,
       issue order against the model.
   * - R15
     - ``presetn`` pulses while the core runs. It clears the request toggle
       at once, and if the ``clk`` half of the crossing were cleared by
       ``presetn`` as well, or saw the toggle change unmasked, it would
       produce a start or halt pulse that nobody wrote.
     - high
     - The running domain's half is never cleared by the other domain's
       reset. It is masked by the other reset through a 2-flop synchronizer,
       which arrives no later than the 3-flop synchronized toggle, and while
       masked it follows the toggle without producing a command.
     - ``+test=resets``: ``presetn`` alone during a run and in each cycle of
       a command transfer. The run must finish with the model's results.
   * - R16
     - ``rst_n`` falls just before a ``clk`` edge while a store is loaded in
       a data wrapper. An asynchronous clear changes the wrapper's address
       and enable flops as the macro samples them, and a wrong row can be
       written.
     - high
     - The core reset asserts synchronously. Its synchronizer first blocks
       every macro request at a clock edge, ``core_rst_n`` follows one cycle
       later, and the wrapper input flops carry no reset.
     - ``+test=resets``: ``rst_n`` at every phase of fill writes and stores,
       with memory contents checked afterwards. The timing of the reset path
       at the macros (pending).
