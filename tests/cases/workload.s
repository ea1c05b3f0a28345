# FIR kernel: samples from bank X, coefficients from bank Y, four lane MACs a bundle

# coefficient registers and cleared sample registers
ls0: li r8, 0x123 ; ls1: li r9, -0x2a5
ls0: li r10, 0x7ff ; ls1: li r11, -0x800
ls0: li r12, 0x3c1 ; ls1: li r13, -0x155
ls0: li r0, 0 ; ls1: li r1, 0
ls0: li r2, 0 ; ls1: li r3, 0
ls0: li r4, 0 ; ls1: li r5, 0
ls0: li r6, 0 ; ls1: li r7, 0

# circular sample and coefficient buffers of 64 words
ls0: setb a0, 0 ; ls1: setb a0, 512
ls0: setl a0, 64 ; ls1: setl a0, 64
ls0: setp a0, 0 ; ls1: setp a0, 512

# accumulators
m0: mul 0, r8, r9 ; m1: mul 0, r12, r13
m0: mul 1, r10, r11 ; m1: mul 1, r12, r13

ls0: loop 0, {count}, fir_end
.align
fir:
ls0: ld r0, (a0)+1 ; ls1: ld r1, (a0)+1 ; m0: mac 0, r0, r1 ; m1: mac 0, r1, r9
ls0: ld r2, (a0)+1 ; ls1: ld r3, (a0)+1 ; m0: mac 1, r2, r3 ; m1: mac 1, r2, r10
ls0: ld r4, (a0)+1 ; ls1: ld r5, (a0)+1 ; m0: mac 0, r4, r5 ; m1: mac 0, r5, r13
fir_end:
ls0: ld r6, (a0)+1 ; ls1: ld r7, (a0)+1 ; m0: mac 1, r6, r7 ; m1: msu 1, r7, r8
{dump}
