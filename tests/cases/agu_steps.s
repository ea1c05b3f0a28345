# Post-modify steps over the whole range of imm10[7:0] in both address units:
# 63, 64, 100, 127, -64, -65, -100 and -128 (bits 7 and 6 equal and unequal),
# linear (L = 0, with wraps through 1023 and 0) and circular (L > 0, with
# corrections both ways, none, and a buffer that wraps through 1023). Every
# access goes through the pointer that the step before it left, so one wrong
# step moves every later load and store of that pointer.
ls0: li r0, 0x123 ; ls1: li r4, -0x2a5
ls0: li r1, 0x456 ; ls1: li r5, 0x39c
ls0: li r2, -0x6e1 ; ls1: li r6, 0x70f
ls0: li r3, 0x1b8 ; ls1: li r7, -0x4c2
ls0: setl a0, 0 ; ls1: setl a0, 0
ls0: setp a0, 100 ; ls1: setp a0, 612
ls0: setb a1, 600 ; ls1: setb a1, 130
ls0: setl a1, 300 ; ls1: setl a1, 250
ls0: setp a1, 850 ; ls1: setp a1, 370
ls0: setl a2, 0 ; ls1: setb a2, 900
ls0: setp a2, 1000 ; ls1: setl a2, 200
ls1: setp a2, 1010

# linear, positive and negative steps
ls0: st r0, (a0)+127 ; ls1: st r4, (a0)-128
ls0: st r1, (a0)+64 ; ls1: st r5, (a0)+127
ls0: st r2, (a0)+63 ; ls1: st r6, (a0)-65
ls0: st r3, (a0)-128 ; ls1: st r7, (a0)+64
ls0: st r0, (a0)-65 ; ls1: st r4, (a0)-100
ls0: st r1, (a0)-64 ; ls1: st r5, (a0)+100
ls0: st r2, (a0)+100 ; ls1: st r6, (a0)+63
ls0: st r3, (a0)-100 ; ls1: st r7, (a0)-64
ls0: ld r8, (a0)+0 ; ls1: ld r12, (a0)+0

# linear through 1023 and 0 in LS0, circular through 1023 in LS1
ls0: st r0, (a2)+100 ; ls1: st r4, (a2)+127
ls0: st r1, (a2)-128 ; ls1: st r5, (a2)-128
ls0: st r2, (a2)+64 ; ls1: st r6, (a2)+64
ls0: st r3, (a2)-65 ; ls1: st r7, (a2)-65
ls0: ldl r9, (a2)+127 ; ls1: ldh r13, (a2)+100
ls0: st r0, (a2)+0 ; ls1: st r4, (a2)+0

# circular, with corrections down, up and none
ls0: st r0, (a1)+100 ; ls1: st r4, (a1)+127
ls0: st r1, (a1)-128 ; ls1: st r5, (a1)-128
ls0: st r2, (a1)+127 ; ls1: st r6, (a1)+64
ls0: st r3, (a1)-65 ; ls1: st r7, (a1)-65
ls0: st r0, (a1)-100 ; ls1: st r4, (a1)+100
ls0: st r1, (a1)+64 ; ls1: st r5, (a1)-100
ls0: st r2, (a1)-64 ; ls1: st r6, (a1)+63
ls0: lds r10, (a1)+63 ; ls1: lds r14, (a1)-64
ls0: ld r11, (a1)+0 ; ls1: ld r15, (a1)+0
ls0: st r3, (a1)+0 ; ls1: st r7, (a1)+0
ls0: nop
ls0: nop
ls0: nop
{dump}
