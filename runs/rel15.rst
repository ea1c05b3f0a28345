Release 1.5 build ``rel15``
===========================

Release 1.5 is a new layout for three changes. An APB write whose setup
phase is sampled while the release synchronizer still holds the APB side
now acts as any other transfer (35bc9b3). An upsizing stage after the ECO
rounds sizes cells on the 150 MHz paths against that grade's sign-off
constraints (d02b95e). The hold stage also times the shift mode and fixes
output ports at their driving buffer, in two rounds (9db997b, f44d84c).
``REVISION`` reads 0x00010500.

The build ran ``make gds views synth RIGEL_THREADS=12`` in a clean clone of
16a3675 with ``build/`` empty, 132 minutes to the views. Its record runs
failed ``slack`` on output hold in shift mode, so the clone went on at
9db997b and f44d84c in the same folder, where only the stamps of
``5_hold``, ``6_final`` and the GDS changed. This build wrote the committed
views and the recorded figures (``signoff run --record`` of each grade at
0189a48)::

  SIGNOFF PASS rigel: 30 passed; not applicable: frozen, levels, faults, record
  SIGNOFF PASS rigel_150: 30 passed; not applicable: frozen, levels, faults, record

On the same build ``make views-check clock-report scan-check four-state``
passed: the views reproduce sign-off's setup and hold, eight chains of 530
flops shift, and the outputs are known through reset.

Placement and spare cells
-------------------------

Placement at 6.667 ns read -0.360 ns (TNS -6.34 ns), 27 ps past the 5 %
gate of the 150 MHz grade (``rel14``: -0.336 ns), with the register file's
store-data read into ``dy1.wdata_q`` as the worst path. The spare stage
placed 43 clusters of 559 cells (7,412 um2), and the farthest placed cell
lies 156.5 um from its nearest cluster, 42 cells beyond 150 um (``rel14``:
85 cells, 171.1 um). Utilization was 52.54 %, 52.14 % without the spare
cells.

Tree, route and ECO rounds
--------------------------

After the tree, utilization stood at 55.54 %. Global route had no
overflow, none over the register file either, and read -0.16 ns at
6.667 ns. The five ECO rounds started at -0.432, -1.219, +0.222, +0.173
and -0.185 ns of setup at 7.30 ns on their extraction. Each also read a
hold miss at the fast corner in its two-corner session (-0.071 to
-0.076 ns) and slew misses (681 in the first, 17 in the last), so no round
stood. The first round's
clock balance padded 166 early branches with 261 buffers, to arrivals of
2.955 to 3.366 ns.

Upsizing
--------

On the ECO result's extraction the 150 MHz setup at the slow corner read
-0.539 ns (TNS -12.51 ns). The first round resized 19 cells, most of them
``buf_1`` and ``buf_2`` fanout buffers and two wire repeaters, and routed
36 nets again. The second round began at +0.036 ns on the new extraction
and resized 2 more::

  size round 1 start: setup -0.539 ns, TNS -12.507 ns at the slow corner
  size round 1 sized: setup 0.051 ns, TNS 0.000 ns at the slow corner
  size round 2 start: setup 0.036 ns, TNS 0.000 ns at the slow corner
  size round 2 sized: setup 0.058 ns, TNS 0.000 ns at the slow corner

Clock slew, spread and hold
---------------------------

No register clock pin came within 15 ps of the typical-corner slew limit.
The spread stage found the ``clk`` arrivals at the fast corner at 1.208 to
1.411 ns, a spread of 0.203 ns, and took one pad out. The latest registers
are nine of register-file entry 8 (1.401 to 1.411 ns), whose leaf also
holds registers at 1.378 ns, so the stage left it, and the spreads stayed
0.380 ns slow and 0.203 ns fast, 3 ps over the 0.20 ns target.

The hold stage's first round listed 12 scan data inputs at the fast corner
in ``func`` (11 of the cycle counter and one of ``start_word``, worst
-0.071 ns) and, in ``shift``, the same 12 and 16 inputs of the
``apb_prdata`` output buffers (worst ``output1996/A`` at -0.017 ns), and
gave each of the 28 pins a delay cell. Its second round found
``output1994/A`` at -0.008 ns, which had stood above the margin before, and
4 more under 20 ps, and gave them 5 cells. The check sessions read::

  hold endpoints under the margin at the fast corner: 0, worst hold slack 0.0235 ns
  hold endpoints under the margin at the fast corner: 2, worst hold slack 0.0193 ns

Final utilization is 56.86 %, 56.46 % without the spare cells, and the
block holds 1,023 hold cells (``rel14``: 701). The final stage read
+0.058 ns of setup at 6.667 ns.

Not run on this build: a rebuild from one commit in one go, which the
release run does.
