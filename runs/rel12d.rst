Release 1.2 builds
==================

Four builds of the release 1.2 RTL ran from clean clones of ``main``. Each was
``make gds views`` (or ``make -k signoff``) with ``build/`` empty. Figures are
the flow's own reports at the slow corner unless they name sign-off.

.. list-table::
   :header-rows: 1
   :widths: 10 12 38 40

   * - build
     - commit
     - what it carried
     - outcome
   * - ``rel12a``
     - cc63886
     - all RTL changes of the plan, window copies of the line-queue head,
       flow at 6.667 ns
     - placed -0.845 ns; tree 0.4 ns deeper than ``t150b``'s, 995 hold
       buffers; -1.75 ns and -507 ns of TNS at global route; stopped in the
       first ECO round
   * - ``rel12b``
     - cc63886
     - ``rel12a`` with the flow SDC at 7.30 ns, changed in its clone only, as
       a fallback
     - placed -0.204 ns at 7.30 ns; the same deep tree (973 hold buffers);
       stopped in routing
   * - ``rel12c``
     - 6308040
     - window copies taken out
     - placed -0.387 ns; tree like 1.1's (587 hold buffers); the input gate
       of ``pb1`` -1.26 ns after the tree; stopped in routing
   * - ``rel12d``
     - 4536646, then 398caac
     - fetch release on a cone of its own; ECO rounds at 7.30 ns from 398caac
     - see below

``rel12d``
----------

Placement read -0.063 ns and -0.245 ns of TNS at 6.667 ns, inside the
-0.33 ns gate, with 52.4 % utilization and no congested gcell. The tree stage
balanced the registers to 2.501 to 2.957 ns on placement estimates with 598
hold buffers (1.1: 2.449 to 2.820 ns, 559). After the tree the worst path was
the bundle crossbar into ``de_syllable_m1`` (-0.736 ns). Global routing had
no overflow and read -0.86 ns at 6.667 ns after repair, on the same path.

The first ECO round, on the routed block's extraction, began at -0.687 ns
(TNS -16.5 ns) at 6.667 ns. Its clock balance padded 237 early branches with
261 buffers, to arrivals of 2.534 to 2.970 ns. The rounds at 6.667 ns then
diverged: round 2 began at -1.313 ns and round 3 at -2.222 ns, each round's
own estimate (-0.270, -0.410, -1.975 ns) well above the extraction that
followed, and round 3's incremental global route stopped with congestion
(``GRT-0116``). From 398caac the ECO rounds read ``constraints/rigel_eco.sdc``
(7.30 ns) and were run again from the routed database in the same clone,
with every earlier stage up to date.

ECO rounds at 7.30 ns
---------------------

Again from the routed database, the first round began at -0.054 ns and
-0.093 ns of TNS at 7.30 ns on the extraction, and its clock balance padded
the early branches as before. Round 2 began at -0.662 ns, round 3 at
+0.333 ns with hold at +0.027 ns, and rounds 4 and 5 at +0.337 and +0.324 ns.
The final stage read +0.324 ns at 7.30 ns, and -0.309 ns and -6.80 ns of TNS
at 6.667 ns.

Sign-off
--------

``signoff run --record`` of each grade on the build, each in a clone of
2863807 with the views of the build in ``views/``::

  SIGNOFF PASS rigel: 30 passed; not applicable: frozen, levels, faults, record
  SIGNOFF FAIL rigel_150 (not signed off): 27 passed; failed: power, ir, slack

``rigel_150`` failed ``power`` and ``ir`` because its workload ran at the
bench's 7.30 ns. With the workload at 6.667 ns (``power.workload`` in
``signoff/rigel_150.toml``), ``--only power,ir --record`` passed both. Its
setup at the slow corner::

  fail setup/func/slow_1p08V_125C: -0.30885 ns (at least 0),
  u_execute.u_regfile.g_entry[3].hit[3]$_DFF_PN0_/Q to
  u_execute.u_regfile.g_entry[3].value[23]$_DFF_PN0_/D;
  61 of 9161 endpoints miss, by 6.797 ns in all

