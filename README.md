# Rigel-DSP

Rigel-DSP is the issue front end and MAC cluster of a VLIW audio DSP, hardened as one flat block (`rigel`) on IHP SG13G2 at 137 MHz (7.30 ns), with a 150 MHz grade (6.667 ns) on the same layout from release 1.2. It fetches 128-bit lines from a program buffer of two 256x64 SRAMs, aligns bundles of one to five 24-bit syllables and issues them to two load/store slots and two MAC slots (`MAC_SLOTS = 2`). A flop register file of 16 x 32 bits with eight read and five write ports and full bypass feeds the slots. Each MAC slot has two 16x16 lanes with two 40-bit accumulators each. Samples and coefficients sit in four 256x32 SRAMs, and a 64-bit fill port and an APB slave connect the block to the chip.

**Status: release 1.6 is signed off at 137 MHz and at 150 MHz.** Release 1.6 (commit 390b4fb, tag `v1.6`) is the RTL and layout of 1.5 up to the spread stage, with a hold stage that first takes out the delay cells that the routed block no longer needs: it holds 571 hold cells against 1.5's 1,023. `REVISION` reads 0x00010500 on 1.6 as on 1.5, since the RTL is the same. Its release run `release-1.6`, one `make -j2 signoff RIGEL_THREADS=12` in a clean clone of that commit with `build/` empty, gave SIGNOFF PASS on `rigel` (`signoff/rigel.toml`, 137 MHz) and on `rigel_150` (`signoff/rigel_150.toml`, 150 MHz), and the scan shift, four-state, view and clock checks passed.

Commit af25b8c adds a twelfth bench run, `agu`, with post-modify steps over the whole range of the step field in both address units, and changes no RTL, constraint or flow file. Its run `signoff-agu` (`runs/signoff-agu.rst`), one `make -j2 signoff RIGEL_THREADS=12` in a clean clone of af25b8c with `build/` empty, gave SIGNOFF PASS on both grades with `agu` in the RTL and gate-level runs, every figure and the layout picture equal to those of `release-1.6`.

Release 1.5 (commit 822d0fe, tag `v1.5`), whose RTL 1.6 keeps, was a new layout. An APB write whose setup phase falls in the first two `pclk` cycles after `presetn` rises acts as any other transfer, an upsizing stage after the ECO rounds closes the 150 MHz grade, the hold stage also mends shift-mode misses at the output ports, and `REVISION` reads 0x00010500.

A release counts as signed off only when one `make signoff` in a clean checkout with `build/` empty rebuilds it and ends in SIGNOFF PASS. Such runs exist for release 1.0 (`release-1.0`, tag `v1.0`, commit 6de8fcf), 1.1 (`release-1.1b`, tag `v1.1`, 16506da), 1.2 (`release-1.2c`, at 20a4a30, which adds only run records to tag `v1.2`, 55c8629), 1.3.1 (`release-1.3.1`, tag `v1.3.1`, dc9c765), 1.5 (`release-1.5`, tag `v1.5`, 822d0fe) and 1.6 (`release-1.6`, tag `v1.6`, 390b4fb), all at 137 MHz, and 1.5 and 1.6 also at 150 MHz. The release runs of 1.3 (`release-1.3`, tag `v1.3`, da0632f) and 1.4 (`release-1.4`, tag `v1.4`, 6592afb) passed on builds that they did not rebuild, so those two releases are not counted as signed off.

To rebuild a release, check out its tag and run `make signoff` with `build/` empty, at the thread count of its release run (`RIGEL_THREADS=12` for 1.5 and 1.6, 8 before), since the flow repeats exactly only at a fixed count. The build of 1.5 is recorded in `runs/rel15.rst` and its release run in `runs/release-1.5.rst`, the build of 1.6 in `runs/rel16.rst` and its release run in `runs/release-1.6.rst`. Scripts of earlier changes stay in the tree outside the build and CI: the 1.3.1 metal change (`flow/eco/rel131.tcl`, `flow/scripts/metal_eco.tcl`, `scripts/metal_change_timing.tcl`) runs at commit dc9c765, whose `make signoff` builds the 1.3 base from da0632f and applies it.

