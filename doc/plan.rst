=========================
Rigel-DSP specification
=========================

Rigel-DSP is the issue front end and MAC cluster of the VLIW audio DSP in an
in-cabin voice processor. It is hardened as one flat block (``rigel``) on IHP
SG13G2 and runs at 137 MHz (7.30 ns). The front end reads 128-bit lines from a
program buffer of two 256x64 SRAMs, cuts them into bundles of one to five
syllables and routes each syllable to its issue slot: two load/store slots
(LS0, LS1) and the MAC slots M0 and M1 (and M2 in a three-slot build). The
slots share a register file of 16 entries of 32 bits, built from flops, with
two read ports for each MAC slot, one for each LS slot and a write port for
each slot. Samples and coefficients live in four 256x32 SRAMs, two per bank. A
64-bit fill port lets the chip's DMA read and write all six SRAMs, and APB
configures, starts and halts the core.

An FIR inner loop is the case the block is built for. Each bundle loads one
sample and one coefficient pair, and each MAC slot in it does two lane MACs.
The number of MAC slots is the parameter ``MAC_SLOTS`` (2 or 3). The plan was
three slots, but trial synthesis put three slots at 39,017 cells (see
`Size`_), so the block is built with ``MAC_SLOTS = 2``. A conflict-free loop
therefore peaks at four lane MACs a cycle. The specification's throughput goal
was set to 4.0 MACs a cycle in the workload run once two slots were accepted
at trial synthesis.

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
E1      multiply to carry-save, SIMD and compare      address and write data at the macro
E2      final product add, Q1.31 saturation           macro read, data into the capture register
E3      accumulate with saturation, extraction        lane select and sign extension
WB      register file write                           register file write
======  ============================================  ================================================

A bundle issues in the cycle it spends in RD. A load issued in cycle t has its data in
the WB register during t+4, so a MAC issued in t+4 takes it through the bypass.
Every write port writes in WB, so every register result has the same latency.

Accumulators are read and written only in E3, so two MACs in a row into one
accumulator need no forwarding, and the 40-bit add with saturation is the only
logic between the accumulator and itself. The multiplier is spread over E1 and
E2 and never shares a cycle with the accumulate. It is a radix-4 Booth array of
nine rows, reduced to carry-save in E1, and it was checked against the
product rule for all 2^32 operand pairs. SIMD operations and compares are
computed in E1 and travel down the product pipeline to WB, so their results
have the same visibility as every other register result. MSU negation and the
MUL select act in E2, which leaves E3 with the accumulator select, the 40-bit
prefix adder with its carry-in, the clamp and the extraction.

Bypass selects are computed in DE by comparing the bundle's read addresses with
the write addresses of the bundle in E3, and they are registered. In RD the
read path is then the 16:1 read mux, a 6:1 bypass mux driven from flops and the
wire to the operand register. The LS0 and LS1 store-data ports use the same
read and bypass muxes, and their outputs (``rd_ls_store_data_0`` and
``rd_ls_store_data_1``) feed the store request and the data SRAM wrappers.
Every read and bypass path forms its own timing group ``regfile``, defined as
the paths to the operand registers (named ``*operand*`` in ``u_regfile``) and
the paths through the two store-data nets.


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

The FIR bundle of the two-slot block, ``ls0: ld r1, (a0)+1 ; ls1: ld r2,
(a0)+1 ; m0: mac 0, r3, r4 ; m1: mac 1, r3, r4``, is template 12 and four
words. A three-slot build adds ``m2: mac 0, r5, r6`` in template 15, which
fills all five slots and uses 124 of the 128 bits.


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
that reaches the pipeline is a flop output (``stall``) at the start of E1. The
check is made only while ``stall`` is 0, so a bundle held in RD never stalls
twice, and two conflicting bundles in a row cost one cycle each. The second
source of a stall is a forced fill grant (see `Fill port`_), which also costs
one cycle. When a conflict and a forced grant fall due in the same cycle the
conflict goes first, and the forced grant takes the next cycle with its own
stall cycle.

While ``stall`` is high, every stage register from AL to WB, the accumulators,
the AGU state and the loop unit hold. F1 and F2 are not held. Fetch runs on
line queue credits, so a line read during a stall lands in the entry reserved
for it. Each unit keeps its own copy of ``stall``, and the stall drives clock
gate enables on whole register groups, a few hundred enables in all.

A core macro request is made in the cycle in which its bundle leaves RD. A
conflicting bundle makes its LS0 request then and its LS1 request in its stall
cycle. A macro's read data is valid only until its next access, so every macro
has a capture register next to it, which takes the read data in the cycle
after every read. Behind the capture registers each LS slot has an in-order
load queue. A captured word whose bundle does not take it in E3 in that cycle
moves into its slot's queue, and E3 takes the queue head, or the capture
register when the queue is empty.

Two entries per slot are enough. A word spends a cycle in a capture register
before it can be queued, so the bundle in E1 could own a queued word only
after four cycles in E1, which takes three stall cycles in a row. The most is
two in a row, a conflict followed by a forced grant. No third can follow,
because the conflict check is not made while ``stall`` is 1 and one fill beat
gives at most one forced grant, which serves both of its halves, so forced
grants are at least 16 cycles apart. Only the bundles in E2 and E3 can
therefore have words queued, one each per slot. The RTL asserts that no queue
overflows, and no queue held more than two words in the bench runs.

In the tables below A to E are bundles, and B0 and B1 are the words of LS0 and
LS1 of bundle B. Cycle 1 is the first E1 cycle of the first conflicting
bundle. The request column shows what the ``dx0`` wrapper inputs load at the
end of the cycle, the clocked column the access that ``dx0`` makes at the end
of the cycle, and the output column the word on its read port (A_DOUT). Queue
entries are listed head first.

One conflict (B loads twice from ``dx0``, A and C once):

=====  =====  ==  ==  ==  ==  =======  =======  ======  =======  =======  =======
cycle  stall  RD  E1  E2  E3  request  clocked  output  capture  queue 0  queue 1
=====  =====  ==  ==  ==  ==  =======  =======  ======  =======  =======  =======
0      0      B   A           B0       A0
1      1      C   B   A       B1       B0       A0
2      0      C   B   A       C0       B1       B0      A0
3      0          C   B   A            C0       B1      B0       A0
4      0              C   B                     C0      B1       B0
5      0                  C                             C0
=====  =====  ==  ==  ==  ==  =======  =======  ======  =======  =======  =======

Two conflicts in a row (B and C both load twice from ``dx0``):

=====  =====  ==  ==  ==  ==  =======  =======  ======  =======  =======  =======
cycle  stall  RD  E1  E2  E3  request  clocked  output  capture  queue 0  queue 1
=====  =====  ==  ==  ==  ==  =======  =======  ======  =======  =======  =======
0      0      B   A           B0       A0
1      1      C   B   A       B1       B0       A0
2      0      C   B   A       C0       B1       B0      A0
3      1      D   C   B   A   C1       C0       B1      B0       A0
4      0      D   C   B   A   D0       C1       C0      B1       A0 B0
5      0          D   C   B            D0       C1      C0       B0       B1
6      0              D   C                     D0      C1       C0
=====  =====  ==  ==  ==  ==  =======  =======  ======  =======  =======  =======

A forced fill grant between the two accesses of conflict C. A and B load
from ``dx0`` in LS0 and from ``dx1`` in LS1 (the ``dx1`` capture register is
not shown), C loads twice from ``dx0``, and D and E load from ``dx0`` in LS0.
Fw is the fill write half to ``dx0``, whose 16 waiting cycles end in C's stall
cycle.

=====  =====  ==  ==  ==  ==  =======  =======  ======  =======  =======  =======  =====================
cycle  stall  RD  E1  E2  E3  request  clocked  output  capture  queue 0  queue 1  note
=====  =====  ==  ==  ==  ==  =======  =======  ======  =======  =======  =======  =====================
0      0      C   B   A       C0       B0       A0
1      1      D   C   B   A   Fw       C0       B0      A0                         forced grant, C1 held
2      1      D   C   B   A   C1       Fw       C0      B0       A0       A1
3      0      D   C   B   A   D0       C1       Fw      C0       A0 B0    A1 B1
4      0      E   D   C   B   E0       D0       C1               B0 C0    B1
5      0          E   D   C            E0       D0      C1       C0
=====  =====  ==  ==  ==  ==  =======  =======  ======  =======  =======  =======  =====================

The fill half is loaded into the wrapper in the cycle in which the forced
grant raises ``stall_next`` (cycle 1), and the macro is clocked for it in the
stall cycle that follows. The core request of that cycle (C1) is held one
cycle. C costs two cycles here, one for its conflict and one for the forced
grant. Note that a forced grant stalls the whole core even when no bundle
needs that macro. In every case each bundle receives its own words in E3,
whatever the stalls around it.


Front end and loops
===================

The program buffer holds 256 lines. Fetch keeps a line queue of four lines
full, and the aligner takes one bundle a cycle from a window of two lines, so
straight-line code of any bundle length issues one bundle a cycle. The
committed loop state lives in AL, where LOOP syllables and loop ends are taken.
Fetch predicts from its own copy, which it reloads from the committed state at
every refetch, so an iteration spent on lines that are later discarded is
never lost.

