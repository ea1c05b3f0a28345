# Both slots address dx0 but LS1 is predicated off, so no bundle conflicts
ls0: setb a0, 0 ; ls1: setb a0, 128
ls0: setl a0, 128 ; ls1: setl a0, 128
ls0: setp a0, 0 ; ls1: setp a0, 128
ls0: pset p6, 0 ; ls1: li r3, 0x19
ls0: nop
ls0: nop
ls0: nop
ls0: loop 0, {count}, quiet
.align
quiet:
ls0: ld r1, (a0)+2 ; ls1: (p6) ld r2, (a0)+2 ; m0: mac 0, r3, r3
{dump}
