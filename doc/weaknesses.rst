==================
Known weaknesses
==================

Release 1.5 signs off at 137 and 150 MHz, but some parts of the design, its
proofs and the flow are weaker than the verdict suggests. Each point below names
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
b995015). ``make equiv-check`` does not cover the APB unit. Its 1.5 form is
proven by sign-off's ``equiv`` and ``rtl`` checks only.

A write whose setup phase falls in the release window is told from a
transfer held through the reset by two flops without reset that keep the
last two setup phases. The rule depends on the synchronizer's two stages.
The bench releases ``presetn`` 0.9 ns after a ``pclk`` edge only, so a
release close to an edge, where the synchronizer may let go one edge later,
is not simulated. A repeated write of the same value in a transfer's access
phase cannot be seen at the ports, so the bench catches that fault only
where the repeat is refused with ``apb_pslverr``. HALT and IRQ_CLEAR
written in the release window are not tested.


Spare cells
===========

The greedy cover stops once a new cluster would reach fewer than two bins
of placed logic, so 42 cells at the edges of the logic are 150 to 156.5 um
from the nearest cluster (``rel15``).

The clusters hold no delay cell. A spare flop joined to a scan chain adds a
shift path that must meet hold at the fast corner without one, and a full
clock leaf, reset net or ``scan_en`` net needs a spare buffer. No change
with a register has been tried on the layout.

With no setup margin in the repair at 6.667 ns, the trial placement of
``rel15`` read -0.360 ns at 6.667 ns, 27 ps over the 5 % gate of the
150 MHz grade. The gate was missed, and the routed block still met
6.667 ns after the upsizing stage.

The kept change of release 1.3.1 names nets of the 1.3 base netlist
(``_25017_`` and the like), so it holds only for that base, built from
release 1.3's commit at dc9c765, and its stage stops on a net it cannot find.


Timing closure
==============

Each ECO round times the cells it repairs on placement estimates until they
are routed, so its own estimate runs ahead of the extraction that follows,
by up to 1.8 ns in ``rel12d``. At 6.667 ns the rounds diverged there
(-0.687, -1.313 and -2.222 ns at the start of rounds 1 to 3) until an
incremental route stopped congested. The rounds therefore close 7.30 ns
only, and the 150 MHz grade rests on the upsizing stage after them. That
stage only sizes cells, so a 150 MHz path that needs a buffer or a shorter
wire stays as routing left it. In ``rel15`` it took the 150 MHz setup from
-0.539 to +0.036 ns with 21 cells, and in the trial ``size-1`` on ``rel14``
it stopped at -0.115 ns, where a second round found nothing more to size.
Its margin is 0.05 ns, so a build can still miss 150 MHz by what routing
and the later stages take. The clean rebuild ``release-1.2c`` repeated the
rounds of ``rel12f`` to the last digit, but nothing guarantees that a round
converges. In ``rel15`` no round met every target on its extraction. The
last began at -0.185 ns at 7.30 ns, and its result read +0.094 ns in a
session of its own at the slow corner.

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
takes pads out of leaves whose registers all end late at the fast corner.
It cannot help a leaf without a pad or a leaf that also holds early
registers, and it does not add pads to early ones. In ``rel15`` the latest
registers at the fast corner were nine of register-file entry 8 (1.401 to
1.411 ns), on a leaf that also holds registers at 1.378 ns. The stage left
that leaf, and the fast spread stayed at 0.203 ns, 3 ps over the 0.20 ns
target.

The ECO rounds time both corners in one session. In ``rel14`` their hold at
the fast corner read 29 ps better than a session with the fast libraries
alone (-0.019 against -0.048 ns), and their repair left that endpoint
(RSZ-0064). In ``rel15`` their session read -0.042 ns of hold at the slow
corner, where a session with the slow libraries alone read +0.147 ns. The
hold stage mends what the one-corner sessions of ``func`` and ``shift`` find
at the fast corner, with a delay cell a pin, in two rounds. It does not
time the slow and typical corners, which sign-off times, and in ``rel15``
its shift-mode session read the worst port path 6 ps better than sign-off
did (-0.017 against -0.023 ns on ``apb_prdata[20]`` before the fix). The
worst hold is +0.026 ns, on the port path of ``apb_prdata[21]`` in shift
mode at the fast corner (``release-1.6``).

