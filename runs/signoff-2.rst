Sign-off run of record
======================

``signoff run signoff/rigel.toml --record`` ran in full on the databases of
``route-3`` once more, now with the IR feed points of
``signoff/rigel_power.toml`` and the utilization goal of 56%. The scripts and
constraints are those of commit 3e06db9, and the RTL is that of 6b59ba0. The
figures went to ``runs/signoff.csv``. The run took 25 minutes, 24 of them in
drc.

::

  SIGNOFF FAIL rigel (not signed off): 26 passed; failed: slack, electrical,
  goals; not applicable: frozen, rebuilt, levels, faults, record

The failures are those of ``signoff-1`` (``runs/signoff-1.rst``) and one more
goal, utilization at 60.0% against 56%. Each now stands in
``signoff/pending``. The IR check fed each rail at the crossings of an
assumed 200 um TopMetal2 grid (126 points on VDD, 110 on VSS).

=========================================  ==================  =============
figure                                     measured            limit
=========================================  ==================  =============
setup slack, func, slow corner             -1.737 ns           >= 0
hold slack, func and shift, fast corner    -0.012 ns           >= 0
setup slack, func, typical / fast          1.672 / 3.074 ns    >= 0
setup slack, shift, slow corner            1.591 ns            >= 0
clock slew at the typical corner           133 ps              <= 150 ps
port register skew                         0.29 ns             <= 0.5 ns
static IR drop, worst rail                 0.127% (1.5 mV)     <= 2%
power on the workload, typical corner      26.3 mW
DRC markers, LVS                           0, clean
utilization                                60.0%               56%
bench_macs_per_cycle                       4.00                6.0
=========================================  ==================  =============

Our own checks ran on the same final netlist after this run::

  scan_shift_sim: PASS 8 chains of 496 to 497 flops (3974 in all) shifted 561 cycles
  four_state_sim: PASS done, irq, fill_req_ready, fill_rsp_valid, apb_pready,
  apb_pslverr known through reset and 40 clk cycles after it

Nothing has been routed on the outline of RTL freeze (1,664 x 1,110 um).
