Sign-off of commit af25b8c, run ``signoff-agu``
===============================================

Commit af25b8c adds the bench run ``agu`` (``tests/cases/agu_steps.s``,
described in ``tests/README.rst``) and changes no RTL, constraint or flow
file, so its layout is that of release 1.6. The run was one
``make -j2 signoff RIGEL_THREADS=12`` in a clean clone of ``main`` at af25b8c
with ``build/`` empty, started at 12:23 and ended at 15:39 (196 minutes). It
synthesized the RTL, ran every stage of the flow from the floorplan to the
GDS, wrote the views, signed off both grades side by side and ran the scan
shift, four-state, view and clock checks.

The hold stage printed the same counts as in ``release-1.6``::

  delay cells: 990, taken out: 459, kept: 0 for port, 46 for setup, 0 for no timed pin, 485 for hold
  delay cells taken out: 455, kept for their span: 4

and its fix rounds added 29 and 7 delay cells, as there.

Verdicts::

  SIGNOFF PASS rigel: 31 passed; not applicable: frozen, levels, faults
  SIGNOFF PASS rigel_150: 31 passed; not applicable: frozen, levels, faults

In both grades the ``bench`` check ran twelve runs, ``run/test=agu``
among them, and ``gatesim`` ran ``synth/test=agu`` and ``final/test=agu``
on the synthesized and the final netlist; all passed. ``rebuilt`` and
``record`` passed for both grades.

Every figure in the sign-off reports of both grades (setup, hold in each
mode and corner, power and its parts, IR drop, utilization, cell counts and
area, clock slew) equals that of ``release-1.6`` (``runs/release-1.6.rst``),
and the report excerpts in ``runs/signoff-agu/`` equal those in
``runs/release-1.6/`` but for their first line, which names the run. The
layout picture drawn from this run's ``6_final.odb`` with
``flow/scripts/layout_image.py`` is byte for byte ``runs/rel16.png``.

Our own checks on the same build::

  scan_shift_sim: PASS 8 chains of 530 to 530 flops (4240 in all) shifted 594 cycles in build/rigel/6_final.v
  four_state_sim: PASS done, irq, fill_req_ready, fill_rsp_valid, apb_pready, apb_pslverr known through reset and 40 clk cycles after it in build/rigel/6_final.v
  check_views: PASS (rigel)
  check_views: PASS (rigel_150)

As in ``release-1.6``, the views read the fast ``shift`` hold as +0.019 ns
against sign-off's +0.026 ns. ``make clock-report`` gave::

  clk       slow       4158   3.019   3.143   3.401   0.382
  clk       typical    4158   1.863   1.953   2.140   0.277
  clk       fast       4158   1.209   1.281   1.411   0.203

Report excerpts are in ``runs/signoff-agu/``. After the run,
``signoff run --release`` of each grade, with its own ``--out``, ran on this
build at af25b8c (10 minutes, side by side)::

  SIGNOFF PASS rigel: 31 passed; not applicable: frozen, levels, faults
  SIGNOFF PASS rigel_150: 31 passed; not applicable: frozen, levels, faults

It noted that the kit's extra DRC rules were not run, since the block has
over 10,000 cells.