The tree and route stages still put in delay cells on estimated parasitics
with a 0.08 ns margin, 918 of the 1,023 hold cells of ``rel15``, most of
them in front of scan data inputs, and the hold stage takes out again what
the routed block does not need (455 of 990 in ``rel16``). The cells cost
area and routing until then, and the trim adds about 13 minutes to the hold
stage. Scan chains ordered along the clock leaves would need fewer cells in
the first place; the chains are stitched by placement alone. The trim
subtracts each cell's delay from the slack it leaves and does not time the
changed wires before it routes them. In ``rel16`` the first fix round then
listed the same pins as in ``rel15`` but one more ``apb_prdata`` output
buffer, and the check sessions time only the fast corner, so the slow and
typical corners are timed after the trim by sign-off alone.

In shift mode the APB flops take ``clk`` through the clock mux and end
about 0.57 ns before the mean register arrival at the slow corner, which is
sign-off's port skew of 0.574 ns in ``release-1.6`` against its 1.2 ns limit
in that mode (``func``: 0.115 ns against 0.5 ns). The same early clock makes
the APB output ports the hold stage's shift-mode endpoints. Records up to
1.4 gave the shift figure (0.467 ns in ``rel14``) as if it were the
``func`` port skew.

SRAM taps are chosen with an estimate of 0.2 ps per um of wire, so the
macros' lead lands between 0.78 and 1.31 ns at the slow corner instead of
1.0 ns, the least on ``dx1`` and ``dy1`` (``rel15``). The placement
estimate charges clock wires 2.49 ohm/um,
1.6 to 4 times the 0.63 to 1.54 ohm/um of the routed Metal3 to Metal5 wires,
so the tree stage sees the long SRAM tap wires as slower than they are
(``rel12d``).

The 114 tap buffers of the 1.1 tree take 1.81 mW and its 388 pads 0.77 mW on
the workload (``int9``), all on the ungated side of the gates. Lifts to far
nets draw wires of up to 920 um (``cts-15``).


Size and power
==============

Utilization is 56.46 % against the 55 to 57 % goal (``release-1.6``),
against 56.86 % in ``rel15``, which held 452 more hold cells. The upsizing stage added little to it (56.83 % before and after
in ``rel15``).

Power on the workload at 137 MHz is 27.55 mW in ``release-1.6``, against
25.2 mW in ``release-1.1b``. The clock takes 10.38 mW of it, against
8.9 mW in 1.1. The 304 select and write-hit flops of 1.2 sit on a gate that
is open in every cycle without a stall, and the mean insertion delay at the
slow corner is 3.143 ns, against 2.542 ns in 1.1.


Flow and hand-off
=================

The route and antenna loop of the clock-slew stage repeats the one in the
route and ECO stages. Folding them into one procedure would change the
inputs of those stages and rebuild them. The flow times the typical corner
in that stage only (``rel12f``).

The abstract has not been tried in a chip-level route, and scan capture is
timed in no mode. Neither was run for any release.

Release 1.6 reads the same ``REVISION`` as release 1.5 (0x00010500), so
software cannot tell the two layouts apart. They differ in their hold cells
and the nets routed again around them, not in function or ports. A new base
value is a constant of the RTL, and changing it would rebuild the layout
from synthesis on.

The build ``rel16``, which wrote the committed views and recorded figures,
took ``rel15``'s build folder and ran the hold stage and what follows it at
562a7c0. The release run rebuilt the block from a clean clone in one go
(``release-1.6``).