A line stays in the queue for four cycles, from its read in F1 to the cycle
in which AL finishes with it, so four entries sustain one line a cycle only if
fetch can read into the entry that AL frees in the same cycle. That decision
is on the longest path of the front end. The queue therefore keeps a one-hot
copy of its head pointer for the entry flags, and hands the aligner the
template nibble of each word of the head line. The aligner takes the nibble at
``pc`` through a one-hot copy of ``pc[1:0]`` and decides the release from
those alone, without the 220-bit window mux and the slot crossbar. The
decision equals the one that advances the queue.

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
* A bundle that carries a LOOP is never checked as an end bundle. It must not
  be the end bundle of an active level, and ``end`` must not lie before the
  body. The model treats both as illegal programs.
* An ``end`` that is not the last word of a bundle never matches, so the level
  never loops back and stays active. Such a loop still gives the model's
  results, but while its count is above 1 fetch predicts a loop-back at that
  word, and every pass over the bundle that holds it costs a refetch (see the
  table below).

Fetch reads one line a cycle, so an iteration takes one cycle for each of its
bundles or for each line it reads, whichever count is larger. This holds when
the first bundle of the body lies in one line, as in every body that starts
at word 0. When it spans two lines, both lines must wait in the line queue for
the loop-back, and an iteration can take longer (bundles of 4, 1 and 3 words
from word 1 take 3.5 cycles on average). The results are the same. A body of
four-word bundles therefore runs at full rate only when it starts at word 0 of
a line. Otherwise a body of N four-word bundles spans N+1 lines and issues N
bundles in N+1 cycles. For example an unaligned one-bundle FIR loop issues one
bundle every two cycles, two lane MACs a cycle instead of four. Unaligned
bodies still run correctly. The assembler's ``.align`` directly after a LOOP
bundle places its one-word NOP bundles in front of the LOOP bundle, so the
body starts at word 0.

If fetch has already passed the end line of a short body when the LOOP reaches
AL, the front end refetches once on loop entry. The table gives the cost of
that and of the other front-end events. Cycle 0 is the start cycle (``start``
high), and no stall or fill traffic is assumed. A bubble is a cycle in which
AL issues no bundle.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - cost
   * - start to first issue
     - the first bundle is in AL in cycle 4 and in DE in cycle 5, one cycle later if it spans two lines
   * - straight-line code, any bundle length and offset
     - one bundle a cycle
   * - refetch after a misprediction
     - 3 bubbles, 4 if the target bundle spans two lines
   * - count-0 skip
     - 3 bubbles, 4 if the bundle after the body spans two lines
   * - loop entry after fetch has passed the end line, or with a loop-back already predicted
     - 3 bubbles, 4 if the first body bundle spans two lines. An entry whose end word lies in the LOOP's own line always refetches. Fetch runs at most four lines ahead of AL, so an entry whose end lies more than four lines after the LOOP's line never does, and in between either cost can occur.
   * - any other loop entry
     - none
   * - aligned body of N four-word bundles
     - N cycles an iteration
   * - unaligned body of N four-word bundles
     - N+1 cycles an iteration (measured for N = 1 to 6)
   * - shortest body, one one-word bundle
     - one cycle an iteration
   * - loop-back through an end bundle that spans two lines
     - none, because fetch predicts the loop-back on the line that holds the end word, so only the line rate applies (a body of one four-word bundle at word 1 takes two cycles an iteration)
   * - ``end`` inside a bundle, in the line where that bundle ends
     - a refetch after a misprediction at each pass
   * - ``end`` inside a bundle that spans two lines, in its first line
     - 5 bubbles at each pass, because the bundle is refetched with prediction off for its first line
   * - HALT in AL, or ``halt_req``, in cycle t
     - ``fe_stopped`` is 1 in t+1, and the bundle that AL issues in t is the last
   * - program-buffer line read
     - F1 in cycle c, in the line queue at the end of c+2, usable in AL in c+3

The bench checks the body rates, a loop-back through an end bundle that spans
two lines, and the refetch with prediction off. The start-up latency and the
other refetch costs are read from the front-end RTL and are not checked by the
bench.

A HALT syllable stops issue after its own bundle, whose other syllables
execute. The pipeline drains and ``done`` rises. An APB halt (``halt_req``)
stops issue after the bundle in AL at that moment. Until the HALT reaches AL,
fetch reads up to four lines past it, and those lines are discarded. A start
clears both loop levels and wins over a ``halt_req`` in the same cycle, and a
``halt_req`` while the front end is stopped does nothing.


Fill port
=========

The fill port moves 64-bit words. A program-buffer word is one half of a line,
and a data-bank word is one row of both macros of the bank, the even data word
in its low half. The address map and the port protocol are in the interface
notes.

The port has one request buffer and one response register. Requests are
executed in the order they are accepted, and ``fill_req_ready`` is a flop that
falls after each accepted request, so the port takes at most one beat every two
cycles. A read starts only once the response register is free, and it then
owns that register until its response is taken.

The fill port takes a data macro in any cycle in which the core makes no
request to it. A data-bank beat is granted as two 32-bit halves, each to its
own macro in the first cycle that macro is free, so a beat does not wait for a
cycle with both macros idle. After 16 waiting cycles the halves still waiting
are forced. The forced grant is loaded into the wrappers in the cycle in which
it raises ``stall_next``, every core request of that cycle is held one cycle,
and the core stalls for one cycle, as in the last table of `Stall and load
queue`_. A forced grant that meets a conflict waits one more cycle, so no half
waits more than 17 cycles. The waiting count of a read starts only when the
read can start, that is with the response register free.

A program-buffer beat without force is granted only in a cycle that begins
with fetch stopped or the line queue full. After 16 waiting cycles it is
forced. A forced program-buffer grant blocks the F1 read in that cycle, fetch
retries the same line in the next cycle, and the core does not stall. Read data
from the program buffer reaches the fill port three cycles after the grant
cycle.

Fetch does not see a fill write to a line that is already in the line queue
or being read, so while the core runs the order of program-buffer fill writes
and fetch is free. Software must not change code that the core is running.
Likewise the order of a fill access and a core access to one data address is
free.

In the FIR loop each data macro is busy every other cycle, which leaves room
for a fill half on every macro about every second cycle. The workload run
measures ``macs_per_cycle`` with and without fill traffic.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - figure (bench run ``workload``)
     - three slots
     - two slots
   * - ``macs_per_cycle``, no fill
     - 6.00
     - 4.00
   * - ``macs_per_cycle``, with fill
     - 6.00
     - 4.00
   * - ``fill_beats_per_cycle``, accepted beats over the cycles from the first to the last accepted beat, for 240 fill requests (40% reads, 60% writes, 30% of the writes with random byte strobes) to random rows 64 to 199 of banks X and Y, 0 or 1 idle cycles between requests, ``fill_rsp_ready`` always high. The requests are offered from 40 cycles after the START of the 116-iteration run, which ends 525 cycles after it, and the last beat is accepted about 240 cycles after the end of the run, with the core idle
     - 0.33
     - 0.33

The three-slot figures are from the RTL with ``MAC_SLOTS = 3``, before the
size was set. The two-slot figures are from the sign-off run ``signoff-5r``,
which reaches the two-slot peak of four.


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

Commands from APB (START, HALT and IRQ_CLEAR) each cross as a toggle
handshake. The APB side flips its request toggle, which passes a 3-flop
synchronizer on ``clk``. The core side answers by copying the synchronized
value into its acknowledge toggle, which returns through a 3-flop synchronizer
on ``pclk``. A command is in flight from the flip until the acknowledge
returns. The acknowledge has three flops rather than two so that status sent
through two flops at the same ``clk`` edge, such as RUNNING after a start, is
visible to APB no later than the acknowledge.

An accepted START loads ``START_PC`` and ``IRQ_ENABLE`` into launch registers
on the APB side, which hold them until the acknowledge. The core copies them on
the start pulse and uses only that copy, so an APB write or a ``presetn``
pulse during a run changes nothing under the core. The three crossings resolve
independently, so the APB side sends the commands one after another around a
START, and the core sees them in the order they were written. The rules seen
at APB are in the interface notes.

Status crosses back as levels. CORE_RESET (from ``core_rst_n``), RUNNING,
DONE and IRQ each pass two flops on ``pclk`` without reset, so after a
``presetn`` pulse alone ``STATUS`` is correct from the first transfer.
``running`` falls and ``done`` rises on one ``clk`` edge, and their
synchronizers can resolve a cycle apart, so RUNNING reads the synchronized
``running`` only while the synchronized ``done`` is 0. The cycle counter is
read only while the synchronized ``done`` is 1 and no START is pending,
because the counter is still then.

A reset of one domain must not disturb the other. The core half of each
command crossing has no reset at all, so it tracks the request toggle through
either reset, and the APB side needs no mask against a core reset. A command
that arrives during a core reset is acknowledged and ignored. An APB reset
clears the request toggle at once, which the core side would take as a
command. The core side is therefore masked by the synchronized APB reset
(``apb_rst_n``) through two flops on ``clk``. The mask takes two flops and the
toggle change three, so the mask is seen no later than the change. While the
mask is set, the acknowledge toggle follows the synchronized request and no
command is produced.


Resets
======

