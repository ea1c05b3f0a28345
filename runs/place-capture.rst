SRAM capture flops under the macro pins
=======================================

The read data of every SRAM arrives about 5.5 ns into the 7.30 ns cycle at
the slow corner, so the flops that take it must sit under the macro's pins.
In ``cts-3`` they did not. The worst read path ended on
``u_frontend.u_fetch.pbf_rdata[38]`` behind three repeaters, and the
data-bank capture registers lay up to 355 um from their pins, although the
bank channels were only a quarter full.

``flow/scripts/capture_placement.tcl`` now traces each macro's ``A_DOUT``
nets before global placement. A flop whose D is on such a net is placed in
the rows along that macro's pin face, at its pin. A flop fed from both
program-buffer macros through one mux (the fill read ``pbf_rdata``) is placed
in the rows below, at the midpoint of its two pins, because its two source
pins are 799 um apart. The flops stay fixed during global placement and are
released for repair and legalization.

Attempts
--------

``scratch-place-4`` gave each macro an exclusive region and group instead.
With seven thin regions beside the register-file fence the global placer
diverged and legalization then moved nearly every cell::

  [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
  delta HPWL                  152 %

It ended at -8.48 ns, so regions were dropped for fixed locations.

``scratch-place-5`` fixed the flops in rows before global placement. The
read path went from 0.033 to 0.284 ns, but the store-data path from the
register file into ``dy0.wdata_q[31]`` ended at -2.53 ns, where an
``sg13g2_a21oi_1`` drives 620 um of wire unbuffered. The last repair pass
skips buffering, which is the fault noted in ``place-3``.
``scratch-place-6`` added a wire-length limit of 400 um to ``repair_design``.
It ended worse (-2.89 ns, read path -0.19 ns), so the limit was not kept.

``place-5`` is the placement of ``route-3`` (``make gds``), with the capture
flops of ``scratch-place-5`` and, from the same landing, the wire parasitics
of ``flow/scripts/rc.tcl``, a setup margin of 0.3 ns and a 1.0 ns slew target.
At the clock tree the worst path was a clock-gate enable::

  Startpoint: u_frontend.u_line_queue.head[1]$_DFF_PN0_
  Endpoint: pb0.u_input_gate.u_cell
          -1.88   slack (VIOLATED)

Its select from the queue head fans out to the line queue's 512 data flops,
which now lie along the whole 1,600 um row under the program buffer.
``scratch-place-7`` therefore left the line queue (four flops on each pin) to
the placer and pinned only the single capture flop of each pin and the fill
read. Its legalization stopped on ``[ERROR DPL-0017] cannot place instance
_56341_``, which was not investigated, so the scripts keep the ``place-5``
rule.

Results
-------

===================================  =========  =========  =========  =========
figure                               place-4    s-place-5  s-place-6  place-5
===================================  =========  =========  =========  =========
setup WNS, slow (ns)                 -0.523     -2.528     -2.890     -2.399
setup TNS, slow (ns)                 -16.358    -99.226    -60.532    -140.942
SRAM read path slack, slow (ns)      0.033      0.284      -0.186     -0.287
SRAM inputs failing hold, slow       486        459        452        378
bank X channel density (%)           27.1       28.2       30.1       29.6
utilization (%)                      54.1       54.0       55.3       55.2
===================================  =========  =========  =========  =========

All of these are placed figures with ideal clocks. ``place-5`` counts with
the pessimistic wire parasitics of ``rc.tcl``, so it does not compare
directly with the runs before it. Its read path misses on
``u_frontend.u_fetch.pbf_rdata``, which gets the 0.5 ns clock advance of
the macros only after the tree.

Distance from each capture flop to its ``A_DOUT`` pin, after the tree:

=============  ======================  ======================
macro          cts-3 mean / max (um)   route-3 mean / max (um)
=============  ======================  ======================
``dx0``        276 / 355               18 / 20
``dx1``        128 / 343               16 / 18
``dy0``        98 / 291                18 / 20
``dy1``        114 / 328               16 / 18
``pb0``        138 / 331               31 / 210
=============  ======================  ======================

In ``cts-3`` only 93 of the 256 line-queue flops of ``pb0`` still took
``A_DOUT`` directly, the others behind repeaters. In ``route-3`` 252 do.

Open
----

Pinning the line queue under the program buffer costs the queue's read
select 1.9 ns. The line queue either needs its read mux registered closer to
the aligner, which is an RTL change, or a placement that keeps it near its
pins without spreading it over the full row.
