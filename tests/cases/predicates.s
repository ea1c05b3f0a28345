# Every kind of write with a false and a true predicate
ls0: li r1, 0x111 ; ls1: li r2, -0x222
ls0: li r3, 0x333 ; ls1: li r4, 0x333
ls0: setl a0, 0 ; ls1: setl a0, 0
ls0: setp a0, 40 ; ls1: setp a0, 41
ls0: setl a1, 0 ; ls1: setl a1, 0
ls0: setp a1, 800 ; ls1: setp a1, 801
ls0: pset p1, 1 ; ls1: pset p2, 0
m0: mul 0, r1, r2 ; m1: mul 0, r1, r2
m0: mul 1, r1, r2 ; m1: mul 1, r1, r2
ls0: pset p3, 1 ; ls1: pset p4, 0 ; m0: cmplt p7, r1, r2
m0: cmplt p5, r2, r1 ; m1: cmpeq p6, r3, r4

# register, load, store and pointer writes
ls0: (p2) li r5, 0x55 ; ls1: (p1) li r6, 0x66
ls0: (p2) ld r7, (a0)+2 ; ls1: (p1) ld r8, (a0)+2
ls0: (p1) st r1, (a1)+2 ; ls1: (p2) st r2, (a1)+2
ls0: (p2) setp a1, 900 ; ls1: (p1) setp a1, 901
ls0: (p3) st r3, (a1)+2 ; ls1: (p4) st r4, (a1)+2
ls0: (p2) setb a0, 10 ; ls1: (p1) setl a2, 0
ls0: (p1) st r5, (a1)+2 ; ls1: (p1) st r6, (a1)+2
ls0: (p1) st r7, (a1)+2 ; ls1: (p1) st r8, (a1)+2
ls0: (p1) st r1, (a0)+2 ; ls1: (p2) st r2, (a0)+2

# predicated MAC-slot operations
ls0: nop
m0: (p5) mac 0, r1, r1 ; m1: (p6) msu 0, r1, r2
m0: (p6) mul 1, r2, r2 ; m1: (p7) mul 1, r1, r1
m0: (p5) ext r10, 0 ; m1: (p7) ext r9, 0
m0: (p4) add2 r11, r1, r2 ; m1: (p3) sub2 r12, r1, r2
ls0: (p5) li r14, 0x14 ; ls1: (p7) li r15, 0x15 ; m0: (p2) cmpeq p3, r1, r1 ; m1: (p1) cmpeq p4, r1, r1
ls0: (p2) pset p1, 0 ; ls1: (p1) pset p2, 1 ; m0: (p2) shl2 r13, r1, 2

# compare results read at exactly four bundles
m0: cmpeq p6, r1, r1 ; m1: cmplt p7, r1, r2
ls0: nop
ls0: nop
ls0: nop
ls0: (p6) li r3, 0x31 ; ls1: (p7) li r4, 0x41 ; m0: (p6) mac 1, r1, r1 ; m1: (p7) mac 1, r2, r2

# writes to p0 are ignored
ls0: pset p0, 0 ; m0: cmpeq p0, r1, r2
ls0: nop
ls0: nop
ls0: nop
ls0: (p0) li r0, 0x70 ; m0: (p0) add2 r1, r1, r1
ls0: nop
ls0: nop
ls0: nop
ls0: st r9, (a1)+2 ; ls1: st r10, (a1)+2
ls0: st r11, (a1)+2 ; ls1: st r12, (a1)+2
ls0: st r13, (a1)+2 ; ls1: st r14, (a1)+2
ls0: st r15, (a1)+2 ; ls1: st r0, (a1)+2
{dump}