``rst_n`` resets the core and ``presetn`` the APB side. Both are active low.

Core reset
----------

``rst_n`` passes a 2-flop synchronizer on ``clk`` without reset, and one more
flop drives ``core_rst_n``, the asynchronous clear of the core flops. The core
reset is therefore asserted and released synchronously, just after a ``clk``
edge, and the core reaches reset at the third ``clk`` edge after ``rst_n``
falls. In ``scan_mode`` the flops are bypassed and ``core_rst_n`` follows
``rst_n``.

We assert it synchronously to protect the SRAMs. An asynchronous clear would
change the macro requests in the middle of a cycle, where the wrapper input
flops can sample them half changed at the next edge, and a store could write
a wrong row. Because ``core_rst_n`` changes only just after an edge, every
request settles a full cycle before the wrapper flops sample it, and the
access loaded at the edge before completes cleanly.

No separate signal blocks the macro requests ahead of the reset. Every SRAM
request is a function of flops cleared by ``core_rst_n``, and the wrapper input
flops have no reset and reload their enable every cycle, so the requests are 0
a full cycle before the first edge at which the core is in reset.

A core reset alone stops the run and clears the pipeline, registers,
predicates, accumulators, AGUs, loop unit, fill request and response buffers
and ``done``. The SRAM contents are kept. From ``core_rst_n`` low until it
rises again the fill port shows ``fill_req_ready`` and ``fill_rsp_valid`` low,
and APB answers a start or halt with ``apb_pslverr`` and shows
``STATUS.CORE_RESET``. A fill request accepted before ``core_rst_n`` falls and
not finished is dropped, and a read response that has not been taken is lost.
The APB registers keep their values.

CORE_RESET reaches APB through the three ``clk`` flops and the two ``pclk``
flops of its synchronizer. A START accepted within about 3 ``pclk`` cycles
after ``rst_n`` falls, before CORE_RESET is visible, is acknowledged by the
core side and dropped, so software must check ``STATUS`` after a START that
may have met a core reset. At power-up with ``rst_n`` low, ``core_rst_n``,
``done`` and ``irq`` are unknown until the third ``clk`` edge, because the
synchronizer has no reset.

APB reset
---------

``presetn`` asserts asynchronously and is released through a 2-flop
synchronizer on ``pclk`` (bypassed in ``scan_mode``). It clears the APB
registers and the APB halves of the crossings. The launch registers and the
status synchronizers have no reset. A run in progress continues, because the
core works from its own copy of the configuration. A START in flight when
``presetn`` falls is either executed with its launch values or dropped,
depending on whether its toggle change reaches the core side before the mask.
While ``presetn`` is low APB accepts no transfer. How a transfer that is
still pending when the reset ends is answered is given in the interface
document (Resets at the ports). For that, the APB unit acts on a write only in
its setup phase, since after a reset the cleared ``apb_pready`` makes a held
access phase look like a transfer not yet answered.

Minimum lengths
---------------

Both clocks must run during either reset, because the core reset is asserted
synchronously and each reset reaches the other domain through synchronizers.
Below T = 7.30 ns is the ``clk`` period and P = 20 ns the ``pclk`` period.

The core flops need ``core_rst_n`` low for only one cycle, and the fill port
and pipeline are cleared by it directly. The length of ``rst_n`` is set by the
APB side, which must see CORE_RESET. With ``rst_n`` low for L, ``core_rst_n``
is low for at least L - 2T, because the synchronizer can take the fall up to
two edges late and the rise at the first edge. CORE_RESET is sampled for
certain only if ``core_rst_n`` stays low for a whole ``pclk`` period, so L must
be at least P + 2T = 34.6 ns, which is 5 ``clk`` cycles. That is the floor of
the derivation. The specified minimum for ``rst_n`` is 9 ``clk`` cycles
(65.7 ns), which leaves margin over the floor and is the length the bench
tests.

For ``presetn`` the control design takes the 3-flop synchronizer that carries
the cleared toggle to ``clk`` and the 2-flop release synchronizer on ``pclk``
in series, 3T + 2P = 61.9 ns, which rounds up to 4 ``pclk`` cycles (80 ns).
The specified minimum for ``presetn`` is 4 ``pclk`` cycles.

When both resets are low together, each must meet its own minimum. The
testbench applies the resets at the specified minimum lengths, alone and
together, after random fill and APB traffic and from a quiet state, and in
each of the 16 ``clk`` cycles after a START write, and it checks a transfer in
the first cycle after each reset ends. The RTL run starts from zeros, because
in the RTL the load queue assertions fire before the synchronous core reset
acts. Random start states are left to the gate-level simulation of the same
runs at sign-off.


Scan
====

Every flop is a scan flop, 3,974 in all (sign-off size check), in eight
chains balanced to within one flop and stitched by placement. In ``shift`` mode ``scan_mode`` is
1, the ``rigel_clock_mux`` wrapper gives the APB flops ``clk`` instead of
``pclk``, so all chains shift on ``clk`` at 25 MHz, and the reset synchronizers
are bypassed. Clock gates are sg13g2_slgcp_1 cells behind ``rigel_clock_gate``
with the test enable on ``scan_en``. A chain of 497 flops loads in about 20 us.
The scan ports get a quarter of the 40 ns shift period as their budget.


Size
====

The plan's estimate by unit, for three slots, is as follows.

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
cells. The trial synthesis (``synth-m2`` and ``synth-m3``, flow synthesis
with ``ABC_AREA = 1``) and the later sign-off size check gave these counts.
"All cells" adds the buffers and ties.

===================  =============  ===========  =========  =====
run                  ``MAC_SLOTS``  logic cells  all cells  flops
===================  =============  ===========  =========  =====
``synth-m2``         2              29,534       37,432     3,972
``synth-m3``         3              39,017       49,525     4,544
sign-off size check  2              29,948       37,667     3,974
===================  =============  ===========  =========  =====

Two slots come nearest 32,000, so the block is built with ``MAC_SLOTS = 2``.
The third slot costs about 9,500 logic cells, nearly twice the 5,000 of the
estimate. A plain Yosys synthesis of each unit, mapped to the slow library
without ties, gave the split below. It is not the flow's synthesis, so the
units do not add up to the block counts.

=========  =========  ===========
unit       two slots  three slots
=========  =========  ===========
front end  3,237      3,237
memory     3,120      3,120
control    432        432
execute    15,249     24,045
=========  =========  ===========


Floorplan
=========

The block is a rectangle of 1.5:1 with its long side south. The program
buffer spans the north edge, the two data banks sit in the south corners, and
the logic fills the middle, with the register file at the centre because
every slot reads and writes it.

::

    north: no pins
    +----------------------------------------------------------------+
    |  [ pb0  784.48 x 118.78  R0 ] 15 [ pb1  784.48 x 118.78  R0 ]  |
    |   read buffers, fill-read flops, line queue, aligner, decode   |
    |                                                                |
    | APB,         [ MAC0 ]    [ register file ]    [ MAC1 ]         |
    | control,                 [ LS0, LS1, AGUs ]                    |
    | crossings                                                      |
    |[ dx1  416.64  R0 ]                          [ dy1  416.64  R0 ]|
    |  bank X channel 120     fill port and      bank Y channel 120  |
    |[ dx0  416.64  MX ]     memory arbitration   [ dy0  416.64  MX ]|
    +----------------------------------------------------------------+
    south: fill_*, done, irq, clk and rst_n     west: apb_*     east: scan_*

Figures that name ``route-8`` or its sign-off run ``signoff-5r`` come from
the routed block of record, and the release run will replace them.

Outline
-------

The outline was frozen at RTL freeze and never grows. The estimate of
`Size`_, 31,500 logic cells at about 16 um2 with 15 % more for the tree and
repair, came to 0.58 mm2 of cells. With 0.384 mm2 of macros that gave a core
of 1.72 mm2 at 56 %, or 1,610 x 1,070 um, which the trial runs used. The
routed trial block ``route-3`` came to 60.0 % on it. The frozen core holds
the routed cell area of ``route-3`` at 56 % and 1.5:1, snapped to the cell
grid.

==========================================================  ===============================
item                                                        value
==========================================================  ===============================
standard cells of ``route-3`` (``signoff-2``)               649,341 um2
two 256x64 macros, 784.48 x 118.78 um each                  186,361 um2
four 256x32 macros, 416.64 x 118.78 um each                 197,954 um2
cells and macros                                            1,033,656 um2
core at 56 %                                                1,845,814 um2
core at 1.5 : 1                                             1,664.0 x 1,109.3 um
core on 3,467 sites of 0.48 um and 294 rows of 3.78 um      1,664.16 x 1,111.32 um
core area                                                   1,849,414 um2
margin, 10 um rounded up to 21 sites and to 3 rows          10.08 um west and east,
                                                            11.34 um south and north
die                                                         1,684.32 x 1,134.00 um
==========================================================  ===============================

The die is 1.910 mm2. Utilization counts cells and macros over the core, and
the snapped core puts ``route-3`` at 55.9 %. The cell area grows with the
clock tree and repair, and ``route-8`` came to 667,010 um2 of cells, which is
56.8 %. The goal of 55 to 57 % therefore leaves the cells at most
0.57 x 1,849,414 - 384,315 = 669,851 um2, only 2,840 um2 (0.4 %) above
``route-8``. The ECO stage added 0.1 % of the cell area in ``eco-1``.

