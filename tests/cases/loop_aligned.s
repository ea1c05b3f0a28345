# The unaligned body placed at word 0 of a line, for the full-rate reference
ls0: li r10, 0x40 ; ls1: li r11, 0x7f
ls0: setl a0, 0 ; ls1: setl a0, 0
ls0: setp a0, 0 ; ls1: setp a0, 513
ls0: setl a1, 0 ; ls1: setl a1, 0
ls0: setp a1, 640 ; ls1: setp a1, 641
m0: mul 0, r10, r11 ; m1: mul 0, r10, r11
ls0: loop 0, {count}, fast_end
.align
fast:
ls0: ld r0, (a0)+1 ; ls1: ld r1, (a0)+1 ; m0: mac 0, r0, r1 ; m1: mac 0, r0, r10
ls0: ld r2, (a0)+1 ; ls1: ld r3, (a0)+1 ; m0: mac 1, r2, r3 ; m1: mac 1, r3, r10
ls0: ld r4, (a0)+1 ; ls1: st r4, (a1)+2 ; m0: mac 0, r10, r10 ; m1: mac 1, r4, r11
fast_end:
ls0: ld r5, (a0)+1 ; ls1: st r5, (a1)+2 ; m0: mac 1, r5, r5 ; m1: msu 0, r5, r11
{dump}
