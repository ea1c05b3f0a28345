=========================
Rigel-DSP specification
=========================

Rigel-DSP is the issue front end and MAC cluster of the VLIW audio DSP in an
in-cabin voice processor. It is hardened as one flat block (``rigel``) on IHP
SG13G2 and runs at 137 MHz (7.30 ns). The front end reads 128-bit lines from a
program buffer of two 256x64 SRAMs, cuts them into bundles of one to five
syllables and routes each syllable to one of five issue slots: two load/store
slots (LS0, LS1) and three MAC slots (M0, M1, M2). The slots share a register
file of 16 entries of 32 bits, built from flops, with eight read and five write
ports. Samples and coefficients live in four 256x32 SRAMs, two per bank. A
64-bit fill port lets the chip's DMA read and write all six SRAMs, and APB
configures, starts and halts the core.

An FIR inner loop is the case the block is built for. Each bundle loads one
sample and one coefficient pair and issues three MACs of two lanes each, so a
conflict-free loop gives six MACs per cycle. The number of MAC slots is the
parameter ``MAC_SLOTS`` (2 or 3, planned 3). With two slots the peak is four
MACs per cycle.

The bit-exact reference is the Python model in ``model/rigel_model.py``, and
programs are written for it and for the testbench with the assembler in
``model/rigel_asm.py``. Where this document and the model disagree, the
disagreement is a bug in one of them, and it is settled in this document first.


Pipeline
========

Every stage takes one cycle and ends in a register. There are no data
interlocks. Results become visible at fixed distances, given in
`Result visibility`_.

======  ============================================  ================================================
stage   front end and MAC slots                       load/store slots
======  ============================================  ================================================
F1      line address to the program buffer
F2      program buffer read, line into line queue
AL      alignment, template decode, slot crossbar,
        LOOP and HALT, loop end check
DE      decode, read addresses, bypass selects
RD      register read and bypass into the operand     address from the AGU, pointer post-modify,
        registers (issue)                             bank conflict check, macro request
E1      multiply, partial products in carry-save      address and write data at the macro
E2      final product add, Q1.31 saturation           macro read, data into the capture register
E3      accumulate with saturation, extraction,       lane select and sign extension
        SIMD result
WB      register file write                           register file write
======  ============================================  ================================================

A bundle issues in the cycle it spends in RD. A load issued in cycle t has its data in
the WB register during t+4, so a MAC issued in t+4 takes it through the bypass.
All five write ports write in WB, so every register result has the same
latency.

Accumulators are read and written only in E3, so two MACs in a row into one
accumulator need no forwarding, and the 40-bit add with saturation is the only
logic between the accumulator and itself. The multiplier is spread over E1 and
E2 and never shares a cycle with the accumulate.

Bypass selects are computed in DE by comparing the bundle's read addresses with
the write addresses of the bundle in E3, and they are registered. In RD the
read path is then the 16:1 read mux, a 6:1 bypass mux driven from flops and the
wire to the operand register. These paths form their own timing group (the
operand registers are named ``*operand*`` in ``u_regfile``).


Instruction set
===============

Bundles and templates
---------------------

A line of the program buffer is 128 bits, ``{pb1[L], pb0[L]}``. Word ``w``
(0 to 3) of line ``L`` is line bits ``[32w+31:32w]``, and its word address is
``4L + w`` (10 bits). A bundle is one to four words long and may start on any
word, so it can straddle two lines. Bit ``i`` of a bundle is bit ``i mod 32``
of its word ``i div 32``.

Bundle bits ``[3:0]`` hold the template. Syllable ``k`` is bundle bits
``[4+24k+23 : 4+24k]``, and syllables appear in slot order (LS0, LS1, M0, M1,
M2). Bits after the last syllable are ignored, and the assembler writes them as
zero.

========  ====================  =====
template  slots                 words
========  ====================  =====
0         LS0                   1
1         LS1                   1
2         M0                    1
3         M1                    1
4         M2                    1
5         LS0 LS1               2
6         LS0 M0                2
7         M0 M1                 2
8         M1 M2                 2
9         LS0 LS1 M0            3
10        LS0 M0 M1             3
11        M0 M1 M2              3
12        LS0 LS1 M0 M1         4
13        LS0 M0 M1 M2          4
14        LS1 M0 M1 M2          4
15        LS0 LS1 M0 M1 M2      4
========  ====================  =====

A slot combination that is not in the table cannot be encoded, and the
assembler rejects it. With ``MAC_SLOTS = 2`` a syllable for M2 executes as a
NOP, and the assembler rejects it too.

Syllable fields
---------------

Every syllable is 24 bits. Bits ``[23:21]`` name the predicate (P0 to P7) and
bits ``[20:16]`` the operation. The other 16 bits depend on the slot.