Placement, the tree and routing aim at 6.667 ns, and the ECO rounds close 7.30 ns, because at 6.667 ns they diverged. After the rounds, an upsizing stage resizes cells on the failing 150 MHz paths against that grade's sign-off constraints, keeping every wire. A spread stage then trims pads from clock leaves that end late at the fast corner. The hold stage first takes out the delay cells of the earlier repairs that leave 0.08 ns of hold slack to spare in every corner and mode without them, then mends the last fast-corner hold misses, each timed one corner a session as sign-off times it.

Open work:

- Nothing stands in `signoff/pending`. Two of the project's own targets are missed: the `clk` spread at the fast corner is 0.203 ns against 0.20 ns, and the trial placement read -0.360 ns at 6.667 ns against the -0.333 ns gate (table below).

Known weaknesses of the design, the flow and the equivalence proofs (with their assumptions), each with the run that shows it, are listed in *Known weaknesses* in `doc/`.

![Release 1.6, units coloured by module: the release run release-1.6 draws the same picture as its build rel16](runs/rel16.png)

The spare clusters of 1.5 and 1.6, which are the same, are in `runs/rel15-spares.png`.

## Targets and results

Each column is a release run: `release-1.0` (tag `v1.0`), `release-1.1b` (tag `v1.1`) and `release-1.2b` (tag `v1.2`, build `rel12f`), for 1.3 the release run `release-1.3` of build `rel13b` (tag `v1.3`), for 1.3.1 the release run `release-1.3.1` (tag `v1.3.1`), for 1.4 the release run `release-1.4` of build `rel14` (tag `v1.4`), for 1.5 the release run `release-1.5` (tag `v1.5`), which rebuilt `rel15` from a clean clone, and for 1.6 the release run `release-1.6` (tag `v1.6`), which rebuilt `rel16` from a clean clone. Figures for the 150 MHz grade are in parentheses. Setup is timed at the slow corner (1.08 V, 125 C) with 5% OCV and 0.22 ns of uncertainty, and power at the typical corner.

| target | specification | 1.0 | 1.1 | 1.2 | 1.3 | 1.3.1 | 1.4 | 1.5 | 1.6 |
|---|---|---|---|---|---|---|---|---|---|
| setup, slow corner | >= 0 at 7.30 ns (6.667 ns) | +0.139 ns | +0.107 ns | +0.192 ns (-0.441 ns, open) | +0.444 ns (-0.189 ns, open) | +0.444 ns (-0.189 ns, open) | +0.147 ns (-0.486 ns, open) | +0.691 ns (+0.058 ns) | +0.678 ns (+0.045 ns) |
| placed trial design | WNS within 5% of the period | -0.192 ns (`place-7`) | -0.078 ns | (-0.063 ns, `rel12d`) | (-0.413 ns, missed) | the 1.3 base | (-0.336 ns, missed) | (-0.360 ns, missed) | the 1.5 placement |
| hold, every mode and corner | >= 0 | +0.019 ns | +0.039 ns | +0.031 ns | +0.021 ns | +0.021 ns | +0.022 ns | +0.019 ns | +0.026 ns |
| `clk` spread, slow / fast | at most 0.40 / 0.20 ns from 1.1 | 2.249 / 0.894 ns | 0.393 / 0.183 ns | 0.361 / 0.199 ns | 0.353 / 0.178 ns | the 1.3 tree | 0.347 / 0.181 ns | 0.380 / 0.203 ns, fast missed by 3 ps | 0.382 / 0.203 ns on the 1.5 tree, fast missed by 3 ps |
| hold buffers | near 1.1's count | 1,728 | 633 | 559 | 420 | 420 | 701 | 1,023, missed | 571 |
| scan shift at 40 ns, eight chains | balanced within one flop | +1.130 ns, 497 to 498 flops | +1.232 ns | +1.772 ns (+1.139 ns), 529 to 530 flops | +1.503 ns (+0.870 ns) | +1.503 ns (+0.870 ns) | +1.538 ns (+0.905 ns), 529 to 530 flops | +1.113 ns (+0.480 ns), 530 flops each | +1.115 ns (+0.482 ns), 530 flops each |
| APB clock, 20 ns, asynchronous | crossings within one core period | met | met | met | met | met | met | met | met |
| port budgets | fill 2.9, done and irq 3.7, APB 9 ns | met | met | met | met | met | met | met | met |
| clock slew, typical corner | 150 ps | met | met | 131 ps | 99 ps | 99 ps | 102 ps | 76 ps | 77 ps |
| loads and slews | Liberty limits | met | met | met | met | met | met | met | met |
| outline | about 1.5:1, long side south, frozen | core 1,664 x 1,111 um (1.50:1) | the same | the same | the same | the same | the same | the same | the same |
| utilization | 55 to 57% | 56.8% | 55.2% | 56.6% | 56.2% (55.8% without spare cells) | 56.2% | 56.3% (55.9% without spare cells) | 56.9% (56.5% without spare cells) | 56.5% (56.1% without spare cells) |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | met | met | met | met | met | met | met | met |
| static IR drop per rail | 2% | 0.110% | 0.180% | 0.160% (0.175%) | 0.150% (0.164%) | 0.150% | 0.179% (0.196%) | 0.157% (0.172%) | 0.158% (0.173%) |
| DRC, LVS | no marker, no error | met | met | met | met | met | met | met | met |
| throughput, FIR loop | 4.0 MACs a cycle | 4.00 | 4.00 | 4.00 | 4.00 | 4.00 | 4.00 | 4.00 | 4.00 |
| `regfile` path group, slack | own path group of every read and bypass path | reported | reported | +1.916 ns (+1.283 ns) | +2.051 ns (+1.418 ns) | +2.051 ns | +0.147 ns (-0.486 ns, missed), store-data ports included | +0.691 ns (+0.058 ns), the worst group | +0.678 ns (+0.045 ns), the worst group |
| global-route overflow over the register file | none | 0 | 0 | 0 | 0 | the 1.3 base | 0 | 0 | the 1.5 route |
| logic cells | about 32,000 | 30,025 | 30,025 | 29,633 | 29,601 | 29,664 | 29,526 | 29,642 | 29,642 |
| base layers against 1.3 | metal-only change in 1.3.1 | | | | | unchanged (`frozen` passes, 27 nets rerouted) | new layout | new layout | new layout (1.5 with 455 delay cells out) |
| power on the workload | no limit | 26.6 mW | 25.2 mW | 27.8 mW (30.4 mW) | 27.0 mW (29.5 mW) | 27.0 mW (29.5 mW) | 27.7 mW (30.3 mW) | 27.6 mW (30.1 mW) | 27.5 mW (30.1 mW) |
| spare cells | clusters within about 150 um of every cell | none | none | none | 43 clusters, 559 cells, 7,412 um2, farthest cell 162.7 um | 9 used, 378 of 387 gates and flops left | 41 clusters, 533 cells, 7,067 um2, farthest cell 171.1 um | 43 clusters, 559 cells, 7,412 um2, farthest cell 156.5 um | those of 1.5 |

