# Rigel-DSP

Rigel-DSP is the issue front end and MAC cluster of a VLIW audio DSP, hardened as one flat block (`rigel`) on IHP SG13G2 at 137 MHz (7.30 ns). It fetches 128-bit lines from a program buffer of two 256x64 SRAMs, aligns bundles of one to five 24-bit syllables and issues them to two load/store slots and two MAC slots (`MAC_SLOTS = 2`). A flop register file of 16 x 32 bits with eight read and five write ports and full bypass feeds the slots. Each MAC slot has two 16x16 lanes with two 40-bit accumulators each. Samples and coefficients sit in four 256x32 SRAMs, and a 64-bit fill port and an APB slave connect the block to the chip.

**Status: releases 1.0 and 1.1 are signed off.** Release 1.1 is commit 16506da (tag `v1.1`, `runs/release-1.1b.rst`): `make signoff` from a clean checkout gave SIGNOFF PASS on `rigel` with 31 checks, `signoff run --release` passed on the same build, and the scan shift, four-state, view and clock checks passed. It balances the `clk` tree across its 101 clock gates at lower clock power and meets every 1.1 target: `clk` spread 0.393 ns slow and 0.183 ns fast, setup +0.107 ns slow, hold +0.039 ns, 633 hold buffers, 25.2 mW on the workload of which 8.9 mW is clock. `signoff/pending` is empty. The release run rebuilt `int9` (commit 2d14454, `runs/int9.rst`) byte for byte. To rebuild it, check out the tag and run `make signoff`.

Release 1.0 is commit 6de8fcf (tag `v1.0`, `runs/release-1.0.rst`); to rebuild it, check out the tag and run `make signoff`. An earlier 1.1 candidate, `release-1.1` (commit c205b14, `runs/release-1.1.rst`), also passed sign-off but missed the spreads (0.600 and 0.255 ns), so it was not tagged.

The placed trial design met its target: `place-7` had a slow-corner setup slack of -0.192 ns against the -0.37 ns allowed (5% of the period), and `place-6` +0.064 ns (`runs/place-6.rst`).

**RTL freeze** was declared at 6b59ba0. The RTL changed twice after it. In ed2d31b the line queue hands the aligner a one-hot head, because the timing report showed the line-queue release path 1.16 ns over at placement. In bd21d87 three assertions wait for a core reset, so that a random start cannot fire them; synthesis drops the flags they use. Behaviour and cycle counts are unchanged. The outline set at freeze, a core of 1,664 x 1,111 um, is the one routed.

![Release 1.1, run release-1.1b (16506da), units coloured by module](runs/release-1.1b.png)

## Targets and results

Figures from the release runs `release-1.0` (commit 6de8fcf, tag `v1.0`) and `release-1.1b` (commit 16506da, tag `v1.1`), unless marked otherwise. `int3` gave the same figures as `release-1.0`, and `int9` the same as `release-1.1b`.

| target | specification | 1.0 (`release-1.0`) | 1.1 (`release-1.1b`) | status |
|---|---|---|---|---|
| core clock, slow corner 1.08 V 125 C, 5% OCV, 0.22 ns uncertainty | 7.30 ns, setup slack >= 0 | +0.139 ns; typical +2.276, fast +2.865 | +0.107 ns; typical +2.395, fast +2.947 | met |
| placed trial design, slow corner | WNS no worse than -0.37 ns | -0.192 ns (`place-7`), -0.078 ns (`int3`) | -0.078 ns (placement unchanged) | met |
| hold, every mode and corner | >= 0 | +0.019 ns worst (shift, fast) | +0.039 ns worst (fast, both modes) | met |
| APB clock | 20 ns, asynchronous, crossings bounded to 7.3 ns | setup and hold met, crossings check passes | the same | met |
| scan shift | 40 ns, eight chains balanced within one flop | shift setup +1.130 ns; eight chains of 497 to 498 flops shift (`make scan-check`) | shift setup +1.232 ns; the same chains shift | met |
| port budgets | fill 2.9 ns, done and irq 3.7 ns, APB 9 ns | sdc and constrained checks pass | the same | met |
| clock slew, typical corner | 150 ps | no pin over the limit | no pin over the limit | met |
| loads and slews | Liberty limits | no pin over a limit | no pin over a limit | met |
| outline | about 1.5:1, long side south | 1,664 x 1,111 um core (1.50:1), die 1,684 x 1,134 um | the same | met |
| utilization, cells and macros over the core | 55 to 57% | 56.8% | 55.2% | met |
| signal layers, grid layers | Metal1 to Metal5, grid on Metal5 and TopMetal1 | routing check passes, no wire on TopMetal2 | the same | met |
| static IR drop per rail | 2% | 0.110% (1.32 mV, VSS), fed at an assumed 200 um TopMetal2 grid | 0.180% (2.16 mV, VDD), the same feed | met |
| DRC, LVS | no marker, no error | 0 markers over 862 rules, LVS clean | 0 markers over 862 rules, LVS clean | met |
| throughput, conflict-free FIR loop | 4.0 MACs a cycle (two MAC slots) | 4.00 with fill traffic | the same RTL and bench | met |
| register-file read and bypass paths | own path group | group `regfile` reported at every stage | the same (`runs/release-1.1b/regfile.txt`) | met |
| global-route overflow over the register file | none | 0 | 0 (`runs/release-1.1b/congestion.txt`) | met |
| logic cells | about 32,000 | 30,025 (sign-off size check) | 30,025 | met |
| power on the workload, typical corner | | 26.6 mW | 25.2 mW | |

