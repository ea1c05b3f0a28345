int6: the fixed balanced tree, routed
=====================================

``int6`` is ``make signoff RIGEL_THREADS=8`` from a clean clone of commit
5d5e1b4: ``int5``'s tree with shared taps kept under the same gate and the
check that every register keeps its gate (``cts-14``). It reached the final
database, the views and a full sign-off run in 100 minutes.

Sign-off
--------

SIGNOFF FAIL, with 28 checks passed and two failed, both as expected before
a release: ``rebuilt`` (the committed views are still release 1.0's) and
``record`` (cell area, excepted endpoints, power and wire length differ from
release 1.0's recorded figures). Equivalence, the RTL comparison and the
gate-level bench pass again, and so do the scan, four-state, clock, slack,
DRC and LVS checks.

ECO
---

Each of the three rounds began near -0.8 ns on the extraction of the round
before (-0.799, -0.822 and -0.874 ns), while the total fell from -25.9 to
-8.7 ns and the slew misses against the flow's 1.0 ns target from 462 to
29. The third round's routed result read +0.081 ns in the flow's final
report and at sign-off. The flow now allows two more rounds
(``doc/plan.rst``, Repair and the ECO stage).

Figures
-------

Spreads and hold buffers from ``scripts/clock_tree_analysis.tcl`` on the
final database with the flow's extraction, one session a corner (midway
between early and late); the rest from the sign-off run.

===========================================  ===========  ===========  ===========
figure                                       release 1.0  ``int5``     ``int6``
===========================================  ===========  ===========  ===========
``clk`` spread, slow corner                  2.249 ns     0.477 ns     0.578 ns
``clk`` arrivals, slow corner                1.434-3.684  2.351-2.829  2.280-2.858
``clk`` spread, fast corner                  0.894 ns     0.205 ns     0.206 ns
SRAM ``A_CLK``, slow corner                  1.788-2.173  1.363-1.521  1.323-1.435
hold buffers in the final block              1,728        544          609
hold buffer area                             28,201 um2   8,883 um2    9,945 um2
sign-off setup WNS, ``func`` slow            +0.139 ns    -0.511 ns    +0.081 ns
sign-off hold WNS, worst                     +0.019 ns    not read     +0.039 ns
clock power on the workload                  10.142 mW    11.292 mW    11.234 mW
total power on the workload                  26.648 mW    27.647 mW    27.514 mW
utilization                                  56.8 %       55.8 %       56.0 %
===========================================  ===========  ===========  ===========

Of the 609 hold buffers, 405 are scan hops, 156 sit on macro inputs, 45
between registers of different trees and 3 elsewhere.

Where the spread comes from
---------------------------

Compared tree by tree with the tree stage, the extraction reads most trees
0.05 to 0.18 ns earlier than the placement estimates, but the register
file's second operand tree 0.18 ns later and entry 0 0.04 ns later, so the
late end is in the register file (operand trees up to 2.858 ns, entry trees
up to 2.723 ns). Entries 2 and 9 also spread by 0.37 and 0.34 ns inside
their own trees, as they did at the tree stage (0.33 and 0.30 ns). The
register file sits in the crowded fence (peak global-route usage 100 %),
where the clock wires route longer than the estimate.

Not checked
-----------

The views of ``int6`` were not committed and ``--record`` was not run. The
clock and total power miss the targets; the lower-power tree of
``runs/cts-15.rst`` followed.