Macros
------

Every macro sits flush with the core edge and turns its pins toward the
logic that uses them. Rows stop 10 um from every macro. The kit's default
halo of 40 um would leave only 40 um of rows in a bank channel.

The program buffer is one row along the north edge, ``pb0`` west and ``pb1``
east, both R0 with their pins facing south. The gap between them ends at the
north edge and carries no signals, so 15 um is enough, and it is a placement
blockage down to the halo. The row is 2 x 784.48 + 15 = 1,583.96 um long.
It is centred in the core and leaves 40 um at each end.

Each data bank is a face-to-face pair in a south corner, flush with the south
edge and with its side edge (bank X west, bank Y east). The lower macro
(``dx0``, ``dy0``) is mirrored (MX) and the upper one (``dx1``, ``dy1``) is
R0, so both rows of pins face a channel of 120 um between them. The pair is
118.78 + 120 + 118.78 = 357.56 um tall. The channel keeps 100 um inside the
halos, which is 25 rows (94.5 um) on the row grid.

That leaves three areas for the standard cells:

* a band across the full width, 615 um tall, between the halo above the bank
  pairs (y = 378.90 um) and the halo under the program buffer
  (y = 993.88 um), for the front end, decode, register file, slots and
  control,
* the south middle, 810.88 um wide between the banks' halos and as tall as a
  bank pair, for the fill port and the memory arbitration,
* the two bank channels.

Cells at the SRAM pin faces
---------------------------

A macro's read data arrives about 5.5 ns into the 7.30 ns cycle at the slow
corner, and its inputs need a long hold time, so the cells that take its
outputs and drive its inputs are placed by script before global placement.
The placement stage traces the macro pins in the netlist and lays these
cells in rows outside the halo, at their pins' x, with no row filled beyond
70 %. They stay fixed
through global placement, so the placer builds the rest around them, and are
released for repair and legalization.

=======================================  ============================================  ====
face                                     cells                                         rows
=======================================  ============================================  ====
``pb0``, ``pb1``, first row              one sg13g2_buf_8 at each ``A_DOUT`` pin,      1
                                         64 a macro
``pb0`` and ``pb1``, below               64 fill-read flops, each at the midpoint of   3
                                         its ``pb0`` and ``pb1`` pins
each data macro, first rows              32 read-capture flops                         2
each data macro, beyond them             46 input flops                                3
=======================================  ============================================  ====

Each program-buffer output drives four line-queue flops and the fill-read
mux, which is more than the macro's 64 fF, and ``route-8`` read 66.0 and
65.5 fF on two of them at sign-off. Each output therefore drives its own
buffer at the pin, which leaves the macro 12.3 fF at worst in ``place-8``. The buffer's net
carries up to 257 fF there, so a buf_8 is used rather than a buf_4. The
buffers are marked dont-touch, because setup repair would otherwise take one
out of a near-critical read path and hand the load back to the macro. The
fill-read flop takes data from both macros through one mux, and its two
source pins are about 800 um apart, so it sits at their midpoint and neither
wire is the longer one.

The 512 line-queue flops are left to the placer, which keeps them in a band
under ``pb0`` and the west half of ``pb1``. In rows of their own they spread
along the whole row, and the queue's head select then missed the slow corner
by 1.75 ns in ``route-3``.

A data macro's input flops are its eight address, 32 data, four byte-strobe,
write and enable flops. ``A_REN`` comes from the write flop through one
inverter, and a byte-strobe flop sits at the midpoint of its eight ``A_BM``
pins. The placer had left these flops up to 555 um from their pins
(``place-7``), and in ``route-8`` one address pin missed the slew limit
(0.606 ns against 0.595 ns). In ``place-8`` they sit about 70 um from
their pins, and the worst ``A_ADDR`` slew is 0.249 ns at the slow corner.

In a bank channel the capture and input rows of its two macros take 10 of the
25 rows. The remaining 15 rows (56.7 um) take the hold cells of the macro
inputs and whatever logic the placer brings in. ``place-8`` fills 39.4 % of
the bank X channel and 35.2 % of bank Y.

Register file
-------------

The register file is the main routing risk, because eight 32-bit read trees
and the bypass selects converge on the operand registers. MAC0 and MAC1 sit
on either side of it and the load/store slots below. Its region is an
exclusive fence, which keeps out every cell of other units. The members are
the flops and clock gates of ``u_execute.u_regfile`` and every combinational
cell whose whole fan-out stays among them, since synthesis gives
combinational cells no hierarchical names.

The fence is sized for the members at 45 % density with an aspect of 1.3 and
centred at (815, 640) um. In ``place-7`` that was 6,900 cells of 96,844 um2
in a fence of 529 x 407 um. During global placement every member carries one
site of padding on each side as a density cap. The padding is taken off
before legalization, which crashes on padded cells inside a group. Repair
buffers placed inside the fence join the group, and members that repair left
outside are moved just inside before each legalization.

The fence density must stay within 55 %. ``place-7`` reached 53.5 % and
``place-8`` 54.0 %. Global routing must show no overflow over the fence, and
``route-8`` had none in its 4,144 gcells.

Pins
----

=======  ================================  ===============================================  =======
edge     pins                              placed within                                    layer
=======  ================================  ===============================================  =======
south    ``fill_*``, ``done``, ``irq``     x = 436.72 to 1,247.60 um, between the banks'    Metal2
                                           halos
south    ``clk``, ``rst_n``                8 um of the core centre (x = 842.16 um)          Metal2
west     ``apb_*``, ``pclk``, ``presetn``  y = 378.90 to 993.88 um, between the bank and    Metal3
                                           program-buffer halos
east     ``scan_*``                        y = 378.90 to 993.88 um                          Metal3
north    none
=======  ================================  ===============================================  =======

The fill port and the memory arbitration sit in the south middle, so the fill
pins face them there. The APB registers and crossings sit at the west edge.
Every scan chain starts and ends near the east edge. Pins are at least two
tracks apart, and the pin placer packs each group into a short column. The
integration notes (Floorplan) give the columns of ``route-8``.

Routing and power grid
----------------------

Signals route on Metal2 to Metal5 and clock nets on Metal3 to Metal5. Metal1
carries the cell pins and the rails. The macros block Metal1 to Metal4, so
only Metal5 crosses them. TopMetal2 is left to the chip.

The power grid has three parts:

* Metal1 rails, 0.44 um wide, along every row.
* TopMetal1 straps, 2.2 um wide, north to south over the full core height,
  every 75.6 um for each net, with ``VDD`` and ``VSS`` 37.8 um apart. They
  are the block's supply pins. The rails join them through a via stack at
  every crossing, so no cell is more than 37.8 um of rail from a strap of
  its net, and the core needs no Metal5 straps.
* Over each macro, Metal5 straps 2.2 um wide every 18.9 um, which cross the
  macro's upright Metal4 supply pins and connect down to them and up to the
  TopMetal1 straps.

Static IR drop must stay within 2 % per rail (24 mV at 1.2 V) at the block
level. That is the block's share of the chip's budget, because the drops of
the two levels add. The chip feeds the TopMetal1 straps from its own
TopMetal2 grid. For the analysis we assume TopMetal2 straps of each net every
200 um, running east to west, ``VDD`` at y = 50 + 200k um and ``VSS`` at
y = 150 + 200k um, with a feed wherever one crosses a TopMetal1 strap of its
net. That gives 126 feeds on ``VDD`` and 110 on ``VSS``. With them
``signoff-5r`` measured 0.110 % (1.3 mV) on the worse rail at the workload's
26.3 mW at the typical corner (``route-8``). The figure is an estimate,
because the SRAM power comes from their typical model only and the grid
inside each macro is seen through its abstract. The integration notes
(Power) give both rails and the power split.


Spare cells and metal changes
=============================

From release 1.3 on, a functional change to a base whose layers are fixed
can be made in metal only. The base layout carries clusters of spare cells spread
over the standard-cell area and a metal revision field, and a later
revision rewires them on Metal1 to Metal5 and the vias between, with every
cell, the fill and the power grid left where they are.

Metal revision
--------------

``REVISION`` (APB 0x018, see the interface document) holds the base release
as constants from the RTL and a metal revision in its low byte. Each bit of
the metal revision comes from a ``rigel_tie_pair``, a tie-high cell
(``sg13g2_tiehi``) and a tie-low cell (``sg13g2_tielo``) of which the bit is
wired to one. Both cells carry the ``keep`` attribute through synthesis, and
the floorplan stage marks them and their nets dont-touch before the tie
fanout repair, which would otherwise replace the driving cell and delete the
other. The floorplan then places the eight pairs in one row 50 um inside the
west core edge, at the mean height of the APB pins, each tie-high cell
abutting its tie-low cell and four free sites between pairs. A metal
revision moves a bit's net from one output pin of its pair to the other,
1.92 um away.

Cluster contents
----------------

Each cluster holds one register and enough gates for a small change of
logic, such as a new qualifying term, a changed select or a flipped
polarity:

=================  =====  ==========  ==========================================
cell               count  area (um2)  use
=================  =====  ==========  ==========================================
sg13g2_sdfrbpq_1   1      63.50       a new state bit, the design's own scan
                                      flop with asynchronous reset
