# One-bundle loop that reads dx0 in every cycle
ls0: setb a0, 0
ls0: setl a0, 128
ls0: setp a0, 0
ls0: loop 0, {count}, hog
.align
hog:
ls0: ld r1, (a0)+2
{dump}
