Release 1.2, release run ``release-1.2b``
=========================================

The release 1.2 build is ``rel12f`` (``runs/rel12f.rst``). It was built once
in a clean clone of ``main`` at ad9fec0 with ``make gds views
RIGEL_THREADS=8`` and ``build/`` empty. The same clone then moved to
e4e9431, which adds the clock-slew stage after the ECO rounds, and ``make
gds views RIGEL_THREADS=8`` there ran that stage, the final stage, the GDS
and the views, and found every earlier stage up to date. Its views and
recorded figures were committed (55c8629), and the clone moved to that
commit, which changes no build input. The release run ``release-1.2b`` was
``make -j2 signoff RIGEL_THREADS=8`` there. It rebuilt nothing, ran the
sign-off of both grades side by side, and then the scan shift, four-state,
view and clock checks. ``signoff run signoff/rigel.toml --release`` ran on
the same build beside it, with its own output folder. Commit 55c8629 is
tagged ``v1.2``. The tag first stood on 2b7044b, the release of the earlier
build ``rel12d`` (``runs/release-1.2.rst``), which now carries
``v1.2-rel12d``.

Verdicts::

  SIGNOFF PASS rigel: 31 passed; not applicable: frozen, levels, faults
  SIGNOFF OPEN rigel_150 (not signed off): 30 passed; open: slack;
  not applicable: frozen, levels, faults

``rebuilt`` passed for both with the committed views, and ``record`` passed
for both against the figures recorded from the same build. ``signoff run
signoff/rigel.toml --release`` also gave SIGNOFF PASS with 31 checks
passed. Its DRC left out the kit's extra rules, as the tool does for a
release of over 10,000 cells, while the sign-off of the release run ran
them with no marker. ``--release`` of ``rigel_150`` cannot pass while its
setup stands in ``signoff/pending``.

Our own checks, run by ``make signoff`` after the verdicts::

  scan_shift_sim: PASS 8 chains of 529 to 530 flops (4238 in all) shifted 594 cycles
  four_state_sim: PASS done, irq, fill_req_ready, fill_rsp_valid, apb_pready,
  apb_pslverr known through reset and 40 clk cycles after it
  check_views: PASS (rigel)
  check_views: PASS (rigel_150)
  clock_report: insertion delay and skew of clk, pclk and the SRAM clocks at three corners

The views read back as the chip reads them gave the sign-off's slacks at
both grades (``func`` slow setup +0.192 and -0.441 ns, fast hold +0.031 ns
in both).

CI: ``.ci/run`` passed in 12.5 minutes with ``RIGEL_THREADS=4`` and an empty
HOME, in a clean clone of 565e74e (this record's commit but for this
paragraph) without the shared lock. Its first run on ad9fec0 stopped in
sign-off's ``mutants`` check, which could not start its bench ("prlimit:
failed to execute ... Text file busy"). The rerun of the same commit passed,
and nothing was changed for it.

Figures
-------

Spreads and arrivals from ``make clock-report``, hold buffers from
``scripts/clock_tree_analysis.tcl`` on the final database with the flow's
extraction, the rest from the sign-off runs.

=========================================  =====================  =====================
figure                                     ``rigel`` (137 MHz)    ``rigel_150``
=========================================  =====================  =====================
setup, ``func``, slow / typical / fast     +0.192 / +2.477 /      -0.441 / +1.844 /
                                           +2.924 ns              +2.291 ns
setup, ``shift``, slow corner              +1.772 ns              +1.139 ns
hold, worst of modes and corners           +0.031 ns (fast)       +0.031 ns (fast)
``regfile`` group, slow corner             +1.916 ns              +1.283 ns
``clk`` spread, slow / typical / fast      0.361 / 0.269 /        the same tree
                                           0.199 ns
mean ``clk`` arrival, slow / typ / fast    2.684 / 1.666 /        the same tree
                                           1.094 ns
SRAM clock lead, slow corner               0.96 to 1.07 ns        the same tree
hold buffers                               559, 9,096 um2         the same layout
clock-pin slew, typical corner             131 ps worst           the same layout
utilization, cells and macros              56.56 %                the same layout
cells                                      29,633 logic cells,    the same layout
                                           41,767 placed
power on the workload, typical corner      27.80 mW, clock        30.36 mW, clock
                                           10.27 mW               11.22 mW
static IR drop, VDD / VSS                  1.91 / 1.39 mV         2.10 / 1.52 mV
DRC, LVS                                   0 markers, clean       0 markers, clean
=========================================  =====================  =====================

Against release 1.1 (``release-1.1b``): setup +0.107 ns, hold +0.039 ns,
spreads 0.393 and 0.183 ns, 633 hold buffers, 25.2 mW of which 8.86 mW
clock, utilization 55.2 %.

The open item
-------------

The worst 150 MHz path runs from the aligner's ``release_word_select[2]``
into the loop unit's ``copy_count[12]`` (-0.441 ns). The 70 failing
endpoints lie in the loop unit (29), the aligner (16), the register file
(10, with the registered write hits into an entry's gate enable at
-0.321 ns), fetch (8), the line queue (4), ``dy0`` (2) and the input gate
of ``pb1`` (1). The earlier build ``rel12d`` missed by 0.309 ns on 61
endpoints, led by the register-file write path. The ECO rounds close 7.30 ns,
so the 6.667 ns paths stay as the route stage left them, and the figure
moves from build to build.

Excerpts of the reports are in ``runs/release-1.2b/`` (137 MHz) and
``runs/release-1.2b/rigel_150/`` (power, IR and the ``regfile`` group at
150 MHz): the ``regfile`` path group, the global-route usage over the
register-file fence with its picture, the clocks, IR drop per rail, power,
utilization and cell counts.

Not run: timing of scan capture, a chip-level route to the abstract, IR drop
with the chip's real TopMetal2 grid, metal density, any check inside the
SRAMs, and a second full build of 55c8629 to show that the ECO rounds repeat.
