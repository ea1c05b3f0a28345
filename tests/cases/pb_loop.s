# Aligned one-line loop that fetches a line in every cycle
ls0: li r1, 0x123 ; ls1: li r2, -0x321
ls0: li r3, 0x7ff ; ls1: li r4, 0x80
ls0: setl a0, 0 ; ls1: setl a0, 0
ls0: setp a0, 512 ; ls1: setp a0, 513
ls0: nop
m0: mul 0, r1, r2 ; m1: mul 0, r3, r4
ls0: loop 0, {count}, line
.align
line:
ls0: ld r5, (a0)+2 ; ls1: ld r6, (a0)+2 ; m0: mac 0, r1, r2 ; m1: msu 0, r2, r4
{dump}