## Clock tree, release 1.0 and 1.1

The 1.0 figures are from `runs/release-1.0/clocks.txt`, `runs/clock-1.rst` and the sign-off of `release-1.0`. The 1.1 figures are from the release run `release-1.1b` (commit 16506da), which rebuilt `int9` (commit 2d14454) byte for byte, and, for the earlier candidate, `int7` (commit 10b006b, rebuilt as `release-1.1`): spreads from `make clock-report`, hold buffers from `scripts/clock_tree_analysis.tcl` on the final database with the flow's extraction, the rest from the sign-off run. The design of the tree is in `doc/plan.rst` (Clock tree), its attempts in `runs/cts-7.rst` and `runs/cts-15.rst`, and the routed builds in `runs/int5.rst`, `runs/int6.rst` and `runs/int7.rst`.

| figure | 1.0 | 1.1 target | 1.1 (`release-1.1b`, 16506da) | status | earlier candidate (`int7`, `release-1.1`) |
|---|---|---|---|---|---|
| `clk` spread over register clock pins, slow corner | 2.249 ns | at most 0.40 ns | 0.393 ns | met | 0.600 ns |
| `clk` spread, fast corner | 0.894 ns | at most 0.20 ns | 0.183 ns | met | 0.255 ns |
| hold buffers in the final block | 1,728, 28,201 um2 | at most 864 and 14,100 um2 | 633, 10,337 um2 | met | 627, 10,239 um2 |
| clock power on the workload, sign-off | 10.1 mW | no higher | 8.86 mW | met | 8.54 mW |
| total power on the workload, sign-off | 26.6 mW | lower | 25.2 mW | met | 24.8 mW |
| setup, slow corner, `func` and `shift` | +0.139 ns | at least 0 | +0.107 ns `func`, +1.232 ns `shift` | met | +0.085 ns, +1.300 ns |
| hold, fast corner, both modes | +0.019 ns | at least 0 | +0.039 ns | met | +0.037 ns |
| sign-off, scan shift, four-state, view and clock checks | pass | pass | SIGNOFF PASS, `--release` passes, all four checks pass | met | pass (`release-1.1`) |
| utilization, cells and macros over the core | 56.8% | falls with the hold buffers | 55.2% | | 55.1% |
| mean `clk` insertion delay, slow / typical / fast | 2.513 / 1.575 / 1.049 ns | | 2.542 / 1.582 / 1.043 ns | | 2.473 / 1.540 / 1.015 ns |

Three routed builds missed the spread targets: `int5` (lifts and pads on the tree builder's tree, 0.477 / 0.205 ns, not signed off for a balancing fault since fixed), `int6` (the same with the fix, 0.578 / 0.206 ns, but 11.2 mW of clock power) and `int7`, the candidate's tree with small delay buffers and leaf buffers (0.600 / 0.255 ns). The tree is balanced at the tree stage on placement estimates, and the extraction then moves whole trees against each other by up to 0.2 ns (the bank ports' capture trees end late, the ungated tree early, and in `int6` the register file's operand trees). The fourth design, in 2d14454, pads early branches on the routed block's own extraction in the first ECO round: `int8` (by hand on `int7`'s route), the clean build `int9` and the release run `release-1.1b` meet both spreads.

## How timing was closed

Four changes took the block from route-8 (-0.308 ns) to int3 and release-1.0 (+0.139 ns). Each has a run record.

- An ECO stage after routing (`runs/eco-1.rst`, `runs/int2.rst`, `runs/int3.rst`) extracts as sign-off does, takes out runs of rebuffer cells that repair at global route left, repairs load, slew, setup and hold in bounded passes, and routes the changed nets again, in up to five rounds; from the second on, a round whose input meets every target on its extraction leaves it as it is (`runs/int7.rst`). The flow's final report now reads the same slack as sign-off.
- Every program-buffer output drives one buffer at its pin (`runs/place-8.rst`), which took the macro's load from 67 fF to 12 fF at placement.
- Clock gates move to the centre of their sinks, and gated sinks move to the nearest leaf of their tree (`runs/cts-2.rst`), which took the clock slew off the five far pins.
- Data-bank input flops placed at their pins were tried and taken out again (`runs/int1.rst`): they put the bank-conflict paths 0.6 to 0.8 ns over.

