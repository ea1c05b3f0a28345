# Body that starts at word 3, with two four-word bundles that cross lines and a one-word end bundle
ls0: li r1, 0x123 ; ls1: li r2, -0x321
ls0: li r3, 0
ls0: nop
ls0: nop
ls0: nop
m0: mul 0, r3, r3 ; m1: mul 0, r3, r3
m0: mul 1, r3, r3 ; m1: mul 1, r3, r3
.align
ls0: nop
ls0: nop
ls0: loop 0, {count}, crossing_end
crossing:
ls0: li r5, 0x105 ; ls1: li r6, -0x106 ; m0: mac 0, r1, r2 ; m1: mac 1, r1, r2
ls0: li r7, 0x207 ; ls1: li r8, -0x208 ; m0: msu 1, r2, r1 ; m1: msu 0, r2, r1
crossing_end:
m0: mac 1, r2, r2
{dump}
