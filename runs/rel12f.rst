Release 1.2 rebuild: ``rel12e`` and ``rel12f``
==============================================

Two more builds of the release 1.2 RTL, each ``make gds views
RIGEL_THREADS=8`` in a clean clone of ``main`` with ``build/`` empty. They
carry the flow changes that followed the analysis of ``rel12d``'s spread and
hold buffers (``runs/rel12d.rst``). The RTL, the floorplan, the placement
and the trees' construction are those of ``rel12d``. Figures are the flow's
own reports unless they name sign-off.

.. list-table::
   :header-rows: 1
   :widths: 10 12 40 38

   * - build
     - commit
     - what it carried
     - outcome
   * - ``rel12e``
     - 330784a
     - SRAM data inputs left out of the tree stage's hold repair; the first
       ECO round takes tree-stage pads back from branches that end late on
       the extraction
     - 557 hold buffers; ``clk`` spread 0.386 ns slow and 0.202 ns fast;
       not signed off
   * - ``rel12f``
     - ad9fec0, then e4e9431
     - the first ECO round pads up to 0.25 ns below the latest register in
       place of 0.30 ns; from e4e9431 a clock-slew stage after the ECO rounds
     - the release 1.2 build (``runs/release-1.2b.rst``)

Same inputs, same databases
---------------------------

The floorplan and placement of ``rel12e`` are byte for byte those of
``rel12d``, whose placement ran with seven threads. A scratch run of the new
tree stage with seven threads on that placement wrote the same
``4_cts.odb`` as ``rel12e``'s with eight, and a scratch route stage with
seven threads on it wrote the same ``5_route.odb``. ``rel12f``'s
``4_cts.odb`` and ``5_route.odb`` are again identical to ``rel12e``'s, and
its clock-slew stage wrote the same ``5_slew.odb`` as the scratch trial of
that stage. Up to routing, then, these stages give the same database with
seven or eight threads and from separate clones.

Tree stage and routing
----------------------

On placement estimates, the tree stage's hold repair no longer sees the SRAM
data inputs. It inserted 305 hold buffers, where ``rel12d``'s inserted 598.
The route stage, which repairs on global-route parasitics with the macro
inputs in, inserted 242 (``rel12d``: 181). Global routing had no overflow,
over the register file too. After repair, the route stage read -0.89 ns at
6.667 ns (``rel12d``: -0.86 ns).

ECO rounds
----------

Both builds start the ECO rounds from the same routed database. The first
round's extraction read -0.293 ns at 7.30 ns. On it, ``clk`` registers arrived
at 2.371 to 2.894 ns at the slow corner, with a median of 2.603 ns. The trim
gave back one pad. No late branch had more to give: the late end is the 40
registers of ``u_mac1``'s accumulator gate 0, behind tree-builder leaves
three levels below the gate, whose output already drives eight loads.

=====================================  ====================  ====================
first round's clock balance            ``rel12e`` (0.30 ns)  ``rel12f`` (0.25 ns)
=====================================  ====================  ====================
target                                 2.603 ns (median)     2.644 ns
branches padded, buffers               62, 66                104, 110
arrivals after, on the extraction      2.498 to 2.894 ns     2.555 to 2.894 ns
=====================================  ====================  ====================

The rounds began at -0.293, -1.267, +0.194, +0.193 and +0.192 ns in
``rel12f`` (``rel12e``: -0.293, -1.302, +0.281, +0.278, +0.278 ns) and
inserted 12 hold buffers between them.

Clock slew at the typical corner
--------------------------------

The first sign-off of ``rel12f`` (at ad9fec0, ``--record`` of both grades)
failed only ``clocks``: ``u_ls_result.g_slot[1].wb_result_q[17]/CLK`` read
201.6 ps at the typical corner against 150 ps, in both modes. That register
sits 272 um above its tree-builder leaf buffer (``sg13g2_buf_8``, four loads).
The routed leaf net carries 1.0 kohm of wire, where ``rel12d``'s had 0.7 kohm
on the same placement. The flow times no typical corner, so the clock-slew
stage (``flow/scripts/clock_slew_find.tcl``, ``clock_slew_fix.tcl``)
extracts at that corner as sign-off does. It read the same 201.6 ps. It
listed every register clock pin over 135 ps: that register and
``wb_result_q[29]`` and ``[30]`` (144.7 and 140.1 ps) on the same leaf. It
gave them two ``sg13g2_buf_8`` of their own, placed beside them, and routed
the three changed nets clean. The worst register clock slew at the typical
corner then read 131.5 ps on the stage's own extraction. Every other check
of that first sign-off passed, and its DRC found no marker. ``rel12e`` has
the same leaf net and was not signed off.

Clock and hold figures of ``rel12f``
------------------------------------

From ``make clock-report`` and ``scripts/clock_tree_analysis.tcl`` (fast
corner) on the final database, extracted as in sign-off:

===================================  ============  ============  ============  ============
figure                               1.1 target    1.1           ``rel12d``    ``rel12f``
===================================  ============  ============  ============  ============
``clk`` spread, slow corner          at most 0.40  0.393 ns      0.405 ns      0.361 ns
``clk`` spread, typical corner                     0.258 ns      0.275 ns      0.269 ns
``clk`` spread, fast corner          at most 0.20  0.183 ns      0.203 ns      0.199 ns
mean ``clk`` arrival, slow / typ /                 2.542 /       2.710 /       2.684 /
fast                                               1.582 /       1.680 /       1.666 /
                                                   1.043 ns      1.103 ns      1.094 ns
SRAM lead on the mean, slow corner                 0.96-1.13     1.03-1.11 ns  0.96-1.07 ns
hold buffers in the final block      near 633      633           787           559
hold buffers on SRAM input paths                   104           272           109
===================================  ============  ============  ============  ============

The fast spread meets its target by 1 ps. Its late end is the
accumulator-gate subtree named above (1.212 ns), and its early end the
pending-address registers of ``u_request_0`` (1.014 ns). Of the 559 hold
buffers, 371 sit on scan hops (``rel12d``: 441), 109 on SRAM input paths and
79 elsewhere.

The 150 MHz grade
-----------------

``rel12f`` is further from 150 MHz than ``rel12d``. The flow's final
report read -0.441 ns at 6.667 ns (``rel12d``: -0.309 ns). The worst path
runs from the aligner's ``release_word_select`` into the loop unit's
``copy_count``. The ECO rounds close 7.30 ns and leave the 6.667 ns paths as
repair and routing happened to leave them, so the 150 MHz figure moves from
build to build.
