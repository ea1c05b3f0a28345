Release 1.1
===========

Run ``release-1.1b`` was ``make signoff RIGEL_THREADS=8`` in a clean clone of
commit 16506da (tag ``v1.1``), checked out beside the specification's lock so
that ``signoff lock`` compared it. It took 104 minutes from an empty
``build/``. Every stage came out as in ``int9`` (commit 2d14454, whose flow
and constraints it carries unchanged): the tree stage's three balance rounds,
the first ECO round's log, the final DEF and the final netlist are byte for
byte the same, and the extracted SPEF differs only in its date line. The
committed views were written from ``int9`` and equal the rebuilt ones, so
``rebuilt`` passes, and the recorded figures in ``runs/signoff.csv`` (also
from ``int9``) are met, so ``record`` passes.

Sign-off::

  SIGNOFF PASS rigel: 31 passed; not applicable: frozen, levels, faults

``signoff run signoff/rigel.toml --release`` on the same build, with its own
output folder, gave the same verdict in 6 minutes::

  SIGNOFF PASS rigel: 31 passed; not applicable: frozen, levels, faults

In that run the DRC left out the kit's extra rules, which the tool notes it
does for a release of over 10,000 cells; the sign-off of ``make signoff`` on
the same build ran 862 rules with no marker.

Our own checks, run by ``make signoff`` after the verdict::

  scan_shift_sim: PASS 8 chains of 497 to 498 flops (3982 in all) shifted 562 cycles
  four_state_sim: PASS done, irq, fill_req_ready, fill_rsp_valid, apb_pready,
  apb_pslverr known through reset and 40 clk cycles after it
  check_views: PASS
  clock_report: insertion delay and skew of clk, pclk and the SRAM clocks at three corners

=========================================  ====================================
figure                                     release-1.1b
=========================================  ====================================
setup slack, func, slow / typical / fast   +0.107 / +2.395 / +2.947 ns
setup slack, shift, slow corner            +1.232 ns
hold slack, worst of modes and corners     +0.039 ns (fast, both modes)
``clk`` spread, slow / typical / fast      0.393 / 0.258 / 0.183 ns
mean ``clk`` arrival, slow / typ / fast    2.542 / 1.582 / 1.043 ns
SRAM clock lead, slow corner               0.958 to 1.125 ns
utilization, cells and macros              55.22 %
cells                                      30,025 logic cells, 41,909 placed
hold buffers                               633, 10,337 um2 (``int9``'s analysis
                                           of the same DEF)
power on the workload, typical corner      25.2 mW, of which clock 8.86 mW
static IR drop, worst rail                 2.16 mV (0.18 %, VDD)
DRC, LVS                                   0 markers, clean
=========================================  ====================================

The pending list is empty: every 1.1 target is met (README, Clock tree
table). The slow-corner spread leaves 7 ps to its 0.40 ns target; its late
end is bank port 0's capture tree (``runs/int9.rst``).

Excerpts of the run's reports are in ``runs/release-1.1b/``: the ``regfile``
path group at the slow corner, the global-route usage over the register-file
fence with its picture, the clocks, IR drop per rail, power, utilization and
cell count, each file naming the script that wrote it. The picture of the
released block is ``runs/release-1.1b.png``.

Not checked: the SRAMs' insides (black boxes for lvs, timed by the kit's
Liberty, whose fast view is at -55 C), metal density, scan capture timing,
and a chip-level route against the abstract.
