int8: the clock balanced again on the extraction
================================================

``int7`` missed both spread targets on its extraction (0.600 ns slow, 0.255 ns
fast) although its tree stage read 0.419 and 0.332 ns: the extraction moved
whole trees against each other. ``int8`` balances the tree once more in the
first ECO round, on the routed block's own extraction, with pads only
(``flow/scripts/eco.tcl``; ``doc/plan.rst``, Repair and the ECO stage).

How it was run
--------------

``int8`` is not a clean build. It took ``int7``'s routed database
(``5_route.odb`` of commit 10b006b) and ran the five ECO rounds and the final
stage of the new scripts by hand, with six threads, not through ``make``;
the same scripts are in the commit that follows this record. No views were
written and no sign-off ran. The first attempt stopped in the first round
(pad names taken by the tree stage's pads, then the resizer's parasitics
state after the pads); both are fixed in the committed scripts, and the run
below is the third start.

First round::

   eco clock arrivals on the extraction: 2.234 to 2.829 ns, median 2.466, target 2.529
   eco clock balance: 118 branches padded with 130 buffers, arrivals 2.417 to 2.829 ns

ECO
---

============  ============================  ==========================
round         start, on the extraction      after repair, estimated
============  ============================  ==========================
1             -0.621 ns, 421 slew misses    +0.129 ns
2             -1.040 ns, 234 slew misses    +0.110 ns
3             -1.221 ns, 18 slew misses     +0.118 ns
4             -0.051 ns, no slew miss       +0.107 ns
5             +0.107 ns, no miss            stands
============  ============================  ==========================

Figures
-------

Spreads and hold buffers from ``scripts/clock_tree_analysis.tcl`` on the
final database with the flow's extraction, one session a corner (midway
between early and late); timing from the flow's final report.

===========================================  ===========  ===========
figure                                       ``int7``     ``int8``
===========================================  ===========  ===========
``clk`` spread, slow corner                  0.600 ns     0.392 ns
``clk`` arrivals, slow corner                2.234-2.834  2.443-2.836
``clk`` spread, fast corner                  0.255 ns     0.183 ns
``clk`` arrivals, fast corner                0.903-1.158  0.976-1.159
hold buffers in the final block              627          633
hold buffer area                             10,239 um2   10,337 um2
flow final setup WNS, slow corner            +0.085 ns    +0.107 ns
flow final hold WNS, fast corner             +0.037 ns    +0.032 ns
===========================================  ===========  ===========

Both spreads are within the targets (0.40 and 0.20 ns) on this extraction.
The late end is still bank port 0's capture tree (2.836 ns), which the pads
cannot move; the early ends came up by 0.21 ns slow and 0.07 ns fast.

Not checked
-----------

Sign-off, its power and its own skew figure; the 130 pads add about 0.3 mW
at the tree stage's 2 uW a pad, not measured. A clean ``make signoff`` of the
committed scripts at eight threads (``int9``) has to confirm the figures
before they can be released.
