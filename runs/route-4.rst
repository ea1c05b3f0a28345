Placement without the line-queue rows (stopped)
===============================================

After ``signoff-1`` we tried to take back the line-queue part of the
capture placement of ``route-3``, whose rows under the program buffer put
1.7 ns on the queue head select and 70 fF on the program-buffer outputs, and
to buffer every port (``buffer_ports``), which the electrical check asks for.
Three placement runs followed, each from the floorplan of ``route-3``.

=============================================  ============================
change                                         result
=============================================  ============================
program-buffer capture rows left out,          DPL-0017 on ``_56341_`` at
ports buffered                                 the last legalization
as above, legalization search 2,000 x 400      same
as above, repair cells kept out of the         same
register-file group
=============================================  ============================

Global placement and repair were better than in ``route-3`` before the
failure, with a placement estimate of -0.15 ns at the slow corner against a
0.3 ns repair margin::

  final |  0 |  374 |  255 |  0 |  42 |  +0.4% |  -0.152 |  -216.2 |  -0.7 |  120

The fill-read flops of the program buffer were still pinned, in rows taken
from the data banks' south-facing pins, which is the wrong place once the
program buffer has no rows of its own. That is the likeliest cause of the
legalization failure and was not confirmed. The placement scripts are back
at the ``route-3`` state, and the databases of ``route-3`` are the ones
signed off in ``signoff-2``.
