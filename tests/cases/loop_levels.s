# Outer loop on level 1 around an aligned inner loop on level 0 that ends before it
ls0: li r1, 0x80 ; ls1: li r2, 0x100
ls0: li r3, 0 ; ls1: li r6, 0x77
ls0: setl a0, 0 ; ls1: setl a0, 0
ls0: setp a0, 768 ; ls1: setp a0, 896
ls0: nop
m0: mul 0, r3, r3 ; m1: mul 0, r3, r3
m0: mul 1, r3, r3 ; m1: mul 1, r3, r3
ls0: loop 1, {outer}, outer_end
ls0: loop 0, {inner}, inner_end ; m0: mac 0, r1, r2
.align
inner:
ls0: st r6, (a0)+1 ; ls1: nop ; m0: mac 1, r1, r1 ; m1: mac 0, r1, r2
ls0: nop ; ls1: st r6, (a0)+1 ; m0: mac 1, r2, r2 ; m1: mac 1, r1, r2
inner_end:
ls0: nop ; m0: mac 1, r1, r2 ; m1: mac 0, r1, r2
outer_end:
ls0: st r1, (a0)+1 ; ls1: st r2, (a0)+1 ; m0: mac 0, r2, r2 ; m1: msu 1, r1, r2
{dump}
