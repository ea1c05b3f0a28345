=============================
Rigel-DSP interface notes
=============================

``rigel`` has three functional interfaces: a 64-bit valid/ready fill port on
``clk`` for the chip's DMA, an APB slave on ``pclk`` for configuration and
control, and two status outputs. Every output except ``scan_out`` comes from
a flop, with only buffers between the flop and the pin. ``scan_out`` is tied
low in the RTL and connected when the flow stitches the chains. The parameter
``MAC_SLOTS`` (2 or 3) changes nothing at the ports, and the block is built
with 2.


Ports
=====

====================  ===  =====  ========  =====  =====  ==========  ==========
port                  dir  width  clock     edge   reset  ``func``    ``shift``
====================  ===  =====  ========  =====  =====  ==========  ==========
``clk``               in   1                south
``rst_n``             in   1      async     south         7.30 ns     7.30 ns
``fill_req_valid``    in   1      ``clk``   south         2.9 ns      2.9 ns
``fill_req_ready``    out  1      ``clk``   south  0      2.9 ns      2.9 ns
``fill_req_write``    in   1      ``clk``   south         2.9 ns      2.9 ns
``fill_req_addr``     in   10     ``clk``   south         2.9 ns      2.9 ns
``fill_req_wdata``    in   64     ``clk``   south         2.9 ns      2.9 ns
``fill_req_wstrb``    in   8      ``clk``   south         2.9 ns      2.9 ns
``fill_rsp_valid``    out  1      ``clk``   south  0      2.9 ns      2.9 ns
``fill_rsp_ready``    in   1      ``clk``   south         2.9 ns      2.9 ns
``fill_rsp_rdata``    out  64     ``clk``   south  0      2.9 ns      2.9 ns
``done``              out  1      ``clk``   south  0      3.7 ns      3.7 ns
``irq``               out  1      ``clk``   south  0      3.7 ns      3.7 ns
``pclk``              in   1                west
``presetn``           in   1      async     west          7.30 ns     7.30 ns
``apb_psel``          in   1      ``pclk``  west          9.0 ns      9.0 ns
``apb_penable``       in   1      ``pclk``  west          9.0 ns      9.0 ns
``apb_pwrite``        in   1      ``pclk``  west          9.0 ns      9.0 ns
``apb_paddr``         in   12     ``pclk``  west          9.0 ns      9.0 ns
``apb_pwdata``        in   32     ``pclk``  west          9.0 ns      9.0 ns
``apb_pstrb``         in   4      ``pclk``  west          9.0 ns      9.0 ns
``apb_prdata``        out  32     ``pclk``  west   0      9.0 ns      9.0 ns
``apb_pready``        out  1      ``pclk``  west   0      9.0 ns      9.0 ns
``apb_pslverr``       out  1      ``pclk``  west   0      9.0 ns      9.0 ns
``scan_en``           in   1                east          held 0      held 1
``scan_mode``         in   1                east          held 0      held 1
``scan_in``           in   8      ``clk``   east          1.825 ns    10.0 ns
``scan_out``          out  8      ``clk``   east          1.825 ns    10.0 ns
====================  ===  =====  ========  =====  =====  ==========  ==========

``clk`` and ``rst_n`` sit at the centre of the south edge. ``clk`` is
7.30 ns in ``func`` and 40 ns in ``shift``. ``pclk`` is 20 ns and
asynchronous to ``clk``, and it is stopped in ``shift``, where the APB flops
are clocked by ``clk``. The ``shift`` column therefore counts every port
against ``clk``.

A budget is the largest external delay on the port, counted from the mean
arrival of its clock at the block's registers. The smallest external delay
is 0 ns in both directions. Each input is driven by an sg13g2_buf_4 and each
output carries 20 fF. The functional ports keep their ``func`` budgets in
``shift``. The scan ports get a quarter of the period in each mode (10 ns of
40 ns and 1.825 ns of 7.30 ns), which is the block's own choice. ``rst_n``
and ``presetn`` are synchronized inside, so they get a maximum delay of one
core period from the pin and no hold check. ``scan_en`` and ``scan_mode``
are held in each mode and not timed, so scan capture (``scan_mode`` high,
``scan_en`` low) has no timed mode.

The reset column gives the value of an output while its domain is in reset,
which is the core reset for the fill port, ``done`` and ``irq``, and the APB
reset for the APB outputs. ``apb_pwdata[31:10]`` and ``apb_pstrb[3:2]`` are not
used, because the widest writable register has 10 bits.


Fill port
=========

Address map
-----------

The port addresses 64-bit words.

===============  =======  ====================================================
address          target   placement
===============  =======  ====================================================
0x000 to 0x1FF   program  word 2L is the low half of line L (``pb0`` row L),
                 buffer   word 2L+1 the high half (``pb1`` row L)
