# Loads before, inside and after bank conflicts on every macro, in straight-line code
ls0: li r14, 0x155 ; ls1: li r15, -0x3ff

# linear pointers: AGU0 a0/a1/a2 on dx0/dx1/dy0, AGU1 a0/a1/a2 on dx0/dx1/dy0
ls0: setl a0, 0 ; ls1: setl a0, 0
ls0: setl a1, 0 ; ls1: setl a1, 0
ls0: setl a2, 0 ; ls1: setl a2, 0
ls0: setl a3, 0 ; ls1: setl a3, 0
ls0: setp a0, 0 ; ls1: setp a0, 64
ls0: setp a1, 1 ; ls1: setp a1, 65
ls0: setp a2, 512 ; ls1: setp a2, 640
ls0: setp a3, 768 ; ls1: setp a3, 769
m0: mul 0, r14, r15 ; m1: mul 0, r14, r15
m0: mul 1, r14, r15 ; m1: mul 1, r14, r15

# one conflict with a load on its macro before and after it
ls0: ld r0, (a0)+2
ls0: ld r1, (a0)+2 ; ls1: ld r2, (a0)+2
ls0: nop ; ls1: ld r3, (a0)+2 ; m0: mac 0, r14, r15 ; m1: nop
ls0: ldl r4, (a1)+2 ; ls1: ldh r5, (a1)+2
ls0: lds r6, (a2)+2 ; ls1: ld r7, (a2)+2
ls0: ld r8, (a0)+2

# two in a row on different macros
ls0: ld r9, (a1)+2 ; ls1: ld r10, (a1)+2
ls0: ld r11, (a0)+2 ; ls1: ld r12, (a0)+2 ; m0: mac 0, r0, r1 ; m1: mac 0, r2, r3
ls0: st r0, (a3)+2 ; ls1: st r1, (a3)+2 ; m0: nop ; m1: mac 0, r4, r5
ls0: st r2, (a3)+2 ; ls1: st r3, (a3)+2 ; m0: mac 1, r6, r7
ls0: st r4, (a3)+2 ; ls1: st r5, (a3)+2 ; m0: nop ; m1: mac 1, r8, r9
ls0: st r6, (a3)+2 ; ls1: st r7, (a3)+2 ; m0: mac 1, r10, r11 ; m1: nop
ls0: st r8, (a3)+2 ; ls1: st r9, (a3)+2
ls0: st r10, (a3)+2 ; ls1: st r11, (a3)+2
ls0: st r12, (a3)+2

# three in a row on one macro, loaded data used at distance four
ls0: ld r0, (a0)+2 ; ls1: ld r1, (a0)+2
ls0: ld r2, (a0)+2 ; ls1: ld r3, (a0)+2
ls0: ld r4, (a0)+2 ; ls1: ld r5, (a0)+2
ls0: ld r6, (a0)+2
m0: mac 0, r0, r1 ; m1: add2 r8, r0, r1
ls0: nop ; m0: mac 0, r2, r3 ; m1: sub2 r9, r2, r3
m0: mac 1, r4, r5 ; m1: mac 1, r4, r5
ls0: st r6, (a3)+2 ; ls1: st r5, (a3)+2 ; m0: nop ; m1: mac 0, r6, r6
ls0: st r8, (a3)+2 ; ls1: st r0, (a3)+2
ls0: st r9, (a3)+2 ; ls1: st r3, (a3)+2

# three in a row on one macro of bank Y, with stores
ls0: ld r0, (a2)+2 ; ls1: ld r1, (a2)+2
ls0: st r14, (a2)+2 ; ls1: ld r2, (a2)+2
ls0: ld r3, (a2)+2 ; ls1: st r15, (a2)+2
ls1: ld r4, (a2)+2
ls0: st r0, (a3)+2 ; ls1: st r1, (a3)+2
ls0: st r2, (a3)+2 ; ls1: ld r5, (a2)+2
ls0: nop
ls0: st r3, (a3)+2 ; ls1: st r4, (a3)+2

# store by LS0 seen by LS1 on one address in one bundle
ls0: setp a1, 300 ; ls1: setp a1, 300
ls0: li r7, 0x5a5 ; ls1: li r6, 0
ls0: nop
ls0: nop
ls0: nop
ls0: st r7, (a1)+1 ; ls1: ld r6, (a1)+1
ls0: ld r5, (a1)+0 ; ls1: st r7, (a1)+0
ls0: nop
ls0: nop
ls0: nop
ls0: st r6, (a3)+2 ; ls1: st r5, (a3)+2
{dump}
