Release 1.4 build ``rel14``
===========================

Release 1.4 is a new layout for two changes. The APB unit acts on a write
only in its setup phase, so an access phase left pending by ``presetn`` is
answered without effect, and the ``regfile`` path group also takes the
paths through the LS0 and LS1 store-data read ports. ``REVISION`` reads
0x00010400. The build ran ``make gds views synth RIGEL_THREADS=8`` in a clean
clone of 9e4a9db with ``build/`` empty, 115 minutes to the views. Its sign-off
preview found a hold miss and a fast-corner spread over target, so 7e53a48
added two stages after the clock-slew stage, and the build went on from
there in the same folder (``make gds views``). The stamps of every earlier
stage read unchanged at 7e53a48.

Placement and spare cells
-------------------------

Placement at 6.667 ns read -0.336 ns, 3 ps past the 5 % gate of the 150 MHz
grade (rel13b: -0.413 ns). Its worst ``regfile`` path was already a
store-data bypass, ``wb_result_q[17]`` of LS slot 0 to ``dy1.wdata_q[17]``,
at +0.01 ns. The spare stage (``build/rigel/reports/3_spare.txt``)::

  spare_clusters 41
  spare_clusters_cover 37
  spare_cells 533
  spare_area_um2 7067.1
  utilization_pct 52.44
  utilization_without_spares_pct 52.06
  farthest_cell_um 171.1
  cells_beyond_reach 85

So 85 cells at the edges of the logic lie 150 to 171.1 um from the nearest
cluster, where rel13b had 102 within 162.7 um.

Tree, route and ECO rounds
--------------------------

After the tree, utilization stood at 55.40 % and setup at 6.667 ns at
-0.82 ns, the bank-port select from decode into ``dy1.wdata_q``. Global
route had no overflow, none over the register file either. The five ECO
rounds started at +0.046, -0.141, +0.139, +0.141 and +0.147 ns of setup at
7.30 ns on their extraction. They inserted 87, 20, 3 and 2 buffers and 15
hold buffers, and each ended with RSZ-0064 on a few hold endpoints. Their
two-corner sessions read -0.019 ns of hold at the fast corner at the end.
No register clock pin came within 15 ps of the typical-corner slew limit
(worst 101.9 ps), so the clock-slew stage added nothing.

Spread and hold stages
----------------------

Timed one corner a session, as sign-off times it, the result of the rounds
read -0.048 ns of hold at the fast corner on one scan data input,
``u_memory.u_fill.bank_data[44]/SCD``, and the ``clk`` spread was 0.218 ns at
the fast corner against 0.20 ns. The late end at the fast corner was the
fill port's accept tree, whose leaves stand behind one or two
``sg13g2_buf_2`` pads from the slow-corner balance. That pad's delay falls
less than the tree's towards the fast corner.

The stage ``5_spread`` takes the last pad out in front of each leaf whose
registers all end beyond 0.18 ns above the earliest register at the fast
corner, as long as the leaf stays a pad step after the earliest register at
the slow corner (``build/rigel/reports/5_spread_before.txt`` and
``5_spread_after.txt``)::

  fast corner arrivals 1.181 to 1.399 ns, spread 0.218, leaves beyond 1.361 lose a pad
  clock pads taken out: 13

  clock     corner     pins     min    mean     max    skew
  before: clk slow     4158   2.973   3.119   3.321   0.348
          clk fast     4158   1.181   1.255   1.399   0.218
  after:  clk slow     4158   2.973   3.117   3.320   0.347
          clk fast     4158   1.181   1.254   1.362   0.181

That moved the capture clock of ``bank_data[44]`` earlier, and its hold
slack to +0.003 ns. The stage ``5_hold`` then gave it an
``sg13g2_dlygate4sd1_1`` of its own, and its check session read::

  hold endpoints under the margin at the fast corner: 0, worst hold slack 0.0225 ns

Final utilization is 56.25 %, 55.87 % without the spare cells.

Sign-off
--------

``signoff run --record`` of each grade at 7e53a48, each in its own clone
over the one build, about 20 minutes each side by side::

  SIGNOFF PASS rigel: 30 passed; not applicable: frozen, levels, faults, record
  SIGNOFF OPEN rigel_150 (not signed off): 29 passed; open: slack;
  not applicable: frozen, levels, faults, record

The worst setup path of both grades is in the ``regfile`` group: the
store-data bypass from ``u_execute.u_ls_result.g_slot[0].wb_result_q[20]``
through the read mux to ``dx1.wdata_q[20]`` by the west edge, +0.147 ns at
137 MHz and -0.486 ns at 150 MHz (102 of 9,157 endpoints miss, TNS
-11.07 ns).

==========================================  ====================  ====================  ====================
figure                                      ``rel13b``            ``rel14``             ``rel14``, 150 MHz
==========================================  ====================  ====================  ====================
setup, ``func``, slow / typ / fast          +0.444 / +2.429 /     +0.147 / +2.204 /     -0.486 / +1.571 /
                                            +2.897 ns             +2.827 ns             +2.194 ns
setup, ``shift``, slow corner               +1.503 ns             +1.538 ns             +0.905 ns
``regfile`` group, slow corner              +2.051 ns             +0.147 ns             -0.486 ns
                                            (operands only)
hold, worst                                 +0.021 ns             +0.022 ns             +0.022 ns
``clk`` spread, slow / typical / fast       0.353 / 0.240 /       0.347 / 0.224 /       the same tree
                                            0.178 ns              0.181 ns
mean ``clk`` arrival, slow corner           2.881 ns              3.117 ns              the same tree
hold cells                                  420                   701                   the same layout
clock-pin slew, typical corner              99 ps                 102 ps                the same layout
utilization                                 56.23 %               56.25 %               the same layout
logic cells, placed cells                   29,601, 41,789        29,526, 41,893        the same layout
power on the workload                       27.02 mW              27.70 mW              30.26 mW
clock power                                 9.74 mW               10.53 mW              11.51 mW
IR drop, worse rail                         0.150 %               0.179 %               0.196 %
port skew                                   0.134 ns              0.467 ns              the same layout
==========================================  ====================  ====================  ====================

The ``regfile`` figure of rel13b covers the MAC operand paths only; with the
store-data ports in the group it is the block's worst setup path. The hold
cells are instances named ``hold*``: 494 of the 701 sit on scan hops into
``SCD`` (``scripts/clock_tree_analysis.tcl`` at the fast corner), 88 on port
paths and 70 on SRAM inputs. Port skew is sign-off's figure for the registers
on port paths, whose limit with macros is 500 ps. We did not trace how much
of the rise from 0.134 ns comes from the spread stage, which moved the
accept tree's registers earlier.

Not run on this build: a second build of the same commits up to the
clock-slew stage, so the ECO rounds are not shown to repeat here, and the
build did not run from one commit in one go. The spread and hold stages
repeated byte for byte from a copy of ``5_slew`` (``runs/release-1.4.rst``).
