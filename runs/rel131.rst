Release 1.3.1, metal-only change ``rel131``
===========================================

Release 1.3.1 makes writes to ``STATUS``, ``CYCLES``, ``ID`` and
``REVISION`` answer with ``apb_pslverr`` and sets the metal revision to 1
(interface, Errors). The RTL change is one term in front of the error flop
and the metal revision constant. The layout change is the stage ``6_metal``
(``flow/scripts/metal_eco.tcl``), which applies ``flow/eco/rel131.tcl`` to
the final database of the 1.3 base and changes no cell.

The build ``rel131`` ran ``make gds views RIGEL_THREADS=8`` in the release
1.3.1 worktree, with the base's build folder copied from ``rel13b`` into
``build/base/source/build``, where the base stage found it up to date. The
metal stage, the final stage, the GDS and the views took 7.3 minutes.

How the change was found
------------------------

``scripts/find_nets.py`` simulates the base netlist on 4,096 random APB
samples, with register and macro outputs as free inputs, and lists every
net that equals a product of address bits or a register select. The read
mux has the ``STATUS``, ``ID`` and ``REVISION`` selects, ``ID`` or
``REVISION`` as one net, and ``!paddr[3:0]``, ``!paddr[7:5]`` and
``!paddr[11:8]``, but no ``CYCLES`` select, since that one is gated by
DONE. It also finds ``respond``, which it builds from the ports, as a check
of its own simulation. The write term needs ``respond`` and ``apb_pwrite``,
which the base has as ``_26888_`` (inverted) and the port buffer's output.

The error flop's old next state and the new term never hold together,
because the old one needs the ``CTRL`` address, so the cluster's XOR2 joins
them. The specification (Release 1.3.1) gives the function of each cell.

Spare cells used
----------------

From ``build/rigel/reports/6_metal.txt``::

  spare_cells_used 9
  spare_cells_free_before 387
  spare_cells_free_after 378
  nets_rerouted 26
  spare_29_nand2_0 sg13g2_nand2_1 163.20 744.66 eco_cycles_high_n
  spare_25_nand2_0 sg13g2_nand2_1 223.20 687.96 eco_cycles_low_n
  spare_29_nor2_0 sg13g2_nor2_1 165.12 744.66 eco_cycles
  spare_25_nor2_0 sg13g2_nor2_1 225.12 687.96 eco_not_id_revision_cycles
  spare_29_a21oi_0 sg13g2_a21oi_1 169.92 744.66 eco_read_only
  spare_29_inv_0 sg13g2_inv_1 167.04 744.66 eco_not_write
  spare_29_mux2_0 sg13g2_mux2_1 172.32 744.66 eco_not_read_only_write_data
  spare_25_a21oi_0 sg13g2_a21oi_1 229.92 687.96 eco_read_only_write
  spare_29_xor2_0 sg13g2_xor2_1 180.00 740.88 eco_write_error

Places are the lower left corners in um. The error flop stands at
(230.88, 763.56) um, 70 um from cluster 29 and 76 um from cluster 25.
Revision bit 0 moved from ``u_low`` to ``u_high`` of its pair. Detailed
routing of the 26 changed nets ended with no violation and no antenna
violation, and the router changed wires of one further net (sign-off's
``frozen`` counts 27). ``runs/rel131-spares.png`` shows the clusters in blue,
the nine used cells in red and the revision row in green.

Timing of the changed paths
---------------------------

``make change-timing`` on the final database, with the final stage's
extraction scaled to each corner and the ``func`` constraints (``pclk`` at
20 ns, APB inputs 9 ns after the clock). Each line is the worst path
through the net::

  eco_cycles_high_n    slow setup  7.089 ns  apb_paddr[1] -> apb_pslverr flop
  eco_cycles_low_n     slow setup  6.126 ns  apb_paddr[10] -> apb_pslverr flop
  eco_not_write        slow setup  8.753 ns  apb_pwrite -> apb_pslverr flop
  eco_write_error      slow setup  6.126 ns  apb_paddr[10] -> apb_pslverr flop
  eco_cycles           fast hold   0.616 ns  apb_paddr[4] -> apb_pslverr flop
  eco_read_only        fast hold   0.582 ns  apb_paddr[2] -> apb_pslverr flop
  eco_read_only_write  fast hold   0.396 ns  apb_pwrite -> apb_pslverr flop
  eco_write_error      fast hold   0.358 ns  apb_pwdata[0] -> apb_pslverr flop

The worst setup through the change is 6.126 ns at the slow corner and the
worst hold 0.358 ns at the fast corner. The revision bit is a tie cell's
output and has no timed path. The ``clk`` tree is unchanged to the
picosecond in ``make clock-report``. The ``pclk`` registers arrive 3 to 4 ps
later than on the base (0.751 against 0.747 ns mean at the slow corner). We
did not trace which wire moved. The tree's cells and sinks are unchanged,
as ``frozen`` shows, so the change is in the wiring or its coupling.

A change with a register
------------------------

This change needs no register. A change with one would take the cluster's
``sg13g2_sdfrbpq_1``, free its five inputs from the tie net, and connect
``CLK`` to a ``pclk`` or ``clk`` leaf net with a free load, ``RESET_B`` to
the domain's reset, ``SCE`` to ``scan_en`` and ``SCD`` and ``Q`` between two
neighbouring flops of a chain. On this layout the leaf, reset and
scan-enable nets near clusters 25 and 29 would have to be checked for a
free load under the fanout limit of 8. The added clock sink changes
``clock_tree`` in sign-off's ``frozen`` check, which would then list the
flop under ``except`` with its reason. The chain grows to 531 flops, the
scan shift check and the views change, and the new shift path into the
next flop must hold at the fast corner with no new delay cell.

Sign-off
--------

``signoff run --record`` of each grade on this build, with the files of
dbaa1e4, each in its own checkout over the same build::

  SIGNOFF PASS rigel: 31 passed; not applicable: levels, faults, record
  SIGNOFF FAIL rigel_150 (not signed off): 29 passed; failed: frozen;
  open: slack; not applicable: levels, faults, record

The 150 MHz checkout still held an older ``[frozen]`` start path, so its
``frozen`` check found no start database. With the committed path,
``signoff run signoff/rigel_150.toml --only frozen`` passed. ``frozen`` of
``rigel`` passed all 11 items: base layers, placement, ports, pins, pin
order, outline and clock tree unchanged, and no change on TopVia1,
TopMetal1, TopVia2 or TopMetal2. Its figures are 0 cells added, removed,
resized or moved and 27 nets rerouted. ``equiv`` proved the final netlist
equal to the synthesis of the 1.3.1 RTL, ``rtl`` matched it to the RTL, and
``gatesim`` ran the 1.3.1 bench on both netlists.

=====================================  ====================  ====================
figure                                 1.3 (``rel13b``)      1.3.1 (``rel131``)
=====================================  ====================  ====================
setup, ``func``, slow corner           +0.444 ns             +0.444 ns
setup, 150 MHz grade                   -0.189 ns             -0.189 ns
hold, worst                            +0.021 ns             +0.021 ns
``clk`` spread, slow / fast            0.353 / 0.178 ns      0.353 / 0.178 ns
power on the workload                  27.016 mW             27.016 mW
utilization                            56.23 %               56.23 %
logic cells (sign-off's count)         29,601                29,664
=====================================  ====================  ====================
