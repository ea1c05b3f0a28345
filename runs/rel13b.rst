Release 1.3 base, builds ``rel13`` and ``rel13b``
=================================================

Release 1.3 adds the ``REVISION`` register with its eight metal revision tie
pairs and the spare-cell stage ``3_spare`` (specification, Spare cells and
metal changes). Both builds ran ``make gds views RIGEL_THREADS=8`` in a clean
clone with ``build/`` empty: ``rel13`` at 16d5591 and ``rel13b`` at 1e2f46b,
which differ only in the setup margin of the repair at 6.667 ns. ``rel13b``
took 81 minutes to the views.

Utilization
-----------

With the repair's margin of 0.2 ns, ``rel13`` stood at 56.19 % after the tree
stage, 0.47 point above 1.2 at the same stage, and 1.2 had added 0.84 point
from there to the end. We stopped it during routing. With no margin,
placement repair left 0.55 point less, and ``rel13b`` ended at 56.23 %.

=============================  =====================  =====================  =====================
utilization, cells and macros  ``rel12f`` (0.3 ns)    ``rel13`` (0.2 ns)     ``rel13b`` (none)
=============================  =====================  =====================  =====================
placement, no spare cells      52.40 %                52.55 %                52.00 %
spare stage                                           52.95 %                52.40 %
tree stage                     55.72 %                56.19 %                55.33 %
route stage                    56.35 %                stopped                56.05 %
final                          56.56 %                                       56.23 %
final without spare cells                                                    55.83 %
=============================  =====================  =====================  =====================

Figures are cell and macro area over the core area of each database, from
the same script.

Spare cells
-----------

The spare stage of ``rel13b`` (``build/rigel/reports/3_spare.txt``)::

  spare_clusters 43
  spare_clusters_cover 39
  spare_cells 559
  spare_area_um2 7411.8
  utilization_pct 52.40
  utilization_without_spares_pct 52.00
  farthest_cell_um 162.7
  cells_beyond_reach 102

The greedy cover placed 39 clusters, and the APB registers, the front end
and the register-file fence got the four extra ones. 102 placed cells, stray
cells at the edges of the logic, are between 150 and 162.7 um from the
nearest cluster. The 387 spare gates and flops leak 89 nW at the typical
corner by their Liberty figures (2.07 nW a cluster), far below the power
figure's last digit. ``runs/rel13b-spares.png`` shows the clusters in blue
and the revision row in green.

ECO rounds and tree
-------------------

The ECO rounds started at -0.087, -0.095, +0.426, +0.436 and +0.450 ns on
their extraction at 7.30 ns, where ``rel12f`` started at -0.293 and
-1.267 ns. The last three rounds inserted 7, 2 and 2 buffers for slew and
load, since repair's estimates still found slew misses. No register
clock pin came within 15 ps of the typical corner's slew limit, so the
clock-slew stage added nothing.

The tree was built by the same scripts as in 1.2. Its spreads have margin
at both corners now, 47 ps slow and 22 ps fast. The late end at both corners
moved to ``u_mac0``'s E3 destination registers (3.096 and 1.260 ns).
``u_mac1``'s accumulator registers, the late end of ``rel12f``, arrive at
2.906 and 1.220 ns. The mean arrival rose by 0.2 ns at the slow corner,
and the SRAM clock lead with it, to 1.03 to 1.24 ns.

Sign-off
--------

``signoff run --record`` of each grade on ``rel13b``'s views commit d7a1025,
each in its own clone over the same build::

  SIGNOFF PASS rigel: 30 passed; not applicable: frozen, levels, faults, record
  SIGNOFF OPEN rigel_150 (not signed off): 29 passed; open: slack;
  not applicable: frozen, levels, faults, record

==========================================  ====================  ====================  ====================
figure                                      ``rel12f``            ``rel13b``            ``rel13b``, 150 MHz
==========================================  ====================  ====================  ====================
setup, ``func``, slow / typ / fast          +0.192 / +2.477 /     +0.444 / +2.429 /     -0.189 / +1.796 /
                                            +2.924 ns             +2.897 ns             +2.264 ns
setup, ``shift``, slow corner               +1.772 ns             +1.503 ns             +0.870 ns
hold, worst                                 +0.031 ns             +0.021 ns             +0.021 ns
``clk`` spread, slow / typical / fast       0.361 / 0.269 /       0.353 / 0.240 /       the same tree
                                            0.199 ns              0.178 ns
mean ``clk`` arrival, slow corner           2.684 ns              2.881 ns              the same tree
hold buffers                                559                   420                   the same layout
clock-pin slew, typical corner              131 ps                99 ps                 the same layout
utilization                                 56.56 %               56.23 %               the same layout
logic cells, placed cells                   29,633, 41,767        29,601, 41,789        the same layout
power on the workload                       27.80 mW              27.02 mW              29.51 mW
clock power                                 10.27 mW              9.74 mW               10.65 mW
IR drop, worse rail                         0.160 %               0.150 %               0.164 %
port skew                                   0.113 ns              0.134 ns              the same layout
==========================================  ====================  ====================  ====================

Power fell by 0.78 mW, 0.53 mW of it in the clock, with 139 fewer hold
buffers and 2.4 % less wire. The spare cells add only their leakage. The
150 MHz grade misses on 19 endpoints by -0.189 ns, the registered write
hits into the register-file entries, and stays in ``signoff/pending``.

Not run on this build: a second build of the same commit, so the ECO rounds
are not shown to repeat here. The clean build of release 1.3.1 rebuilds
this base from release 1.3's commit.