=========  =========  ===========  ====================================
slot       bits       field        use
=========  =========  ===========  ====================================
all        [23:21]    ``pred``     predicate that gates every effect
all        [20:16]    ``op``       operation
MAC        [15:12]    ``rd``       destination register, or ``pd``
                                   in ``[14:12]``
MAC        [11:8]     ``ra``       first source register
MAC        [7:4]      ``rb``       second source register
MAC        [3:0]      ``aux``      accumulator (bit 0) or shift count
LS         [15:12]    ``rd``       destination or store source, or
                                   ``pd`` in ``[14:12]``
LS         [11:10]    ``ptr``      AGU register A0 to A3
LS         [9:0]      ``imm10``    immediate or post-modify step
=========  =========  ===========  ====================================

LS0 uses AGU 0 and LS1 uses AGU 1, and each AGU holds four address registers
(A0 to A3), each with a pointer, a base and a length.

Load/store operations
---------------------

Lane 0 is bits ``[15:0]`` of a register and lane 1 bits ``[31:16]``. The step
``m`` of a load or store is ``imm10[7:0]`` as a signed number (-128 to 127).

=========  ==================  ========================================================
op         assembler           action
=========  ==================  ========================================================
0x00       ``nop``
0x01       ``ld rd, (An)+m``   ``rd = mem[An]``, then ``An`` is post-modified by ``m``
0x02       ``ldl rd, (An)+m``  ``rd = {w[15:0], w[15:0]}``, where ``w = mem[An]``
0x03       ``ldh rd, (An)+m``  ``rd = {w[31:16], w[31:16]}``
0x04       ``lds rd, (An)+m``  ``rd`` = ``w[15:0]`` sign-extended to 32 bits
0x05       ``st rs, (An)+m``   ``mem[An] = rs``
0x06       ``li rd, imm``      ``rd`` = syllable bits ``[11:0]`` sign-extended (-2048 to 2047)
0x08       ``setp An, v``      pointer of ``An`` = ``imm10``
0x09       ``setb An, v``      base of ``An`` = ``imm10``
0x0A       ``setl An, v``      length of ``An`` = ``imm10`` (0 means linear)
0x0B       ``pset pd, v``      ``P[pd] = imm10[0]``
0x10       ``halt``            LS0 only, predicate P0
0x18-0x1F  ``loop l, n, end``  LS0 only, predicate P0, see `Front end and loops`_
=========  ==================  ========================================================

All other operations are reserved and execute as NOP. HALT and LOOP in LS1 are
NOPs as well, and the assembler rejects them there.

MAC slot operations
-------------------

Each operation acts on both lanes unless the table says otherwise. ``a`` is the
accumulator index ``aux[0]``, and each lane of each slot has its own two
accumulators.

=====  =======================  ================================================
op     assembler                action on lane l
=====  =======================  ================================================
0x00   ``nop``
0x01   ``mac a, ra, rb``        ``acc[l][a] = sat40(acc[l][a] + prod(ra.l, rb.l))``
0x02   ``msu a, ra, rb``        ``acc[l][a] = sat40(acc[l][a] - prod(ra.l, rb.l))``
0x03   ``mul a, ra, rb``        ``acc[l][a] = prod(ra.l, rb.l)``, sign-extended to 40 bits
0x04   ``ext rd, a``            ``rd.l = extract(acc[l][a])``
0x05   ``add2 rd, ra, rb``      ``rd.l = sat16(ra.l + rb.l)``
0x06   ``sub2 rd, ra, rb``      ``rd.l = sat16(ra.l - rb.l)``
0x07   ``shl2 rd, ra, n``       ``rd.l = sat16(ra.l * 2^n)``, ``n = aux``
0x08   ``shr2 rd, ra, n``       ``rd.l = ra.l >> n``, arithmetic
0x09   ``cmplt pd, ra, rb``     ``P[pd] = ra.lane0 < rb.lane0``, signed, one result
0x0A   ``cmpeq pd, ra, rb``     ``P[pd] = (ra == rb)`` on all 32 bits
=====  =======================  ================================================

Operations 0x0B to 0x1F are reserved and execute as NOP.

Worked example
--------------

The bundle ``ls0: ld r1, (a0)+1 ; m0: mac 0, r1, r2`` uses LS0 and M0, which is
template 6 and two words. The LS0 syllable is predicate 0, op 0x01, ``rd`` 1,
``ptr`` 0 and step 1, which gives 0x011001. The M0 syllable is op 0x01, ``ra`` 1,
``rb`` 2 and accumulator 0, which gives 0x010120. Packed behind the template,
the bundle is the two words 0x00110016 and 0x00001012.

Note that the MAC in this bundle reads the old value of ``r1``. The load's data
reaches a MAC four bundles later at the earliest.

