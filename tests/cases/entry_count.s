# Three entry points, each counting its own runs in a word of bank X
.data X 440 0
.data X 442 0
.data X 444 0

# word 0
ls0: setl a0, 0 ; ls1: li r2, 1
ls0: setp a0, 440
ls0: nop
ls0: nop
ls0: nop
ls0: ld r1, (a0)
ls0: nop
ls0: nop
ls0: nop
m0: add2 r1, r1, r2
ls0: nop
ls0: nop
ls0: nop
ls0: st r1, (a0)
ls0: halt

.org 0x100
ls0: setl a0, 0 ; ls1: li r2, 1
ls0: setp a0, 442
ls0: nop
ls0: nop
ls0: nop
ls0: ld r1, (a0)
ls0: nop
ls0: nop
ls0: nop
m0: add2 r1, r1, r2
ls0: nop
ls0: nop
ls0: nop
ls0: st r1, (a0)
ls0: halt

.org 0x200
ls0: setl a0, 0 ; ls1: li r2, 1
ls0: setp a0, 444
ls0: nop
ls0: nop
ls0: nop
ls0: ld r1, (a0)
ls0: nop
ls0: nop
ls0: nop
m0: add2 r1, r1, r2
ls0: nop
ls0: nop
ls0: nop
ls0: st r1, (a0)
ls0: halt
