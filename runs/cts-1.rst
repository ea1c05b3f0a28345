First clock tree
================

Run ``cts-1`` built the trees on the database of ``place-3``, read the
constraints again with the tree built, hung each SRAM clock on its own
buffer, and repaired setup and then hold at both corners.

What it showed
--------------

Setup ended at -1.18 ns (TNS -13.21 ns) and hold at +0.05 ns, after
414 hold buffers, fewer than the 700 of the plan. The mean register arrival
at the slow corner was 2.29 ns, of which the root's ten balancing buffers
(``delaybuf_66_clk`` to ``delaybuf_75_clk``) take 1.2 ns.

The worst path, from ``u_frontend.u_line_queue.head[0]`` to
``u_frontend.u_aligner.de_syllable_m0[13]``, carried a run of more than thirty
``rebuffer*`` cells again. The clock tree stage now removes such runs after
setup repair, as placement does.

The SRAM clocks were hung on wrong nets. The search for a tap took every
clock buffer net, so ``pb0.sram`` ended on the gated clock
``clknet_0_u_frontend.u_line_queue.g_entry[1].entry_clk`` and ``pb1.sram`` on
``clknet_0_u_execute.u_mac0.e2_clk``. That is a functional fault, so the
database of this run must not be used. The search now follows only the
ungated ``clk`` tree from the port through buffers and inverters. On the
database of ``cts-1`` it found 189 taps with slow-corner arrivals from 0.28 to
2.30 ns, against a target of 1.79 ns.

Second attempt
--------------

Run ``cts-2`` had the new tap search and hung every SRAM clock on the ungated
tree (``pb0.sram`` on ``delaynet_9_clk``, ``pb1.sram`` on
``clknet_0_clk_regs``). It ended at -1.16 ns of setup and +0.05 ns of hold
after 236 hold buffers, with the same rebuffer run on the worst path, and
then stopped on ``invalid command name "elay"`` at its last lines. The
script had been edited while the run was reading it, which OpenROAD does not
survive, so the removal of rebuffer runs never ran and no database was
written.

Third attempt
-------------

Run ``cts-3`` had both fixes. Setup repair left 93 rebuffer cells in runs,
which were taken out before hold repair. The figures below come from a
session on ``build/rigel/4_cts.odb`` with the constraints read with the tree
built, propagated clocks and placement parasitics.

=====================================  ==========  ==========
figure                                 slow        fast
=====================================  ==========  ==========
setup WNS (ns)                         -0.249      2.523
setup TNS (ns)                         -1.042      0.000
hold WNS (ns)                          0.056       0.050
SRAM input hold WNS (ns)               0.056       0.051
SRAM read path slack (ns)              0.407       4.503
SRAM A_CLK arrival (ns)                1.72-1.90   0.81-1.07
mean register arrival (ns)             2.30        1.07
=====================================  ==========  ==========

Setup at the slow corner is within the target of -0.37 ns, and 236 hold
buffers closed hold at both corners. The SRAM clocks arrive 0.40 to 0.58 ns
ahead of the registers at the slow corner, but only 0 to 0.26 ns ahead at
the fast corner, because the taps were chosen by their slow-corner arrival.
The worst read path still ends on ``u_frontend.u_fetch.pbf_rdata[38]``.

Not checked
-----------

None of these figures come from extracted parasitics, and the timing at
sign-off has not been run.
