# Arithmetic corner cases, operands loaded from bank X words 0 to 15
.data X 0 0x80008000 0x7fff8000 0x40000001 0x40000003 0x4000ffff 0x4000fffd 0x7fff7fff 0x80018000
.data X 8 0x00010003 0xffffc000 0x12345678 0x1234fedc 0x00ff7f00 0x80000001 0x7ff00010 0xfff08001

ls0: setl a0, 0 ; ls1: setl a0, 0
ls0: setp a0, 0 ; ls1: setp a0, 1
ls0: setl a1, 0 ; ls1: setl a1, 0
ls0: setp a1, 832 ; ls1: setp a1, 833
ls0: ld r0, (a0)+2 ; ls1: ld r1, (a0)+2
ls0: ld r2, (a0)+2 ; ls1: ld r3, (a0)+2
ls0: ld r4, (a0)+2 ; ls1: ld r5, (a0)+2
ls0: ld r6, (a0)+2 ; ls1: ld r7, (a0)+2
ls0: ld r8, (a0)+2 ; ls1: ld r9, (a0)+2
ls0: ld r10, (a0)+2 ; ls1: ld r11, (a0)+2
ls0: ldl r12, (a0)+2 ; ls1: ldh r13, (a0)+2
ls0: lds r14, (a0)+2 ; ls1: lds r15, (a0)+2

# -1 x -1 saturates, and the rounding ties of extraction both ways
m0: mul 0, r0, r0 ; m1: mul 0, r2, r8
m0: mul 1, r1, r0 ; m1: mul 1, r3, r8
m0: ext r0, 0 ; m1: ext r2, 0
m0: ext r1, 1 ; m1: ext r3, 1
m0: mul 0, r4, r8 ; m1: mul 1, r5, r8
m0: ext r4, 0 ; m1: ext r5, 1
ls0: st r12, (a1)+2 ; ls1: st r13, (a1)+2
ls0: st r14, (a1)+2 ; ls1: st r15, (a1)+2
ls0: nop
ls0: st r0, (a1)+2 ; ls1: st r1, (a1)+2
ls0: st r2, (a1)+2 ; ls1: st r3, (a1)+2
ls0: st r4, (a1)+2 ; ls1: st r5, (a1)+2

# SIMD add, subtract and shifts with saturation, compares on lane 0 and all 32 bits
m0: add2 r0, r6, r6 ; m1: sub2 r1, r7, r6
m0: add2 r2, r7, r7 ; m1: shl2 r3, r10, 15
m0: shl2 r4, r12, 1 ; m1: shr2 r5, r13, 15
m0: shr2 r12, r11, 3 ; m1: sub2 r13, r6, r7
m0: shl2 r14, r9, 0 ; m1: cmplt p1, r10, r11
m0: cmplt p2, r11, r10 ; m1: cmpeq p3, r10, r11
m0: cmpeq p4, r6, r6 ; m1: cmplt p5, r6, r7
m0: cmplt p6, r7, r6
ls0: st r0, (a1)+2 ; ls1: st r1, (a1)+2
ls0: st r2, (a1)+2 ; ls1: st r3, (a1)+2
ls0: st r4, (a1)+2 ; ls1: st r5, (a1)+2
ls0: st r12, (a1)+2 ; ls1: st r13, (a1)+2
ls0: st r14, (a1)+2

# accumulate into saturation at 40 bits and back, MSU both ways
ls0: ld r6, (a0)+0 ; ls1: ld r7, (a0)+0
ls0: setp a0, 0
ls0: nop
ls0: ld r0, (a0)+0
ls0: nop
ls0: nop
ls0: nop
m0: mul 0, r9, r9 ; m1: mul 0, r9, r9
ls0: loop 0, 255, up
.align
up:
m0: mac 0, r0, r0 ; m1: msu 0, r0, r0
m0: mac 0, r0, r0 ; m1: msu 0, r0, r0
m0: ext r1, 0 ; m1: ext r2, 0
ls0: loop 0, 255, mixed_up
.align
mixed_up:
m1: mac 1, r0, r9
m1: msu 1, r0, r0
m1: ext r3, 1
ls0: loop 0, 255, down
.align
down:
m0: msu 0, r0, r0 ; m1: mac 0, r0, r0
m0: msu 0, r0, r0 ; m1: mac 0, r0, r0
m0: ext r5, 0 ; m1: ext r8, 0
ls0: loop 0, 255, mixed_down
.align
mixed_down:
m1: mac 1, r0, r0
m0: msu 0, r10, r11 ; m1: ext r4, 1
ls0: nop
ls0: nop
ls0: nop
ls0: st r1, (a1)+2 ; ls1: st r2, (a1)+2
ls0: st r3, (a1)+2 ; ls1: st r4, (a1)+2
ls0: st r5, (a1)+2 ; ls1: st r8, (a1)+2

# Each bundle below is a placeholder that make_cases.py replaces with a bundle of
# the same length that holds an M2 syllable. With two MAC slots every M2
# syllable must do nothing, so the results are those of the M0, M1 and LS parts.
ls0: li r6, 0x111 ; ls1: li r7, 0x222
ls0: li r9, 0x333 ; ls1: li r10, 0x444
ls0: pset p4, 0 ; ls1: pset p6, 0
ls0: li r11, 0x555 ; ls1: li r12, 0x666
m2_alone:
ls0: nop
m2_pair:
ls0: nop ; ls1: nop
m2_three:
ls0: nop ; ls1: nop ; m0: nop
m2_ls0:
ls0: nop ; ls1: nop ; m0: nop ; m1: nop
m2_ls1:
ls0: nop ; ls1: nop ; m0: nop ; m1: nop
m2_all:
ls0: nop ; ls1: nop ; m0: nop ; m1: nop
{dump}
