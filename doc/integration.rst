===============================
Rigel-DSP integration notes
===============================

``rigel`` is a flat hard block on IHP SG13G2 with its own clock trees, power
grid and scan chains. The chip places it once, feeds its TopMetal1 supply
straps from its own TopMetal2 grid, drives ``clk`` and ``pclk`` to its two
clock pins and wires the fill port, APB, status and scan ports at the block's
edges. Behaviour at the ports is in the interface notes, and the reasons for
the floorplan, clocks and resets are in the specification.

Every figure below names the run that made it. The figures are those of
release 1.6, built and signed off in both grades by the release run
``release-1.6`` (``runs/release-1.6.rst``), one ``make signoff`` in a clean
clone of commit 390b4fb (tag ``v1.6``) with ``build/`` empty. Release 1.6 is
the RTL and layout of release 1.5 with 455 fewer delay cells, and keeps
release 1.1's outline, macro places, pins, power grid and port budgets. Earlier
releases are recorded in ``runs/``.


Speed grades
============

One layout serves two grades, and the chip picks one by the SDC set it
reads. The views, the timing models and the abstract are the same for both.

=========  ========  ========================================  ==============================
grade      ``clk``   SDC set                                    status in release 1.6
=========  ========  ========================================  ==============================
137 MHz    7.30 ns   ``rigel_func.sdc``, ``rigel_shift.sdc``    signed off (``signoff/rigel.toml``)
150 MHz    6.667 ns  ``rigel_150_func.sdc``,                    signed off
                     ``rigel_150_shift.sdc``                    (``signoff/rigel_150.toml``)
=========  ========  ========================================  ==============================

The sets differ only where the period enters: the ``clk`` period, the
crossing and reset bounds (one core period) and the scan ports' budget in
``func`` (a quarter of the period). The port budgets of the fill port,
``done``, ``irq`` and APB are the same absolute numbers in both, shift runs
at 40 ns in both, and the clock insertion delay and spread below hold for
both grades, since they come from the one tree.


Views
=====

``make views`` writes the hand-off views of ``build/rigel/6_final.odb`` into
``build/views``. The abstract and the two timing models are also kept in
``views/``, and sign-off checks that they equal the built ones.

========================  ========================================================
file                      contents
========================  ========================================================
``rigel.gds``             layout, SRAM and standard cells included
``rigel.lef``             abstract: outline, pins, obstructions
``rigel.v``               final netlist with the scan chains
``rigel_func.sdc``        functional mode at 137 MHz, as the chip's STA reads it
``rigel_shift.sdc``       scan shift mode, 137 MHz set
``rigel_150_func.sdc``    functional mode at 150 MHz
``rigel_150_shift.sdc``   scan shift mode, 150 MHz set
``rigel_slow.lib``        timing model, 1.08 V, 125 C, ``func``
``rigel_fast.lib``        timing model, 1.32 V, -40 C, ``func``
``rigel_slow.spef``       parasitics for the slow corner
``rigel_fast.spef``       parasitics for the fast corner
========================  ========================================================

The SPEF is extracted exactly as sign-off extracts it: the kit's OpenRCX rules
with its cut resistances, and the capacitance scaled by 1.12 for the slow and
0.88 for the fast corner. In the release run ``release-1.6`` the slow and fast files equalled
sign-off's line for line, apart from the header. Our mode files find their
port reference register with a helper of the sign-off tool, which the chip
does not have, so ``make views`` chooses the register on the routed tree and
writes its pin into each grade's ``func`` and ``shift`` files. Read with the
netlist and SPEF alone, they reproduce sign-off's slacks (``make
views-check`` in the release run ``release-1.6`` against its own sign-off of
each grade):

