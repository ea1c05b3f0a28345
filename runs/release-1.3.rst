Release 1.3, release run ``release-1.3``
========================================

The release 1.3 build is ``rel13b`` (``runs/rel13b.rst``), made once in a
clean clone of ``main`` at 1e2f46b with ``make gds views RIGEL_THREADS=8``
and ``build/`` empty. Its views were committed (d7a1025), each grade was
recorded with ``signoff run --record`` in its own clone, and the records
were committed (da0632f). The clone moved to that commit, which changes no
build input, and the release run was ``make -j2 signoff RIGEL_THREADS=8``
there. It rebuilt nothing, ran the sign-off of both grades side by side in
23 minutes, and then the scan shift, four-state, view and clock checks.
``signoff run signoff/rigel.toml --release`` ran on the same build beside
it, with its own output folder. Commit da0632f is tagged ``v1.3``.

Verdicts::

  SIGNOFF PASS rigel: 31 passed; not applicable: frozen, levels, faults
  SIGNOFF OPEN rigel_150 (not signed off): 30 passed; open: slack;
  not applicable: frozen, levels, faults

``rebuilt`` and ``record`` passed for both. ``--release`` of ``rigel`` gave
SIGNOFF PASS with 31 checks passed.

Our own checks, run by ``make signoff`` after the verdicts::

  note: 43 spare flops, held by tie cells, are in no chain
  scan_shift_sim: PASS 8 chains of 529 to 530 flops (4238 in all) shifted 594 cycles
  four_state_sim: PASS done, irq, fill_req_ready, fill_rsp_valid, apb_pready,
  apb_pslverr known through reset and 40 clk cycles after it
  check_views: PASS (rigel)
  check_views: PASS (rigel_150)

The scan shift check now accepts a flop outside the chains only if it is a
spare flop whose ``CLK``, ``RESET_B``, ``D``, ``SCD`` and ``SCE`` all come
from tie cells and whose ``Q`` drives nothing. On a copy of the final
netlist with ``spare_00_flop_0``'s clock on ``clk`` it failed, as it should::

  scan_shift_sim: FAIL 1 flops are in no chain, for example spare_00_flop_0

The floorplan check failed on the first database with spare cells, with 91
spare cells in the register-file fence and 43 spare flops in no chain,
before it learned the same rule and to pass fixed spare cells in the fence.

The release run's figures are those of the recorded runs in
``runs/rel13b.rst``, within the ``record`` check's 2 %. The rebuild of this
base inside the 1.3.1 release run is compared with it in
``runs/release-1.3.1.rst``.
