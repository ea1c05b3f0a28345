run,commit,stage reached,flow WNS (ns),sign-off WNS (ns),TNS (ns),hold (ns),overflow,DRC count,area (um2)
synth-m3,uncommitted,synthesis,,,,,,,1011003
synth-m2,uncommitted,synthesis,,,,,,,880682
scratch-place-1,uncommitted,global placement (failed),,,,,,,
scratch-place-2,uncommitted,detailed placement (failed),,,,,,,
scratch-place-3,uncommitted,detailed placement (crashed),,,,,,,
place-1,uncommitted,detailed placement (crashed),-0.273,,-218.4,,,,
place-2,uncommitted,placement,-0.952,,-39.574,-0.690,0,,
place-3,uncommitted,placement,-0.630,,-11.036,-0.690,0,,
cts-1,uncommitted,clock tree,-1.18,,-13.21,0.05,,,
cts-2,uncommitted,clock tree (script error at the end),-1.16,,-13.24,0.05,,,
cts-3,uncommitted,clock tree,-0.249,,-1.042,0.050,,,
route-1,uncommitted,global route (detailed route failed),,,,,0,,
place-4,uncommitted,placement,-0.523,,-16.358,-0.692,0,,
route-2,uncommitted,final (GDS failed),-2.62,,-622.38,-0.20,0,0,
scratch-place-4,uncommitted,placement (capture regions; placer diverged),-8.480,,-3501.612,-0.614,,,
scratch-place-5,uncommitted,placement (capture flops fixed),-2.528,,-99.226,-0.673,0,,
scratch-place-6,uncommitted,placement (wire-length limit),-2.890,,-60.532,-0.673,0,,
place-5,uncommitted,placement,-2.399,,-140.942,-0.652,0,,
cts-4,uncommitted,clock tree,-1.88,,-158.02,0.04,,,
route-3,uncommitted,GDS,-1.755,,-167.321,-0.008,0,0,
scratch-place-7,uncommitted,detailed placement (DPL-0017),,,,,,,
signoff-1,3e06db9,sign-off of route-3 (FAIL: slack electrical goals record),,-1.737,-164.9,-0.012,0,0,1722196
route-4a,uncommitted,detailed placement (DPL-0017),,,,,,,
route-4b,uncommitted,detailed placement (DPL-0017),,,,,,,
route-4c,uncommitted,detailed placement (DPL-0017),,,,,,,
signoff-2,3e06db9,sign-off of route-3 (FAIL: slack electrical goals),,-1.737,-164.9,-0.012,0,0,1722196
scratch-place-8,uncommitted,placement (line queue to the placer),-1.159,,-64.259,-0.674,0,,
place-6a,uncommitted,detailed placement (DPL-0017),,,,,,,
place-6b,uncommitted,placement,-1.108,,-4.035,-0.666,0,,
place-6,uncommitted,placement,0.064,,0.000,-0.666,0,,
place-7,cfa1678,placement,-0.192,,-0.192,-0.685,0,,
route-5,cfa1678,clock tree (stopped at global route),-0.62,,-33.49,0.05,,,
route-6,cfa1678,GDS,-0.386,,-3.133,0.006,0,0,
signoff-3,cfa1678,sign-off of route-6 (FAIL: slack clocks electrical goals record),,-0.377,-3.008,0.030,0,0,1849414
route-7,4f0c273,GDS (separate checkout),-0.628,,-1.946,-0.007,0,0,
signoff-4,4f0c273,sign-off of route-7 (FAIL: slack clocks electrical goals record),,-0.650,-1.946,0.025,0,0,1849414
route-8,f196fe4,GDS,-0.331,,-0.748,-0.112,0,0,
signoff-5r,f196fe4,sign-off of route-8 with --record (OPEN: slack clocks electrical goals),,-0.308,-0.646,0.002,0,0,1849414
route-9,uncommitted,GDS (separate checkout),-0.822,,-10.760,0.023,0,,
signoff-6,uncommitted,partial sign-off of route-9 (stopped before drc),,-0.844,-10.76,-0.009,,,
place-8,uncommitted,placement (SRAM pin-face cells),-0.093,,-0.093,-0.672,0,,
cts-5,uncommitted,clock tree (gates moved and gated sinks to the nearest leaf),-0.09,,-0.80,0.08,,,
cts-6,uncommitted,clock tree (cts-5 and far gated groups buffered),-0.09,,-0.80,0.08,,,
eco-1,91dbad4,ECO on a copy of route-8 and final,0.003,,0.000,0.038,0,0,
signoff-7,91dbad4,partial sign-off of eco-1 (FAIL: slack electrical; open: clocks),,0.003,0.000,0.042,,,
int1,91dbad4,clock tree (stopped in routing; bank input flops at their pins),-0.82,,-51.43,0.05,,,
int2,642e351,GDS with a one-round ECO (stopped in views),-1.929,,-37.390,0.029,0,0,
int2,06d4e01,GDS with a two-round ECO,-0.179,,-0.896,0.033,0,0,
signoff-8,06d4e01,partial sign-off of int2 (stopped; FAIL: grid electrical ir),,-0.179,-0.895,,,,
int3,92ad8a1,GDS with a three-round ECO,0.139,,0.000,0.028,0,0,
signoff-9,92ad8a1,sign-off of int3 with --record (slack to power; old pending rows fail),,0.139,0.000,0.019,,,1849414
release-1.0,6de8fcf,make signoff from a clean clone (SIGNOFF PASS; --release PASS),0.139,0.139,0.000,0.019,0,0,1849414
clock-1,e3cab5d,analysis of release 1.0 (int3 database),,,,,,,
cts-7,uncommitted,clock tree only (-balance_levels; unchanged),,,,,,,
cts-8,uncommitted,"clock tree (balance, SRAM advance 0.5 ns)",-0.07,,-0.13,0.07,,,
cts-9,uncommitted,clock tree (DPL-0017: clock buffers joined to the fence),,,,,,,
cts-10,uncommitted,"clock tree (fence chains at driver, SRAM advance 1.0 ns)",-0.11,,-0.18,0.08,,,
cts-11,uncommitted,"clock tree (lifts in two rounds, shared taps)",-0.07,,-0.14,0.08,,,
cts-12,d2e9466,clock tree (SRAM taps from strong buffers),-0.07,,-0.09,0.08,,,
int4,d2e9466,clock tree (stopped in routing for cts-13),-0.07,,-0.09,0.08,,,
cts-13,5d2825b,clock tree (register-file clock buffers in the fence before balancing),-0.25,,-0.60,0.06,,,
int5,5d2825b,GDS with a three-round ECO; make signoff SIGNOFF FAIL (equiv rtl gatesim slack rebuilt),-0.512,-0.511,-7.168,0.035,0,,647723
cts-14,cae8ab9,clock tree (taps shared under the same gate only; gate check),-0.25,,-0.60,0.06,,,
int6,5d5e1b4,GDS with a three-round ECO; make signoff SIGNOFF FAIL (rebuilt record only),0.081,0.081,0.000,0.039,0,0,650510
cts-15,uncommitted,clock tree (delay buffers resized; buf_4 taps; idle buffers removed),-0.04,,-0.04,0.08,,,
cts-16,uncommitted,clock tree (lift reach 400 um; target 0.10 ns above the median),-0.07,,-0.07,0.07,,,
cts-17,uncommitted,clock tree (lift reach 400 um; no buf_2 delay buffers),-0.35,,-1.77,0.08,,,
cts-18,uncommitted,clock tree (lift reach 400 um),-0.03,,-0.05,0.08,,,
cts-19,uncommitted,clock tree (far taps buf_8; new clock buffers in the fence group; legal positions each round),-0.09,,-0.15,0.08,,,
cts-20,uncommitted,clock tree (gated trees' last level buf_8),-0.17,,-0.42,0.08,,,
cts-21,10b006b,clock tree (delay buffers sized again each round),-0.04,,-0.04,0.08,,,
cts-22,uncommitted,clock tree (four rounds; late branches shed pads),-0.05,,-0.05,0.08,,,
int7,10b006b,GDS with a five-round ECO (rounds 4 and 5 stood); make signoff SIGNOFF FAIL (rebuilt record only),0.085,0.085,0.000,0.037,0,0,635635
int8,uncommitted,ECO of the next commit by hand on int7's route (six threads; clock pads on the extraction),0.107,,0.000,0.032,,,
release-1.1,c205b14,make signoff from a clean clone (SIGNOFF PASS; --release PASS; not tagged),0.085,0.085,0.000,0.037,0,0,635635
int9,2d14454,make signoff from a clean clone (SIGNOFF FAIL: rebuilt only; all 1.1 targets met),0.107,0.107,0.000,0.039,0,0,636932
release-1.1b,16506da,make signoff from a clean clone (SIGNOFF PASS; --release PASS; tagged v1.1),0.107,0.107,0.000,0.039,0,0,636932
rel12a,cc63886,"routed at 6.667 ns, stopped in the first ECO round (global route -1.749 ns at 6.667 ns after repair, TNS -507.6 ns)",-1.749,,-507.600,,0,,
rel12d,398caac,"routed at 6.667 ns, ECO at 7.30 ns; signoff --record of both grades (rigel SIGNOFF PASS at 7.30 ns; rigel_150 setup -0.309 ns at 6.667 ns)",0.324,0.324,0.000,0.033,0,0,668615
release-1.2,2b7044b,"make -j2 signoff on the rel12d build in its clean clone (rigel SIGNOFF PASS, --release PASS; rigel_150 SIGNOFF OPEN on setup; tagged v1.2)",0.324,0.324,0.000,0.033,0,0,668615
rel12e,330784a,"routed at 6.667 ns, ECO at 7.30 ns; not signed off (clk spread 0.386/0.202 ns, 557 hold buffers)",0.278,,0.000,0.033,0,,
rel12f,ad9fec0,"routed at 6.667 ns, ECO at 7.30 ns; signoff --record of both grades: only clocks failed (clock pin slew 201.6 ps at the typical corner); rigel_150 setup -0.441 ns at 6.667 ns",0.192,0.192,0.000,0.031,0,0,661630
rel12f-slew,e4e9431,"rel12f with the clock-slew stage; signoff --record of both grades (rigel SIGNOFF PASS at 7.30 ns; rigel_150 setup -0.441 ns at 6.667 ns)",0.192,0.192,0.000,0.031,0,0,661677
release-1.2b,55c8629,"make -j2 signoff on the rel12f build in its clean clone (rigel SIGNOFF PASS, --release PASS; rigel_150 SIGNOFF OPEN on setup; tagged v1.2)",0.192,0.192,0.000,0.031,0,0,661677
release-1.2c,20a4a30,"make -j2 signoff from a clean clone in one go, 170 minutes (rigel SIGNOFF PASS; rigel_150 SIGNOFF OPEN on setup; setup, hold, power and clk spreads as release-1.2b)",,0.192,,0.031,,,
rel13,16d5591,"clean clone; spare stage and REVISION, repair margin 0.2 ns; stopped in routing at 56.19% utilization after the tree",,,,,,,
rel13b,1e2f46b,"clean clone; repair margin 0 ns; signoff --record of both grades at d7a1025 (rigel SIGNOFF PASS; rigel_150 setup -0.189 ns at 6.667 ns)",0.450,0.444,0.000,0.021,0,0,655548
rel131,dbaa1e4,"metal-only change on the rel13b base (6_metal); signoff --record of both grades: rigel SIGNOFF PASS with frozen passing (0 cells added, removed, resized or moved, 27 nets rerouted); rigel_150 setup -0.189 ns at 6.667 ns",0.450,0.444,0.000,0.021,0,0,655548
release-1.3,da0632f,"make -j2 signoff on the rel13b build in its clean clone (rigel SIGNOFF PASS, --release PASS; rigel_150 SIGNOFF OPEN on setup, -0.189 ns; tagged v1.3)",0.450,0.444,0.000,0.021,0,0,655548
release-1.3.1,dc9c765,"make -j2 signoff from a clean clone in one go, 119 minutes: 1.3 base rebuilt byte for byte from da0632f, metal change applied (rigel SIGNOFF PASS with frozen, --release PASS; rigel_150 SIGNOFF OPEN on setup, -0.189 ns; tagged v1.3.1)",0.450,0.444,0.000,0.021,0,0,655548
rel14,7e53a48,"clean clone at 9e4a9db to the clock-slew stage, then the spread and hold stages of 7e53a48 in the same folder; signoff --record of both grades at 7e53a48 (rigel SIGNOFF PASS; rigel_150 setup -0.486 ns at 6.667 ns)",0.147,0.147,0.000,0.022,0,0,656027
release-1.4,6592afb,"make -j2 signoff in a clean clone over the rel14 build, no stage rebuilt, 26 minutes (rigel SIGNOFF PASS, --release PASS; rigel_150 SIGNOFF OPEN on setup, -0.486 ns; tagged v1.4)",0.147,0.147,0.000,0.022,0,0,656027
size-1,d02b95e,"upsizing stage by hand on rel14's 5_eco.odb with rigel_150_func.sdc, one round of 36 resized cells (150 MHz -0.486 to -0.115 ns; pin swaps -0.137 ns; a second round -0.115 ns)",,-0.115,-1.639,,0,,
rel15,f44d84c,"clean clone at 16a3675 to the views (132 min, 12 threads), then the hold stage of 9db997b and f44d84c in the same folder; signoff --record of both grades at 0189a48 (rigel and rigel_150 SIGNOFF PASS, 150 MHz +0.058 ns)",0.058,0.691,0.000,0.019,0,0,667316
release-1.5,822d0fe,"make -j2 signoff RIGEL_THREADS=12 in a clean clone with build/ empty, every stage rebuilt (rigel and rigel_150 SIGNOFF PASS; tagged v1.5)",0.058,0.691,0.000,0.019,0,0,667316
rel16,562a7c0,"rel15's build folder from 5_spread on, hold stage with the delay-cell trim (455 of 990 out, 571 hold cells); signoff --record of both grades at 562a7c0 (rigel and rigel_150 SIGNOFF PASS, 150 MHz +0.045 ns)",0.045,0.678,0.000,0.026,0,0,659950
release-1.6,390b4fb,"make -j2 signoff RIGEL_THREADS=12 in a clean clone with build/ empty, every stage rebuilt (rigel and rigel_150 SIGNOFF PASS; tagged v1.6)",0.045,0.678,0.000,0.026,0,0,659950
signoff-agu,af25b8c,"make -j2 signoff RIGEL_THREADS=12 in a clean clone with build/ empty, every stage rebuilt (rigel and rigel_150 SIGNOFF PASS; bench run agu added, layout of release 1.6)",0.045,0.678,0.000,0.026,0,0,659950
