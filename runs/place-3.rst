Placement at 7.30 ns with MAC_SLOTS 2
=====================================

Runs ``place-2`` and ``place-3`` took the RTL through floorplan, grid, scan
and timing-driven placement with the slow and fast corners loaded
(``make place``). Figures come from ``build/rigel/reports/3_place_*`` of each
run, with placement parasitics and ideal clocks.

Cause and fix
-------------

In ``place-1`` the worst endpoints were scan enables::

  final | ... |   -0.273 | -218.4 | ... | u_memory.gen_bank\[3\].u_port.capture_data\[20\]$_DFF_PN0_/SCE

The flow constraints leave ``scan_en`` free, and a quarter of the core
period was too little for a tree to 3,972 scan enables. ``scan_en`` and
``scan_mode`` change only at the 40 ns shift clock, so the flow constraints
now give them five core cycles.

In ``place-2`` the slow corner missed by 0.95 ns. The path from
``u_execute.u_mac0.g_lane[1].u_lane.e3_select[1]`` to
``u_execute.u_mac0.wb_result[10]`` carried a run of 29 ``rebuffer*`` cells
(``sg13g2_buf_1``, 0.11 ns each) that setup repair had strung along it. In
``place-3`` such runs are taken out after repair (147 cells), slew and load
are mended again, and repair finishes with sizing and cloning only.

The worst path of ``place-3`` runs from ``u_execute.u_decode.rd_syllable[37]``
to ``dx1.wdata_q[12]``, the store data register in the bank X channel. It has
11 stages, and the last one (``sg13g2_a22oi_1``, 0.11 pF, 1.47 ns slew) takes
1.13 ns to drive the wire into the channel::

   1    0.11    1.47    1.13    6.99 ^ _48740_/Y (sg13g2_a22oi_1)
                                -0.63   slack (VIOLATED)

Buffering that wire was left to the last repair pass, which skips buffering,
so this is a fault of the flow and not of the RTL.

The register-file group's worst path runs from
``u_execute.u_decode.rd_syllable[81]`` through the read and bypass muxes to
``u_execute.u_regfile.g_operand[1].operand_a_q[11]`` (12 stages, slack
-0.06 ns).

The read path from the program buffer has little slack. ``pb1.sram`` delivers
A_DOUT at 5.50 ns, and the data then crosses three ``wire*`` repeaters
(0.80 ns) to ``u_frontend.u_fetch.pbf_rdata[38]``, which is placed far from the
macro. With the macros clocked 0.5 ns early this path will fail unless the
capture register is placed under the macro pins.

Results
-------

===============================  ========  ========  ========
figure                           place-2   place-3   place-4
===============================  ========  ========  ========
setup WNS, slow (ns)             -0.952    -0.630    -0.523
setup TNS, slow (ns)             -39.574   -11.036   -16.358
setup WNS, fast (ns)             2.593     2.593     2.637
register-file group WNS (ns)     -0.43     -0.06     -0.01
SRAM input hold WNS, slow (ns)   -0.690    -0.690    -0.692
SRAM input hold WNS, fast (ns)   -0.287    -0.287    -0.288
SRAM inputs failing hold, slow   468       482       486
SRAM inputs failing hold, fast   491       505       501
SRAM read path slack, slow (ns)  0.149     0.149     0.033
SRAM read path slack, fast (ns)  4.475     4.475     4.331
bank X channel density (%)       19.4      19.4      27.1
bank Y channel density (%)       22.1      22.1      25.3
register-file fence density (%)  50.4      50.4      50.4
utilization (%)                  53.3      53.3      54.1
congested gcells, all            0         0         0
congested gcells, register file  0         0         0
===============================  ========  ========  ========

Run ``place-4`` is ``place-3`` with a tie cell for every constant pin
(1,861 ties in place of one). The ties spread cells into the bank channels
and cost about 0.1 ns of read-path slack.

Hold at the SRAM inputs is not repaired before the tree, so those figures
show the raw miss, close to the plan's 0.76 ns at the slow corner and 0.39 ns
at the fast corner. The congestion figures come from a trial global route
with the route stage's layer adjustments. The placed slow-corner WNS of
``place-3`` misses the target of -0.37 ns.

``flow/check_floorplan.py`` passed on the database of ``place-3``, and failed
on a copy with ``dx1.sram`` turned to MX::

  FAIL  dx1.sram is R0 (found MX)
  FAIL  dx1.sram pins face south
  FAIL  bank x channel 1.22 um
  FAIL  dx1.sram halo holds no row
  FAIL  bank x channel has 0.0 um of rows (>= 92.4)
  FLOORPLAN CHECK FAILED: 5 of the targets missed

A second ``make place`` on the same RTL, after the removal of rebuffer runs
moved into ``flow/scripts/repair.tcl``, gave every figure of the table
again to the last digit, so runs repeat at the pinned eight threads.

The picture of ``place-3`` is ``runs/place-3.png``. It shows the program
buffer row along the north edge, the two banks in the south corners, the
register-file fence at the centre and a nearly empty strip between the banks
along the south edge.