======================  ============  ===============  ===========  ==============
mode, corner            setup, views  setup, sign-off  hold, views  hold, sign-off
======================  ============  ===============  ===========  ==============
``func`` slow           +0.678 ns     +0.678 ns        +0.148 ns    +0.148 ns
``func`` fast           +2.893 ns     +2.904 ns        +0.036 ns    +0.036 ns
``shift`` slow          +1.115 ns     +1.115 ns        +0.148 ns    +0.148 ns
``shift`` fast          +5.049 ns     +5.049 ns        +0.019 ns    +0.026 ns
``func`` slow, 150      +0.045 ns     +0.045 ns        +0.148 ns    +0.148 ns
``func`` fast, 150      +2.260 ns     +2.271 ns        +0.036 ns    +0.036 ns
``shift`` slow, 150     +0.482 ns     +0.482 ns        +0.148 ns    +0.148 ns
``shift`` fast, 150     +4.416 ns     +4.416 ns        +0.019 ns    +0.026 ns
======================  ============  ===============  ===========  ==============

The fast figures differ a little because the reference register is chosen
at the slow corner, while sign-off chooses it again at each corner.

The timing models cover ``func`` with ``scan_mode`` and ``scan_en`` held
low. Scan shift at the chip is timed on the netlist with ``rigel_shift.sdc``.


Floorplan
=========

The outline is a rectangle with its long side south, used in orientation R0.
The figures are from ``signoff-9`` (release 1.0) and hold for every later
release, but for the utilization, which is from the sign-off of
``release-1.6``.

=====================  ==================================================
item                   value
=====================  ==================================================
die (LEF ``SIZE``)     1,684.32 x 1,134.00 um (1.91 mm2)
core                   1,664.16 x 1,111.32 um, 10.08 um in from the east and west edges and 11.34 um from the north and south
utilization            56.46 % (cells and macros over the core, spare cells included)
orientation            R0 only, since the pins sit on fixed edges
=====================  ==================================================

Pins
----

Signal pins are 0.2 by 0.72 um rectangles on the die edge. They are spaced
two tracks apart, so a pin column is dense and short. The figures are read
from ``rigel.lef`` of ``release-1.1b``, the abstract kept in ``views/``;
the pins are those of 1.0.

=======  =====  ======  ============  ==============  =======================================
edge     pins   layer   pitch         span            ports
=======  =====  ======  ============  ==============  =======================================
south    155    Metal2  0.96 um       x 820.8-968.6   ``fill_*``, ``done``, ``irq``, ``clk``,
                                                      ``rst_n``
west     87     Metal3  0.84 um       y 541.0-993.7   ``apb_*``, ``pclk``, ``presetn``
east     18     Metal3  0.84 um       y 379.7-567.0   ``scan_en``, ``scan_mode``, ``scan_in``,
                                                      ``scan_out``
north    none                                         program buffer SRAMs
=======  =====  ======  ============  ==============  =======================================

``clk`` sits at x = 834.2 um and ``rst_n`` at 841.9 um on the south edge, and
``pclk`` at y = 563.6 um on the west edge. The west and east spans each hold
two columns. On the west edge, 63 pins sit at y = 541.0 to 593.0 um and the
other 24 (``apb_pwdata[31:10]``, ``apb_pstrb[3:2]``) at 974.4 to 993.7 um.
On the east edge, the 16 scan data pins sit at y = 379.7 to 392.3 um, and
``scan_en`` and ``scan_mode`` at 566.2 and 567.0 um.

Obstructions and keep-out
-------------------------

The abstract obstructs Metal1 to TopMetal1 over the whole outline, with a
window of one routing pitch around every pin shape. We cut the windows
ourselves, because OpenROAD's cover obstruction (``-bloat_occupied_layers``)
also covers the pins, and the detailed router cannot reach a pin under an
obstruction of its own macro. TopMetal2 carries nothing of the block and is
free for the chip's signals and supply straps. The chip must not route
TopMetal1 over the block.

The pins of each edge are packed into short columns, so the chip should keep
its standard cells at least 10 um from the south, west and east edges, which
gives the router room to fan out 155 pins on Metal2 from a 148 um column. The
north edge has no pins, and cells may abut it.

Power
=====

The block has one supply pair, ``VDD`` (1.2 V nominal) and ``VSS``. Their pins
are the block's TopMetal1 straps, which run north to south over the full core
height (y = 11.1 to 1,122.9 um). Inside, they feed Metal5 straps over the
SRAMs and the Metal1 rails of the rows.

==================  ===================================================
item                value
==================  ===================================================
strap width         2.2 um, TopMetal1
``VDD`` straps      x = 61.48 + 75.6 k um (centres, k = 0 to 21), 22
                    straps, plus a short one at 17.42 um
