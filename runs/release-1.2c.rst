Release 1.2, clean rebuild ``release-1.2c``
===========================================

The release 1.2 build ``rel12f`` was made in two steps in one clone (ad9fec0,
then e4e9431 for the clock-slew stage), and the release run ``release-1.2b``
rebuilt nothing, so its ECO rounds had run only once. This run builds the
release again in one go to show that the tag's inputs give the same block.

It was ``make -j2 signoff RIGEL_THREADS=8`` in a clean clone of commit
20a4a30 with ``build/`` empty. That commit is 55c8629 (tag ``v1.2``) plus
run records only, so the build inputs are those of the release. The run
took 170 minutes for the whole flow, the views, the sign-off of both grades
and our own checks.

Verdicts
--------

``rigel`` ended SIGNOFF PASS with 31 checks passed, ``rebuilt`` and
``record`` among them. The abstract and the timing models built here
therefore agree with the committed ones, and the run's main figures lie
within 2% of those recorded from ``rel12f``. ``rigel_150`` ended SIGNOFF
OPEN, with only its setup at the slow corner open, which stands in
``signoff/pending``. The scan shift, four-state, view (both grades) and
clock checks passed.

Figures
-------

=========================================  ========================  ========================
figure                                     ``release-1.2b``          ``release-1.2c``
                                           (``rel12f``)
=========================================  ========================  ========================
setup, ``func``, slow corner, 137 MHz      +0.192 ns                 +0.192 ns
setup, ``func``, slow corner, 150 MHz      -0.441 ns                 -0.441 ns
hold, worst of modes and corners           +0.031 ns                 +0.031 ns
power on the workload, 137 / 150 MHz       27.80 / 30.36 mW          27.80 / 30.36 mW
``clk`` spread, slow / typical / fast      0.361 / 0.269 / 0.199 ns  0.361 / 0.269 / 0.199 ns
slack at the start of ECO rounds 1 to 5    -0.293, -1.267, +0.194,   -0.293, -1.267, +0.194,
                                           +0.193, +0.192 ns         +0.193, +0.192 ns
=========================================  ========================  ========================

Every figure equals the earlier one to the last digit. The five ECO rounds
began at the same slacks as in ``rel12f``, so the rounds repeat on a clean
build at eight threads, and one ``make signoff`` of the release's inputs
rebuilds release 1.2.

Not kept or not run
-------------------

No reports or excerpts of this run are in the repository, so the excerpts
of ``release-1.2b`` stand for the figures above. ``make signoff`` runs no
check beyond those of ``release-1.2b``, so what that run left out (timing of
scan capture, a chip-level route to the abstract, IR drop with the chip's
TopMetal2 grid, metal density and any check inside the SRAMs) is still
unrun.
