Routed block of record
======================

Run ``route-8`` was ``make gds`` on commit f196fe4 from the placement
``place-7``. Against ``route-7`` its tree stage gives a sink over 400 um from
its leaf buffer a buffer of its own (three sinks, ``pb1.enable_q`` among
them), and repair at global route keeps a 10% load margin. The tree ended at
-0.18 ns. Global routing had no overflow (none of the 4,144 gcells over the
register file), and detailed routing and the antenna rounds ended clean::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.

The sign-off run of record ``signoff-5r`` (``signoff run signoff/rigel.toml
--record --out build/signoff-5r``) judged it and wrote ``runs/signoff.csv``::

  SIGNOFF OPEN rigel (not signed off): 25 passed; open: slack, clocks,
  electrical, goals; not applicable: frozen, rebuilt, levels, faults, record

Every miss stands in ``signoff/pending``.

=========================================  ==================  ==================
figure                                     signoff-3           signoff-5r
                                           (route-6)           (route-8)
=========================================  ==================  ==================
setup slack, func, slow corner             -0.377 ns           -0.308 ns
failing endpoints, slow corner             46 (TNS -3.01 ns)   12 (TNS -0.65 ns)
setup slack, func, typical / fast          2.256 / 2.870 ns    2.254 / 2.893 ns
setup slack, shift, slow corner            1.590 ns            1.622 ns
hold slack, worst of all modes, corners    +0.030 ns           +0.002 ns
clock slew, typical corner                 209 ps (one pin)    203 ps (five pins)
port register skew, slow corner            0.378 ns            0.371 ns
program-buffer output load, slow corner    67.4 fF (one pin)   66.0 fF (two pins)
data-bank input slew, slow corner          within 0.595 ns     0.606 ns (one pin)
utilization                                56.5%               56.8%
static IR drop, worst rail                 0.111%              0.110% (1.3 mV)
power on the workload, typical corner      26.1 mW             26.3 mW
DRC markers, LVS                           0, clean            0, clean
=========================================  ==================  ==================

The twelve setup misses run from the load/store and MAC write-back registers
into the register file's copy of the stall flag and its entry clock gates::

  u_execute.u_ls_result.g_slot[1].wb_result_q[0] -> u_execute.u_regfile.stall  -0.308

The clock slew misses are sinks of gated trees that the tree builder hung on
leaf nets whose other sinks lie far away, the worst
``u_memory.u_fill.buffer_addr[0]`` 640 um from its leaf buffer on the fill
request clock. The far-sink rule covered only the ungated tree. The load
misses are two program-buffer outputs at the slow corner, each driving four
line-queue flops and the fill-read mux, which the flow's estimate put under
the 10% margin. The slew miss is one data-bank address pin, 2% over.

Our own checks passed on the final netlist of this run::

  scan_shift_sim: PASS 8 chains of 497 to 498 flops (3982 in all) shifted 562 cycles
  four_state_sim: PASS done, irq, fill_req_ready, fill_rsp_valid, apb_pready,
  apb_pslverr known through reset and 40 clk cycles after it

The picture is ``runs/route-8.png`` and the global-route usage map
``runs/route-8-congestion.png``.

Third attempt
-------------

``route-9`` ran from the same placement in a separate checkout, with two
more changes on top of f196fe4: the far-sink rule also covered the gated
trees at 250 um (23 sinks got their own buffer), and repair at global route
kept margins of 20% on load and slew. It was judged by a partial sign-off run
(``signoff-6``, stopped before drc) and came out worse, so the scripts stay at
f196fe4:

=========================================  ==================  ==================
figure                                     signoff-5r          signoff-6
                                           (route-8)           (route-9)
=========================================  ==================  ==================
setup slack, func, slow corner             -0.308 ns (12)      -0.844 ns (71)
hold slack, fast corner                    +0.002 ns           -0.009 ns (5)
clock slew, typical corner                 203 ps (five pins)  218 ps (one pin)
program-buffer output load, slow corner    66.0 fF (two pins)  68.6 fF (two pins)
data-bank input slew, slow corner          0.606 ns (one pin)  within the limit
=========================================  ==================  ==================

The margins at global route do not reach the program-buffer outputs. Their
load estimate stays under the margin while sign-off's extraction reads 3% to
7% over the limit, so these nets need buffering on extracted parasitics,
which an ECO stage would do. Setup after routing moved by several tenths of
a nanosecond between runs from the same placement (-0.377, -0.650, -0.308
and -0.844 ns for route-6 to route-9), so one run says little about a single
change to the tree stage.