The clock-tree history of 1.1, the timing closure of 1.0 and the RTL freeze are in `runs/history.rst`.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), SymbiYosys with Yices, Verilator, Icarus Verilog 13, KLayout and the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`). Python 3 runs the model, the test generator and the flow scripts. `pytest` and `docutils` come from PyPI.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the flow's Python tests, the test-case check, `signoff run --only lock,design,bench,coverage,mutants`, the equivalence checks, the flow through placement, `signoff run --early` on the placed database for both grades and the floorplan check |
| `make flow-test` | tests of the flow's own Python (the hold-cell selector) on small hand-written inputs |
| `make equiv-check` | formal checks of the units changed since release 1.1 against 1.1 (MAC lane, aligner, decode with register file) and of the head-template fact of the line queue, each followed by a wrong module that must fail |
| `make place`, `make route`, `make eco`, `make size`, `make slew`, `make spread`, `make hold`, `make gds` | the flow to a stage, each stage redone when the content of its inputs changes |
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
| `flow/` | ORFS synthesis settings and our OpenROAD stages: floorplan, grid, scan, placement, spare cells, clock tree, routing, ECO, upsizing, clock slew, clock spread, hold, final, views; `flow/eco/` holds the 1.3.1 metal change, which runs at dc9c765 |
| `scripts/` | scan shift and four-state simulations, equivalence checks, extraction, view and clock checks, run excerpts |
| `views/` | the committed abstract and timing models of the routed block, written by `make views` |
| `signoff/` | sign-off configuration of each grade (`rigel.toml`, `rigel_150.toml`, sharing `rigel_block.toml`) and the specification's limits; open items go in `signoff/pending` when there are any |
| `doc/` | specification (`plan.rst`), interface, integration notes, known weaknesses, review table |
| `runs/` | run table, run records, layout and congestion pictures |
