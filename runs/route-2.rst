First routed block
==================

Run ``route-2`` was ``make -f flow/flow.mk gds`` on the RTL and scripts of
``place-4`` and ``cts-3``. It routed and wrote the final database, and then
stopped while streaming the GDS.

Routing
-------

Global routing had no overflow on any layer. Antenna repair at global route
inserted 206, 14 and 6 diodes in three rounds. Detailed routing ended clean,
but the antenna check after it still failed::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 19 net violations.

The router lengthens some nets after global routing, so the route stage now
checks antennas after detailed routing and, while any remain, takes the fill
out, repairs, puts the fill back and routes again (at most three rounds).

GDS
---

KLayout refused the temporary output name::

  ERROR: RuntimeError: Cannot determine format from filename in Layout.write

The stream now goes to ``6_final.tmp.gds`` and is renamed when it is
complete.

Timing after extraction
-----------------------

The final stage reported a setup slack of +1.05 ns and a hold slack of
-1.51 ns. Both figures were wrong, for two reasons. The stage read the
constraints before marking the tree as built, so the port budgets counted
from the clock port and not from the mean register arrival (the hold misses
were all on inputs such as ``fill_req_valid``). And with both corners loaded,
the extracted parasitics did not reach the delays in full: the same buffer
(``fanout5422``, 0.17 pF) took 0.14 ns there and 0.88 ns in a session with the
slow corner alone.

A session like the sign-off one (one corner, the func constraints read with
the tree built, parasitics extracted with the platform's rules and scaled by
1.12 at the slow corner and 0.88 at the fast one) gave:

=====================================  ==========  ==========
figure                                 slow        fast
=====================================  ==========  ==========
setup WNS (ns)                         -2.62       2.76
hold WNS (ns)                          -0.20       -0.09
=====================================  ==========  ==========

The worst setup path is the register-file read into
``u_execute.u_regfile.g_operand[0].operand_b_q[28]``, in which chains of
``sg13g2_buf_1`` fanout buffers drive 0.15 pF each (0.9 ns a stage) and the
last ``sg13g2_nand4_1`` drives 0.16 pF with a 2.8 ns slew. The flow's wire
estimate had seen none of this.

The final stage now reads the constraints with the tree built and reads the
scaled parasitics back with ``read_spef -corner`` for each corner. On the
routed database of this run it then reported -2.62 ns, the same as the
single-corner session.

Not checked
-----------

No GDS was written, so drc and lvs did not run. Sign-off itself was not run
on this database.
