# Rigel-DSP

Rigel-DSP is the issue front end and MAC cluster of a VLIW audio DSP, hardened as one flat block (`rigel`) on IHP SG13G2 at 137 MHz (7.30 ns), with a 150 MHz grade (6.667 ns) on the same layout from release 1.2. It fetches 128-bit lines from a program buffer of two 256x64 SRAMs, aligns bundles of one to five 24-bit syllables and issues them to two load/store slots and two MAC slots (`MAC_SLOTS = 2`). A flop register file of 16 x 32 bits with eight read and five write ports and full bypass feeds the slots. Each MAC slot has two 16x16 lanes with two 40-bit accumulators each. Samples and coefficients sit in four 256x32 SRAMs, and a 64-bit fill port and an APB slave connect the block to the chip.

**Status: releases 1.0, 1.1 and 1.2 (137 MHz) are signed off; the 150 MHz grade of 1.2 is open.** Release 1.2 is one layout judged by `signoff/rigel.toml` at 137 MHz (7.30 ns) and by `signoff/rigel_150.toml` at 150 MHz (6.667 ns). Its build `rel12f` (`runs/rel12f.rst`) was made with `make gds views RIGEL_THREADS=8` in a clean clone of ad9fec0, and its clock-slew stage was added at e4e9431 in the same clone. The release run `release-1.2b` (`runs/release-1.2b.rst`) ran `make -j2 signoff` on that build at commit 55c8629. It gave SIGNOFF PASS on `rigel`, with setup +0.192 ns, hold +0.031 ns and 27.8 mW on the workload. The `clk` spreads, 0.361 ns slow and 0.199 ns fast, meet the targets of 0.40 and 0.20 ns, and the block has 559 hold buffers, where 1.1 had 633. `rigel_150` gave SIGNOFF OPEN: every check passes except setup at the slow corner. That misses by 0.441 ns on 70 endpoints (by 0.309 ns on the earlier build `rel12d`) and stands in `signoff/pending` after three attempts, so its `--release` fails. The aligner's release select into the loop unit, the register-file write hits and the line-queue head select limit it.

Release 1.2's RTL restructures the register-file read and write paths, the E3 extraction and the aligner's template path, and `make equiv-check` proves each changed unit equal to release 1.1 (`doc/plan.rst`, 150 MHz grade). Placement, the tree and routing aim at 6.667 ns, and the ECO rounds close 7.30 ns, because at 6.667 ns they diverged. Release 1.2 is commit 55c8629 (tag `v1.2`, which first stood on 2b7044b, the release of build `rel12d`; that commit keeps the tag `v1.2-rel12d`), release 1.1 commit 16506da (tag `v1.1`) and release 1.0 commit 6de8fcf (tag `v1.0`). To rebuild a release, check out its tag and run `make signoff`. A clean `make signoff` of 55c8629 in one go has not been run. The placement, tree and route stages gave byte-identical databases with seven and eight threads, and the clock-slew stage gave the same database twice (`runs/rel12f.rst`). The ECO rounds were not run twice.

![Release 1.2, build rel12f, units coloured by module](runs/rel12f.png)

## Targets and results

Figures from the release runs `release-1.0` (commit 6de8fcf, tag `v1.0`), `release-1.1b` (commit 16506da, tag `v1.1`) and `release-1.2b` (commit 55c8629, tag `v1.2`) on build `rel12f` (`runs/release-1.2b.rst`). The clock-tree history of 1.1, the timing closure of 1.0 and the RTL freeze are in `runs/history.rst`.

