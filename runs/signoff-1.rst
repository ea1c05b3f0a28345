First full sign-off run
=======================

``signoff run signoff/rigel.toml`` ran in full on the GDS and final database
of ``route-3`` (commit 3e06db9 holds its scripts), in both modes and at the
slow, typical and fast corners. It took 21 minutes, most of it in drc. The
verdict was SIGNOFF FAIL with 26 checks passed and four failed::

  SIGNOFF FAIL rigel (not signed off): 26 passed; failed: slack, electrical,
  goals, record; not applicable: frozen, rebuilt, levels, faults

What passed
-----------

lock, design, bench, coverage (100% of lines, 99.4% of branches), mutants
(30 of 30, and 18 of 20 in control logic), gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, routing, antenna, power
(26.3 mW on the workload at the typical corner), ir, drc (no marker), lvs,
corners, parasitics, clocks, constrained, exceptions and sdc. The ir figure
of this run (0.12%) was fed over every TopMetal1 pin shape, because the feed
points of ``signoff/rigel_power.toml`` were not yet included.

What failed
-----------

========================================  =======================================
check                                     worst item
========================================  =======================================
slack setup/func/slow                     -1.737 ns, line-queue head to the pb1
                                          input clock gate, 282 endpoints
slack hold/func/fast and shift/fast       -0.012 ns, one register-file write
electrical capacitance, slow and typ      pb0 and pb1 A_DOUT up to 70.5 fF
                                          against 64 fF
electrical fanout, every corner           root buffer of the APB clock, 16
                                          against 8
electrical port_buffers                   214 ports reach logic directly
goals bench_macs_per_cycle                4.0 against 6.0
record                                    no runs/signoff.csv yet
========================================  =======================================

The setup miss and the SRAM output loads have one cause. ``route-3`` pinned
every line-queue flop in rows under the program buffer, so each A_DOUT pin
drives four flops spread along its row, and the queue head select runs the
length of the die to reach the aligner and the wrapper request of pb1. In
``route-2``, with the placer free, the same path was not the worst one. The
placement now leaves the line queue to the placer again and buffers every
port (``route-4``).

The throughput goal cannot be met with ``MAC_SLOTS = 2``. Two slots come
from the sizing rule of the trial synthesis and give four lane MACs a cycle,
which the bench measures exactly.

Utilization was 60.0% (cells 649,341 um2 and macros 384,315 um2 over a core
of 1,722,196 um2), above the 56% target. A core of about 1,664 x 1,109 um
would give 56% at this cell area. The outline was not changed in this run.