``VSS`` straps      x = 23.68 + 75.6 k um (k = 0 to 21), 22 straps, plus a
                    short one at 1,659.02 um
pitch of each net   75.6 um, ``VDD`` and ``VSS`` 37.8 um apart
==================  ===================================================

The chip's TopMetal2 straps must run east to west across the block and drop
TopVia2 wherever they cross a TopMetal1 strap of their own net. Our IR figure
assumes straps of each net every 200 um: ``VDD`` at y = 50 + 200 k um and
``VSS`` at y = 150 + 200 k um, fed at every crossing (``signoff/rigel_power.toml``).

The requirement allows 2 % static drop per rail at the block level, as the
block's share of the chip's budget. The analysis uses the power of the
workload at the typical corner.

=========================================  ====================  ==========================
figure                                     value                 run
=========================================  ====================  ==========================
static IR drop, ``VDD``, 137 MHz           1.90 mV (0.16 %)      ``release-1.6``
static IR drop, ``VSS``, 137 MHz           1.74 mV (0.15 %)      ``release-1.6``
power on the workload, 137 MHz             27.5 mW               ``release-1.6``
of which clock tree                        10.4 mW               ``release-1.6``
of which SRAMs                             5.76 mW               ``release-1.6``
leakage                                    0.010 mW              ``release-1.6``
static IR drop, ``VDD``, 150 MHz           2.08 mV (0.17 %)      ``release-1.6``
static IR drop, ``VSS``, 150 MHz           1.91 mV (0.16 %)      ``release-1.6``
power on the workload, 150 MHz             30.1 mW               ``release-1.6``
of which clock tree                        11.3 mW               ``release-1.6``
=========================================  ====================  ==========================


Clocks and resets
=================

``clk`` runs at 7.30 ns (137 MHz grade) or 6.667 ns (150 MHz grade) in
``func`` and 40 ns in ``shift``, and ``pclk`` at 20 ns, asynchronous to
``clk``. Both trees are built inside the block, so the
chip balances its tree to the block's ``clk`` pin with the insertion delay
below. The port budgets count from the mean arrival at the registers, so the
mean is the figure to balance against.

The figures come from ``make clock-report`` in the release run
``release-1.6``, with parasitics extracted as in sign-off and ``func``
constraints. They hold for both grades. Each
arrival is taken midway between the early and late arrival, which removes the
5 % OCV derate. The skew is the latest minus the earliest register of the
clock.

===========  ========  =========  =========  =========  =========
clock        corner    earliest   mean       latest     skew
===========  ========  =========  =========  =========  =========
``clk``      slow      3.019 ns   3.143 ns   3.401 ns   0.382 ns
``clk``      typical   1.863 ns   1.953 ns   2.140 ns   0.277 ns
``clk``      fast      1.209 ns   1.281 ns   1.411 ns   0.203 ns
``pclk``     slow      0.667 ns   0.672 ns   0.676 ns   0.009 ns
``pclk``     typical   0.415 ns   0.418 ns   0.421 ns   0.006 ns
``pclk``     fast      0.273 ns   0.276 ns   0.279 ns   0.005 ns
===========  ========  =========  =========  =========  =========

The mean ``clk`` insertion delay to balance against is 3.143 ns at the slow
corner, 1.953 ns at the typical and 1.281 ns at the fast one, for both
grades. The slow skew meets the 1.1 target of 0.40 ns. The fast one misses
its 0.20 ns target by 3 ps, on nine registers of one register-file entry
that the spread stage cannot reach (``runs/rel15.rst``). The flow balances the
gated trees against the ungated one inside the block (``doc/plan.rst``, Clock
tree, and Repair and the ECO stage), so the skew is closed inside the block
and needs nothing from the chip.

The six SRAMs are clocked early on purpose, each from its own buffer tapped off
the ungated tree, to give their inputs hold margin. The chip does not see
these clocks, but they explain why the macros' read paths have slack.

