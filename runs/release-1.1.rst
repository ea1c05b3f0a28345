Release 1.1 candidate
=====================

Run ``release-1.1`` was ``make signoff RIGEL_THREADS=8`` in a clean clone of
commit c205b14, checked out beside the specification's lock so that
``signoff lock`` compared it. It took 103 minutes from an empty ``build/``,
while other runs shared the machine. Every stage came out as in ``int7``: the
tree stage's balance and slack lines, the final report and the DEF are the
same, and the committed views (written from ``int7``) equal the rebuilt ones,
so ``rebuilt`` passes.

Sign-off::

  SIGNOFF PASS rigel: 31 passed; not applicable: frozen, levels, faults

``signoff run signoff/rigel.toml --release`` on the same build, with its own
output folder, gave the same verdict::

  SIGNOFF PASS rigel: 31 passed; not applicable: frozen, levels, faults

Our own checks, run by ``make signoff`` after the verdict::

  scan_shift_sim: PASS 8 chains of 497 to 498 flops (3982 in all) shifted 562 cycles
  four_state_sim: PASS done, irq, fill_req_ready, fill_rsp_valid, apb_pready,
  apb_pslverr known through reset and 40 clk cycles after it
  check_views: PASS
  clock_report: insertion delay and skew of clk, pclk and the SRAM clocks at three corners

=========================================  ====================================
figure                                     release-1.1
=========================================  ====================================
setup slack, func, slow / typical / fast   +0.085 / +2.449 / +2.954 ns
setup slack, shift, slow corner            +1.300 ns
hold slack, worst of modes and corners     +0.037 ns (fast)
``clk`` spread, slow / typical / fast      0.600 / 0.390 / 0.255 ns
mean ``clk`` arrival, slow / typ / fast    2.473 / 1.540 / 1.015 ns
utilization, cells and macros              55.15 %
cells                                      30,025 logic cells, 41,772 placed
hold buffers                               627, 10,239 um2 (``int7``'s analysis)
power on the workload, typical corner      24.8 mW, of which clock 8.54 mW
static IR drop, worst rail                 2.18 mV (0.18 %, VDD)
DRC, LVS                                   0 markers, clean
=========================================  ====================================

The pending list held two rows of the project's own, the ``clk`` spreads at
the slow and fast corners (0.600 and 0.255 ns against 0.40 and 0.20 ns),
which no sign-off check judges.

Excerpts of the run's reports are in ``runs/release-1.1/``: the ``regfile``
path group at the slow corner, the global-route usage with its picture, the
clocks, IR drop per rail, power, utilization and cell count, each file
naming the script that wrote it. The picture of the block is
``runs/release-1.1.png``.

Why it is not tagged
--------------------

It meets every target of release 1.1 but the two spreads. Commit 2d14454
balances the tree again on the extraction in the first ECO round, and on
``int7``'s routed block (``runs/int8.rst``) that met both spreads (0.392 and
0.183 ns) with setup +0.107 ns, without a sign-off. ``v1.1`` is kept for a
clean build of that commit that passes sign-off. Should that fail, this run
stands as a signed-off build of c205b14.

Not checked: the SRAMs' insides (black boxes for lvs, timed by the kit's
Liberty, whose fast view is at -55 C), metal density, scan capture timing,
and a chip-level route against the abstract.