0x200 to 0x2FF   bank X   word 0x200+R is row R: data word 2R in bits
                          ``[31:0]`` (``dx0``), data word 2R+1 in ``[63:32]``
                          (``dx1``)
0x300 to 0x3FF   bank Y   word 0x300+R is row R: data word 512+2R in
                          ``[31:0]`` (``dy0``), 512+2R+1 in ``[63:32]``
                          (``dy1``)
===============  =======  ====================================================

For example, fill word 0x203 holds data words 6 and 7 of bank X, and fill word
0x005 is the high half of line 2, which holds program words 10 (bits
``[31:0]``) and 11 (bits ``[63:32]``).

Byte strobe ``fill_req_wstrb[k]`` enables bits ``[8k+7:8k]`` of a write, so
``wstrb[3:0]`` covers the low half and ``wstrb[7:4]`` the high half. Reads
ignore the strobes.

Handshake
---------

Both channels transfer on a rising edge of ``clk`` at which valid and ready are
both high. Once valid is high, the sender must keep it high with its payload
unchanged until the transfer. The block never makes ``fill_req_ready`` depend
on ``fill_req_valid`` in the same cycle, since ``fill_req_ready`` comes from
a flop.

* Requests are executed in the order they are accepted.
* A read gets exactly one response, and responses come in request order.
* A write gets no response. A read that follows a write to the same address
  returns the data of that write.
* ``fill_rsp_valid`` stays high with ``fill_rsp_rdata`` unchanged until
  ``fill_rsp_ready`` is high.
* No request is accepted and no response is offered while the core is in
  reset (``fill_req_ready`` and ``fill_rsp_valid`` are low).
* ``fill_req_ready`` is low from the cycle after a request is accepted
  through the cycle in which its last half is granted. On an idle core that
  is one cycle, so the port takes at most one beat every two cycles.
* A read is not started while the response of the read before it is still
  offered, and it keeps ``fill_req_ready`` low while it waits.

Write of one beat (accepted in cycle 1):

=====  =========  =========  =========  ========  ==========================
cycle  req_valid  req_ready  req_write  req_addr  remark
=====  =========  =========  =========  ========  ==========================
0      1          0          1          0x203     held, not accepted
1      1          1          1          0x203     accepted
2      0          x          x          x
=====  =========  =========  =========  ========  ==========================

Read with a stalled response (accepted in cycle 1, response offered from
cycle r and taken in cycle r+1):

=====  =========  =========  ========  =========  =========  =============
cycle  req_valid  req_ready  req_addr  rsp_valid  rsp_ready  rsp_rdata
=====  =========  =========  ========  =========  =========  =============
1      1          1          0x300     0          x          x
r      0          x          x         1          0          row 0 of Y
r+1    0          x          x         1          1          row 0 of Y
r+2    0          x          x         0          x          x
=====  =========  =========  ========  =========  =========  =============

The read latency r - 1 depends on the core's use of the macros. On an idle
core it is 5 cycles (bench run ``fill``). A fill half to a
busy macro is forced after 16 waiting cycles, or 17 when the forced grant
meets a conflict, so with the response register free a read of a data bank
takes at most 22 cycles and a read of the program buffer at most 21. The
waiting count of a read starts only once the response before it has been
taken. The bench checks that a forced data-bank half takes exactly 16 cycles
more than on an idle core, or 16 to 17 during a conflict loop.


APB
===

The slave follows the APB protocol with byte strobes. ``apb_pready`` is high
in the first ACCESS cycle, so every transfer takes two ``pclk`` cycles.
``apb_paddr[11:0]`` is a byte address and is decoded whole, so a register
answers only at its word-aligned offset. An address with ``apb_paddr[1:0]``
not 0 is treated as an unused offset. For example a read of 0x006 returns 0,
not ``STATUS``.

Registers
---------

======  ==============  ======  ================  ======================
offset  register        access  reset value       bits
======  ==============  ======  ================  ======================
0x000   ``CTRL``        W       reads 0           0 START, 1 HALT,
                                                  2 IRQ_CLEAR
0x004   ``STATUS``      R       see below         0 RUNNING, 1 DONE,
                                                  2 CORE_RESET, 3 IRQ,
                                                  4 START_PENDING
0x008   ``START_PC``    RW      0x000             ``[9:0]`` start word
0x00C   ``IRQ_ENABLE``  RW      0                 0 enable
0x010   ``CYCLES``      R       0                 ``[31:0]`` cycle count
0x014   ``ID``          R       0x52494745        ``[31:0]``
0x018   ``REVISION``    R       0x00010500        see below
======  ==============  ======  ================  ======================

