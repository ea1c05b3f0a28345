Release 1.6, release run ``release-1.6``
========================================

The release run was one ``make -j2 signoff RIGEL_THREADS=12`` in a clean
clone of ``main`` at 390b4fb with ``build/`` empty, started at 21:47. It
synthesized the RTL, ran every stage of the flow from the floorplan to the
GDS, wrote the views, signed off both grades side by side and ran the scan
shift, four-state, view and clock checks. It took 231 minutes (13,883 s),
of which the hold stage with its trim took about 40.
Commit 390b4fb is tagged ``v1.6``.

The hold stage printed the same counts as in ``rel16``::

  delay cells: 990, taken out: 459, kept: 0 for port, 46 for setup, 0 for no timed pin, 485 for hold
  delay cells taken out: 455, kept for their span: 4
  nets to route: 433

and its first fix round added 29 delay cells, as in ``rel16``.

Verdicts::

  SIGNOFF PASS rigel: 31 passed; not applicable: frozen, levels, faults
  SIGNOFF PASS rigel_150: 31 passed; not applicable: frozen, levels, faults

``rebuilt`` and ``record`` passed for both grades, so the views built here
equal the committed ones, and the main figures lie within 2 % of those
recorded from ``rel16``. Every figure in the table equals that of
``rel16`` (``runs/rel16.rst``), and the layout picture drawn from this
run's ``6_final.odb`` with ``flow/scripts/layout_image.py`` is byte for
byte ``runs/rel16.png``. The stage databases of ``rel16`` were not kept,
so their checksums were not compared.

=========================================  ====================  ====================
figure                                     ``rigel``             ``rigel_150``
=========================================  ====================  ====================
setup, slow corner                         +0.678 ns             +0.045 ns
hold, every mode and corner                +0.026 ns             +0.026 ns
hold, ``func`` fast / typical / slow       +0.036 / +0.101 /     the same
                                           +0.148 ns
hold, ``shift`` fast / typical / slow      +0.026 / +0.073 /     the same
                                           +0.148 ns
scan shift setup, slow corner              +1.115 ns             +0.482 ns
power on the workload                      27.55 mW              30.09 mW
of which clock tree                        10.38 mW              11.35 mW
static IR drop, worst rail                 0.158 %               0.173 %
utilization                                56.46 %               56.46 %
logic cells                                29,642                29,642
cell area                                  659,950 um2           659,950 um2
clock slew, typical corner                 76.7 ps               76.7 ps
port skew (worst mode)                     0.574 ns              0.574 ns
DRC markers                                0                     0
=========================================  ====================  ====================

Our own checks on the same build::

  scan_shift_sim: PASS 8 chains of 530 to 530 flops (4240 in all) shifted 594 cycles in build/rigel/6_final.v
  four_state_sim: PASS done, irq, fill_req_ready, fill_rsp_valid, apb_pready, apb_pslverr known through reset and 40 clk cycles after it in build/rigel/6_final.v
  check_views: PASS (rigel)
  check_views: PASS (rigel_150)

The views reproduce sign-off's setup and hold but for the fast ``shift``
hold, +0.019 ns from the views against +0.026 ns, as in ``rel16``. Both
SPEF files of ``build/views`` equal sign-off's extraction of their corner
line for line apart from the ``*DATE`` line. ``make clock-report`` gave::

  clk       slow       4158   3.019   3.143   3.401   0.382
  clk       typical    4158   1.863   1.953   2.140   0.277
  clk       fast       4158   1.209   1.281   1.411   0.203

Report excerpts are in ``runs/release-1.6/``. The global route is that of
release 1.5, and its congestion picture is ``runs/release-1.5/congestion.png``.
After the release run, ``signoff run --release`` of each grade, with its
own ``--out``, ran on this build at 390b4fb (10 minutes, side by side)::

  SIGNOFF PASS rigel: 31 passed; not applicable: frozen, levels, faults
  SIGNOFF PASS rigel_150: 31 passed; not applicable: frozen, levels, faults

It noted that the kit's extra DRC rules were not run, since the block has
over 10,000 cells.