The FIR bundle ``ls0: ld r1, (a0)+1 ; ls1: ld r2, (a0)+1 ; m0: mac 0, r3, r4 ;
m1: mac 1, r3, r4 ; m2: mac 0, r5, r6`` fills all five slots with template 15
and uses 124 of its 128 bits.


Result visibility
=================

Registers and predicates are written in WB. A bundle issued four or more
bundles after the writer reads the new value, at exactly four through the
bypass. A program in which a bundle issued one to three bundles after the
writer reads the register or predicate that it changes is illegal.

The reason is that the front end can insert bubbles between bundles (a line
not yet fetched, a loop entry refetch, a forced fill grant to the program
buffer). Visibility is fixed in cycles, so a read one to three bundles after a
write could return the old value in one run and the new value in another,
depending on fill traffic. Counted in bundles the rule holds whatever the
bubbles. The model raises ``HazardError`` for such a read, whatever the
reader's own predicate, and the assembler lists every read that can fall within
three bundles of a write along straight-line code and loop paths.

The other state is sequential:

* Accumulators are read and written in E3, so the next bundle sees the update.
* AGU pointers, bases and lengths are read and written in RD, so back-to-back
  accesses through one pointer need no bypass.
* Memory accesses happen in bundle order, LS0 before LS1 within a bundle.

When two slots of one bundle write the same register or predicate, the highest
slot wins, in the order LS0, LS1, M0, M1, M2.


Predicates
==========

There are eight predicate bits. P0 always reads 1 and writes to it are
ignored. P1 to P7 reset to 0. Each syllable names one predicate, and a false
predicate suppresses every effect of the syllable: the register, accumulator,
pointer, predicate and memory writes, and the memory access itself. A load or
store with a false predicate therefore never causes a bank conflict.

Predicates are read in RD and written in WB and follow the same four-bundle
rule as registers. They are written by ``pset``, ``cmplt`` and ``cmpeq``. LOOP
and HALT act in AL, before RD reads the predicates, so their predicate field
must name P0. The model treats any other value as an illegal program.


Arithmetic
==========

Operands are Q1.15 and products Q1.31. The accumulators are 40 bits wide,
Q9.31, with eight guard bits. The RTL and the model must match bit for bit.

Product
   ``prod(x, y) = sat32(2xy)`` for signed 16-bit ``x`` and ``y``. Only
   -32768 x -32768 overflows. For example -1 x -1 (0x8000 x 0x8000) gives
   0x7FFFFFFF, and 0.5 x 0.5 (0x4000 x 0x4000) gives 0x20000000.

Accumulate
   ``sat40`` clamps the sum to -2^39 to 2^39-1. Starting from zero, 256 MACs of
   -1 x -1 reach 0x7F_FFFF_FF00, and the 257th clamps to 0x7F_FFFF_FFFF.

Extraction
   Let ``t`` be the accumulator shifted right by 16 (arithmetic, 24 bits) and
   ``f`` its low 16 bits. ``t`` is incremented when ``f > 0x8000``, or when
   ``f = 0x8000`` and ``t`` is odd, and the result is ``t`` clamped to 16 bits.
   The increment is taken on 25 bits, so it never wraps.

================  ======  ======  =====================================
accumulator       t       f       result
================  ======  ======  =====================================
0x00_0000_8000    0       0x8000  0 (tie, t even)
0x00_0001_8000    1       0x8000  2 (tie, t odd)
0x00_0001_7FFF    1       0x7FFF  1
0xFF_FFFF_8000    -1      0x8000  0 (tie, t odd)
0xFF_FFFE_8000    -2      0x8000  -2 (tie, t even)
0x00_7FFF_8000    32767   0x8000  32767 (rounds to 32768, saturates)
0x7F_FFFF_FFFF    2^23-1  0xFFFF  32767
0x80_0000_0000    -2^23   0       -32768
================  ======  ======  =====================================

SIMD
   ``add2``, ``sub2`` and ``shl2`` saturate each lane to 16 bits. For example
   ``shl2`` of 0x07FF by 5 gives 0x7FFF, and of -2048 by 4 gives exactly
   -32768. ``shr2`` shifts arithmetically and cannot overflow.

Accumulators reset to zero.


Memories and addressing
=======================

===========  ===============================  ===================================
instance     macro                            use
===========  ===============================  ===================================
``pb0``      RM_IHPSG13_1P_256x64_c2_bm_bist  program buffer, low half of each line
``pb1``      RM_IHPSG13_1P_256x64_c2_bm_bist  program buffer, high half of each line
``dx0``      RM_IHPSG13_1P_256x32_c2_bm_bist  bank X, even words
``dx1``      RM_IHPSG13_1P_256x32_c2_bm_bist  bank X, odd words
``dy0``      RM_IHPSG13_1P_256x32_c2_bm_bist  bank Y, even words
``dy1``      RM_IHPSG13_1P_256x32_c2_bm_bist  bank Y, odd words
===========  ===============================  ===================================

