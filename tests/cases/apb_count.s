# Long loop that stores a running count to both banks once every four bundles
ls0: setl a0, 0 ; ls1: setl a0, 0
ls0: setp a0, 0 ; ls1: setp a0, 512
ls0: li r1, 0 ; ls1: li r2, 1
ls0: nop
ls0: nop
ls0: nop
ls0: loop 0, {count}, count_end
.align
count:
ls0: st r1, (a0)+1 ; ls1: st r1, (a0)+1 ; m0: add2 r1, r1, r2
m0: mac 0, r2, r2
m1: mac 0, r2, r2
count_end:
m0: mac 1, r2, r2
{dump}
