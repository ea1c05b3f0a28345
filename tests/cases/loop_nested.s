# Two levels ending on one bundle, each LOOP right before its body
ls0: li r1, 0x80 ; ls1: li r2, 0x100
ls0: li r3, 0 ; ls1: li r4, 0x3a
ls0: setl a0, 0 ; ls1: setl a0, 0
ls0: setp a0, 768 ; ls1: setp a0, 896
ls0: nop
m0: mul 0, r3, r3 ; m1: mul 0, r3, r3
m0: mul 1, r3, r3 ; m1: mul 1, r3, r3
ls0: loop 0, {outer}, both_end ; m0: mac 1, r1, r2
ls0: loop 1, {inner}, both_end ; m0: mac 0, r1, r2
both_end:
ls0: st r4, (a0)+1 ; ls1: nop ; m0: mac 0, r1, r2 ; m1: mac 0, r1, r2
ls0: nop ; ls1: st r4, (a0)+1 ; m0: nop ; m1: mac 1, r1, r2
{dump}
