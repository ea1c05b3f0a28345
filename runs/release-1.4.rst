Release 1.4, release run ``release-1.4``
========================================

The release 1.4 build is ``rel14`` (``runs/rel14.rst``). Its views were
committed with the flow's spread and hold stages (7e53a48), each grade was
recorded with ``signoff run --record`` in its own clone, and the records were
committed (6592afb, tagged ``v1.4``). The release run was ``make -j2 signoff
RIGEL_THREADS=8`` in a clean clone of 6592afb over that build. Every stage
stamp read unchanged, so it rebuilt no database. It wrote the views again,
signed off both grades side by side, and ran the scan shift, four-state,
view and clock checks, 26 minutes in all. ``signoff run signoff/rigel.toml
--release`` ran on the same build beside it, with its own output folder, in
8 minutes.

Verdicts::

  SIGNOFF PASS rigel: 31 passed; not applicable: frozen, levels, faults
  SIGNOFF OPEN rigel_150 (not signed off): 30 passed; open: slack;
  not applicable: frozen, levels, faults

``rebuilt`` and ``record`` passed for both. ``--release`` of ``rigel`` gave
SIGNOFF PASS with 31 checks passed.

=========================================  =====================  =====================
figure                                     ``rigel`` (137 MHz)    ``rigel_150``
=========================================  =====================  =====================
setup, ``func``, slow / typical / fast     +0.147 / +2.204 /      -0.486 / +1.571 /
                                           +2.827 ns              +2.194 ns
``regfile`` group, slow corner             +0.147 ns              -0.486 ns
setup, ``shift``, slow corner              +1.538 ns              +0.905 ns
hold, worst                                +0.022 ns (shift,      +0.022 ns (shift,
                                           fast)                  fast)
``clk`` spread, slow / fast                0.347 / 0.181 ns       the same tree
utilization                                56.25 %                the same layout
power on the workload, typical corner      27.70 mW, clock        30.26 mW, clock
                                           10.53 mW               11.51 mW
IR drop, ``VDD`` / ``VSS``                 0.18 / 0.15 %          0.20 / 0.17 %
port skew                                  0.467 ns               the same layout
=========================================  =====================  =====================

These equal the recorded figures of ``rel14``. The excerpts are in
``runs/release-1.4/``: the ``regfile`` group's five worst endpoints and its
worst path for each grade, congestion, clocks, size, power and IR drop.

The ``regfile`` group is the worst group of both grades. Its five worst
endpoints are the ``wdata_q`` registers of the four data SRAM wrappers, fed
from LS slot 0's write-back register through the store-data read mux, and
``dx1``, by the west edge, is the farthest from the execute unit.

Our own checks, run by ``make signoff`` after the verdicts::

  note: 41 spare flops, held by tie cells, are in no chain
  scan_shift_sim: PASS 8 chains of 529 to 530 flops (4238 in all) shifted 594 cycles
  four_state_sim: PASS done, irq, fill_req_ready, fill_rsp_valid, apb_pready,
  apb_pslverr known through reset and 40 clk cycles after it
  check_views: PASS (rigel)
  check_views: PASS (rigel_150)

The sign-off SPEF of both corners equalled the views' line for line, apart
from the header.

CI: ``.ci/run`` passed in 14.7 minutes with ``RIGEL_THREADS=4`` and an empty
HOME, in a clean clone of 6592afb where sign-off's lock check had nothing to
compare, while the release run's sign-offs were finishing on the same machine.

The stages that 7e53a48 added were repeated once: a clean clone of 6592afb
got a copy of ``rel14``'s databases and stamps up to ``5_slew`` in a build
folder of its own and ran ``make final RIGEL_THREADS=8`` (16 minutes). Its
``5_spread``, ``5_hold`` and ``6_final`` databases, the final DEF and the
final netlist have the same checksums as ``rel14``'s.

What was not run: a rebuild of ``rel14`` from 6592afb in one go with
``build/`` empty, so the stages up to ``5_slew`` are not shown to repeat
for this RTL, and the release run shows only that the committed files give
the stamps of this build.
