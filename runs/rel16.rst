Release 1.6 build ``rel16``
===========================

Release 1.6 is the RTL and layout of release 1.5 up to the spread stage,
with a hold stage that first takes out the delay cells that the routed
block no longer needs (562a7c0). ``REVISION`` reads 0x00010500, as on 1.5,
since the RTL is that of 1.5.

Where the hold cells of ``rel15`` came from
-------------------------------------------

Cells named ``hold*`` in the stage databases of ``rel15``, counted with
OpenDB, and the pins that the 1,023 cells of the final block feed, through
further delay cells where they are chained:

==========================  ================
stage database              hold cells
==========================  ================
``4_cts.odb``               517
``5_route.odb``             918
``5_eco.odb``               990
``5_spread.odb``            990
``5_hold.odb``              1,023
==========================  ================

The tree and route stages repair hold with a 0.08 ns margin on estimated
parasitics (placement, then global route), before the ECO rounds and the
spread stage move the clock leaves. Of the pins that the final cells feed,
703 are scan data inputs (``SCD``), 91 flop ``D`` pins, 100 SRAM inputs and
91 buffer inputs. In the trim sessions of ``rel16`` on ``rel15``'s
``5_spread.odb`` (below), 847 of its 990 cells each had more hold slack at
every pin it feeds than its own delay (about 0.25 ns at the fast corner) in
every corner and mode, 488 of them by 0.08 ns or more, and the fast corner
of ``func`` was the tightest list for 885 cells.

The build
---------

The clean clone of 562a7c0 took ``rel15``'s build folder, in which only the
stamps of ``5_hold``, ``6_final`` and the GDS changed, and ran ``make gds
views RIGEL_THREADS=12`` (40 minutes, of which the hold stage took 36). The
trim sessions listed 990 delay cells. ``flow/hold_trim.py`` chose 459 and
kept 46 whose driver is an input port or holds under 0.10 ns of setup at
the 150 MHz grade's slow corner, and 485 for hold::

  delay cells: 990, taken out: 459, kept: 0 for port, 46 for setup, 0 for no timed pin, 485 for hold
  delay cells taken out: 455, kept for their span: 4
  nets to route: 433

Four cells stayed because their loads would have widened the decode
syllable nets by 102 to 114 um. The detailed router ended with no
violation and no antenna violation. The first hold round then found the
same 12 ``func`` pins as in ``rel15`` and 29 ``shift`` pins (``rel15``:
28, one more ``apb_prdata`` output buffer), and the second round 1 and 7
(``rel15``: 2 and 5), so the fix rounds added 36 delay cells (``rel15``:
33). The check sessions read::

  hold endpoints under the margin at the fast corner: 0, worst hold slack 0.0314 ns
  hold endpoints under the margin at the fast corner: 0, worst hold slack 0.0262 ns

The block holds 571 hold cells (``rel15``: 1,023). An earlier trial on the
same folder with a 0.10 ns margin and a 150 um bound on the whole net's
span took out 283 cells and found the same 12 and 28 pins in the first
round; it was stopped there for the settings above.

Sign-off
--------

``signoff run --record`` of each grade at 562a7c0 on this build wrote the
recorded figures::

  SIGNOFF PASS rigel: 30 passed; not applicable: frozen, levels, faults, record
  SIGNOFF PASS rigel_150: 30 passed; not applicable: frozen, levels, faults, record

==========================================  ======================  ======================
figure                                      ``rel16``, 137 MHz      ``rel16``, 150 MHz
==========================================  ======================  ======================
setup, slow corner                          +0.678 ns               +0.045 ns
hold, every mode and corner                 +0.026 ns               +0.026 ns
hold, ``func`` fast / typical / slow        +0.036 / +0.101 /       the same
                                            +0.148 ns
hold, ``shift`` fast / typical / slow       +0.026 / +0.073 /       the same
                                            +0.148 ns
utilization                                 56.46 %                 the same
cell area                                   659,950 um2             the same
power on the workload                       27.55 mW                30.09 mW
static IR drop, worst rail                  0.158 %                 0.173 %
clock slew, typical corner                  76.7 ps                 the same
==========================================  ======================  ======================

Against ``rel15`` the setup of each grade fell by 14 ps (the path that
changed was not traced), and the worst hold rose from +0.019 to
+0.026 ns. The cell area fell by 7,366 um2 and
utilization from 56.86 to 56.46 %.

On the same build ``make scan-check four-state`` passed: eight chains of
530 flops shift, and the outputs are known through reset.
``make views-check clock-report`` passed too: the views reproduce
sign-off's setup and hold, but for the fast ``shift`` hold (+0.019 ns from
the views against +0.026 ns), whose reference register the views choose at
the slow corner. The ``clk`` spreads are 0.382 ns slow and 0.203 ns fast
(``rel15``: 0.380 and 0.203 ns).

Not run on this build: a rebuild from one commit in one go, which the
release run does.