| target | specification | 1.0 (`release-1.0`) | 1.1 (`release-1.1b`) | 1.2, `rigel_150` (`release-1.2b`) | 1.2, `rigel` (`release-1.2b`) | status |
|---|---|---|---|---|---|---|
| core clock, slow corner 1.08 V 125 C, 5% OCV, 0.22 ns uncertainty | setup slack >= 0 at 7.30 ns (`rigel`) and 6.667 ns (`rigel_150`) | +0.139 ns; typical +2.276, fast +2.865 | +0.107 ns; typical +2.395, fast +2.947 | -0.441 ns, 70 endpoints, TNS -8.45 ns; typical +1.844, fast +2.291 | +0.192 ns; typical +2.477, fast +2.924 | 150 MHz open (pending), the rest met |
| placed trial design, slow corner | WNS no worse than 5% of the period | -0.192 ns (`place-7`) | -0.078 ns | -0.063 ns (gate -0.33 ns) | the same placement | met |
| hold, every mode and corner | >= 0 | +0.019 ns worst (shift, fast) | +0.039 ns worst (fast, both modes) | +0.031 ns (fast, both modes) | +0.031 ns | met |
| `clk` spread over register clock pins, slow / fast | at most 0.40 / 0.20 ns (1.1 targets, kept for 1.2) | 2.249 / 0.894 ns | 0.393 / 0.183 ns | 0.361 / 0.199 ns | the same layout | met |
| hold buffers in the final block | near 1.1's count | 1,728 | 633 | 559 (109 on SRAM input paths, 104 in 1.1) | the same layout | met |
| APB clock | 20 ns, asynchronous, crossings bounded to one core period | setup and hold met, crossings check passes | the same | the same, bounded to 6.667 ns | the same, bounded to 7.30 ns | met |
| scan shift | 40 ns, eight chains balanced within one flop | shift setup +1.130 ns; eight chains of 497 to 498 flops shift | shift setup +1.232 ns; the same chains shift | shift setup +1.139 ns (resets bounded to 6.667 ns) | shift setup +1.772 ns; eight chains of 529 to 530 flops shift | met |
| port budgets | fill 2.9 ns, done and irq 3.7 ns, APB 9 ns, absolute at both grades | sdc and constrained checks pass | the same | the same | the same; port-register skew 0.113 ns | met |
| clock slew, typical corner | 150 ps | no pin over the limit | no pin over the limit | 131 ps worst | the same | met |
| loads and slews | Liberty limits | no pin over a limit | no pin over a limit | no pin over a limit | the same | met |
| outline | about 1.5:1, long side south, frozen | 1,664 x 1,111 um core (1.50:1), die 1,684 x 1,134 um | the same | the same outline, macros, pins and grid | the same | met |
| utilization, cells and macros over the core | 55 to 57% | 56.8% | 55.2% | 56.6% | the same layout | met |
| signal layers, grid layers | Metal1 to Metal5, grid on Metal5 and TopMetal1 | routing check passes, no wire on TopMetal2 | the same | the same | the same | met |
| static IR drop per rail | 2% | 0.110% (1.32 mV, VSS) | 0.180% (2.16 mV, VDD) | 0.175% (2.10 mV, VDD) | 0.160% (1.91 mV, VDD) | met |
| DRC, LVS | no marker, no error | 0 markers over 862 rules, LVS clean | the same | 0 markers, LVS clean | the same | met |
| throughput, conflict-free FIR loop | 4.0 MACs a cycle (two MAC slots) | 4.00 with fill traffic | the same | 4.00 | the same RTL | met |
| register-file read and bypass paths | own path group | group `regfile` reported at every stage | the same | +1.283 ns at 6.667 ns | +1.916 ns | met |
| global-route overflow over the register file | none | 0 | 0 | 0 | the same layout | met |
| logic cells | about 32,000 | 30,025 | 30,025 | 29,633 | the same layout | met |
| power on the workload, typical corner | | 26.6 mW | 25.2 mW | 30.4 mW at 150 MHz | 27.8 mW at 137 MHz, of which clock 10.3 mW | reported |

The 137 MHz figure rises 2.6 mW over 1.1's 25.2 mW. The clock takes 1.4 mW of it (10.3 against 8.9 mW): the 304 new select and write-hit flops sit on a gate that is open in every cycle without a stall, the first ECO round added 110 clock pads, and the mean insertion delay is 0.14 ns longer (2.684 against 2.542 ns). The rest goes with 3.9% more cell area (661,677 against 636,932 um2), from those flops and from the repair aimed at 6.667 ns.

## Known weaknesses