===========================  =========  ==========  =========  =================================================
unit                         endpoints  TNS (ns)    WNS (ns)   worst start point
===========================  =========  ==========  =========  =================================================
``u_execute.u_regfile``      20         -3.072      -0.309     write hit of entry 3, slot M1
``dy1``                      10         -1.317      -0.292     ``u_decode.rd_syllable[34]`` (LS1 pointer select)
``dy0``                      13         -1.477      -0.243     ``u_decode.rd_syllable[34]``
``u_frontend.u_aligner``     9          -0.828      -0.179     ``u_line_queue.head_select[0]``
``u_memory.gen_slot[0]``     5          -0.063      -0.028     ``u_decode.rd_syllable[11]``
``u_frontend.u_fetch``       2          -0.034      -0.018     ``u_aligner.release_word_select[0]``
``u_frontend.u_loop_unit``   2          -0.007      -0.007     ``u_aligner.release_word_select[0]``
total                        61         -6.797      -0.309
===========================  =========  ==========  =========  =================================================

==============================================  ============  ============
figure                                          ``rigel``     ``rigel_150``
==============================================  ============  ============
setup, ``func``, slow / typical / fast (ns)     +0.324 /      -0.309 /
                                                +2.477 /      +1.844 /
                                                +2.920        +2.287
setup, ``shift``, slow (ns)                     +1.535        +0.902
hold, worst (ns)                                +0.033        +0.033
power on the workload, typical corner (mW)      28.23         30.83
clock power (mW)                                10.62         11.61
static IR drop, worst rail                      1.89 mV       2.07 mV
                                                (0.157 %)     (0.172 %)
utilization, cells and macros                   56.93 %       the same
logic cells (sign-off size check)               29,633        the same
placed cells                                    42,230        the same
registers                                       4,238         the same
port-register skew, slow corner (ns)            0.092         the same
clock slew, typical corner                      135 ps        the same
DRC, LVS                                        0 markers,    the same
                                                clean
==============================================  ============  ============

The ``shift`` figure of ``rigel_150`` is lower because its reset wires are
bounded to 6.667 ns in that mode too.

Clock tree
----------

``make clock-report`` on the final database (``func`` constraints, extracted
as in sign-off), and the hold buffers from ``scripts/clock_tree_analysis.tcl``
at the fast corner on the flow's extraction:

===================================  ============  ============  ============
figure                               1.1 target    1.1           ``rel12d``
===================================  ============  ============  ============
``clk`` spread, slow corner          at most 0.40  0.393 ns      0.405 ns
``clk`` spread, typical corner                     0.258 ns      0.275 ns
``clk`` spread, fast corner          at most 0.20  0.183 ns      0.203 ns
mean ``clk`` arrival, slow / typ /                 2.542 /       2.710 /
fast                                               1.582 /       1.680 /
                                                   1.043 ns      1.103 ns
SRAM lead on the mean, slow corner                 0.96-1.13     1.03-1.11 ns
hold buffers in the final block      near 633      633           787 (12,804
                                                                 um2)
===================================  ============  ============  ============

Both spreads miss their targets, by 5 ps slow and 3 ps fast. The latest
registers are at 3.001 ns at the slow corner, and the first ECO round pads
early branches only up to 0.30 ns below the latest register on its own
extraction (2.970 ns there), so the later rounds' repair and routing moved
the early end to 2.596 ns. The hold buffers grew by 154, all of them at the macro inputs: 272 cells on
155 register-to-SRAM paths against 104 in 1.1, besides 441 on scan hops and
74 others. The macros lead the registers' mean by 1.03 to 1.11 ns, inside
1.1's range of 0.96 to 1.13 ns, and the mean arrival is 0.17 ns later than in
1.1. Why these paths need more delay was not analysed in that session; the
analysis below followed.

