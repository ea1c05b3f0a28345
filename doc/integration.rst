===============================
Rigel-DSP integration notes
===============================

``rigel`` is a flat hard block on IHP SG13G2 with its own clock trees, power
grid and scan chains. The chip places it once, feeds its TopMetal1 supply
straps from its own TopMetal2 grid, drives ``clk`` and ``pclk`` to its two
clock pins and wires the fill port, APB, status and scan ports at the block's
edges. Behaviour at the ports is in the interface notes, and the reasons for
the floorplan, clocks and resets are in the specification.

Every figure below names the run that made it. The block is release 1.1,
signed off by the release run ``release-1.1b`` (commit 16506da, tag
``v1.1``, ``runs/release-1.1b.rst``): a clean checkout that ended SIGNOFF
PASS, with ``signoff run --release`` passing on its build. It rebuilt
``int9`` (commit 2d14454, ``runs/int9.rst``) byte for byte, so figures of
``int9`` are the release's too. Release 1.1 keeps release 1.0's RTL,
outline, pins, power grid and port budgets. Figures of ``int3`` (commit
92ad8a1) and its recording run ``signoff-9`` are release 1.0's: its release
run ``release-1.0`` (commit 6de8fcf, tag ``v1.0``) rebuilt ``int3`` byte for
byte (see `What was run`_).


Views
=====

``make views`` writes the hand-off views of ``build/rigel/6_final.odb`` into
``build/views``. The abstract and the two timing models are also kept in
``views/``, and sign-off checks that they equal the built ones.

======================  ========================================================
file                    contents
======================  ========================================================
``rigel.gds``           layout, SRAM and standard cells included
``rigel.lef``           abstract: outline, pins, obstructions
``rigel.v``             final netlist with the scan chains
``rigel_func.sdc``      functional mode, as the chip's STA reads it
``rigel_shift.sdc``     scan shift mode
``rigel_slow.lib``      timing model, 1.08 V, 125 C, ``func``
``rigel_fast.lib``      timing model, 1.32 V, -40 C, ``func``
``rigel_slow.spef``     parasitics for the slow corner
``rigel_fast.spef``     parasitics for the fast corner
======================  ========================================================

The SPEF is extracted exactly as sign-off extracts it: the kit's OpenRCX rules
with its cut resistances, and the capacitance scaled by 1.12 for the slow and
0.88 for the fast corner. The slow and fast files of ``release-1.1b``
equal those of its sign-off line for line, apart from the date, as those of
``int3`` equalled ``signoff-9``'s. Our mode files find their
port reference register with a helper of the sign-off tool, which the chip
does not have, so ``make views`` chooses the register on the routed tree and
writes its pin into ``rigel_func.sdc`` and ``rigel_shift.sdc``. Read with the netlist and SPEF
alone, they reproduce sign-off's slacks (``make views-check`` in the release
run ``release-1.1b`` against its own sign-off; the 1.0 figures are from
``int3`` against ``signoff-9``):

======================  ============  ===============  ===========  ==============
mode, corner            setup, views  setup, sign-off  hold, views  hold, sign-off
======================  ============  ===============  ===========  ==============
``func`` slow           +0.107 ns     +0.107 ns        +0.170 ns    +0.170 ns
``func`` fast           +2.934 ns     +2.947 ns        +0.039 ns    +0.039 ns
``shift`` slow          +1.232 ns     +1.232 ns        +0.170 ns    +0.170 ns
``shift`` fast          +5.052 ns     +5.052 ns        +0.039 ns    +0.039 ns
``func`` slow, 1.0      +0.139 ns     +0.139 ns        +0.131 ns    +0.131 ns
``func`` fast, 1.0      +2.879 ns     +2.865 ns        +0.028 ns    +0.020 ns
``shift`` fast, 1.0     +5.056 ns     +5.056 ns        +0.028 ns    +0.019 ns
======================  ============  ===============  ===========  ==============

The fast figures differ a little because the reference register is chosen
at the slow corner, while sign-off chooses it again at each corner.

The timing models cover ``func`` with ``scan_mode`` and ``scan_en`` held
low. Scan shift at the chip is timed on the netlist with ``rigel_shift.sdc``.


Floorplan
=========

The outline is a rectangle with its long side south, used in orientation R0.
The figures are from ``signoff-9`` (release 1.0) and hold for 1.1, but for
the utilization, which is from ``release-1.1b``.

=====================  ==================================================
item                   value
=====================  ==================================================
die (LEF ``SIZE``)     1,684.32 x 1,134.00 um (1.91 mm2)
core                   1,664.16 x 1,111.32 um, 10.08 um in from the east and west edges and 11.34 um from the north and south
utilization            55.2 % (cells and macros over the core; 56.8 % in 1.0)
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
static IR drop, ``VDD``                    2.16 mV (0.18 %)      ``release-1.1b``
static IR drop, ``VSS``                    1.83 mV (0.15 %)      ``release-1.1b``
power on the workload, typical corner      25.2 mW               ``release-1.1b``
of which clock tree                        8.86 mW               ``release-1.1b``
of which SRAMs                             5.76 mW               ``release-1.1b``
leakage                                    0.010 mW              ``release-1.1b``
=========================================  ====================  ==========================


