Placement on the frozen outline
===============================

Runs ``scratch-place-8`` and ``place-6a`` to ``place-6`` took the block
through ``make place`` on the core of 1,664 x 1,110 um, with the line-queue
flops left to the placer, the fill-read flops in rows under the program
buffer, and every port buffered. Figures come from
``build/rigel/reports/3_place_*`` with placement parasitics (``rc.tcl``) and
ideal clocks, at eight threads.

Fetch release
-------------

With the line queue out of the capture rows (``scratch-place-8``, RTL of
6b59ba0), the worst 72 endpoints were the fetch pointer, the loop unit's
fetch copy and the line queue's tags, all behind one decision::

  Startpoint: u_frontend.u_line_queue.head[0]$_DFF_PN0_
  Endpoint: u_frontend.u_loop_unit.copy_count[6]$_DFFE_PN0P_
     0.47 -> 1.51   head select tree of the 512 data flops
     2.75 -> 6.05   window mux, template decode and issue logic
     6.05 -> 7.87   fetch_issue to the fetch-side registers
                                 -1.16   slack (VIOLATED)

Fetch may read into the entry that AL frees in the same cycle, and four
entries need that to sustain a line a cycle. The release came from the full
220-bit window and the crossbar's template decode. The line queue now keeps a
one-hot copy of its head for the entry flags and passes the template nibble of
each word of the head line, and the aligner decides the release from those and
a one-hot copy of ``pc[1:0]``. Behaviour is unchanged. The bench passes with
its cycle counts as before, and four mutants of the new logic that survived at
first are caught by new loop cases (``loop_midline.s``, ``loop_crossing.s``
and two more counts of ``loop_levels.s``).

Legalization
------------

``place-6a`` stopped at the last legalization with ``[ERROR DPL-0017] cannot
place instance _53199_``, a register-file cell near the fence's corner. The
same database legalized once the group's members were moved inside the fence
first, 4 um from its edge, so ``clamp_regfile_group`` now runs before every
legalization in placement, clock tree and routing. This was the failure of
``route-4`` and ``scratch-place-7`` as well.

``place-6b`` legalized but ended at -1.108 ns on the store data into
``dy0.wdata_q[14]``. Repair buffers of paths that cross the register file had
been pushed out of the exclusive fence to its edges, up to 218 um. Cells that
repair leaves inside the fence now join the group, and register-file repair
cells outside it stay out of the group. Legalization then moved no cell more
than 48 um.

Results
-------

=================================  ===============  ==========  ==========
figure                             scratch-place-8  place-6b    place-6
=================================  ===============  ==========  ==========
setup WNS, slow (ns)               -1.159           -1.108      +0.064
setup TNS, slow (ns)               -64.259          -4.035      0.000
setup WNS, fast (ns)               +2.597           +2.627      +2.627
SRAM read path slack, slow (ns)    0.118            0.151       0.151
SRAM inputs failing hold, slow     362              389         389
legalization, delta HPWL           5%               5%          3%
bank X / Y channel density (%)     23.1 / 22.5      25.5/28.3   25.5/28.3
register-file fence density (%)    51.5             51.3        54.3
utilization (%)                    51.7             51.7        51.7
congested gcells (all, fence)      0, 0             0, 0        0, 0
=================================  ===============  ==========  ==========

``place-6`` meets the placed target of the trial netlist (slow-corner WNS no
worse than -0.37 ns) with 0.064 ns to spare. Its worst path is
``u_execute.u_mac1.wb_result[0]``, and the worst register-file path has
0.09 ns. Hold at the SRAM inputs is repaired after the tree, so those
figures are the raw miss. ``flow/check_floorplan.py`` passed on its database.
The picture is ``runs/place-6.png``.

Rebuilt placement
-----------------

``place-6`` ran before the length decode of the aligner moved into a package
function (``template_length``), which changes no logic but gives Yosys and
ABC a different netlist. ``make gds`` on commit cfa1678 placed it again as
``place-7``: slow-corner setup -0.192 ns on one endpoint
(``u_execute.u_mac0.wb_result[4]``), TNS -0.192 ns, fast +2.624 ns, SRAM read
path +0.162 ns, 415 SRAM inputs failing hold before the tree, bank channels
37.4 % (X) and 23.8 % (Y), fence 53.5 %, utilization 51.6 %, no congested
gcell. That also meets the placed target. The routed runs start from
``place-7``, whose picture is ``runs/place-7.png``. The CI checkout placed it
again with the same figures.