sg13g2_nand2_1     1      7.26        any function, with the inverters
sg13g2_nor2_1      1      7.26        any function, with the inverters
sg13g2_inv_1       2      10.89       polarity
sg13g2_a21oi_1     1      9.07        an AND-OR term in one cell, the usual form
                                      of an added enable or qualifier
sg13g2_mux2_1      1      18.14       a changed select or bypass
sg13g2_xor2_1      1      14.52       a compare bit or a controlled inversion
sg13g2_buf_4       1      14.52       a new net that is long or heavily loaded
sg13g2_antennanp   1      5.44        a diode for a long new net, since a metal
                                      change cannot add one
sg13g2_tielo       2      14.52       holds the inputs, at most 8 to a tie
sg13g2_tiehi       1      7.26        holds the last four inputs, and gives a
                                      change a constant 1
total              13     172.37
=================  =====  ==========  ==========================================

An OAI term is built from the NOR2 and an inverter or by De Morgan on the
AOI, so only one of the two is kept. The ties follow from Liberty's fanout
limit of 8, which sign-off checks on every net. The cells stand in two rows,
the register, the XOR and one tie in the lower, the rest in the upper, so a
cluster is about 23 um wide and 7.6 um tall.

Placement
---------

The stage ``3_spare`` runs after placement, before the tree, and saves
``3_spare.odb``. It finds the macros, the rows and the placed cells by query
and chooses cluster sites by a greedy cover:

#. The placed cells are binned on a 20 um grid, and every bin should have a
   cluster within 150 um.
#. Candidate sites lie on a 30 um grid, in the rows, at least 30 um from
   every macro, which keeps the halos and the rows of SRAM face cells free,
   and clear of fixed cells.
#. The candidate that reaches the most bins not yet reached is taken, as long
   as it reaches at least two. A bin left alone at the edge of the logic
   would cost a whole cluster, so a few cells may end a little beyond
   150 um. The stage reports the farthest.
#. Extra clusters go where changes are most likely: one at the APB
   registers by the west edge, one in the front end and two in the
   register-file fence, each at the free site nearest the middle of its
   cells (or of the fence) and at least 60 um from any other cluster.

The clusters are placed fixed, and the cells under them move aside in one
legalization. Gates, ties and tie nets are dont-touch from this stage on.
The tree builder stops on a dont-touch register (ODB-0370), so the spare
flops take the mark at the end of the tree stage. Repair, legalization and
the ECO rounds then leave every spare cell as it stands, and every sign-off
check judges them as part of the base.

Wiring in the base
------------------

Every input of a spare cell is tied and every output is left open. The
spare flop has ``CLK``, ``RESET_B``, ``D``, ``SCD`` and ``SCE`` tied low, so
it is held in reset with ``Q`` at 0, is never clocked and adds only leakage.
It is in no scan chain. The scan shift check accepts a flop outside the
chains only if all five inputs come from tie cells and ``Q`` drives nothing.

To use a spare flop, a metal change connects ``CLK`` to a leaf net of the
tree that the new register belongs to, ``RESET_B`` to that domain's reset
net, ``D`` to the new logic, ``SCE`` to ``scan_en``, and splices ``SCD`` and
``Q`` between two neighbouring flops of the nearest chain. Each of the
three nets gains a load, and every one of them must stay within the fanout
limit of 8. A leaf with a free load moves its registers' arrival by a few
picoseconds. A full leaf must give some sinks to a spare ``sg13g2_buf_4``,
which delays them by a buffer and changes the tree, and a full reset or
scan-enable net needs a spare buffer in the same way. The new flop's shift
path into its chain neighbour must meet hold at the fast corner with no new
delay cell. The chain grows by one flop, so the scan shift check and the
views change with it, and sign-off's ``frozen`` check has to list the new
clock sink as an exception. A change of logic alone costs none of this.

Spare area
----------

A cluster is 172.4 um2. The goal for utilization, cells and macros over the
core, is 55 to 57 %. Release 1.2 (``rel12f``) came to 56.56 %, and about 40
clusters take 6,900 um2 or 0.37 points, which would leave under 0.1 point of
the band. We therefore take room back from the repair at 6.667 ns, which
placement, the tree stage and global route now run with no setup margin
instead of 0.3 ns. With a margin of 0.2 ns (``rel13``) the block stood at
56.19 % after the tree, against 55.72 % in 1.2, on its way past 57 %. With
no margin (``rel13b``) placement came to 52.00 % without the spare cells
and 52.40 % with them, against 52.55 % and 52.95 % at 0.2 ns. The repair's
target stays 0.63 ns inside the 137 MHz period, and the ECO rounds close the
layout at 7.30 ns with the same 0.1 ns margin as before. A metal change
cannot size or buffer, so the base's slack is its only timing room. The
count, area and utilization with and without the spare cells of each build
are in its run record.

Metal-only change
-----------------

Metal revisions accumulate on the routed base of their release, which stays
the start of sign-off's ``frozen`` check. The base is built from the
release's commit with that commit's own flow, and each revision's scripted
ECO stage applies its own change after those before it. The stage names each spare cell it uses,
disconnects its inputs from their tie net, connects it to the nets of the
change and moves the changed revision bits to their other tie cell. A spare
cell counts as free only while all its inputs are on its cluster's tie nets
and its outputs are open, which the stage checks by query before it uses
one. It adds, removes, moves and resizes no cell, so timing repair in that
stage may only use further spare cells and routing. It destroys the wiring
of the changed nets only and routes them on Metal2 to Metal5, with the cell
pins on Metal1, keeping the fill cells and the power grid. The detailed
router may also move wires of neighbouring nets, clock nets among them, so
the run record gives the nets rerouted and the clock arrivals before and
after. Sign-off's ``frozen`` check compares the result with the base and
must find the base layers, placement, ports, pins, pin order, outline and
clock tree unchanged. Each revision's run record lists the spare cells it
used, and the integration notes list the views that changed.


Release 1.3.1
-------------

Release 1.3.1 was made this way on the 1.3 base. Nine spare cells of the two
clusters nearest the APB error flop built the error term for writes to the
read-only registers, and revision bit 0 moved to its tie-high cell. The
change file ``flow/eco/rel131.tcl``, the stage script
``flow/scripts/metal_eco.tcl`` and ``scripts/metal_change_timing.tcl`` run at
commit dc9c765 (tag ``v1.3.1``), whose ``make`` builds the 1.3 base from its
own commit and applies them. They name nets of that base's netlist, so they
hold for it alone. Release 1.4 has the same function in its RTL and a new
base layout, and its build does not use them.


Clocking plan
=============

``clk`` enters at the centre of the south edge and ``pclk`` on the west edge,
and both trees are built inside the block. The SRAM figures below come from
the kit's Liberty models for the slow (1.08 V, 125 C) and fast corners. The
kit has no -40 C view of the macros, so the fast corner uses the -55 C one,
and fast-corner SRAM figures are estimates.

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

Early SRAM clock
----------------

We clock the six macros 1.0 ns ahead of the mean register arrival at the
slow corner. The advance is a difference of tree delays, so it scales with
them, and the fast corner's tree delays are about 0.47 of the slow corner's
(1.18 against 2.51 ns in ``clock-1``). The lead at the fast corner is then
about 0.47 ns. A flop a few microns from the pin misses hold by up to
0.76 ns at the slow corner and 0.39 ns at the fast corner when macro and flop
are clocked together, so with these leads it needs no delay cell at either
corner. Delay cells are left for macros whose tap lands short of the lead and
for flops closer than that. The input paths keep 7.30 - 1.0 - 0.97 - 0.22 = 5.11 ns for
the flop, the wire and the delay cells. The read path gains the same 1.0 ns
and has 2.30 ns. Hold on the read path is not at risk, because the macro's
clock-to-output is 1.85 ns even at the fast corner.

Release 1.0 used 0.5 ns. That left the macros only 0.06 to 0.28 ns ahead at
the fast corner, and 725 of its 1,728 hold buffers sat on macro inputs
(``clock-1``).

The tree stage takes the six ``A_CLK`` pins out of the tree builder's sinks,
which would balance them with the flops. Once the tree is built and balanced,
it takes the mean register arrival of ``clk`` at the slow corner and gives
each macro an sg13g2_buf_8 of its own, 15 um from ``A_CLK`` outside the halo.
The buffer keeps the edge at ``A_CLK`` sharp. It is fed from the net of the
ungated ``clk`` tree whose arrival, plus 0.12 ns for the buffer and 0.2 ps
per um of wire, comes closest to that mean less 1.0 ns. Only nets driven by
an sg13g2_buf_8 or buf_16 with room under the fanout limit serve, because a
pad chain's sg13g2_buf_2 drives the long wire to the macro slowly
(``cts-11``). Taps are searched only from the ``clk`` port through buffers
and inverters, because a tap on a gated tree stops the macro's clock whenever
the gate is off (``cts-1`` hung ``pb0`` on a line-queue gate). The
integration notes (Clocks and resets) give the arrivals at every corner.

Clock tree
----------

