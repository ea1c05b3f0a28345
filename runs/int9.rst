int9: the balance on the extraction, clean build
================================================

``int9`` is ``make signoff RIGEL_THREADS=8`` from a clean clone of commit
2d14454, the scripts of ``int8`` (``runs/int8.rst``). It ran beside other
runs and reached sign-off in 108 minutes.

It repeats ``int8`` stage for stage: the tree stage's lines equal those of
``int7``, the first ECO round padded the same 118 branches with 130 buffers
(arrivals 2.417 to 2.829 ns on the extraction), the rounds began at -0.621,
-1.040, -1.221, -0.051 and +0.107 ns, and the fourth round's result stood in
the fifth. ``int8`` ran those rounds with six threads.

Sign-off
--------

SIGNOFF FAIL, with 29 checks passed and only ``rebuilt`` failed, because the
committed views were those of c205b14. ``record`` passed within its 2 %. Its
views were then committed and its figures recorded (``signoff run
--record``, once with the checks that give the main figures and once with
``placement``), and the two spread rows left ``signoff/pending``.

Figures
-------

Spreads and arrivals from ``make clock-report``, hold buffers from
``scripts/clock_tree_analysis.tcl`` on the final database with the flow's
extraction, the rest from the sign-off run.

===========================================  ===========  ===========  ===========
figure                                       release 1.0  ``int7``     ``int9``
===========================================  ===========  ===========  ===========
``clk`` spread, slow corner                  2.249 ns     0.600 ns     0.393 ns
``clk`` spread, typical corner               1.383 ns     0.390 ns     0.258 ns
``clk`` spread, fast corner                  0.894 ns     0.255 ns     0.183 ns
``clk`` mean arrival, slow / typ / fast      2.513 /      2.473 /      2.542 /
                                             1.575 /      1.540 /      1.582 /
                                             1.049 ns     1.015 ns     1.043 ns
SRAM lead on the mean, slow corner           0.34-0.73    0.90-1.05    0.96-1.13
hold buffers in the final block              1,728        627          633
hold buffer area                             28,201 um2   10,239 um2   10,337 um2
setup WNS, ``func`` slow / typ / fast        +0.139 ns    +0.085 ns    +0.107 / +2.395 / +2.947 ns
setup WNS, ``shift`` slow                    +1.130 ns    +1.300 ns    +1.232 ns
hold WNS, worst of modes and corners         +0.019 ns    +0.037 ns    +0.039 ns
clock power on the workload                  10.142 mW    8.538 mW     8.859 mW
total power on the workload                  26.648 mW    24.824 mW    25.154 mW
utilization                                  56.8 %       55.1 %       55.2 %
static IR drop, worst rail                   1.32 mV      2.18 mV      2.16 mV
===========================================  ===========  ===========  ===========

The 130 pads of the balance on the extraction bring the block's pads to
388 (0.77 mW on the workload, against 0.49 mW for 258 in ``int7``) and its
114 taps take 1.81 mW. Of the 633 hold buffers, 420 are scan hops, 104 sit
on macro inputs, 78 between registers of different trees, 27 at ports and
4 elsewhere. Sign-off's own skew figure is 0.392 ns and its clock slew
92 ps.

Every target of release 1.1 is met on this build. The slow spread leaves
7 ps to its 0.40 ns target; the late end is bank port 0's capture tree
(2.836 ns), which pads cannot move.

With commit 6951032, which holds these views and figures, checked out over
``int9``'s build, ``signoff run --only rebuilt`` passes (3 of 3 items).

Not run
-------

A release run: ``make signoff`` from a clean checkout of the commit that
holds these views, then ``signoff run --release``, and the tag ``v1.1``.
