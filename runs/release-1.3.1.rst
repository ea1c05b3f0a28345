Release 1.3.1, release run ``release-1.3.1``
============================================

The release run was one ``make -j2 signoff RIGEL_THREADS=8`` in a clean
clone of ``main`` at dc9c765 with ``build/`` empty. It unpacked release
1.3's commit da0632f into ``build/base/source`` and built the base there
with that commit's own flow, synthesized the 1.3.1 RTL for sign-off's
``equiv`` check, applied the metal change in the stage ``6_metal``, wrote
the final database, the GDS and the views, signed off both grades side by
side, and ran the scan shift, four-state, view and clock checks.
``signoff run signoff/rigel.toml --release`` ran on the same build beside
it, with its own output folder. Commit dc9c765 is tagged ``v1.3.1``.

The base is the 1.3 layout byte for byte. Every stage database of the
rebuild, ``1_synth`` to ``6_final``, five ECO rounds included, has the same
checksum as in ``rel13b``, and so do the final DEF and the metal-change and
final databases of 1.3.1 against ``rel131``. This also rebuilds release 1.3
from a clean clone in one go.

Verdicts::

  SIGNOFF PASS rigel: 32 passed; not applicable: levels, faults
  SIGNOFF OPEN rigel_150 (not signed off): 31 passed; open: slack;
  not applicable: levels, faults

``frozen`` passed for both grades with 0 cells added, removed, resized or
moved and 27 nets rerouted. ``rebuilt`` and ``record`` passed for both, and
``signoff run --release`` of ``rigel`` gave SIGNOFF PASS with 32 checks
passed. The whole run took 119 minutes.

=========================================  =====================  =====================
figure                                     ``rigel`` (137 MHz)    ``rigel_150``
=========================================  =====================  =====================
setup, ``func``, slow / typical / fast     +0.444 / +2.429 /      -0.189 / +1.796 /
                                           +2.897 ns              +2.264 ns
setup, ``shift``, slow corner              +1.503 ns              +0.870 ns
hold, worst                                +0.021 ns (fast)       +0.021 ns (fast)
``clk`` spread, slow corner                0.353 ns               the same tree
utilization                                56.23 %                the same layout
power on the workload, typical corner      27.02 mW, clock        29.51 mW, clock
                                           9.74 mW                10.65 mW
IR drop, worse rail                        0.150 %                0.164 %
=========================================  =====================  =====================

These are the figures of release 1.3. The change touches only ``pclk``
paths with over 6 ns of setup slack (``runs/rel131.rst``).

Our own checks, run by ``make signoff`` after the verdicts::

  note: 43 spare flops, held by tie cells, are in no chain
  scan_shift_sim: PASS 8 chains of 529 to 530 flops (4238 in all) shifted 594 cycles
  four_state_sim: PASS done, irq, fill_req_ready, fill_rsp_valid, apb_pready,
  apb_pslverr known through reset and 40 clk cycles after it
  check_views: PASS (rigel)
  check_views: PASS (rigel_150)

CI: ``.ci/run`` passed in 12.0 minutes with ``RIGEL_THREADS=4`` and an empty
HOME, in a clean clone of ebf5293 (dc9c765 and the release 1.3 record)
without the shared lock.

What was not run: the ``rigel_150`` record of ``rel131`` failed its
``frozen`` check on a stale start path (``runs/rel131.rst``), and this run
is the first full sign-off of that grade on 1.3.1 with the committed path.