The tree builder puts an sg13g2_buf_16 at the root and sg13g2_buf_8 and
sg13g2_buf_4 below it. It clusters at most 8 sinks within 60 um under a
leaf buffer and places a buffer at least every 100 um of wire. The kit's
fanout limit of 8 applies to clock nets at sign-off too, so the cluster size
matches it. After the tree, any clock buffer that drives more than 8 loads
has them dealt by position to new buffers of the tree's type, at most 8 each
(the APB root drove 16 leaf buffers). Clock nets take no non-default rule.

Most registers sit behind one of the 101 clock gates (sg13g2_slgcp_1), and
three rules keep the gated trees short.

Clock gates at the centre of their sinks
   The placer leaves a gate beside its enable logic, and the tree below it
   then starts there. Under ``route-8`` the MAC stage gates and the fill
   request gate sat 780 to 850 um from the mean of their registers. Each gate
   is moved to the mean of its ``GCLK`` loads, at least 12 um from any macro,
   and legalized before the tree is built. In ``cts-6`` the worst enable
   slack after the tree was 0.27 ns at the slow corner.

Gated sinks to the nearest leaf
   The builder does not cluster the sinks of a small gated net. It spreads an
   H-tree over their box and gives each leaf an even share, so a leaf can get
   sinks far from it. In ``route-8`` that put five sinks of the fill request
   clock 390 to 660 um from their leaf, and their clock pins missed the slew
   limit at sign-off (203 ps against 150 ps). Each sink of a gated or APB
   tree now moves to the nearest leaf of its own tree at the same depth that
   has room under the fanout limit, where that saves more than 50 um, so the
   tree keeps its levels.

Far groups buffered
   Some sinks have no leaf near them at all, such as the four ``e3_dest``
   flags of a MAC slot, 555 um from its lane registers. Sinks still over
   400 um from their leaf are grouped, at most 8 within 100 um, and each
   group gets a leaf buffer of its own, fed like the nearest leaf buffer so
   that it stays at the leaf level. The ungated tree has the same rule for a
   single far sink (``pb1.enable_q`` sat 800 um from its cluster in
   ``route-6``).

Balancing across the gates
   The tree builder feeds the 101 gates from a tree of their own, which it
   treats like a macro tree, and builds each gated tree separately. In
   release 1.0 the gates saw their clock from 1.15 to 2.35 ns at the slow
   corner, the trees below them took 0.46 to 1.23 ns, and register arrivals
   spread over 2.25 ns (``clock-1``). Its ``-balance_levels`` option changed
   nothing (``cts-7``). So once the tree is built, every register arrival is
   brought to one target, the median register arrival at the slow corner.
   A branch is the clock input of a gate or of a leaf buffer. A gate whose
   registers arrive more than 0.05 ns late on average, or a leaf whose latest
   register arrives more than 0.10 ns late, is lifted. Its input moves to the
   latest net on its own path to the root that is early enough and has room
   under the fanout limit, through a tap buffer beside that net's driver,
   so that the net's other loads keep their timing. The tap is an
   sg13g2_buf_4, or an sg13g2_buf_8 where its wire runs over 300 um. A leaf never moves above
   its own gate. Where every net above is full, a tap of another branch
   within 300 um under the same gate serves. After balancing, the stage
   stops if any register is no longer under the gate it had before
   (``int5`` moved 20 registers of one load slot to another gate's tap
   before this rule). Early branches get a chain of sg13g2_buf_2 at their
   input, one for each 0.10 ns short of the target, gates first. A tap or
   chain beside a cell in the register file's fence joins the fence's group,
   because legalization would otherwise push it out of the fence and stretch
   its wire (``cts-15``). Three rounds run, the first two with lifts, and
   each round is legalized before the next measures. Buffers that a lift
   left without loads are removed at the end.

Clock power
   The tree builder evens out the gated trees against the free leaves with
   chains of delay buffers of the root's cell, sg13g2_buf_16, on the
   ungated side, where they toggle every cycle, and gives the last level of
   every gated tree the same cell. In ``int5`` the 85 delay buffers alone
   took 2.4 mW of the 11.3 mW of clock power. Right after the tree builder,
   each delay buffer takes the smallest cell whose rule its net meets
   (sg13g2_buf_2 for at most two loads within 100 um, buf_4 for four within
   200 um, buf_8 for eight within 400 um), again at the start of every
   balancing round, since taps add loads to them. The last-level buffers,
   at most eight register clock pins each within the 60 um cluster, take
   sg13g2_buf_8. At the tree stage this took the estimated clock power from
   11.39 to 8.85 mW, against 10.28 mW for release 1.0's tree
   (``runs/cts-15.rst``).

Register-file clock buffers join the fence before balancing
   The leaf buffers of the register-file trees drive register-file flops
   only, so they belong to its fence. They join it and are clamped into it
   before the tree is balanced. Joined only after hold repair, they moved
   once the tree was balanced, and three entries ended 0.2 ns late
   (``cts-12``).

The balancing was judged at the tree stage on the placement of release 1.0,
with placement parasitics (``runs/cts-7.rst``). ``cts-13`` is the tree stage
of ``int5``.

===========================================  ===============  ============
figure, tree stage                           release 1.0      ``cts-13``
===========================================  ===============  ============
``clk`` register arrivals, slow corner       1.56 to 3.57 ns  2.40 to 2.81
spread, slow corner                          2.01 ns          0.41 ns
spread, fast corner                          not read         0.33 ns
hold buffers inserted                        1,650            479
setup WNS, slow corner                       -0.21 ns         -0.25 ns
===========================================  ===============  ============

The late end is set by trees that take long below their gate and found no
earlier net with room, such as the MAC 0 E2 stage (1.40 ns below the gate).
The pad chains are sg13g2_buf_2, whose delay falls less than the tree's from
the slow corner to the fast one, so the fast-corner spread stays near the
slow one.

`Size`_ budgets 700 delay cells for hold at the macro inputs. The tree
stage's hold repair covers every path, and it stayed within that number in
``cts-6`` but not in ``route-8``.

Repair and the ECO stage
------------------------

Placement, the tree stage and the repair at global route buffer and size for
setup with no margin (0.3 ns up to release 1.2, see `Spare area`_) and for
hold with 0.08 ns, on estimated parasitics. Setup repair can string long runs of single buffers along one
path. Placement and the tree stage take such runs out again, but global
route cannot, because removing a buffer crashes the router while it holds
the nets. Repair at global route also keeps a 10 % load margin, since
``route-6`` read a program-buffer output at 67 fF against 64 fF after
extraction. The tree stage leaves the SRAM data inputs out of its hold
repair: its placement estimate takes clock wires at 2.49 ohm/um, so at the
fast corner it clocks the macros after their input registers, and in
``rel12d`` 272 cells that it put on SRAM input paths held 0.3 to 0.75 ns of
hold slack in the final block. Repair at global route and in the ECO rounds
covers those inputs (``runs/rel12d.rst``).

After detailed routing, the ECO stage repairs the routed block on sign-off's
own extraction, in up to five rounds of two sessions each:

#. The first takes out the fill (and, in the first round, every run of five
   or more rebuffer cells), drops the wiring of the nets that changed, and
   extracts once.
#. The second reads that extraction for each corner and repairs slew and
   load with a 20 % margin, setup with 0.1 ns and hold with 0.03 ns, at most
   five passes each. Only new and resized cells move in legalization, and
   only the nets whose pins changed or moved are routed again, followed by
   the fill and the antenna rounds.

In the first round, before any repair, the ``clk`` tree is balanced again on
the routed block's own extraction. Branches that end more than 0.20 ns above
the median first give back pads that the tree stage put in front of them
(in ``rel12d`` five such pads held register-file entry 5 at the late end of
both corners). Then every branch whose registers end early gets an
sg13g2_buf_2 chain up to a target 0.25 ns below the latest register (or the
median, if that is later), as long as its own latest register stays 0.05 ns
below the latest of all (``runs/rel12f.rst``). The tree stage
balances on placement estimates, and the extraction moves whole trees
against each other by up to 0.2 ns: in ``int7`` the bank ports' capture
trees ended at 2.834 ns and the ungated tree at 2.234 ns, a spread of
0.600 ns against 0.419 ns at the tree stage. In ``int8`` 118 branches took
130 pads and the spread on the final extraction fell to 0.392 ns slow and
0.183 ns fast (``runs/int8.rst``). A lift is not used here, since it would
draw a new long wire on a routed block.

Each round after the first repairs what the routed result of the one before
misses on its extraction, since the cells that a round repairs are timed on
placement estimates until they are routed. From the second round on, a
round whose input meets every target (setup and hold at both corners, no
slew or load miss) leaves it as it is and only puts the fill back. In
``int6`` each of three rounds began near -0.8 ns while the total fell from
-25.9 to -8.7 ns, and the third ended at +0.081 ns; two more rounds were
added for such cases.

The margins are small because the parasitics are sign-off's. The ECO is a
stage of its own for three reasons. Repair on estimated parasitics cannot
see misses of a few percent that only the extraction shows, and
``route-9``, with margins of 20 % at global route, came out worse. The
rebuffer runs can only come out once the global router has let go of the
nets, and the worst path of ``route-8`` (-0.308 ns) ran through a run of 28
of them. And
one session can neither extract twice, since a second extraction adds to the
first, nor route after extracting, because extraction rewrites the wiring
into shapes that the detailed router stops on. As its own stage it also
leaves the routed database untouched and reruns alone, in 11 minutes for
``eco-1``.

