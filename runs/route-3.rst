Routed block with the capture flops at the macros
=================================================

Run ``route-3`` was ``make -f flow/flow.mk gds`` with the placement of
``place-5`` (``runs/place-capture.rst``), the scan-out tie cells removed at
stitching, repair on global-route parasitics, antenna repair after detailed
routing, and the final stage reading scaled parasitics for each corner.
The scan tie cells no longer drive the ``scan_out`` nets, but the structure
check of sign-off was not run again to confirm it.

Routing
-------

Global routing had no overflow on any layer. ``flow/scripts/route_report.tcl``
reads the usage of every gcell from the database and wrote::

  gcells_regfile 4218
  overflow_regfile 0
  peak_usage_regfile_pct 100.0
  overflow_total 0

so the register file has no overflow, although its busiest gcell is full.
The map is ``runs/route-3-congestion.png`` (white is free, red is full, the
frame is the register-file fence). Detailed routing ended with no violation.
The antenna check after it found 13 nets, one repair round inserted 14
diodes, and the check after the second detailed route found none::

  [INFO ANT-0002] Found 13 net violations.
  [INFO GRT-0015] Inserted 14 diodes.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.

The first attempt at the GDS stopped on four bit-cell kit cells that the
SRAM LEFs define without a GDS. They are never placed, so the stream now
allows them to be empty.

Timing after extraction
-----------------------

=====================================  ==========  ==========
figure                                 slow        fast
=====================================  ==========  ==========
setup WNS (ns)                         -1.755      3.049
setup TNS (ns)                         -167.321    0.000
hold WNS (ns)                          0.075       -0.008
register-file group WNS (ns)           -0.43
=====================================  ==========  ==========

These come from the final stage, with parasitics scaled by 1.12 and 0.88.
The single-corner sessions that wrote the views gave -1.73 and +0.04 ns at
the slow corner and +3.06 and -0.02 ns at the fast corner. Against
``route-2`` (-2.62 ns) the register-file group gained 2.2 ns. The worst path
is now the clock-gate enable of the program-buffer input flops, from the
line-queue head::

  Startpoint: u_frontend.u_line_queue.head[1]$_DFF_PN0_
  Endpoint: pb1.u_input_gate.u_cell
          -1.75   slack (VIOLATED)

The head selects among the line queue's 512 data flops, which now lie along
the whole program-buffer row, and the fetch decision that enables the gate
follows that select. This is far too much for an ECO, so no ECO stage was
written.

Power grid
----------

A session of ``analyze_power_grid`` on the final database, with the feed
points of ``signoff/rigel_power.toml`` (TopMetal2 assumed at 200 um for each
net), typical libraries and the tool's default activity (26.4 mW), gave a
worst drop of 2.48 mV (0.21%) on VDD and 1.64 mV (0.14%) on VSS, against
the specification's 24 mV. The activity is not the workload's.

Not checked
-----------

The route stage's log of this run was overwritten by a second ``make gds``
that was stopped during its global route, because the stamp of the route
stage was stale (``route.tcl`` had changed after the run took its stamps).
The lines above were read before that. The final stage and the GDS were then
run by hand with the recipe's commands. drc, lvs and the full sign-off were
not run.
