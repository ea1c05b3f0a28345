# Rigel-DSP

Rigel-DSP is the issue front end and MAC cluster of a VLIW audio DSP, hardened as one flat block (`rigel`) on IHP SG13G2 at 137 MHz (7.30 ns). It fetches 128-bit lines from a program buffer of two 256x64 SRAMs, aligns bundles of one to five 24-bit syllables and issues them to two load/store slots and two MAC slots (`MAC_SLOTS = 2`). A flop register file of 16 x 32 bits with eight read and five write ports and full bypass feeds the slots. Each MAC slot has two 16x16 lanes with two 40-bit accumulators each. Samples and coefficients sit in four 256x32 SRAMs, and a 64-bit fill port and an APB slave connect the block to the chip.

**Status: not signed off.** The last full sign-off run, `signoff-2` on the routed block `route-3` (scripts of commit 3e06db9, RTL of 6b59ba0), passed 26 checks and failed slack, electrical and goals. Function (bench, coverage, mutants, gate-level simulation), equivalence, crossings, structure, DRC, LVS, antennas, routing, power and IR pass. Open are setup at the slow corner (-1.737 ns), one hold path at the fast corner (-0.012 ns), the program-buffer output loads, the APB clock root fanout, port buffers, the throughput goal (4.00 against the specification's 6.0, which counts three MAC slots) and utilization (60.0% against 56%). Every open item stands in `signoff/pending`, and `runs/signoff-2.rst` has the figures.

**RTL freeze** is declared at commit 6b59ba0 (`MAC_SLOTS = 2`). The outline set from the routed area at 56% is a core of 1,664 x 1,110 um (`flow/settings.tcl`). It has passed the flow through placement and the floorplan check, but no routed run exists on it yet. From here an RTL change needs a reason from a report, a review or a failing test.

![Routed block, units coloured by module](runs/route-3.png)

## Targets and results

Figures from the full sign-off run `signoff-2` on the routed block of `route-3` (1,610 x 1,070 um trial core), unless marked otherwise.

| target | specification | measured | status |
|---|---|---|---|
| core clock, slow corner 1.08 V 125 C, 5% OCV, 0.22 ns uncertainty | 7.30 ns, setup slack >= 0 | -1.737 ns (282 endpoints); typical +1.672, fast +3.074 | open |
| hold, slow and fast corners | >= 0 | slow +0.087 ns, fast -0.012 ns (one path) | open |
| APB clock | 20 ns, asynchronous, crossings bounded to 7.3 ns | setup and hold met, crossings check passes | met |
| scan shift | 40 ns, eight chains balanced within one flop | shift setup +1.591 ns; eight chains of 496 to 497 flops shift (`make scan-check`) | hold open (same path as func) |
| port budgets | fill 2.9 ns, done and irq 3.7 ns, APB 9 ns | sdc and constrained checks pass | met |
| outline | about 1.5:1, long side south | 1,610 x 1,070 um core (1.50:1); 1,664 x 1,110 um from RTL freeze | met |
| utilization, cells and macros over the core | 56% | 60.0% on the trial core | open |
| signal layers, grid layers | Metal1 to Metal5, grid on Metal5 and TopMetal1 | routing check passes, no wire on TopMetal2 | met |
| static IR drop per rail | 2% | 0.127% (1.5 mV), fed at an assumed 200 um TopMetal2 grid | met |
| DRC, LVS | no marker, no error | 0 markers, LVS clean | met |
| throughput, conflict-free FIR loop | 6.0 MACs a cycle (specification's limit) | 4.00 with fill traffic, the peak of two slots | open |
| register-file read and bypass paths | own path group | group `regfile` reported at every stage | met |
| global-route overflow over the register file | none | 0 of 4,218 gcells (route-3) | met |
| logic cells | about 32,000 | 29,948 (sign-off size check) | met |
| power on the workload, typical corner | | 26.3 mW | |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), Verilator, Icarus Verilog 13, KLayout and the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`). Python 3 runs the model, the test generator and the flow scripts. `pytest` and `docutils` come from PyPI.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the test-case check, `signoff run --only lock,design,bench,mutants`, the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make place`, `make route`, `make gds` | the flow to a stage, each stage redone when the content of its inputs changes |
| `make views` | hand-off views in `build/views/`: GDS, LEF, netlist, SDC, Liberty and SPEF for the slow and fast corners |
| `make signoff` | the whole flow, the views, the full sign-off run, the scan shift check and the four-state reset check |
| `make cases` | regenerates `tests/cases/*.hex` from the test programs with the model |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates, the clock mux and synchronizers behind wrappers |
| `model/` | bit-exact Python model and assembler |
| `tb/`, `tests/` | top-level testbench, test programs (`tests/cases/*.s`) and their generated inputs |
| `constraints/` | SDC for the `func` and `shift` modes, and the flow's own |
| `flow/` | ORFS synthesis settings and our OpenROAD stages: floorplan, grid, scan, placement, clock tree, routing, final, views |
| `scripts/` | scan shift and four-state simulations on netlists |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | specification (`plan.rst`), interface, review table |
| `runs/` | run table, run records, layout and congestion pictures |
