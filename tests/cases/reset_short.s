# Short program that sets every register it dumps, so its results do not depend on earlier runs
ls0: li r0, 0x101 ; ls1: li r1, -0x102
ls0: li r2, 0x203 ; ls1: li r3, -0x204
ls0: li r4, 0x305 ; ls1: li r5, -0x306
ls0: li r6, 0x407 ; ls1: li r7, -0x408
ls0: li r8, 0x509 ; ls1: li r9, -0x50a
ls0: li r10, 0x60b ; ls1: li r11, -0x60c
ls0: li r12, 0x70d ; ls1: li r13, -0x70e
ls0: setl a0, 0 ; ls1: setl a0, 0
ls0: setp a0, 0 ; ls1: setp a0, 1
ls0: setl a1, 0 ; ls1: setl a1, 0
ls0: setp a1, 700 ; ls1: setp a1, 701
ls0: pset p1, 1 ; ls1: pset p2, 0
ls0: pset p3, 1 ; ls1: pset p4, 0
ls0: pset p5, 1 ; ls1: pset p6, 0
ls0: pset p7, 1
m0: mul 0, r0, r1 ; m1: mul 0, r2, r3
m0: mul 1, r6, r7 ; m1: mul 1, r8, r9
ls0: ld r14, (a0)+2 ; ls1: ld r15, (a0)+2
ls0: ld r12, (a0)+2 ; ls1: ld r13, (a0)+2 ; m0: (p2) mac 0, r4, r4 ; m1: (p1) mac 0, r1, r3
ls0: nop
ls0: nop
ls0: nop
ls0: st r14, (a1)+2 ; ls1: st r15, (a1)+2 ; m0: mac 1, r14, r15
ls0: st r12, (a1)+2 ; ls1: st r13, (a1)+2 ; m0: nop ; m1: msu 1, r12, r13
{dump}
