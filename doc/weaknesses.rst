==================
Known weaknesses
==================

Releases 1.3 and 1.3.1 sign off at 137 MHz, but some parts of the design, its proofs
and the flow are weaker than the verdict suggests. Each point below names
the run that shows it.


Verification
============

Mutants 90 and 98 survived sign-off's ``mutants`` check in ``signoff-5r``.
Mutant 90 holds ``halt_now`` at 0 in the aligner's flush, and mutant 98
leaves the aligner's stall copy without reset. Neither can be seen at the
ports, because the START that must follow a HALT repeats the flush, and the
stall copy reloads a value that is 0 during every reset.

The aligner's fast release path has no RTL assertions, because they would
fire under the random start state before the first reset. ``make
equiv-check`` proves the 1.2 aligner, release path included, equal to
1.1's from reset (the CI run recorded with ``release-1.2b``).

The proofs of ``make equiv-check`` hold with ``scan_en`` low, reset in the
first cycle and every clock gate modelled as an ideal clock enable. The lane
proof assumes that ``e3_select`` is never 11, which holds from its first
load but not from a random start. The aligner proof assumes that the queue's
template nibbles are those of its head line. A separate proof shows this for
the queue alone, assuming that ``consume_count`` is never 3, and the queue
and aligner are not proven together.

Under Verilator's random start with seed 2 (one of seeds 1 to 20), seven
bench runs fail on the RTL (``random-start``). The reset synchronizer and
``core_reset_q`` start at 0, so ``core_rst_n`` is low from time zero without
a falling edge. The RTL's ``negedge core_rst_n`` processes behind clock
gates that stay closed through the reset (registers, predicates,
accumulators) then keep their start values. We take this as an artefact of
the simulator and not a fault of the design. The kit's flop clears on the
level of ``RESET_B``, the release 1.0 netlist passes every run from the same
seed, and ``scripts/random_start_sim.py --reset-edge`` passes all 220 runs.

The three assertion blocks added in bd21d87 repeat the same reset-seen flag
in ``rigel_bank_port``, ``rigel_ls_request`` and ``rigel_load_queue``.


Spare cells
===========

The greedy cover stops once a new cluster would reach fewer than two bins
of placed logic, so 102 cells at the edges of the logic are 150 to 162.7 um
from the nearest cluster (``rel13b``).

The clusters hold no delay cell. A spare flop joined to a scan chain adds a
shift path that must meet hold at the fast corner without one, and a full
clock leaf, reset net or ``scan_en`` net needs a spare buffer. No change
with a register has been tried on the layout.

With no setup margin in the repair at 6.667 ns, the trial placement of
``rel13b`` read -0.413 ns at 6.667 ns, over the 5 % gate of the 150 MHz
grade. It reads positive at 7.30 ns, and the ECO rounds closed the block
with +0.444 ns.

The spreads of 1.3 have margin at both corners (47 ps slow and 22 ps fast
in ``rel13b``) with the tree scripts of 1.2. The late end moved to
``u_mac0``'s E3 destination registers, and a new layout can lose the margin
again. The mean arrival rose by 0.2 ns, and the SRAM clock lead with it, to
1.03 to 1.24 ns at the slow corner.

The change of release 1.3.1 names nets of the base netlist (``_25017_`` and
the like), so it holds only for the base built exactly from release 1.3's
commit, and the metal stage stops on a net it cannot find. It also needed
the router to touch one net beyond the 26 it changed, and the ``pclk``
arrivals moved by 3 to 4 ps for a reason we did not trace (``rel131``).


Timing closure
==============

Each ECO round times the cells it repairs on placement estimates until they
are routed, so its own estimate runs ahead of the extraction that follows,
by up to 1.8 ns in ``rel12d``. At 6.667 ns the rounds diverged there
(-0.687, -1.313 and -2.222 ns at the start of rounds 1 to 3) until an
incremental route stopped congested. The rounds therefore close 7.30 ns only
and leave the 150 MHz paths as repair and routing left them, which moves the
150 MHz figure from build to build (-0.309 ns in ``rel12d``, -0.441 ns in
``rel12f``). A sizing-only repair at 6.667 ns ran without OpenROAD's crash
only inside ``global_route -start_incremental``, and its buffering moves
stopped with RSZ-0074 (``rel12d``). The clean rebuild ``release-1.2c``
repeated the rounds of ``rel12f`` to the last digit, but nothing guarantees
that a round converges.

Every trial placement at 150 MHz before ``rel12d`` missed the -0.33 ns gate
(``place-150``). Placement repair on this netlist is unstable. Its first pass
can stop on one path with the rest unrepaired, and it strings runs of about
30 rebuffer cells that legalization spreads out.


Clock tree
==========

The tree is balanced at the slow corner only, at the tree stage on placement
estimates and in the first ECO round on the extraction. Its pad chains and
most delay buffers are ``sg13g2_buf_2``, whose delay falls less than the
tree's towards the fast corner. The extraction moves whole trees against
each other by up to 0.2 ns (``int5`` to ``int7``).

The fast-corner spread meets its 0.20 ns target by 1 ps (0.199 ns in
``rel12f``, again in ``release-1.2c``). The balance on the extraction pads
early branches and takes back only pads that the tree stage put in, so a
gated tree that ends late behind its own leaves stays late. In ``rel12f``
the late end at both corners is ``u_mac1``'s accumulator gate 0.

The worst hold slack, +0.031 ns at the fast corner, is on SRAM input paths
(``pb1.sram/A_DIN`` in ``release-1.2b``), which the tree stage leaves to the
later hold repairs.

SRAM taps are chosen with an estimate of 0.2 ps per um of wire, so the
macros' lead lands between 0.96 and 1.07 ns at the slow corner instead of
1.0 ns (``rel12f``). The placement estimate charges clock wires 2.49 ohm/um,
1.6 to 4 times the 0.63 to 1.54 ohm/um of the routed Metal3 to Metal5 wires,
so the tree stage sees the long SRAM tap wires as slower than they are
(``rel12d``).

The 114 tap buffers of the 1.1 tree take 1.81 mW and its 388 pads 0.77 mW on
the workload (``int9``), all on the ungated side of the gates. Lifts to far
nets draw wires of up to 920 um (``cts-15``).


Size and power
==============

Utilization is 56.6 % against the 55 to 57 % goal, 0.4 points under its
ceiling, after the new flops of the 1.2 RTL and the larger repair at
6.667 ns (``release-1.2b``).

Power on the workload at 137 MHz rose from 25.2 mW in ``release-1.1b`` to
27.8 mW in ``release-1.2b``. The clock takes 1.4 mW of the rise (10.3
against 8.9 mW). The 304 new select and write-hit flops sit on a gate that
is open in every cycle without a stall, the first ECO round added 110 clock
pads, and the mean insertion delay is 0.14 ns longer (2.684 against
2.542 ns). The rest goes with 3.9 % more cell area (661,677 against
636,932 um2), from those flops and from the repair aimed at 6.667 ns.


Flow and hand-off
=================

The route and antenna loop of the clock-slew stage repeats the one in the
route and ECO stages. Folding them into one procedure would change the
inputs of those stages and rebuild them. The flow times the typical corner
in that stage only (``rel12f``).

The abstract has not been tried in a chip-level route, and scan capture is
timed in no mode. Neither was run in ``release-1.2b`` or ``release-1.2c``.
