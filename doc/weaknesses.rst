==================
Known weaknesses
==================

Release 1.4 signs off at 137 MHz, but some parts of the design, its proofs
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

The bench sees the launch registers only through the run that a START
makes, so a held APB write that loaded them without starting a run would
go unseen. Whether a START launched before ``presetn`` cuts its access
phase runs or is dropped depends on how far ``pclk`` has drifted against
``clk`` at that point of the ``resets`` run, so nothing keeps both outcomes
covered if earlier parts of the run change (both occurred in the runs of
b995015). ``make equiv-check`` does not cover the APB unit. Its 1.4 form is
proven by sign-off's ``equiv`` and ``rtl`` checks only.


Spare cells
===========

The greedy cover stops once a new cluster would reach fewer than two bins
of placed logic, so 85 cells at the edges of the logic are 150 to 171.1 um
from the nearest cluster (``rel14``).

The clusters hold no delay cell. A spare flop joined to a scan chain adds a
shift path that must meet hold at the fast corner without one, and a full
clock leaf, reset net or ``scan_en`` net needs a spare buffer. No change
with a register has been tried on the layout.

With no setup margin in the repair at 6.667 ns, the trial placement of
``rel14`` read -0.336 ns at 6.667 ns, 3 ps over the 5 % gate of the 150 MHz
grade. The ECO rounds closed the block at 7.30 ns with +0.147 ns.

The kept change of release 1.3.1 names nets of the 1.3 base netlist
(``_25017_`` and the like), so it holds only for that base, built from
release 1.3's commit at dc9c765, and its stage stops on a net it cannot find.


Timing closure
==============

Each ECO round times the cells it repairs on placement estimates until they
are routed, so its own estimate runs ahead of the extraction that follows,
by up to 1.8 ns in ``rel12d``. At 6.667 ns the rounds diverged there
(-0.687, -1.313 and -2.222 ns at the start of rounds 1 to 3) until an
incremental route stopped congested. The rounds therefore close 7.30 ns only
and leave the 150 MHz paths as repair and routing left them, which moves the
150 MHz figure from build to build (-0.309 ns in ``rel12d``, -0.441 ns in
``rel12f``, -0.189 ns in ``rel13b``, -0.486 ns in ``rel14``). In ``rel14``
the worst path of both grades is a store-data bypass of the ``regfile``
group, from LS slot 0's write-back register across the block to
``dx1.wdata_q`` by the west edge, +0.147 ns at 7.30 ns. A sizing-only repair at 6.667 ns ran without OpenROAD's crash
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

The tree is balanced at the slow corner, at the tree stage on placement
estimates and in the first ECO round on the extraction. Its pad chains and
most delay buffers are ``sg13g2_buf_2``, whose delay falls less than the
tree's towards the fast corner. The extraction moves whole trees against
each other by up to 0.2 ns (``int5`` to ``int7``). The spread stage only
takes pads out of leaves that end late at the fast corner. It cannot help a
leaf without a pad, and it does not add pads to early ones. In ``rel14`` it
took 13 pads out of the fill port's accept tree and brought the fast spread
from 0.218 to 0.181 ns.

The ECO rounds time both corners in one session. In ``rel14`` their hold at
the fast corner read 29 ps better than a session with the fast libraries
alone (-0.019 against -0.048 ns), and their repair left that endpoint
(RSZ-0064). The hold stage mends what the one-corner session finds, with a
delay cell a pin, and the worst hold is +0.022 ns on a scan hop in shift
mode (``rel14``). Hold cells rose from 420 in ``rel13b`` to 701, 494 of them
on scan hops, and we did not trace the cause.

Sign-off's port skew rose from 0.134 ns in ``rel13b`` to 0.467 ns, against
its limit of 500 ps with macros. The spread stage moved the accept tree's
registers, which take the fill port's inputs, earlier, and we did not
measure its share of the rise.

SRAM taps are chosen with an estimate of 0.2 ps per um of wire, so the
macros' lead lands between 0.98 and 1.33 ns at the slow corner instead of
1.0 ns, the most on ``dx1`` (``release-1.4``). The placement estimate charges clock wires 2.49 ohm/um,
1.6 to 4 times the 0.63 to 1.54 ohm/um of the routed Metal3 to Metal5 wires,
so the tree stage sees the long SRAM tap wires as slower than they are
(``rel12d``).

The 114 tap buffers of the 1.1 tree take 1.81 mW and its 388 pads 0.77 mW on
the workload (``int9``), all on the ungated side of the gates. Lifts to far
nets draw wires of up to 920 um (``cts-15``).


Size and power
==============

Utilization is 56.25 % against the 55 to 57 % goal, 0.75 points under its
ceiling (``rel14``).

Power on the workload at 137 MHz is 27.70 mW in ``rel14``, against 25.2 mW
in ``release-1.1b``. The clock takes 10.53 mW of it, against 8.9 mW in 1.1.
The 304 select and write-hit flops of 1.2 sit on a gate that is open in
every cycle without a stall, and the mean insertion delay at the slow corner
is 3.117 ns, against 2.542 ns in 1.1.


Flow and hand-off
=================

The route and antenna loop of the clock-slew stage repeats the one in the
route and ECO stages. Folding them into one procedure would change the
inputs of those stages and rebuild them. The flow times the typical corner
in that stage only (``rel12f``).

The abstract has not been tried in a chip-level route, and scan capture is
timed in no mode. Neither was run for any release.

The build ``rel14`` ran to the clock-slew stage at 9e4a9db and on from
there at 7e53a48, in one folder. Only the stages from the clock-slew stage
on were repeated, byte for byte, and not the build from one commit in one
go.
