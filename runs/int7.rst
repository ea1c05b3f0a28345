int7: the lower-power balanced tree, routed
===========================================

``int7`` is ``make signoff RIGEL_THREADS=8`` from a clean clone of commit
10b006b: the tree of ``cts-21`` (``runs/cts-15.rst``) and an ECO of up to
five rounds. It reached sign-off in 102 minutes.

Sign-off
--------

SIGNOFF FAIL, with 28 checks passed and two failed as expected before a
release: ``rebuilt`` (release 1.0's views were still committed) and
``record`` (cell area, power and wire length moved from release 1.0's
recorded figures). Its views were then committed and its figures recorded
(``signoff run --record``, once with the checks that give the main figures
and once with ``placement`` for the areas), which is the state that the
release run ``release-1.1`` rebuilt.

ECO
---

============  ==========================  ==========================
round         start, on the extraction    after repair, estimated
============  ==========================  ==========================
1             -0.621 ns, 421 slew misses  +0.095 ns
2             -1.694 ns, 166 slew misses  +0.101 ns
3             -0.747 ns                   +0.105 ns
4             +0.085 ns, no miss          stands
5             +0.085 ns, no miss          stands
============  ==========================  ==========================

Most of each round's starting miss is slew against the flow's 1.0 ns target
on nets that the round before routed; the slew repair alone took round 2 from
-1.694 to -0.082 ns. The third round's routed result met every target, and
the last two rounds left it as it was.

Figures
-------

Spreads and hold buffers from ``scripts/clock_tree_analysis.tcl`` on the
final database with the flow's extraction, one session a corner (midway
between early and late); the rest from the sign-off run.

===========================================  ===========  ===========  ===========
figure                                       release 1.0  ``int6``     ``int7``
===========================================  ===========  ===========  ===========
``clk`` spread, slow corner                  2.249 ns     0.578 ns     0.600 ns
``clk`` arrivals, slow corner                1.434-3.684  2.280-2.858  2.234-2.834
``clk`` spread, fast corner                  0.894 ns     0.206 ns     0.255 ns
SRAM ``A_CLK``, slow corner                  1.788-2.173  1.323-1.435  1.424-1.578
hold buffers in the final block              1,728        609          627
hold buffer area                             28,201 um2   9,945 um2    10,239 um2
sign-off setup WNS, ``func`` slow            +0.139 ns    +0.081 ns    +0.085 ns
sign-off setup WNS, ``shift`` slow           +1.130 ns    not read     +1.300 ns
sign-off hold WNS, worst                     +0.019 ns    +0.039 ns    +0.037 ns
clock power on the workload                  10.142 mW    11.234 mW    8.538 mW
total power on the workload                  26.648 mW    27.514 mW    24.824 mW
utilization                                  56.8 %       56.0 %       55.1 %
===========================================  ===========  ===========  ===========

The macros are clocked 0.90 to 1.05 ns ahead of the mean register arrival at
the slow corner. Of the 627 hold buffers, 419 are scan hops, 104 sit on macro
inputs, 74 between registers of different trees, 26 at ports and 4
elsewhere. Sign-off's own skew figure is 0.600 ns and its clock slew 89 ps.

Against release 1.0 the clock cells on the workload (sign-off's power table,
hold buffers left out) take 8.40 mW against 10.00 mW. The tree builder's
delay buffers fall from 2.59 to 0.60 mW, and the last level of the gated
trees, now sg13g2_buf_8, takes part of the 4.37 mW of the tree's buf_8
against 2.33 mW of buf_16 and 3.62 mW of buf_8 before. The 114 taps
(1.78 mW) and 258 pads (0.49 mW) are new.

Spread
------

At the tree stage the spread was 0.419 ns slow and 0.332 ns fast. On the
extraction the trees move against each other: the bank ports' capture trees
end late (bank 0 at 2.834 ns) and the ungated tree early (2.234 ns), while
the fast spread rises from 0.205 ns (``int5``) to 0.255 ns, since more of the
balance now sits in sg13g2_buf_2 delay buffers and pads, which slow less
than the tree's larger buffers towards the fast corner. Both spread targets
are missed; ``signoff/pending`` lists them.