The ECO rounds close 7.30 ns and leave the 150 MHz paths as routing left
them. In ``rel14`` the worst of them, the store-data bypass from LS0's
write-back register to ``dx1.wdata_q`` by the west edge, crossed the block
behind a ``buf_2`` driving 218 fF, two ``buf_1`` fanout buffers and a
``nand4_1`` in front of a long wire, which no round touched at +0.147 ns of
137 MHz slack. An upsizing stage therefore follows the rounds. On the routed
block's extraction and with the 150 MHz grade's sign-off constraints, a
sizing-only repair resizes cells up to a setup margin of 0.05 ns, without
buffering, cloning or pin swaps. Sizing keeps every wire, so the extraction
still holds afterwards. The resized cells are legalized with every other cell
held, their nets are routed again, and a second round repeats this on the new
extraction. On the ECO result of ``rel14`` one round resized 36 cells and
took the 150 MHz setup from -0.486 to -0.115 ns, and pin swaps made the
routed result worse (``runs/size-1.rst``).

The ECO's repairs do not touch the clock tree or the nets that a macro pin
drives, so the program-buffer loads and the clock slew are repaired in
placement and in the tree stage, as described above. The flow times the slow
and fast corners, and sign-off limits the clock slew at the typical one, so a
clock-slew stage follows the upsizing stage. One session extracts at the typical
corner as sign-off does and lists every register clock pin within 15 ps of
the 150 ps limit, and the next gives each group of such pins on one net
within 50 um a clock buffer of its own beside them and routes the changed
nets. In ``rel12f`` it buffered three pins, the worst at 201.6 ps, on a leaf
net with 1.0 kohm of routed wire, and the worst clock pin then read 131.5 ps
(``runs/rel12f.rst``).

The balance pads early branches at the slow corner with ``sg13g2_buf_2``,
whose delay falls less than the tree's towards the fast corner, so a branch
with pads can end late there. In ``rel14`` the leaves of the fill port's
accept tree, each behind one or two pads, ended at 1.364 to 1.399 ns at the
fast corner, where the earliest register arrived at 1.181 ns. That is a
spread of 0.218 ns against the 0.20 ns target, with 0.348 ns at the slow
corner. A spread stage therefore follows the clock-slew stage. The clock
report's sessions, one corner each on the routed block's extraction, give the
arrivals. Every leaf whose registers all end more than 0.18 ns after the
earliest register at the fast corner loses the pad in front of it, as long as
its earliest register stays a pad step (0.1 ns) after the earliest of all at
the slow corner. The changed clock nets are routed again, and the clock report
runs once more on the result. In ``rel14`` 13 leaves of the accept tree lost
a pad, and the spreads became 0.347 ns slow and 0.181 ns fast.

A hold stage comes last. It first takes out the delay cells that earlier
repairs put in and the routed block no longer needs. The tree and route
stages repair hold with a 0.08 ns margin on estimated parasitics, before the
ECO rounds and the spread stage move the clock leaves, and in ``rel15`` 918
of the 1,023 hold cells came from those two stages, most of them in front
of scan data inputs. On the routed block's extraction, one session a corner
lists every delay cell with its delay and the hold slack of each pin it
feeds, for ``func`` and ``shift`` at each corner and for the 150 MHz
``func`` set at the fast corner, and one more lists the setup slack of the
pin that drives each cell at the 150 MHz grade's slow corner.
``flow/hold_trim.py`` takes a cell out where every pin it feeds, directly
or through further delay cells, keeps 0.08 ns of hold slack in every list
once the delays of the cells already taken out are subtracted, where its
driver holds at least 0.10 ns of setup slack or lies on no constrained
path, and where it feeds no port. A cell also stays if its loads would
widen the pin box of the net that fed it by more than 100 um. The loads of
the others move to that net, and the changed nets are routed again with
the full capacity of each layer, since with the route stage's reductions
on top of the routed wires the global router reported congestion. In
``rel16`` and in the release run ``release-1.6`` this took out 455 of 990
cells.

The ECO rounds time both corners in one session, and
in ``rel14`` they ended at -0.019 ns of hold at the fast corner, while a
session with only the fast libraries, as sign-off times each corner, read
-0.048 ns on one scan data input that the rounds' repair had left
(RSZ-0064). That input belongs to the fill port's accept tree, so the spread
stage raised it to +0.003 ns, still under the stage's margin. For each of
the ``func`` and ``shift`` constraints, one session extracts at the fast
corner alone and lists every endpoint under 20 ps of hold slack. An output
port is listed as the input of the buffer that drives it. The next session
puts a delay cell (``sg13g2_dlygate4sd1_1``) beside each listed pin, fed
from the pin's old net, and routes the changed nets. In ``rel15`` the shift
mode held misses at the APB output ports, whose flops take ``clk`` through
the clock mux and end early, and routing the first cells moved another port
path from above the margin to -0.008 ns, so the stage runs two rounds. Check
sessions for both modes then extract the result and fail on any hold miss
left, and only then does the database go on to the final stage.

==========================================  ======================  ==================
figure, routed and extracted                ``signoff-5r``          ``signoff-7``
                                            (``route-8``)           (``eco-1``)
==========================================  ======================  ==================
setup slack, ``func``, slow corner          -0.308 ns (12 paths)    +0.003 ns
hold slack, worst of modes and corners      +0.002 ns               +0.042 ns
data-bank input slew, slow corner           0.606 ns (one pin)      within 0.595 ns
program-buffer output load, slow corner     66.0 fF (two pins)      66.0 fF (two pins)
clock-pin slew, typical corner              203 ps (five pins)      203 ps (five pins)
==========================================  ======================  ==================

``eco-1`` ran on a copy of ``route-8``, before the placement and tree changes
above. ``signoff-7`` was a partial sign-off run of the placement, routing,
timing, clock and electrical checks.

Timing plan
-----------

The slow corner binds setup with 5 % OCV and 0.22 ns uncertainty, and hold
is met at the fast corner too. The stages were cut so that each one ends in
a register and holds one of the known long operations, which are the macro
read, the 16:1 read mux with the bypass, the 40-bit saturating add and the
registered stall fan-out. Long paths were fixed in the RTL until placed
timing at the slow corner, with scan flops, clock gates, OCV and
uncertainty, was within 5 % of the period (0.37 ns). ``place-4`` missed that
by 0.15 ns. Once the line-queue release was taken off the bundle mux,
``place-7`` came within it at -0.192 ns, and ``place-8`` reached -0.093 ns.
After routing, the worst paths of ``route-8`` run from the load/store and
MAC write-back registers into the register file's copy of the stall flag and
its entry clock gates.


150 MHz grade
=============

Release 1.2 adds a faster grade of the same block. One layout is signed off
at 150 MHz (6.667 ns) and at the standard 137 MHz (7.30 ns), and the chip
picks the grade by the SDC set it reads: ``rigel_150_func.sdc`` and
``rigel_150_shift.sdc`` for 150 MHz, ``rigel_func.sdc`` and
``rigel_shift.sdc`` for 137 MHz. ``signoff/rigel_150.toml`` and
``signoff/rigel.toml`` judge the same build. The function, the instruction
set, every result latency, the outline, the macros, the pins and the power
grid stay as in release 1.1.

The two sets differ only where the period enters. The port budgets stay
absolute (fill 2.9 ns, ``done`` and ``irq`` 3.7 ns, APB 9 ns), the crossings
and the reset wires are bounded to one core period, and the scan ports in
``func`` keep a quarter of it (1.667 ns at 150 MHz). Shift stays at 40 ns
in both sets, and hold does not depend on the period. The flow builds the
layout against the 150 MHz numbers (``constraints/rigel_flow.sdc``), so the
137 MHz grade has the difference as margin. The flow SDC is a third copy of
these numbers, and ``sdc`` in each sign-off compares its grade's set with
the specification.

Period budget
-------------

At 6.667 ns a register-to-register path loses 0.22 ns of uncertainty and
0.33 to 0.53 ns of setup at the capture flop (``sg13g2_sdfrbpq_1`` at the
slow corner, the high end where a sync-reset mux or a slow slew sits in front
of D). OCV derates the launch branch by 1.05 and the capture branch by 0.95
below their common point. With about 1.5 ns of unshared tree on each side
that costs 0.15 ns. Every data delay is derated by 1.05 as well. That leaves
5.8 to 6.0 ns for clock-to-output, logic and wire where launch and capture
arrive together. Gated branches of the 1.1 tree end 0.25 to 0.30 ns after
the free ones, so a path from a gated register into a free one has about
5.5 ns, and the spread limit of 0.40 ns bounds the loss.

The macro read path starts from the macro clock, which leads the registers
by 1.0 ns (`Clocking plan`_). It has 6.667 + 1.0 - 5.50 - 0.28 - 0.22 =
1.67 ns for wire and setup at the capture flop.

Timed at 6.667 ns on the final database of release 1.1 (run ``base-150``,
slow corner, extracted), 191 of 8,644 endpoints fail, with a worst slack of
-0.526 ns and a total of -35.9 ns.

