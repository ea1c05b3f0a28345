# dx0 read in seven cycles of every eight, then in every cycle of the last eleven bundles up to the HALT
ls0: setb a0, 0 ; ls1: setb a0, 0
ls0: setl a0, 128 ; ls1: setl a0, 128
ls0: setp a0, 0 ; ls1: setp a0, 64
ls0: loop 0, {count}, gap
.align
ls0: ld r1, (a0)+2
ls0: ld r1, (a0)+2
ls0: ld r1, (a0)+2
ls0: ld r1, (a0)+2
ls0: ld r1, (a0)+2
ls0: ld r1, (a0)+2
ls0: ld r1, (a0)+2
gap:
ls0: nop
ls0: ld r1, (a0)+2
ls0: ld r1, (a0)+2
ls0: ld r1, (a0)+2
ls0: ld r1, (a0)+2
ls0: ld r1, (a0)+2
ls0: ld r1, (a0)+2
ls0: ld r1, (a0)+2
ls0: ld r1, (a0)+2
ls0: ld r1, (a0)+2
ls0: ld r1, (a0)+2
ls0: halt ; ls1: ld r2, (a0)+2
