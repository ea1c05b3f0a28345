# One-bundle loop with a bank conflict in every iteration
ls0: li r3, 0x211 ; ls1: li r4, -0x177
ls0: setl a0, 128 ; ls1: setl a0, 128
ls0: setb a0, 0 ; ls1: setb a0, 128
ls0: setp a0, 0 ; ls1: setp a0, 128
m0: mul 0, r3, r4
ls0: nop
ls0: nop
ls0: loop 0, {count}, again
.align
again:
ls0: ld r1, (a0)+2 ; ls1: ld r2, (a0)+2 ; m0: mac 0, r3, r4
{dump}
