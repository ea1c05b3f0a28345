# Loop body with three conflicting bundles in a row and one clean bundle
ls0: setl a0, 128 ; ls1: setl a0, 128
ls0: setb a0, 256 ; ls1: setb a0, 384
ls0: setp a0, 256 ; ls1: setp a0, 384
ls0: setl a1, 0 ; ls1: setl a1, 0
ls0: setp a1, 100 ; ls1: setp a1, 101
m0: mul 0, r15, r15 ; m1: mul 0, r15, r15
m0: mul 1, r15, r15 ; m1: mul 1, r15, r15
ls0: loop 0, {count}, three_end
.align
three:
ls0: ld r0, (a0)+2 ; ls1: ld r1, (a0)+2 ; m0: mac 0, r0, r1 ; m1: mac 0, r0, r15
ls0: ld r2, (a0)+2 ; ls1: ld r3, (a0)+2 ; m0: mac 1, r2, r3 ; m1: mac 0, r3, r15
ls0: ld r4, (a0)+2 ; ls1: ld r5, (a0)+2 ; m0: nop ; m1: mac 1, r4, r5
three_end:
ls0: ld r6, (a1)+0 ; ls1: ld r7, (a1)+0 ; m0: nop ; m1: mac 1, r6, r7
{dump}