A further round at 6.667 ns
---------------------------

After the release run, one more ECO round at 6.667 ns (``eco_prepare.tcl``
and ``eco.tcl`` with the flow SDC, in a scratch folder) was tried on the
final ECO database, to size the weak fan-out chains of the 150 MHz paths.
Its extraction read -0.309 ns as sign-off does, and ``repair_timing`` then
stopped OpenROAD with signal 11 in its first move
(``grt::GlobalRouter::addDirtyNet`` under ``odb::dbInst::swapMaster``). A
sizing-only ``repair_timing`` on the final database in a plain session
stopped the same way. Neither produced a layout, and neither was pursued
further.

Causes of the spread and of the hold buffers
--------------------------------------------

Read afterwards from this build's clock report files (``clocks_slow.tsv``,
``clocks_fast.tsv``) and from timing sessions on its databases at the fast
corner:

- **Spread.** The 32 registers of register-file entry 5 set the late end at
  both corners: 2.961 to 3.001 ns slow and 1.214 to 1.237 ns fast. Without
  them the latest register is at 2.882 ns slow (entry 13) and 1.169 ns fast,
  which would give spreads of 0.286 and 0.135 ns. The gate of entry 5 is fed
  through five pad buffers (``clock_pad_175`` to ``clock_pad_179``) that the
  tree stage put in on placement estimates. Its ``CLK`` arrives at 0.818 ns
  fast, against 0.674 to 0.764 ns for the other fifteen entries. The first ECO round
  only adds pads, so it could not take these back.
- **Hold buffers at the macros.** They sit on 206 input pins of three
  macros: pb0 (139 pins: every ``A_DIN`` and ``A_BM`` bit, the address
  and the enables), dx0 (28) and pb1 (33). On four sampled pins the final
  block gives these paths 0.32 to 0.75 ns of hold slack at the fast corner
  with the cells in. Taking the cells' delay off those paths leaves +0.08
  to +0.15 ns, so they are not needed there. The tree stage put them in: on its
  placement estimate, ``pb0.sram/A_CLK`` arrives at 1.33 ns fast, after its
  input registers (1.14 ns). After routing it arrives at 0.74 ns. The tap
  wire from ``delaybuf_31_clk`` to ``sram_clock_buffer_pb0`` took 0.69 ns
  on the estimate and 0.24 ns extracted. The estimate charges clock wires
  2.49 ohm/um, where the router lays them on Metal3 to Metal5 at 0.63 to
  1.54 ohm/um. The cell delays of the tree shrink at the fast corner, but
  the wire's delay does not, so the estimate clocked the macros late there.

Both are changed in the flow from commit 330784a, and the builds ``rel12e``
and ``rel12f`` ran it (``runs/rel12f.rst``). On this build's placement, a
trial of the changed tree stage alone inserted 305 hold buffers, where this
build's tree stage inserted 598.

Sizing at 6.667 ns without the crash
------------------------------------

The signal 11 above comes from the global router's callback on a cell swap
when no incremental global routing is open. In a scratch session on this
build's ``5_eco.odb``, read with its own extraction and the flow SDC at
6.667 ns, ``global_route -start_incremental`` ahead of a sizing-only
``repair_timing`` (no buffering, cloning, pin swaps or buffer removal) ran
without a crash. It resized 53 cells, and the worst slack on the unchanged
extraction went from -0.309 to -0.179 ns (TNS -6.81 to -2.00 ns, 26
endpoints). The register-file write paths then met. What was left:

- the aligner's ``de_syllable_m1`` from ``u_line_queue.head_select``: a
  5.95 ns data path with a ``nand3_1`` driving 0.05 pF at the end (0.57 ns);
- the ``dy0``/``dy1`` address and write-data registers: -0.16 ns.

The same session with buffering moves stopped with RSZ-0074: the rounds
leave global routes for only some nets. Without a new placement and
routing, the session made no layout, so this is an estimate, not a
sign-off figure.