Clocks and resets
=================

``clk`` runs at 7.30 ns in ``func`` and 40 ns in ``shift``, and ``pclk`` at
20 ns, asynchronous to ``clk``. Both trees are built inside the block, so the
chip balances its tree to the block's ``clk`` pin with the insertion delay
below. The port budgets count from the mean arrival at the registers, so the
mean is the figure to balance against.

The figures come from ``make clock-report`` in the release run
``release-1.1b`` (commit 16506da), the same as on ``int9`` (commit 2d14454),
with parasitics extracted as in sign-off and ``func`` constraints. Each
arrival is taken midway between the early and late arrival, which removes the
5 % OCV derate. The skew is the latest minus the earliest register of the
clock.

===========  ========  =========  =========  =========  =========
clock        corner    earliest   mean       latest     skew
===========  ========  =========  =========  =========  =========
``clk``      slow      2.443 ns   2.542 ns   2.836 ns   0.393 ns
``clk``      typical   1.509 ns   1.582 ns   1.766 ns   0.258 ns
``clk``      fast      0.976 ns   1.043 ns   1.159 ns   0.183 ns
``pclk``     slow      0.687 ns   0.692 ns   0.696 ns   0.009 ns
``pclk``     typical   0.427 ns   0.432 ns   0.435 ns   0.008 ns
``pclk``     fast      0.279 ns   0.285 ns   0.287 ns   0.008 ns
===========  ========  =========  =========  =========  =========

The mean ``clk`` insertion delay to balance against is 2.542 ns at the slow
corner, 1.582 ns at the typical and 1.043 ns at the fast one. Release 1.0 had
2.513, 1.575 and 1.049 ns, with skews of 2.249, 1.383 and 0.894 ns, and the
earlier 1.1 candidate ``release-1.1`` (commit c205b14) 2.473, 1.540 and
1.015 ns with skews of 0.600, 0.390 and 0.255 ns. Release 1.1 balances the
gated trees against the ungated one inside the block (``doc/plan.rst``, Clock
tree, and Repair and the ECO stage), so the skew is closed inside the block
and needs nothing from the chip.

The six SRAMs are clocked early on purpose, each from its own buffer tapped off
the ungated tree, to give their inputs hold margin. The chip does not see
these clocks, but they explain why the macros' read paths have slack.

===========  ======================  =============================
corner       arrival at ``A_CLK``    ahead of the ``clk`` mean
===========  ======================  =============================
slow         1.417 to 1.584 ns       0.96 to 1.13 ns
typical      0.894 to 0.982 ns       0.60 to 0.69 ns
fast         0.595 to 0.649 ns       0.39 to 0.45 ns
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
``rst_n``, ``presetn``           async                  7.30 ns
===============================  ==========  =========  ==========  ===========

``rst_n`` and ``presetn`` have a maximum delay of one core period from the
pin and no hold check, since both are synchronized inside. ``scan_en`` and
``scan_mode`` are static in ``func``. In ``release-1.1b`` every port budget
was met at every corner and the skew between port registers was 0.088 ns at
the slow corner (0.316 ns in the full sign-off of ``int3``, release 1.0).


Test
====

Every flop is a scan flop, in eight chains stitched by placement. Chain i
runs from ``scan_in[i]`` to ``scan_out[i]``. In ``release-1.1b``, as in
``int3``, the chains hold
497 to 498 flops, 3,982 in all, and the scan shift simulation shifted them all
on the final netlist (562 cycles).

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

A chain of 498 flops loads in about 20 us at 25 MHz. The SRAMs' BIST ports
are tied off inside the block, and memory test runs through the fill port,
which reads and writes all six macros (address map in the interface notes).


What was run
============

Release 1.1: the release run ``release-1.1b``, ``make signoff`` from a clean
checkout of commit 16506da with the views and recorded figures of ``int9``
committed and an empty pending list, rebuilt ``int9``'s database byte for
byte and ended SIGNOFF PASS with 31 checks passed, ``rebuilt`` and
``record`` among them. ``signoff run --release`` passed on its build. The
scan shift, four-state, view and clock checks passed on it.

Release 1.0:
For ``int3`` the recording run ``signoff-9`` ran the bench, size, placement,
routing, slack, exceptions, constraint and power checks, and every limit in
them was met. The full sign-off run that ``make signoff`` started on the same
database ran every check. Function, equivalence, crossings, structure,
placement, grid, routing, antennas, DRC (862 rules, no marker), LVS, power,
IR drop, loads and slews, clock slew, port budgets, port-register skew, and
setup and hold in every mode and corner pass. The worst setup slack is
0.139 ns at the slow corner and the worst hold slack 0.019 ns at the fast
one.

That run ended SIGNOFF FAIL only on the stale pending rows of commit
92ad8a1 and on ``rebuilt``, since no views were committed then. The release
run ``release-1.0``, a clean checkout of commit 6de8fcf with the views of
``int3`` committed and an empty pending list, rebuilt the same database and
ended SIGNOFF PASS with 31 checks passed, ``rebuilt`` among them, and
``signoff run --release`` passed on its build. The scan shift, four-state,
view and clock checks passed on the release build.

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
