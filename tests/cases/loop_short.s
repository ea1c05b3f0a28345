# Shortest body, one one-word bundle, counted in an accumulator
ls0: li r1, 0x80 ; ls1: li r2, 0x100
ls0: li r3, 0
ls0: nop
ls0: nop
ls0: nop
m0: mul 0, r3, r3
ls0: nop
ls0: loop 0, {count}, tiny
tiny:
m0: mac 0, r1, r2
{dump}
