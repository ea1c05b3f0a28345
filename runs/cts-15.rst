cts-15 to cts-22: the balanced tree at lower clock power
========================================================

``int5`` and ``int6`` balanced the tree but spent more clock power than
release 1.0 (sign-off: 11.29 and 11.23 mW against 10.14 mW). Sign-off's
power table of ``int5`` against release 1.0's, by clock cell:

=============================================  =================  ==================
clock cells, sign-off power on the workload    release 1.0        ``int5``
=============================================  =================  ==================
tree builder's delay buffers (sg13g2_buf_16)   85, 2.587 mW       85, 2.395 mW
tap buffers of lifts (sg13g2_buf_8)            none               61, 0.916 mW
pad chains (sg13g2_buf_2)                      none               223, 0.474 mW
hold buffers                                   1,726, 0.273 mW    544, 0.047 mW
=============================================  =================  ==================

The tree builder evens out its gated trees against the free leaves with
chains of delay buffers of the root's cell on the ungated side, which
toggle every cycle. Nine of them drove nothing in ``int5``: a lift had taken
their loads. The last level of every gated tree (the buffers named
``*__f_*``, 578 of them) is sg13g2_buf_16 too, though each drives at most
eight register clock pins within 60 um.

Each attempt below ran the tree stage on the placement of ``int6`` (commit
5d5e1b4, the same placement as ``int5``) with placement estimates, and was
read with ``scripts/clock_tree_analysis.tcl`` at each corner. The clock
power is an estimate at the tree stage: the typical library, placement
parasitics and ``int5``'s workload activity where the pin names match. On
the tree stages of release 1.0 and ``int5`` it reads 10.28 and 11.39 mW,
against sign-off's 10.00 and 11.15 mW for the same cells on the final
blocks. Nothing was routed from ``cts-15`` to ``cts-20``; ``cts-21`` is the
tree stage of ``int7``.

Attempts
--------

``cts-15``
   Delay buffers that drive at most two loads within 100 um become
   sg13g2_buf_2, at most four within 200 um sg13g2_buf_4, at most eight
   within 400 um sg13g2_buf_8; taps are sg13g2_buf_4; buffers left without
   loads after balancing are removed (122). The estimate fell to 9.69 mW,
   but 114 taps with wires of 309 um on average took 1.81 mW, and a pad
   chain of register-file entry 0, put beside its driver and pushed out of
   the fence by legalization, drove 264 um: the entry ended at 2.95 ns.

``cts-16``, ``cts-17``, ``cts-18``
   Variants of ``cts-15`` with a lift only to a net whose driver lies within
   400 um of the branch: with the target 0.10 ns above the median
   (``cts-16``: 1,124 hold buffers), with no sg13g2_buf_2 delay buffers
   (``cts-17``: setup -0.35 ns), and alone (``cts-18``). The reach saves
   0.4 mW but leaves far branches late (2.87 to 2.94 ns after balancing).
   Not taken.

``cts-19``
   No reach limit. A tap whose wire runs over 300 um is sg13g2_buf_8. A pad
   or tap beside a cell in the register file's fence joins the fence's
   group and stands beside the branch, and each balancing round is
   legalized before the next measures. The register-file entries stay
   balanced; spread 0.372 ns.

``cts-20``
   The gated trees' last-level buffers take the tree's cell, sg13g2_buf_8.
   The estimate fell to 9.11 mW. Delay buffers first sized as sg13g2_buf_2
   later carried up to eight taps and took 0.24 ns a stage.

``cts-21``
   Delay buffers sized again for their loads at the start of each round.
   This is the tree stage of ``int7`` (commit 10b006b).

``cts-22``
   ``cts-21`` with four rounds, lifts in the first three, and a late branch
   behind a pad chain of its own sheds one pad for each 0.10 ns that it is
   late before any lift. The third round's lifts again ended later (2.914 ns)
   and the fourth shed two pads, ending the balance at 2.447 to 2.726 ns.
   After repair: spread 0.382 ns slow and 0.318 ns fast, 499 hold buffers,
   setup -0.05 ns, power estimate 9.22 mW. Not routed: ``int7`` was already
   running from ``cts-21``.

Results
-------

==========================================  ===========  ==========  ==========  ==========  ==========  ==========  ==========
figure, tree stage, placement estimates     release 1.0  ``cts-14``  ``cts-15``  ``cts-19``  ``cts-20``  ``cts-21``  ``cts-22``
==========================================  ===========  ==========  ==========  ==========  ==========  ==========  ==========
clock power estimate                        10.28 mW     11.39 mW    9.69 mW     10.03 mW    9.11 mW     8.85 mW     9.22 mW
``clk`` register arrivals, slow corner      1.56-3.57    2.40-2.81   2.45-2.95   2.47-2.84   2.46-2.87   2.41-2.83   2.42-2.80
spread, slow corner                         2.009        0.412       0.501       0.372       0.405       0.419       0.382
spread, fast corner                         not read     0.331       0.341       0.353       0.312       0.332       0.318
hold buffers inserted                       1,650        479         597         566         566         559         499
setup WNS, slow corner                      -0.21 ns     -0.25 ns    -0.04 ns    -0.09 ns    -0.17 ns    -0.04 ns    -0.05 ns
==========================================  ===========  ==========  ==========  ==========  ==========  ==========  ==========

``cts-14`` is the tree stage of ``int6`` (commit 5d5e1b4), equal to that of
``int5`` but for the shared taps, and its power estimate is read on
``int5``'s tree stage. The estimates of ``cts-16`` to ``cts-18`` were 9.53,
9.59 and 9.28 mW.

In ``cts-21`` the clock cells change as follows against ``cts-14`` (power
estimates): the delay buffers fall from 85 sg13g2_buf_16 (2.41 mW) to 3
sg13g2_buf_16, 7 buf_8, 6 buf_4 and 35 buf_2 (0.61 mW), the last level of
the gated trees from 578 sg13g2_buf_16 (2.40 mW) to as many buf_8
(1.53 mW), and the taps rise from 61 (0.91 mW) to 114 (73 buf_4 and 41
buf_8, 1.89 mW). The pad chains hold 258 buffers (0.55 mW).

What the attempts leave
-----------------------

The balance ends later than it stood after the first round (2.72 ns in
``cts-21``, 2.85 ns after the second). The taps of the second round hang
more load on nets of the ungated tree, whose other branches then slow, and
the last round only pads. The late end of ``cts-21`` is the line queue's
entry trees, whose gates had been padded in the first round, behind a leaf
buffer whose feeding net the second round's taps stretched to 1,113 um.
Shedding pads (``cts-22``) takes 0.04 ns off the slow spread at the tree
stage. In ``int6`` extraction moved the register file's trees up to 0.18 ns
later than the rest (``runs/int6.rst``), which the tree stage cannot see.