===========  ======================  =============================
corner       arrival at ``A_CLK``    ahead of the ``clk`` mean
===========  ======================  =============================
slow         1.834 to 2.360 ns       0.78 to 1.31 ns
typical      1.150 to 1.517 ns       0.44 to 0.80 ns
fast         0.771 to 1.033 ns       0.25 to 0.51 ns
===========  ======================  =============================

Resets
------

``rst_n`` resets the core and ``presetn`` the APB side, both active low. Both
clocks must run during either reset, because the core reset is asserted
synchronously and each reset reaches the other domain through synchronizers.
There is no required order between the two.

==============  ============================  ===========================================
reset           minimum length                what it does alone
==============  ============================  ===========================================
``rst_n``       9 ``clk`` cycles (65.7 ns)    stops a run and clears the pipeline,
                                              registers, accumulators, AGUs, loop unit,
                                              fill buffers and ``done``. SRAM contents
                                              and APB registers are kept. The fill port
                                              is not ready, and APB answers START and
                                              HALT with ``apb_pslverr``.
``presetn``     4 ``pclk`` cycles (80 ns)     clears the APB registers and the APB halves
                                              of the crossings. A run continues on the
                                              core's own copy of the configuration. APB
                                              accepts no transfer while it is low.
==============  ============================  ===========================================

The core reaches reset at the third ``clk`` edge after ``rst_n`` falls, so
``done`` and ``irq`` are unknown until then at power-up. A fill request
accepted before the core reset and not finished is dropped. The
specification derives the lengths and gives the cases in full.


Port timing
===========

The block was closed to the budgets below. Each budget is the external delay
on the port, counted from the clock edge at the block's reference register
(``-reference_pin`` in the SDC), with an sg13g2_buf_4 driving each input and
20 fF on each output. For an input, the chip must deliver the signal no later
than the budget after the edge. For an output, the chip's path from the pin
to its capturing flop, setup included, must fit in the budget. The minimum
external delay is 0 ns in both directions, so the chip must hold each input
until after the edge and may capture an output with no delay of its own.

===============================  ==========  =========  ==========  ===========
ports                            clock       mode       input       output
===============================  ==========  =========  ==========  ===========
``fill_*``                       ``clk``     both       2.9 ns      2.9 ns
``done``, ``irq``                ``clk``     both                   3.7 ns
``apb_*``                        ``pclk``    ``func``   9.0 ns      9.0 ns
``apb_*``                        ``clk``     ``shift``  9.0 ns      9.0 ns
``scan_in``, ``scan_out``        ``clk``     ``shift``  10.0 ns     10.0 ns
``scan_in``, ``scan_out``        ``clk``     ``func``   1.825 ns    1.825 ns
``scan_in``, ``scan_out``, 150   ``clk``     ``func``   1.667 ns    1.667 ns
``rst_n``, ``presetn``           async                  7.30 ns
``rst_n``, ``presetn``, 150      async                  6.667 ns
===============================  ==========  =========  ==========  ===========

``rst_n`` and ``presetn`` have a maximum delay of one core period from the
pin and no hold check, since both are synchronized inside. The rows marked
150 are the 150 MHz set's. ``scan_en`` and ``scan_mode`` are static in
``func``. In the sign-off of ``release-1.6`` every port budget was met at
every corner in both grades. Sign-off's skew figure for the registers on
port paths was 0.115 ns in ``func``, within its 0.5 ns limit for a block with
macros, and 0.574 ns in ``shift`` against 1.2 ns, because there the APB
flops take ``clk`` through the clock mux and end early.


Test
====

Every flop is a scan flop, in eight chains stitched by placement. Chain i
runs from ``scan_in[i]`` to ``scan_out[i]``. In ``release-1.6`` the chains hold
530 flops each, 4,240 in all, and the scan shift simulation shifted them
all on the final netlist (594 cycles). The 43 spare flops are in no chain.

==============  ==========  ===================================================
signal          shift       function
==============  ==========  ===================================================
``scan_mode``   1           APB flops on ``clk`` through the clock mux, reset
                            synchronizers bypassed. Held at 0 in ``func``.
``scan_en``     1           shift path of every flop, clock gates enabled
``clk``         25 MHz      shifts every chain, 40 ns period
``pclk``        stopped
``rst_n``       1           drives the flops' resets directly in ``scan_mode``
``presetn``     1           as ``rst_n``
==============  ==========  ===================================================