Each macro sits behind one wrapper, ``rigel_sram_256x64`` or
``rigel_sram_256x32``. The wrapper registers the request, address, write data
and byte strobes in flops without reset. A request in cycle c clocks the macro
at the end of c+1, and the read data is valid in c+2 and holds until the next
read. BIST inputs are tied off and ``A_DLY`` is tied to 1. Memory test runs
through the fill port.

A data address is a 10-bit word address. Bit 9 selects bank X (0) or Y (1),
bit 0 the even or odd macro, and bits ``[8:1]`` the row. Samples normally go
in bank X and coefficients in bank Y.

Circular addressing
-------------------

After each load or store the AGU post-modifies the pointer ``p`` of the
address register by the signed step ``m``, using its base ``b`` and length
``L``:

* ``L = 0`` (linear): ``p' = (p + m) mod 1024``.
* ``L > 0``: ``n = ((p - b) mod 1024) + m``. If ``n >= L`` then ``n = n - L``,
  else if ``n < 0`` then ``n = n + L``. Then ``p' = (b + n) mod 1024``.

For example, with ``b = 100`` and ``L = 8`` a pointer of 107 stepped by +1 goes
to 100, and 100 stepped by -1 goes to 107. Only one correction is made, so a
step must not exceed the length and the pointer must start inside the buffer.
With ``b = 512``, ``L = 4``, ``p = 513`` and ``m = -128`` the pointer leaves the
buffer and becomes 389. Pointers, bases and lengths reset to zero.

Bank conflicts
--------------

Each macro takes one access a cycle. When LS0 and LS1 of one bundle both make
an access (a load or store with a true predicate) to the same macro, that is
the same bank bit and the same even/odd bit of the address before
post-modify, the bundle has a bank conflict. It costs exactly one stall cycle,
and the accesses are made in slot order, so LS1 sees a store of LS0 to the same
address.


Stall and load queue
====================

The conflict is found in RD and registered only when RD advances, so the stall
that reaches the pipeline is a flop output (``stall``) at the start of E1. A
bundle held in RD never stalls twice, and two conflicting bundles in a row cost
one cycle each. The second source of a stall is a forced fill grant (see
`Fill port`_), which also costs one cycle. When a conflict and a forced grant
fall in the same cycle the conflict goes first and the forced grant follows
one cycle later with its own stall cycle.

While ``stall`` is high, every stage register from AL to WB, the accumulators,
the AGU state and the loop unit hold. F1 and F2 are not held. Fetch runs on
line queue credits, so a line read during a stall lands in the entry reserved
for it. Each unit keeps its own copy of ``stall``, and the stall drives clock
gate enables on whole register groups, a few hundred enables in all.

A core macro request is made in the cycle in which its bundle leaves RD. Each
stall cycle frees one extra request slot, which goes to LS1 of a conflicting
bundle or to the forced fill half. A macro's read data is valid only until its
next access, so every macro has a capture register next to it, which takes the
read data in the cycle it is valid. Behind the capture registers each LS slot
has an in-order load queue. A captured word whose bundle does not consume it
in E3 in that cycle moves into its slot's queue, and E3 takes the queue head,
or the capture register when the queue is empty. A slot's word is read no
earlier than its bundle's first E1 cycle and leaves when the bundle leaves E3,
so only the bundles in E1, E2 and E3 can hold words in one queue, and three
entries per slot are enough.

In the tables below every load goes to ``dx0``. Bundle names stand for their
word, and B0 and B1 are the words of LS0 and LS1 of bundle B. The stage columns
show the bundle in each stage during the cycle. The request column shows the
request made to the ``dx0`` wrapper, and the data column the word on its read
port. The capture and queue columns follow from the rules above and are to be
filled in from the RTL at RTL freeze.

One conflict (A loads, B conflicts, C loads):

=====  =====  ==  ==  ==  ==  ==  =======  =====  =======  ========  ========
cycle  stall  RD  E1  E2  E3  WB  request  data   capture  queue 0   queue 1
=====  =====  ==  ==  ==  ==  ==  =======  =====  =======  ========  ========
0      0      A                   A
1      0      B   A               B0
2      1      C   B   A           B1       A
3      0      C   B   A           C        B0     A
4      0      D   C   B   A                B1     B0       A
5      0      E   D   C   B   A            C      B1       B0
6      0      F   E   D   C   B                   C
=====  =====  ==  ==  ==  ==  ==  =======  =====  =======  ========  ========

Two conflicts in a row (B and C both conflict):

