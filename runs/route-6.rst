First routed block on the frozen outline
========================================

Run ``route-6`` was ``make gds`` on the placement ``place-7``
(``runs/place-6.rst``) with the scripts of commit cfa1678, except that the
clock-tree stage took out rebuffer runs only when setup repair had stalled.
``route-5`` before it, with every pair of rebuffer cells taken out, was
stopped at global routing, because the tree had ended at -0.81 ns. The full
sign-off run ``signoff-3`` (``signoff run signoff/rigel.toml --out
build/signoff-3``, 30 minutes, 20 of them in drc) judged ``route-6``.

Routing
-------

Global routing had no overflow, and none over the register file. Detailed
routing ended with no violation and the antenna check found no net, so no
diode round ran::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.

Sign-off
--------

::

  SIGNOFF FAIL rigel (not signed off): 25 passed; failed: slack, clocks,
  electrical, goals, record; not applicable: frozen, rebuilt, levels, faults

=========================================  =================  ==================
figure                                     signoff-2          signoff-3
                                           (route-3)          (route-6)
=========================================  =================  ==================
setup slack, func, slow corner             -1.737 ns          -0.377 ns
failing endpoints, slow corner             282                46 (TNS -3.01 ns)
setup slack, func, typical / fast          1.672 / 3.074 ns   2.256 / 2.870 ns
hold slack, worst of all modes, corners    -0.012 ns          +0.030 ns
clock slew, typical corner                 133 ps             209 ps (one pin)
program-buffer output load, slow           70.5 fF            67.4 fF (one pin)
APB clock root fanout                      16                 8 at most
ports without buffer                       214                0
utilization                                60.0%              56.5%
static IR drop, worst rail                 0.127%             0.111% (1.3 mV)
power on the workload, typical corner      26.3 mW            26.1 mW
DRC markers, LVS                           0, clean           0, clean
bench_macs_per_cycle                       4.00               4.00
=========================================  =================  ==================

The line-queue path is gone from the worst list. The failing endpoints are
spread over four paths of the execute unit::

  u_execute.u_mac1.wb_result[0] -> u_execute.u_regfile.stall          -0.377
  u_execute.u_mac0...e3_select[1] -> u_execute.u_mac0.wb_result[4]   -0.354
  u_execute.u_ls_result.wb_write_reg[1] -> regfile g_entry[6] gate   -0.221
  u_execute.u_decode.rd_syllable[58] -> regfile operand_a_q[31]      -0.145

The first runs from a MAC write-back register into the register file's copy
of the stall flag, which the conflict check sets. The second carried a run
of 29 rebuffer cells at the clock tree, which the tree stage left in.

The clock slew miss is ``pb1.enable_q``, which the tree builder hung on a
leaf net whose other sinks lie 800 um away. The load miss is
``pb1.sram/A_DOUT[3]`` at the slow corner only (60.8 fF typical). Both got a
fix in the flow (commit f196fe4), and ``route-8`` carries it.

The record check failed because ``runs/signoff.csv`` still holds the figures
of ``route-3``. Five pending rows had nothing left under them (hold in both
modes, fanout, port buffers and utilization).

Second run
----------

``route-7`` was ``make gds`` on commit 4f0c273 from the same placement, in a
separate checkout, with the tree stage taking out only runs of five or more
rebuffer cells and sizing setup once more after hold repair. The tree ended
at -0.40 ns against -0.81 ns in ``route-5``. Its sign-off run ``signoff-4``
gave:

=========================================  ==================
figure                                     signoff-4 (route-7)
=========================================  ==================
setup slack, func, slow corner             -0.650 ns
failing endpoints, slow corner             26 (TNS -1.95 ns)
setup slack, func, typical / fast          2.182 / 2.862 ns
hold slack, worst                          +0.025 ns
clock slew, typical corner                 201 ps (six pins)
program-buffer output load                 within 64 fF
utilization                                56.8%
=========================================  ==================

Fewer endpoints miss than in ``route-6`` but by more, the worst a MAC write
into the register file (``u_execute.u_mac1.wb_write_reg`` to
``g_entry[0].value[16]``). The clock slew again ends on ``pb1.enable_q``.