Other offsets read 0 and ignore writes without an error, unaligned
addresses near a register among them. Bits not listed read
0. Writing 1 to a ``CTRL`` bit acts once, and writing 0 does nothing. The
byte strobes apply to every writable register. ``apb_pstrb[0]`` enables the
three ``CTRL`` command bits, ``START_PC[7:0]`` and ``IRQ_ENABLE``, and
``apb_pstrb[1]`` enables ``START_PC[9:8]``. A ``CTRL`` write with
``apb_pstrb[0]`` low does nothing.

After both resets ``STATUS`` reads 0 until the first start. It reflects the
core through synchronizers, so it follows events in the core a few ``pclk``
cycles later, and after ``presetn`` alone it shows the core as it is.

================  ==========================================================
``STATUS`` bit    set
================  ==========================================================
RUNNING           from the start command reaching the core until ``done``,
                  read as synchronized ``running`` while synchronized
                  ``done`` is low
DONE              while ``done`` is high
CORE_RESET        while the core is in reset (``core_rst_n`` low)
IRQ               while ``irq`` is high
START_PENDING     from the accepted START write until its acknowledge returns,
                  including any wait for a HALT or IRQ_CLEAR in flight
================  ==========================================================

``REVISION`` tells software which RTL release and which metal revision it
runs on. The base release is that of the RTL, and the metal revision counts
the metal-only revisions made on a layout of it, so a metal revision keeps
the base release. Release 1.6 is the RTL of release 1.5 laid out again with
fewer hold cells, so it reads the same value as 1.5.

=========  ==============  ===========================================
bits       field           value
=========  ==============  ===========================================
``31:24``  reserved        0
``23:16``  base major      1 (releases 1.5 and 1.6)
``15:8``   base minor      5 (releases 1.5 and 1.6)
``7:0``    metal revision  0 (releases 1.5 and 1.6)
=========  ==============  ===========================================

The base fields are constants of the RTL. Each metal revision bit comes from
a pair of tie cells in the layout, so a metal-only change can set it.

``CYCLES`` holds the number of ``clk`` cycles of the last run. The counter
counts every cycle in which the core's ``running`` flag is set, from the start
cycle (the cycle in which the start pulse is high) to the last cycle before
``done`` rises. ``done`` rises at the end of the cycle after the last bundle
leaves WB, so n bundles of straight-line code ending in a HALT, with no stall
or bubble, give ``CYCLES`` = n + 11. It reads 0 unless DONE is set and no
START is pending.

Errors
------

``apb_pslverr`` is high, and the write is ignored, for:

* START or HALT while CORE_RESET is set,
* START while RUNNING or START_PENDING is set,
* any write to ``STATUS``, ``CYCLES``, ``ID`` or ``REVISION``, whatever its
  strobes.

Such a write is ignored whole, so no command bit in it acts. A HALT while the
core is stopped is ignored without an error. ``apb_pslverr`` is high only in a
cycle in which ``apb_pready`` is high.

Commands
--------

START copies ``START_PC`` and ``IRQ_ENABLE`` into the core, clears ``done``
and ``irq``, and starts issue at the start word with both loop levels
inactive. Registers, predicates, accumulators and AGU state keep their values
from the previous run. A START is launched at the ``pclk`` edge that ends the
setup phase of its write. After the 3-flop synchronizer the core's start cycle
begins 3 to 4 ``clk`` cycles after that edge, or one cycle later when the
first synchronizer flop resolves late. The first line read (F1) is in the
next cycle, and the first bundle reaches AL four cycles after the start cycle.
These delays are read from the RTL and the bench does not check them.

HALT stops issue after the bundle in AL, and ``done`` rises once the pipeline
has drained. IRQ_CLEAR clears ``irq`` and leaves ``done`` set.

The three commands cross to the core separately, so APB sends them in order:

* A START waits until no HALT or IRQ_CLEAR is in flight, and START_PENDING
  is set during that wait.
* A HALT written with or after a START waits until the START has been
  acknowledged, and then halts the run it started. A waiting HALT is dropped
  once there is neither a run nor a pending START, so a HALT never reaches an
  idle core.
* An IRQ_CLEAR written with or after a pending START is dropped, because the
  START clears ``irq`` itself. An IRQ_CLEAR written while another is in flight
  merges with it.
* A command that reaches the core while it is in reset is acknowledged and
  ignored. In particular a START accepted within about 3 ``pclk`` cycles after
  ``rst_n`` falls, before CORE_RESET is visible, is dropped without an error.


Status outputs
==============

``done`` is low after reset and from each start, and goes high once the front
end has stopped (HALT executed or APB halt taken) and no bundle remains in the
pipeline. ``irq`` is ``done`` gated with the copy of ``IRQ_ENABLE`` taken at
start. It is cleared by IRQ_CLEAR or by the next start, and stays low until
``done`` rises again.


Resets at the ports
===================

=================  ============================  =============================
port               ``rst_n`` low                 ``presetn`` low
=================  ============================  =============================
``fill_*``         ``fill_req_ready`` and        unaffected
                   ``fill_rsp_valid`` low
