# Results read at distance four through the bypass and at five from the register file
ls0: li r15, 0x321 ; ls1: li r14, -0x456
ls0: setl a0, 0 ; ls1: setl a0, 0
ls0: setp a0, 0 ; ls1: setp a0, 1
ls0: setl a1, 0 ; ls1: setl a1, 0
ls0: setp a1, 768 ; ls1: setp a1, 769
ls0: pset p1, 0 ; ls1: pset p2, 1
m0: mul 0, r15, r14 ; m1: mul 0, r14, r14

# distance four, a producer in every slot
ls0: li r0, 0x2bc ; ls1: ld r1, (a0)+2 ; m0: add2 r2, r15, r14 ; m1: sub2 r3, r15, r14
m0: shl2 r4, r15, 3
ls0: nop
ls0: nop
ls0: st r2, (a1)+2 ; ls1: st r1, (a1)+2 ; m0: add2 r5, r0, r3 ; m1: mac 0, r1, r2
ls0: ld r7, (a0)+2 ; ls1: lds r8, (a0)+2 ; m0: shr2 r10, r4, 4 ; m1: ext r9, 0
ls0: nop
ls0: nop
ls0: nop
ls0: st r5, (a1)+2 ; ls1: st r3, (a1)+2 ; m0: mac 0, r7, r10 ; m1: mac 1, r8, r7
ls0: st r9, (a1)+2 ; ls1: st r10, (a1)+2 ; m0: add2 r11, r7, r9 ; m1: sub2 r12, r8, r10
ls0: st r4, (a1)+2 ; ls1: st r0, (a1)+2
ls0: nop
ls0: nop
ls0: st r11, (a1)+2 ; ls1: st r12, (a1)+2

# distance five
ls0: ldh r0, (a0)+2 ; ls1: li r1, -0x7ff ; m0: ext r2, 0 ; m1: add2 r3, r15, r15
ls0: nop
ls0: nop
ls0: nop
ls0: nop
ls0: st r0, (a1)+2 ; ls1: st r2, (a1)+2 ; m0: mac 1, r0, r1 ; m1: sub2 r5, r3, r2
ls0: st r1, (a1)+2 ; ls1: st r3, (a1)+2
ls0: nop
ls0: nop
ls0: st r5, (a1)+2

# two or more slots writing one register in one bundle
ls0: li r8, 1 ; ls1: li r8, 2 ; m0: add2 r8, r15, r15 ; m1: shl2 r8, r14, 1
ls0: li r9, 3 ; ls1: li r9, 4 ; m0: add2 r9, r15, r14
ls0: li r10, 5 ; ls1: ld r10, (a0)+2
ls0: nop ; ls1: ld r11, (a0)+2 ; m0: ext r11, 0 ; m1: ext r11, 0
ls0: li r12, 6 ; ls1: (p1) li r12, 7
ls0: li r13, 8 ; ls1: (p2) li r13, 9 ; m0: (p1) add2 r13, r15, r15
ls0: pset p3, 1 ; ls1: pset p3, 0
m0: cmpeq p4, r15, r15 ; m1: cmplt p4, r15, r14
ls0: pset p5, 0 ; m0: nop ; m1: cmpeq p5, r14, r14
ls0: nop
ls0: nop
ls0: nop
ls0: st r8, (a1)+2 ; ls1: st r9, (a1)+2
ls0: st r10, (a1)+2 ; ls1: st r11, (a1)+2
ls0: st r12, (a1)+2 ; ls1: st r13, (a1)+2
{dump}
