Upsizing trial ``size-1``
=========================

The ECO rounds of ``rel14`` closed 7.30 ns at +0.147 ns and left the
150 MHz paths as routing had left them. The worst, -0.486 ns, was the
store-data bypass from ``u_execute.u_ls_result.g_slot[0].wb_result_q[20]``
through the register file's read mux to ``dx1.wdata_q[20]`` by the west
edge. Its launch clock arrived at 3.42 ns against a mean of 3.12 ns, and
its 5.68 ns of data path ran through a ``buf_2`` driving 218 fF (0.51 ns),
two ``buf_1`` fanout buffers (0.63 and 0.52 ns), a ``nand4_1`` driving
35 fF (0.69 ns) and four wire repeaters (1.05 ns). The other 101 failing
endpoints were spread over the AGU pointers, the loop unit, MAC slot 1's
E2 sum, fetch and the register-file entries, 0.0 to 0.28 ns short.

These trials ran the upsizing stage's two sessions (``eco_prepare.tcl``,
then ``size.tcl`` as in d02b95e) by hand on ``rel14``'s ``5_eco.odb``, with
``constraints/rigel_150_func.sdc``, and timed each routed result on its own
extraction at the slow corner in a session of its own.

==========================================  ==========  ==========  ==========  ===========
trial                                       cells       estimate    routed      137 MHz
==========================================  ==========  ==========  ==========  ===========
``rel14`` as signed off                     --          --          -0.486 ns   +0.147 ns
one round, sizing only                      36 resized  -0.110 ns   -0.115 ns   +0.518 ns
one round, sizing and pin swaps             29 resized  -0.073 ns   -0.137 ns   not timed
second round on the first round's result    5 resized   -0.115 ns   -0.115 ns   not timed
==========================================  ==========  ==========  ==========  ===========

The sizing-only round left 34 endpoints failing at 150 MHz with a TNS of
-1.64 ns (``rel14``: 102 and -11.07 ns). Routing moved its estimate by
5 ps, because sizing keeps every wire. With pin swaps the estimate was
better but 167 nets were routed again instead of 67, and the result was
worse, so the stage swaps no pins. The second round found little left to
size, and its routed result kept the worst slack and 34 failing endpoints
with a TNS of -1.600 ns. Left at -0.115 ns were
MAC slot 0's ``wb_result[27]``, the AGU pointer registers of LS slot 0 and
the same store-data bit into ``dx1``.

The first trial read the constraints before the clock tree was marked
built, so its port budgets were those of ideal clocks. It resized 175 cells
for output paths that sign-off does not fail, and its result was not used.