``done``, ``irq``  low                           unaffected
``apb_*``          START and HALT answered with  no transfer accepted,
                   ``apb_pslverr``, other        ``apb_pready`` low
                   registers work
=================  ============================  =============================

``rst_n`` reaches the core at the third ``clk`` edge after it falls, so the
fill port can still accept a request in those cycles. Such a request is
dropped, and a read accepted then gets no response. At power-up with ``rst_n``
low, ``fill_req_ready``, ``fill_rsp_valid``, ``fill_rsp_rdata``, ``done`` and
``irq`` are unknown until that third edge, because the core reset comes from a
synchronizer without reset. The minimum reset lengths are 9 ``clk`` cycles for
``rst_n`` and 4 ``pclk`` cycles for ``presetn``, derived in the specification,
and both clocks must run during either reset. The first transfer after a reset
may start in the first cycle in which the port's ready is high again. APB has
no ready while it is idle, so its first transfer may have its setup phase
sampled at the first ``pclk`` edge after ``presetn`` rises. The APB side
leaves reset at the second edge. A transfer whose setup phase is sampled at
the first or second edge waits in its access phase, is decoded in the first
cycle out of reset and ends at the fourth edge, as does one whose setup phase
is sampled at the third edge. It acts as any other transfer, with its usual
errors. An APB access phase that is still pending when the APB reset ends,
because the transfer began while ``presetn`` was low or the reset cut it, also
ends at the fourth edge, without an error. A read returns the register. A
write changes nothing, so it gives no command, writes no register and does not
load the launch registers. A START launched
before the reset still runs with its launch values or is dropped, as given
under Where requests meet. A ``presetn`` pulse alone leaves ``STATUS`` correct
from the first transfer after it.


Where requests meet
===================

The table gives the outcome wherever two requests can reach the same address
or resource. "Order free" means the result is one of the orders shown and the
testbench must accept either.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - two slots of one bundle write one register or predicate
     - the highest slot wins (LS0, LS1, M0, M1, M2)
   * - a read one to three bundles after a write of the same register or predicate
     - illegal program, the value read is order free
   * - LS0 and LS1 access one macro, different addresses
     - one stall cycle, LS0 first, both complete
   * - LS0 stores and LS1 loads one address
     - the load returns the stored word
   * - LS0 loads and LS1 stores one address
     - the load returns the old word
   * - LS0 and LS1 store to one address
     - the word of LS1 remains
   * - a load or store with a false predicate on a busy macro
     - no access and no conflict
   * - core and fill request one macro in one cycle
     - the core goes first, and the fill half waits (forced after 16 waiting cycles with one stall cycle of the whole core, 17 when the forced grant meets a conflict)
   * - core and fill on one data address
     - order free, the core sees the old or the new word, and a fill read returns the word before or after the core store
   * - the two halves of one fill write beat
     - each half lands on its own cycle, so a load may see one half new and one old
   * - fill write to the program buffer while the core runs
     - order free, fetch executes the old or the new words, because a line already in the line queue or being read is not read again. Software must not change code that the core is running.
   * - forced fill grant to the program buffer and fetch
     - the fill goes first, fetch retries the line in the next cycle, and the core does not stall
   * - fill read after fill write, same address
     - the read returns the written data
   * - fill write after fill read, same address
     - the read returns the old data
   * - START during a stall or a loop
     - rejected with ``apb_pslverr``, because RUNNING is set
   * - START while stopped, during a fill transfer
     - accepted, fill and core share the macros
   * - HALT during a stall
     - the bundle held in AL issues when the stall ends, nothing after it
   * - HALT during a loop
     - the remaining iterations are dropped, the next START begins at ``START_PC``
   * - HALT during a fill transfer
     - the transfer completes
   * - START or HALT during a core reset
     - rejected with ``apb_pslverr`` once CORE_RESET is visible. A START accepted before that (about 3 ``pclk`` cycles after ``rst_n`` falls) is dropped without an error.
   * - core reset during a fill transfer
     - the request is dropped and any response lost
   * - core reset during a run
     - the run ends at once, ``done`` stays low
   * - APB reset during a run
     - the run continues and ``done`` rises
   * - APB reset while a START is in flight
     - order free, the run starts with the launch values or the START is dropped
   * - START and HALT set in one ``CTRL`` write
     - the START is sent first and the HALT once the START is acknowledged, so the run starts at ``START_PC`` and is halted when the HALT arrives, unless it has ended before
   * - START and IRQ_CLEAR set in one ``CTRL`` write
     - the IRQ_CLEAR is dropped, and the START clears ``irq``
   * - IRQ_CLEAR reaching the core in the cycle in which the run finishes (``done`` rises at its end)
     - the run wins, and ``irq`` rises with ``done`` if enabled
