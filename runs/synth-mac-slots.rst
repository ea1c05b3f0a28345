Trial synthesis of MAC_SLOTS 2 and 3
====================================

Runs ``synth-m2`` and ``synth-m3`` synthesized the RTL as it stood in
``rtl/`` with the flow settings of ``flow/config.mk`` (ORFS synthesis,
``ABC_AREA = 1``), once for each value of ``MAC_SLOTS``. The count that
decides is the logic cells of ``1_synth_stat.txt`` without buffers, ties and
macros, because the floorplan removes the synthesis buffers and the placer
and repair insert their own.

========  ===========  ==============  =====  ======================
run       logic cells  buffers + ties  flops  area with macros (um2)
========  ===========  ==============  =====  ======================
synth-m2  29,534       7,898           3,972  880,682
synth-m3  39,017       10,508          4,544  1,011,003
========  ===========  ==============  =====  ======================

Three slots come to 39,017 cells, 7,017 above the planned 32,000, and two
slots to 29,534, which is 2,466 below. We therefore set ``MAC_SLOTS = 2`` as the
default in ``flow/flow.mk`` and ``flow/config.mk``. The throughput target then
becomes four MACs per cycle, which the requirements accept for two slots.
Note that the limits file still has a goal of 6.0 for
``bench_macs_per_cycle``, which two slots cannot meet.

The third slot costs about 9,500 logic cells, nearly twice the 5,000 of the
plan. The RTL was still being written during these runs. The later synthesis
inside ``make place`` for ``place-3`` counted 29,950 logic cells with two
slots, so both counts must be taken again at RTL freeze.

The cells of ``synth-m2`` without the macros take about 496,000 um2 with
buffers. With scan (about 15 um2 more for each of 3,972 flops) and 15% for
the tree and repair, the cells and macros come to roughly 950,000 um2, or 55%
of the planned 1,610 x 1,070 um core, so the outline stays at that size.
Nothing in these runs was checked beyond the Yosys statistics.