=====  =====  ==  ==  ==  ==  ==  =======  =====  =======  ========  ========
cycle  stall  RD  E1  E2  E3  WB  request  data   capture  queue 0   queue 1
=====  =====  ==  ==  ==  ==  ==  =======  =====  =======  ========  ========
0      0      A                   A
1      0      B   A               B0
2      1      C   B   A           B1       A
3      0      C   B   A           C0       B0     A
4      1      D   C   B   A       C1       B1     B0       A
5      0      D   C   B   A       D        C0     B1       A B0
6      0      E   D   C   B   A            C1     C0       B0        B1
7      0      F   E   D   C   B            D      C1       C0
8      0      G   F   E   D   C                   D
=====  =====  ==  ==  ==  ==  ==  =======  =====  =======  ========  ========

A forced fill grant (X, Y and Z are loads, and the fill half for ``dx0`` has
waited 16 cycles in cycle 0):

=====  =====  ==  ==  ==  ==  ==  =======  =====  =======  ========
cycle  stall  RD  E1  E2  E3  WB  request  data   capture  queue 0
=====  =====  ==  ==  ==  ==  ==  =======  =====  =======  ========
0      0      X                   X
1      1      Y   X               fill
2      0      Y   X               Y        X
3      0      Z   Y   X                    fill   X
4      0          Z   Y   X                Y      fill     X
5      0              Z   Y   X                   Y
=====  =====  ==  ==  ==  ==  ==  =======  =====  =======  ========

The fill word leaves the capture register for the fill port in cycle 4.

A forced grant that falls due while B's conflict is in progress (cycle 1)
waits for LS1's request and then takes a stall cycle of its own:

=====  =====  ==  ==  ==  ==  ==  =======  =====  =======  ========  ========
cycle  stall  RD  E1  E2  E3  WB  request  data   capture  queue 0   queue 1
=====  =====  ==  ==  ==  ==  ==  =======  =====  =======  ========  ========
0      0      A                   A
1      0      B   A               B0
2      1      C   B   A           B1       A
3      1      C   B   A           fill     B0     A
4      0      C   B   A           C        B1     B0       A
5      0      D   C   B   A                fill   B1       A B0
6      0      E   D   C   B   A            C      fill     B0        B1
7      0      G   E   D   C   B                   C
=====  =====  ==  ==  ==  ==  ==  =======  =====  =======  ========  ========

B costs two cycles here, one for its conflict and one for the fill. In every
case each bundle receives its own words in E3, whatever the stalls around it.


Front end and loops
===================

The program buffer holds 256 lines. Fetch keeps a line queue of four lines
full, and the aligner takes one bundle a cycle from a window of two lines, so
straight-line code of any bundle length issues one bundle a cycle. The
committed loop state lives in AL, where LOOP syllables and loop ends are taken.
Fetch predicts from its own copy, which it reloads from the committed state at
every refetch, so an iteration spent on lines that are later discarded is
never lost.

A LOOP syllable ``loop l, n, end`` sets loop level ``l`` (0 or 1) to run ``n``
times (0 to 255). The body starts at the word after the LOOP bundle, and
``end`` is the word address of the last word of the last bundle of the body
(the end bundle). The count is split over the syllable: ``n[7:5]`` is
``op[2:0]``, ``n[4:0]`` is bits ``[14:10]``, the level is bit 15 and ``end`` is
``imm10``. A LOOP overwrites the state of its level. The other syllables of a
LOOP bundle execute normally.

When an end bundle leaves AL, level 1 is checked first and then level 0. A
level that is active, whose end matches and whose remaining count is above 1,
counts down and sends execution back to its start. Otherwise it becomes
inactive and the next level is checked. If no level loops back, execution
falls through. The cases that need care:

* Count 0 skips the body, and execution continues at ``end + 1``.
* Count 1 runs the body once and falls through.
* The shortest body is one bundle, which may be the end bundle of both levels.
* When both levels end on one bundle, the inner level (1) runs out first, then
  the outer level loops back to its start, which normally holds the inner LOOP
  again. For example ``loop 0, 3`` around ``loop 1, 4`` with a common end runs
  the inner body 12 times.
* A LOOP bundle must not be the end bundle of an active level, and ``end`` must
  not lie before the body. The model treats both as illegal programs.

A body runs at full rate only when it starts at word 0 of a line. Otherwise a
body of N four-word bundles spans N+1 lines and issues N bundles in N+1
cycles. For example an unaligned one-bundle FIR loop issues one bundle every
two cycles, three MACs per cycle instead of six. Unaligned bodies still run
correctly. The assembler's ``.align`` directly after a LOOP bundle places its
one-word NOP bundles in front of the LOOP bundle, so the body starts at word 0.

If fetch has already passed the end line of a short body when the LOOP reaches
AL, the front end refetches once on loop entry. The cost of that refetch and of
a count-0 skip is (measured at RTL freeze).

A HALT syllable stops issue after its own bundle, whose other syllables
execute. The pipeline drains and ``done`` rises. An APB halt stops issue after
the bundle in AL at that moment.


Fill port
=========