## Known weaknesses

- Mutants 90 (`halt_now` stuck at 0 in the aligner's flush) and 98 (the aligner's stall copy without reset) survive. They cannot be seen at the ports: the flush on HALT is repeated by the START that must follow, and the stall copy reloads a value that is 0 during every reset.
- The fast release path of the aligner is checked by the bench only through its effect on fetch (cycle counts of the loop cases). RTL assertions on the one-hot copies would fire under the random start state before the first reset, so there are none.
- Under Verilator's random start with seed 2 (one of seeds 1 to 20), seven bench runs fail on the RTL. The reset synchronizer and `core_reset_q` start at 0, so `core_rst_n` is low from time zero without a falling edge, and the RTL's `negedge core_rst_n` processes behind clock gates that stay closed through the reset (registers, predicates, accumulators) keep their start values. This is a simulator artefact, not a design fault: the kit's flop clears on the `RESET_B` level, the release 1.0 netlist passes every run from the same seed, and `scripts/random_start_sim.py --reset-edge` passes all 220 runs (`runs/random-start.rst`).
- The three assertion blocks of bd21d87 repeat the same reset-seen flag in three modules.
- Each ECO round's own estimate is 0.3 to 1.8 ns better than the extraction that follows, because repaired cells are timed on placement estimates until they are routed, and routing leaves slew misses on the nets it redraws. In `int5` three rounds ended at -0.51 ns; in `int6` and `int7` the third round's result met timing, and in `int7` rounds 4 and 5 left it as it was. Nothing guarantees that a round converges.
- Utilization is 55.2% against the 55 to 57% goal, 0.2 points above its floor, since the balanced tree needs fewer hold buffers. No cells were added to hold it up.
- The abstract has not been tried in a chip-level route, and scan capture is timed in no mode.
- The 1.1 tree is balanced at the slow corner only, at the tree stage on placement estimates and in the first ECO round on the extraction. Its pad chains and most delay buffers are sg13g2_buf_2, whose delay falls less than the tree's towards the fast corner, and extraction moves whole trees against each other by up to 0.2 ns, and the tree stage's balance missed both spread targets after extraction (0.600 ns slow and 0.255 ns fast in `int7`); the pads on the extraction in the first ECO round close them, with little margin at the slow corner (`runs/int9.rst`).
- The 114 tap buffers of the 1.1 tree take 1.81 mW and its 388 pads 0.77 mW on the workload (`int9`), all on the ungated side of the gates; lifts to far nets draw wires of up to 920 um (`runs/cts-15.rst`).
- The balance on the extraction (commit 2d14454) pads only, so the latest tree (bank port 0's capture tree, 2.836 ns) sets the late end, and the slow spread leaves 7 ps to its 0.40 ns target (`runs/int9.rst`). Its 130 pads add about 0.3 mW on the workload.
- SRAM taps are chosen with an estimate of 0.2 ps per um of wire, so the macros' lead lands between 0.96 and 1.13 ns at the slow corner instead of 1.0 ns (`int9`).

## Tools

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), Verilator, Icarus Verilog 13, KLayout and the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`). Python 3 runs the model, the test generator and the flow scripts. `pytest` and `docutils` come from PyPI.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the test-case check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make place`, `make route`, `make eco`, `make gds` | the flow to a stage, each stage redone when the content of its inputs changes |
| `make views` | hand-off views in `build/views/`: GDS, LEF, netlist, SDC for `func` and `shift`, Liberty and SPEF for the slow and fast corners |
| `make views-commit` | copies the abstract and the two timing models into `views/`, which sign-off compares with the built ones |
| `make signoff` | the whole flow, the views, the full sign-off run, then the scan shift, four-state, view and clock checks |
| `make clock-report` | insertion delay and skew of each clock at the slow, typical and fast corners |
| `make excerpts RUN=name` | short report excerpts of a finished run into `runs/name/` |
| `make cases` | regenerates `tests/cases/*.hex` from the test programs with the model |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates, the clock mux and synchronizers behind wrappers |
| `model/` | bit-exact Python model and assembler |
| `tb/`, `tests/` | top-level testbench, test programs (`tests/cases/*.s`) and their generated inputs |
| `constraints/` | SDC for the `func` and `shift` modes, and the flow's own |
| `flow/` | ORFS synthesis settings and our OpenROAD stages: floorplan, grid, scan, placement, clock tree, routing, ECO, final, views |
| `scripts/` | scan shift and four-state simulations, extraction, view and clock checks, run excerpts |
| `views/` | the committed abstract and timing models of the routed block, written by `make views` |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | specification (`plan.rst`), interface, integration notes, review table |
| `runs/` | run table, run records, layout and congestion pictures |
