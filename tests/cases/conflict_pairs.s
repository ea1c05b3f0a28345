# Bundles B and C each load twice from dx0 back to back, and every bundle uses dx0
ls0: li r9, 0x100 ; ls1: li r10, 0x80
ls0: setb a0, 0 ; ls1: setb a0, 128
ls0: setl a0, 128 ; ls1: setl a0, 128
ls0: setp a0, 0 ; ls1: setp a0, 128
ls0: setl a1, 0 ; ls1: setl a1, 0
ls0: setp a1, 512 ; ls1: setp a1, 768
m0: mul 0, r9, r10 ; m1: mul 0, r9, r10
m0: mul 1, r9, r10 ; m1: mul 1, r9, r10
ls0: loop 0, {count}, pairs_end
.align
pairs:
ls0: ld r1, (a0)+2 ; ls1: ld r2, (a0)+2 ; m0: mac 0, r7, r7
ls0: ld r3, (a0)+2 ; ls1: ld r4, (a0)+2 ; m0: nop ; m1: mac 0, r8, r8
ls0: ld r5, (a0)+2 ; m0: mac 1, r11, r9
ls0: ld r6, (a0)+2 ; ls1: nop ; m0: nop ; m1: mac 1, r12, r10
ls0: ldl r7, (a0)+2 ; ls1: st r1, (a1)+1 ; m0: mac 0, r1, r2
ls0: ldh r8, (a0)+2 ; ls1: st r2, (a1)+1 ; m0: nop ; m1: mac 1, r3, r4
ls0: lds r11, (a0)+2 ; ls1: st r3, (a1)+1 ; m0: nop ; m1: mac 0, r5, r1
pairs_end:
ls0: ld r12, (a0)+2 ; ls1: st r4, (a1)+1 ; m0: mac 1, r6, r2
{dump}