The fill port moves 64-bit words. A program-buffer word is one half of a line,
and a data-bank word is one row of both macros of the bank, the even data word
in its low half. The address map and the port protocol are in the interface
notes.

The fill port takes a macro in any cycle in which the core makes no request to
it. A data-bank beat is granted as two 32-bit halves, each to its own macro in
the first cycle that macro is free, so a beat does not wait for a cycle with
both macros idle. A half that has waited 16 cycles is granted in the next
cycle with a forced stall, or one cycle later if a conflict stall takes that
cycle, so no half waits more than 17 cycles. A program-buffer beat is granted
in a cycle with no line read. A forced program-buffer grant blocks the F1 read
for that cycle, and fetch retries the line in the next cycle.

In the FIR loop each data macro is busy every other cycle, which leaves room
for a fill half on every macro about every second cycle. The workload run
measures ``macs_per_cycle`` with and without fill traffic. Both figures are
(measured at RTL freeze).


Clocks and crossings
====================

=========  =======================  ===========  =====================================
clock      period                   mode         drives
=========  =======================  ===========  =====================================
``clk``    7.30 ns (137 MHz)        ``func``     core, memories, fill port
``clk``    40 ns (25 MHz)           ``shift``    every scan flop, APB flops included
``pclk``   20 ns (50 MHz)           ``func``     APB registers and their crossing half
=========  =======================  ===========  =====================================

``pclk`` is asynchronous to ``clk``. Setup uncertainty is 0.22 ns and hold
uncertainty 50 ps on both. Every crossing goes through the ``rigel_sync``
wrapper.

Commands from APB (start, halt, IRQ clear) cross as a toggle handshake. The
request toggle in ``pclk`` passes a 3-flop synchronizer in ``clk``, and an
acknowledge toggle comes back through a 2-flop synchronizer in ``pclk``. A
start copies ``START_PC`` and ``IRQ_ENABLE`` into ``clk`` registers, and the
core uses only that copy, so an APB write or a ``presetn`` pulse during a run
changes nothing under the core. Status (running, done, core in reset, cycle
count) crosses back as levels that are stable while read.

A reset of one domain must not disturb the other. The receiving half of each
crossing in the running domain is never cleared by the other domain's reset.
Instead it receives a mask, which is the other domain's raw reset through its
own 2-flop synchronizer. While the mask is set, the receiver's previous-value
flop follows the synchronized toggle and no command pulse is produced. The
mask takes two flops and the toggle three, so the mask arrives no later than
the toggle change that the reset causes.


Resets
======

``rst_n`` resets the core and ``presetn`` the APB side. Both are active low.

Core reset
----------

``rst_n`` asserts synchronously to the core. It passes a 2-flop synchronizer
without reset on ``clk``, whose output first blocks every macro request at a
clock edge. One cycle later the flop output ``core_rst_n`` clears the core
flops. Release follows the same path. We assert it synchronously because an
asynchronous clear would change the macro inputs in the middle of a cycle, at
the macro's clock edge, and the wrapper input flops carry no reset for the
same reason. In ``scan_mode`` the synchronizer is bypassed and ``core_rst_n``
follows ``rst_n``.

A core reset alone stops the run and clears the pipeline, registers,
predicates, accumulators, AGUs, loop unit, fill request and response buffers
and ``done``. The SRAM contents are kept. From ``core_rst_n`` low until it
rises again the fill port shows ``fill_req_ready`` and ``fill_rsp_valid`` low,
and APB answers a start or halt with ``apb_pslverr`` and shows
``STATUS.CORE_RESET``. A fill request accepted before ``core_rst_n`` falls and
not finished is dropped, and a read response that has not been taken is lost.
The APB registers keep their values.

APB reset
---------

``presetn`` asserts asynchronously and is released through a 2-flop
synchronizer on ``pclk`` (bypassed in ``scan_mode``). It clears the APB
registers, the ``pclk`` halves of the crossings and any command in flight. A
run in progress continues, because the core works from its own copy of the
configuration. While ``presetn`` is low APB accepts no transfer.

Minimum lengths
---------------

A reset must be long enough to be seen by every clock it reaches and to cover
the handshake it disturbs in the other domain.

The core reset reaches the ``pclk`` side in two ways. The raw ``rst_n`` sets
the mask through a 2-flop synchronizer, and the acknowledge toggle, cleared by
``core_rst_n``, changes and passes the 2-flop acknowledge synchronizer. The
mask must still be set when the previous-value flop absorbs that change.

=====================================================  ========
step after ``rst_n`` falls                             time
=====================================================  ========
synchronizer and ``core_rst_n`` flop (3 ``clk``)       21.9 ns
acknowledge synchronizer (2 ``pclk``)                  40.0 ns
toggle change at the synchronizer output, latest       61.9 ns
=====================================================  ========

