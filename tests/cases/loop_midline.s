# Body of six one-word bundles over two lines, ending at word 1 of the second line
ls0: li r1, 0x80 ; ls1: li r2, 0x100
ls0: li r3, 0
ls0: nop
ls0: nop
ls0: nop
m0: mul 0, r3, r3 ; m1: mul 0, r3, r3
m0: mul 1, r3, r3 ; m1: mul 1, r3, r3
ls0: loop {level}, {count}, midline_end
.align
midline:
m0: mac 0, r1, r2
m1: mac 0, r1, r2
m0: mac 1, r1, r2
m1: mac 1, r1, r2
m0: msu 0, r2, r2
midline_end:
m1: msu 1, r2, r2
{dump}