=====================  =======  ========  =====================================================
path class             failing  worst     path at 6.667 ns on release 1.1
=====================  =======  ========  =====================================================
register read (RD)     52       -0.526    read address flop, four fan-out buffers (3.4 ns),
                                          16:1 file mux and bypass mux into ``operand_*_q``
register write (WB)    75       -0.449    WB write enable and destination, compare, 5:1
                                          priority mux into the entries and their gate enables
store data (RD)        24       -0.375    the read path of LS0 and LS1, then the wire to the
                                          banks' ``wdata_q``
E3 extraction          16       -0.233    ``e3_select``, accumulator select (40 bits),
                                          rounding add, clamp, result mux into ``wb_result``
loop unit and fetch    19       -0.166    ``pc[0]`` through the next-pc and loop-end compares
                                          into ``copy_count`` and ``fetch_line``
line queue             5        -0.164    ``pc[0]`` into ``exit_word`` and the level count
SRAM address           0        +0.104    predicate bypass, conflict check and bank mux into
                                          the banks' ``addr_q``
fill port              0        +0.068    LS write-back result into ``fill_req_ready``
AL into DE             0        +0.079    line-queue head, window mux into ``de_syllable_*``
AGU                    0        +0.176    pointer select and post-modify into the pointers
E3 accumulate          0        +0.430    ``e3_select``, select, 40-bit add, clamp
SRAM read              0        +0.606    program buffer ``A_DOUT`` into ``pbf_rdata``
data macro read        0        +1.28     capture register, load queue and lane select into
                                          the LS write-back register
DE                     0        +2.42     read addresses and bypass compare into RD
stall distribution     0        +2.52     conflict into the stall copies
SRAM inputs            0        +3.68     address, enables and write mask at the macro pins
=====================  =======  ========  =====================================================

Changes
-------

Register read
   Each read address bit of 1.1 is a flop in ``rd_syllable`` that drives the
   selects of 32 bits of a 16:1 mux, which the flow buffered in four levels.
   DE now decodes each read port into a one-hot select of 21 terms, the 16
   entries and the five write-back results. The file part decodes the address
   as RD would see it, zero for an empty slot, and it is all zero when any
   bypass compare matches, so the NOR of the matches runs beside the priority
   pick. The register file registers the select in two copies, one for each
   16-bit half of the port, on its own clock gate with the ``~stall``
   enable, inside its fence. Each select flop then drives 16 bits of an
   AND-OR. Only the ports and write-back terms of the built slots get flops,
   so with ``MAC_SLOTS = 2`` that is six ports of 20 terms, 240 flops in
   place of the 40 bypass flops and the 16 address bits of 1.1.

Register write
   WB compared each slot's destination with every entry number in WB. The
   register file now registers the 16 x 4 write hits, decoded from
   ``e3_write_reg`` and ``e3_dest`` in E3, on the same clock gate. A hit
   loads when WB loads, so it always equals its slot's WB write enable and
   destination compare, and only the priority mux and the gate's OR are left
   in WB.

E3 extraction
   The extraction read the selected accumulator (``base``), so the select and
   its fan-out of 40 sat in front of the rounding add and the clamp. Each
   lane now rounds and clamps both accumulators in parallel and picks the
   16-bit result with ``e3_select`` at the end. That takes one more 25-bit
   incrementer, clamp and 16-bit AND-OR a lane, four in the block. The
   accumulator flops gain the load of the second extraction, on the
   accumulate path that keeps its structure.

Aligner template
   The aligner took the template and the first syllable of the bundle (the
   LOOP and HALT fields) from the 124-bit bundle mux. It now takes the
   template from the queue's template nibbles and the first syllable from
   the head line's word at pc, both picked by the one-hot copy of
   ``pc[1:0]``, so fire, the consume count, the fetch release and the loop
   checks no longer wait for the bundle mux, which then only feeds the
   crossbar. The fetch release keeps a logic cone of its own from its own
   copy of the word select, as in 1.1, because behind ``fire`` it reached
   the program buffer's input gate, which sits on the early macro tree,
   1.26 ns late. One-hot copies of the line-queue head for the window were
   tried as well and taken out again (``runs/place-150.rst``).

Front end, SRAM address and store data
   The loop unit, fetch and the line-queue flags follow from the template
   through the bundle length and the next-pc logic, and they gain what the
   template gains. The SRAM address path gains nothing from these changes,
   because it starts at the predicate bypass, and it is left to repair. The
   store data leaves the register file on the new read path.

Physical design
   The floorplan, the pin places and the grid are those of 1.1, and the
   clock tree keeps the 1.1 balance (spread at most 0.40 ns slow and 0.20 ns
   fast). Placement, the tree and routing aim at 6.667 ns, and the post-route
   ECO rounds close 7.30 ns (see Outcome). Hold does not depend on the
   period, so the hold buffers should stay near 1.1's 633. Placement now times the macros with their 1.0 ns lead as
   ideal clock latency, because the read paths otherwise read 1 ns short at
   ideal clocks, and repair then spends itself on them. Placement repair takes
   out rebuffer runs of five or more, as the tree stage does, and ends with a
   sizing pass after legalization. Before routing, placed timing at the slow
   corner must be no worse than -0.33 ns (5 % of 6.667 ns), with no
   global-route overflow.

   The register-file fence grows with its members at the same density.
   The tree, hold and the ECO rounds took 1.1 from 51.5 % placed to 55.2 %,
   and the trial placement of the new RTL (``t150b``) reads 52.4 %, so the
   final block should land near 56 %, inside the 57 % ceiling.

Power
   Sign-off simulates the workload at each grade's period, so the 150 MHz
   figure scales with frequency (25.2 x 150 / 137 = 27.6 mW before the new
   flops). The new flops sit on gates that are open in most cycles of the
   workload, and repair against 6.667 ns upsizes more cells, so the 137 MHz
   figure rises over 1.1's 25.2 mW. IR drop is checked at each grade's power.

Checks
   The lane keeps its registers one for one with 1.1. A formal check proves
   it equal to the 1.1 lane, with the clock gates modelled as enables, and
   the same check must fail on a lane with its select swapped. The register
   file, decode and the line queue gain registers, so the locked testbench,
   coverage and the mutants show their function, together with a bounded
   comparison of decode and register file against 1.1.

If the grade is missed
   If 150 MHz is still missed after three different attempts, each with its
   run record, the 150 MHz setup goes into ``signoff/pending`` with its best
   figure and what limits it, and release 1.2 still signs off 137 MHz on the
   new build.

Outcome
   Three attempts were made. The first took the register read and the E3
   extraction off the critical list (trial placements ``t150a`` to ``t150b``,
   best -0.564 ns). The second changed the aligner's template path and tried
   one-hot window copies of the line-queue head (``t150c`` to ``Q2``,
   ``rel12a``, ``rel12c``); the copies deepened the tree and were taken out.
   The third gave the fetch release its own cone back and closed the
   placement gate (``rel12d``, -0.063 ns), but the ECO rounds at 6.667 ns
   diverged, so they close 7.30 ns (``constraints/rigel_eco.sdc``). That
   build signed off 137 MHz at +0.324 ns and missed 150 MHz by 0.309 ns on
   61 endpoints: the register-file write path from the registered hits
   through the priority mux, the data-bank address from the AGU's pointer
   select to ``dy0`` and ``dy1`` at the east edge, and the bundle crossbar
   into DE (``runs/place-150.rst``, ``runs/rel12d.rst``). Its ``clk``
   spreads missed the 1.1 targets by 5 and 3 ps, and its hold buffers grew
   to 787. The release build ``rel12f`` has the same RTL and placement. Its
   tree stage leaves the SRAM data inputs to the later hold repairs, and
   its first ECO round gives tree-stage pads back and pads closer to the
   latest register. A clock-slew stage follows the ECO rounds. It signs off
   137 MHz at +0.192 ns with spreads of 0.361 and 0.199 ns and 559 hold
   buffers. It misses 150 MHz by 0.441 ns on 70 endpoints: the aligner's
   release select into the loop unit, the registered write hits into the
   register-file entries, and the line-queue head select
   (``runs/rel12f.rst``). Release 1.5 closes the grade with a fourth
   attempt, an upsizing stage on the routed block against the 150 MHz
   sign-off constraints after the ECO rounds (see Repair and the ECO
   stage). It took ``rel15`` from -0.539 to +0.036 ns, and the release run
   signed off both grades at +0.058 ns and +0.691 ns
   (``runs/release-1.5.rst``). Release 1.6 keeps that RTL and adds the
   hold stage's trim, and its release run signed off both grades at
   +0.045 ns and +0.678 ns with 571 hold cells against 1.5's 1,023
   (``runs/release-1.6.rst``).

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
the end bundle. ``python3 model/rigel_asm.py --mac-slots 2 prog.s`` prints a
listing and any possible hazard for the built block, and rejects M2 syllables.
The option defaults to 3.

::

        ls0: setb a0, 0   ; ls1: setb a0, 512
        ls0: setl a0, 64  ; ls1: setl a0, 64
        ls0: setp a0, 0   ; ls1: setp a0, 512
        ls0: loop 1, 64, tap
        .align
    tap:
        ls0: ld r1, (a0)+1 ; ls1: ld r2, (a0)+1 ; m0: mac 0, r3, r4 ; m1: mac 1, r3, r4
        ls0: halt