The mask falls no earlier than one ``pclk`` cycle after ``rst_n`` rises, and
the previous-value flop takes the change within one ``pclk`` cycle of its
arrival. ``rst_n`` must therefore be low for at least 61.9 ns, which is
9 ``clk`` cycles. ``clk`` must run during the reset, because the assertion is
synchronous. The pipeline and the fill port are cleared by ``core_rst_n``
itself and need it low for only one cycle.

An APB reset clears the request toggle at once, and the ``clk`` side masks it
in the same way.

=====================================================  ========
step after ``presetn`` falls                           time
=====================================================  ========
request synchronizer (3 ``clk``)                       21.9 ns
previous-value flop (1 ``clk``)                        7.3 ns
change absorbed, latest                                29.2 ns
=====================================================  ========

The ``clk`` side needs 29.2 ns. We set the minimum for ``presetn`` at
4 ``pclk`` cycles (80 ns), which covers it and gives the ``pclk`` release
synchronizer two edges with the reset asserted.

When both resets are low together, each must meet its own minimum. The
testbench applies the resets at these lengths, alone and together, from a
random state and in each cycle of a crossing transfer, and checks a transfer
in the first cycle after each reset ends.


Scan
====

Every flop is a scan flop, about 3,600 in all, in eight chains balanced to
within one flop and stitched by placement. In ``shift`` mode ``scan_mode`` is
1, the ``rigel_clock_mux`` wrapper gives the APB flops ``clk`` instead of
``pclk``, so all chains shift on ``clk`` at 25 MHz, and the reset synchronizers
are bypassed. Clock gates are sg13g2_slgcp_1 cells behind ``rigel_clock_gate``
with the test enable on ``scan_en``. A chain of about 450 flops loads in 18 us.
The scan ports get a quarter of the 40 ns shift period as their budget.


Size
====

The estimate by unit is as follows.

=============================================================  ==============
unit                                                           cells
=============================================================  ==============
front end (fetch, line queue, aligner, crossbar, loop unit)    3,000
decode                                                         1,500
register file and bypass                                       6,500
MAC slots, 5,000 each                                          15,000
load/store slots and two AGUs                                  3,500
fill port and memory arbitration                               1,000
APB, control and crossings                                     1,000
hold repair at the macro inputs                                700
total                                                          32,200
=============================================================  ==============

The count is taken as the logic cells of the synthesized netlist, without
buffers and ties. It is measured at the first synthesis for ``MAC_SLOTS`` 2
and 3, and ``MAC_SLOTS`` is then set to the value that comes nearest 32,000
cells. The measured counts are (measured at RTL freeze).


Floorplan
=========

::

    +------------------------------------------------------------------+
    | [ pb0  784 x 119  R0 ]       15 um      [ pb1  784 x 119  R0 ]    |
    |   line capture        front end and decode        line capture    |
    |                               [ MAC1 ]                            |
    | APB,         [ MAC0 ]    [ register file ]    [ MAC2 ]            |
    | control,                 [ LS0, LS1, AGUs ]                       |
    | crossings  [ dx1  R0 ]                         [ dy1  R0 ]        |
    |            bank X channel    fill port       bank Y channel       |
    |            [ dx0  MX ]                         [ dy0  MX ]        |
    +------------------------------------------------------------------+
    south: fill_*, done, irq, clk, rst_n    west: apb_*    east: scan_*

Area
----

=========================================================  ==============
item                                                       area
=========================================================  ==============
31,500 logic cells at about 16 um2                         0.504 mm2
clock tree and hold repair, 15 %                           0.076 mm2
standard cells                                             0.58 mm2
two 256x64 macros, 784.48 x 118.78 um each                 0.186 mm2
four 256x32 macros, 416.64 x 118.78 um each                0.198 mm2
macros                                                     0.384 mm2
core at 56 % utilization, (0.58 + 0.384) / 0.56            1.72 mm2
core at 1.5 : 1                                            1,607 x 1,071 um
=========================================================  ==============

The 700 hold cells are counted in the 15 %. Utilization counts cells and
macros over the core area. The outline is set from the measured area at RTL
freeze and never grows afterwards. Its size is (measured at RTL freeze).

Placement
---------

Every macro faces the logic that uses it and sits flush with the core edge.
The program buffer spans the north edge with its pins facing south, so the
line capture flops sit under its pins and the aligner sits in the middle. The
gap between ``pb0`` and ``pb1`` is a dead end against the north edge and
carries no signals, so 15 um is enough. The row then needs 2 x 784.48 + 15 =
1,584 um, which fits the 1,607 um core. If the measured area gives a core
narrower than the row, the program buffer becomes a face-to-face pair at the
north centre and the front end is placed at the two ends of its channel.