A chain of 530 flops loads in about 21 us at 25 MHz. The SRAMs' BIST ports
are tied off inside the block, and memory test runs through the fill port,
which reads and writes all six macros (address map in the interface notes).


Revisions and spare cells
=========================

From release 1.3 on, ``REVISION`` (APB 0x018) tells software which RTL
release and which metal revision the chip holds. Its bits 23:8 give the
base release of the RTL (0x0105 for 1.5),
and bits 7:0 the metal revision on that base, so software reads 0x00010500
on release 1.5 and on release 1.6, which is the 1.5 RTL laid out again with
fewer hold cells. Software cannot tell 1.5 and 1.6 apart; their function,
ports and abstract are the same. A metal revision keeps the base bytes and changes only the low byte,
which comes from eight tie-cell pairs in a row 50 um inside the west core
edge, level with the APB pins.

The base layout carries 43 clusters of spare cells (``spare_NN_*``), each a
scan flop with asynchronous reset, NAND2, NOR2, two inverters, AOI21, MUX2,
XOR2, a buffer of drive 4 and an antenna diode, with their inputs on two
tie-low and one tie-high cell and their outputs open. The spare flops are
held in reset, unclocked and in no scan chain. The clusters and their
places are listed by the spare stage (``build/rigel/reports/3_spare.txt``)
and drawn in ``runs/rel15-spares.png``. A functional change in metal only
rewires them on Metal1 to Metal5, and the specification (Spare cells and
metal changes) says what a change that needs a register costs.

Release 1.5 is a new layout, so every view but the abstract changed against
1.4: the GDS, the netlist, both SPEF files and both Liberty models. The
abstract (LEF) is the same file, since outline, pins and obstructions are
those of 1.1. At the ports, an APB transfer whose setup phase is sampled at
the first or second ``pclk`` edge after ``presetn`` rises now acts as any
other transfer, where 1.4 answered it and dropped a write, and an access
phase held through the reset still changes nothing (the interface notes,
Resets at the ports).

Release 1.6 keeps the RTL, the placement and the tree of 1.5 and takes out
455 delay cells in the hold stage, so its GDS, netlist, both SPEF files and
both Liberty models changed against 1.5, and its abstract is the same file.
Function and ports are those of 1.5. A chip that integrated an earlier
release has to time the block again with the 1.6 models.


What was run
============

Release 1.6: the build ``rel16`` (``runs/rel16.rst``) wrote the committed
views and was recorded with ``signoff run --record`` of each grade at
562a7c0. The release run ``release-1.6``, one ``make -j2 signoff
RIGEL_THREADS=12`` in a clean clone of 390b4fb with ``build/`` empty,
rebuilt every stage and gave SIGNOFF PASS on ``rigel`` and on
``rigel_150``, with ``rebuilt`` and ``record`` among the checks passed, and
the scan shift, four-state, view (both grades) and clock checks passed
(``runs/release-1.6.rst``). The RTL is that of release 1.5, whose release
run ``release-1.5`` is recorded in ``runs/release-1.5.rst``. ``make
equiv-check`` proves the units changed since 1.1 under the assumptions in ``doc/weaknesses.rst`` and does not cover
the APB unit, whose 1.5 form is proven by sign-off's ``equiv`` (the final
netlist against the synthesis of the RTL) and ``rtl`` checks. The bench
holds APB transfers through ``presetn`` and checks that they change
nothing, and starts transfers at the first three ``pclk`` edges after
``presetn`` rises and checks that they act. Earlier releases and their
runs are recorded in ``runs/``, one file each.

Not run: timing of scan capture (``scan_mode`` high, ``scan_en`` low), which
no mode covers, a
chip-level route to the abstract, IR drop with the chip's real TopMetal2
grid, and metal density, which the DRC of sign-off leaves out.

Some figures rest on SRAM models that are not exact, and are estimates:

- Power and both IR drops use the SRAMs' typical Liberty model only, and the
  macros' inner grid is seen through their abstract, so the drop inside a
  macro is not analysed.
- The fast corner uses the SRAMs' -55 C model beside cells at -40 C, because
  the kit has no -40 C view of the macros.
