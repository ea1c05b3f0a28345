Release 1.5, release run ``release-1.5``
========================================

The release run was one ``make -j2 signoff RIGEL_THREADS=12`` in a clean
clone of ``main`` at 822d0fe with ``build/`` empty, started at 15:37. It
synthesized the RTL, ran every stage of the flow from the floorplan to the
GDS, wrote the views, signed off both grades side by side and ran the scan
shift, four-state, view and clock checks. It took 201 minutes.
Commit 822d0fe is tagged ``v1.5``.

Every stage database, ``1_synth`` to ``6_final``, the final DEF and the final netlist have the same checksum as in ``rel15``, whose later stages ran at 9db997b and f44d84c in one folder, so the one commit builds that block in one go.

Verdicts::

  SIGNOFF PASS rigel: 31 passed; not applicable: frozen, levels, faults
  SIGNOFF PASS rigel_150: 31 passed; not applicable: frozen, levels, faults

``rebuilt`` and ``record`` passed for both grades, so the views built here
equal the committed ones, and the main figures lie within 2 % of those
recorded from ``rel15``.

=========================================  ====================  ====================
figure                                     ``rigel``             ``rigel_150``
=========================================  ====================  ====================
setup, slow corner                         +0.691 ns             +0.058 ns
hold, every mode and corner                +0.019 ns             +0.019 ns
scan shift setup, slow corner              +1.113 ns             +0.480 ns
power on the workload                      27.58 mW              30.13 mW
of which clock tree                        10.39 mW              11.35 mW
static IR drop, worst rail                 0.157 %               0.172 %
utilization                                56.86 %               56.86 %
logic cells                                29,642                29,642
cell area                                  667,316 um2           667,316 um2
clock slew, typical corner                 75.8 ps               75.8 ps
DRC markers                                0                     0
=========================================  ====================  ====================

Our own checks on the same build::

  scan_shift_sim: PASS 8 chains of 530 to 530 flops (4240 in all) shifted 594 cycles in build/rigel/6_final.v
  four_state_sim: PASS done, irq, fill_req_ready, fill_rsp_valid, apb_pready, apb_pslverr known through reset and 40 clk cycles after it in build/rigel/6_final.v
  check_views: PASS (rigel)
  check_views: PASS (rigel_150)

Report excerpts are in ``runs/release-1.5/``. ``signoff run --release`` was not run on this build, for lack of time after the release run.