Each data bank is a face-to-face pair in a south corner. The upper macro is R0
and the lower one is mirrored (MX), so both rows of pins face a shared
channel. The channel holds each bank's address, write data, strobe, capture
and load flops and their hold cells, about 214 flops and 150 delay cells. At
about 64 um2 a scan flop and 16 um2 a delay cell this is 16,000 um2, which
needs about 64 um of rows over the 417 um macro width at 60 % local density.
We make the channel 120 um and reduce the halo on the two pin faces from the
kit's 40 um to 10 um, which leaves 100 um of rows. The pair is 118.78 + 120 +
118.78 = 358 um tall.

The register file sits at the centre with MAC0, MAC1 and MAC2 on three sides
and the load/store slots on the fourth, because every slot reads and writes
it. It is the main routing risk. Its region gets a placement density cap and a
keep-out for buffers of other units, and global routing must show no overflow
over it.

Pins
----

=======  ==========================================================
edge     pins
=======  ==========================================================
south    ``fill_*``, ``done``, ``irq``, ``clk`` and ``rst_n`` at the centre
west     ``apb_*``, ``pclk``, ``presetn``
east     ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
north    none (program buffer)
=======  ==========================================================

Layers and power
----------------

Signals route on Metal1 to Metal5. The power grid uses Metal1 rails, Metal5
straps that cross the SRAMs' Metal4 supply pins, and TopMetal1 straps, which
are the block's supply pins. TopMetal2 is left to the chip. Static IR drop is
analysed with feeds where an assumed chip TopMetal2 grid crosses the TopMetal1
straps, and the limit of 2 % per rail is the block's share of the chip's
budget. The result is (measured at RTL freeze).


Clocking plan
=============

The SRAM figures below come from the kit's Liberty models for the slow
(1.08 V, 125 C) and fast corners.

Read path
   The macro's clock-to-output is 5.1 to 5.5 ns at the slow corner, so read
   data goes straight into a capture flop next to the macro. From 7.30 ns we
   lose 5.50 ns of clock-to-output, 0.28 ns for 5 % OCV on it and 0.22 ns of
   uncertainty, which leaves 1.30 ns for wire, the load mux and setup.

Macro inputs
   Macro inputs are driven from flops in the channel, and their hold is the
   harder side. Hold at the macro reaches 1.38 ns at the slow corner and
   0.64 ns at the fast corner, while setup reaches 0.97 ns. A flop a few
   microns from the pin misses hold by up to 0.76 ns at the slow corner and
   0.39 ns at the fast corner.

We clock the six macros about 0.5 ns ahead of the channel flops. That moves
0.5 ns of the hold requirement to the setup side of the input paths, which
still leaves them 7.30 - 0.5 - 0.97 - 0.22 = 5.6 ns for the flop, the wire and
the delay cells. The read path gains the same 0.5 ns and has about 1.8 ns. A_CLK gets a sharp edge, and each byte's mask pins are driven
from one strobe flop. The rest is repaired with delay cells. After the early
clock about 0.26 ns of hold is left at the slow corner on the 578 input pins,
and the fast corner is met, so we budget about 700 delay cells, a little over
one per pin. The achieved
skew and the repair count are (measured at RTL freeze).

The slow corner binds setup with 5 % OCV and 0.22 ns uncertainty, and hold is
met at the fast corner too. Long paths are fixed in the RTL during the trial
synthesis, until placed timing at the slow corner with scan flops, clock
gates, OCV and uncertainty is within about 5 % of the period.


Model and assembler
===================

``model/rigel_model.py`` executes bundles one at a time. Register and
predicate writes wait in a queue and become visible to the fourth bundle after
their writer, and everything else is sequential. It counts issued bundles, lane
multiplies with a true predicate and bundles with a bank conflict, and it
raises an error for an illegal program. Cycle counts are not modelled. They
follow from the bundle count, one cycle per conflict and per forced fill
grant, and the front-end costs above.

``model/rigel_asm.py`` takes one bundle per line, with the syllables separated
by ``;``. Each syllable starts with its slot (``ls0:`` to ``m2:``), optionally
with a predicate such as ``(p3)`` before or after it. Labels end in a colon.
The directives are ``.org WORD``, ``.align`` (pad with one-word ``ls0: nop``
bundles to the next line), and ``.data X|Y ADDR v0 v1 ...``, which sets data
words from word ``ADDR`` of the bank. In ``loop l, n, label`` the label names
the end bundle. ``python3 model/rigel_asm.py prog.s`` prints a listing and
any possible hazard.

::

        ls0: setb a0, 0   ; ls1: setb a0, 512
        ls0: setl a0, 64  ; ls1: setl a0, 64
        ls0: setp a0, 0   ; ls1: setp a0, 512
        ls0: loop 1, 64, tap
        .align
    tap:
        ls0: ld r1, (a0)+1 ; ls1: ld r2, (a0)+1 ; m0: mac 0, r3, r4 ; m1: mac 1, r3, r4 ; m2: mac 0, r5, r6
        ls0: halt