- Mutants 90 (`halt_now` stuck at 0 in the aligner's flush) and 98 (the aligner's stall copy without reset) survive. They cannot be seen at the ports: the flush on HALT is repeated by the START that must follow, and the stall copy reloads a value that is 0 during every reset.
- The fast release path of the aligner has no RTL assertions, because they would fire under the random start state before the first reset. `make equiv-check` proves the 1.2 aligner, release path included, equal to 1.1's from reset.
- The equivalence proofs of `make equiv-check` hold with `scan_en` low, reset in the first cycle and every clock gate modelled as an ideal clock enable. The lane proof assumes `e3_select` never 11, which holds from its first load but not from a random start. The aligner proof assumes the queue's template nibbles are those of its head line, which a separate proof shows for the queue alone, with `consume_count` never 3 assumed there. The queue and aligner are not proven connected.
- Under Verilator's random start with seed 2 (one of seeds 1 to 20), seven bench runs fail on the RTL. The reset synchronizer and `core_reset_q` start at 0, so `core_rst_n` is low from time zero without a falling edge, and the RTL's `negedge core_rst_n` processes behind clock gates that stay closed through the reset (registers, predicates, accumulators) keep their start values. This is a simulator artefact, not a design fault: the kit's flop clears on the `RESET_B` level, the release 1.0 netlist passes every run from the same seed, and `scripts/random_start_sim.py --reset-edge` passes all 220 runs (`runs/random-start.rst`).
- The three assertion blocks of bd21d87 repeat the same reset-seen flag in three modules.
- Each ECO round's own estimate is 0.3 to 1.8 ns better than the extraction that follows, because repaired cells are timed on placement estimates until they are routed. At 6.667 ns the rounds diverged in `rel12d` (-0.687, -1.313, -2.222 ns at the start of rounds 1 to 3) until an incremental route stopped congested, so the ECO rounds close 7.30 ns only and leave the 150 MHz paths as repair and routing left them, which moves the 150 MHz figure from build to build (-0.309 ns in `rel12d`, -0.441 ns in `rel12f`). A sizing-only repair at 6.667 ns ran without OpenROAD's crash only inside `global_route -start_incremental`, and its buffering moves stopped with RSZ-0074 (`runs/rel12d.rst`). Nothing guarantees that a round converges.
- Utilization is 56.6% against the 55 to 57% goal, 0.4 points under its ceiling, after the 272 new flops and the larger repair at 6.667 ns.
- The abstract has not been tried in a chip-level route, and scan capture is timed in no mode.
- Six trial placements missed the -0.33 ns gate before `rel12d` met it (`runs/place-150.rst`), and placement repair on this netlist is unstable: its first pass can stop on one path, and it strings runs of about 30 rebuffer cells that legalization spreads out.
- The tree is balanced at the slow corner only, at the tree stage on placement estimates and in the first ECO round on the extraction. Its pad chains and most delay buffers are sg13g2_buf_2, whose delay falls less than the tree's towards the fast corner, and extraction moves whole trees against each other by up to 0.2 ns (`runs/history.rst`).
- The 114 tap buffers of the 1.1 tree take 1.81 mW and its 388 pads 0.77 mW on the workload (`int9`), all on the ungated side of the gates; lifts to far nets draw wires of up to 920 um (`runs/cts-15.rst`).
- The fast-corner spread meets its 0.20 ns target by 1 ps (0.199 ns). The balance on the extraction pads early branches and takes back only pads that the tree stage put in, so a gated tree that ends late behind its own leaves stays late: in `rel12f`, `u_mac1`'s accumulator gate 0 sets the late end at both corners (`runs/rel12f.rst`). The worst hold slack, +0.031 ns at the fast corner, is now on SRAM input paths (`pb1.sram/A_DIN`), which the tree stage leaves to the later hold repairs.
- The route and antenna loop of the clock-slew stage repeats the one in the route and ECO stages; folding them into one procedure would change the inputs of those stages and rebuild them. The flow times the typical corner only in that stage.
- SRAM taps are chosen with an estimate of 0.2 ps per um of wire, so the macros' lead lands between 0.96 and 1.07 ns at the slow corner instead of 1.0 ns (`rel12f`). The placement estimate charges clock wires 2.49 ohm/um, 1.6 to 4 times the 0.63 to 1.54 ohm/um of the routed Metal3 to Metal5 wires, so the tree stage's view of the long SRAM tap wires is slow (`runs/rel12d.rst`).

## Tools

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), SymbiYosys with Yices, Verilator, Icarus Verilog 13, KLayout and the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`). Python 3 runs the model, the test generator and the flow scripts. `pytest` and `docutils` come from PyPI.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the test-case check, `signoff run --only lock,design,bench,coverage,mutants`, the equivalence checks, the flow through placement, `signoff run --early` on the placed database for both grades and the floorplan check |
| `make equiv-check` | formal checks of the units changed since release 1.1 against 1.1 (MAC lane, aligner, decode with register file) and of the head-template fact of the line queue, each followed by a wrong module that must fail |
| `make place`, `make route`, `make eco`, `make slew`, `make gds` | the flow to a stage, each stage redone when the content of its inputs changes |
| `make views` | hand-off views in `build/views/`: GDS, LEF, netlist, SDC for `func` and `shift` of each grade (`rigel_*.sdc` at 137 MHz, `rigel_150_*.sdc` at 150 MHz), Liberty and SPEF for the slow and fast corners |
| `make views-commit` | copies the abstract and the two timing models into `views/`, which sign-off compares with the built ones |
| `make signoff` | the whole flow, the views, the full sign-off runs of `signoff/rigel.toml` (137 MHz) and `signoff/rigel_150.toml` (150 MHz) on the one build, then the scan shift, four-state, view and clock checks (`make -j2 signoff` runs the two sign-offs side by side) |
| `make clock-report` | insertion delay and skew of each clock at the slow, typical and fast corners |
| `make excerpts RUN=name` | short report excerpts of a finished run into `runs/name/` |
| `make cases` | regenerates `tests/cases/*.hex` from the test programs with the model |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates, the clock mux and synchronizers behind wrappers |
| `model/` | bit-exact Python model and assembler |
| `tb/`, `tests/` | top-level testbench, test programs (`tests/cases/*.s`) and their generated inputs |
| `constraints/` | SDC for the `func` and `shift` modes of each grade, and the flow's own |
| `flow/` | ORFS synthesis settings and our OpenROAD stages: floorplan, grid, scan, placement, clock tree, routing, ECO, clock slew, final, views |
| `scripts/` | scan shift and four-state simulations, equivalence checks, extraction, view and clock checks, run excerpts |
| `views/` | the committed abstract and timing models of the routed block, written by `make views` |
| `signoff/` | sign-off configuration of each grade (`rigel.toml`, `rigel_150.toml`, sharing `rigel_block.toml`), the specification's limits and the open items |
| `doc/` | specification (`plan.rst`), interface, integration notes, review table |
| `runs/` | run table, run records, layout and congestion pictures |
