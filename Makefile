# Rigel-DSP block: tests, flow and hand-off views

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG = signoff/rigel.toml

include flow/flow.mk

.PHONY: all model-test flow-test cases cases-check bench ci early floorplan-check scan-check four-state equiv-check signoff clean

all: gds views

# Reference model
model-test:
	$(PYTHON) -m pytest -q model

# The flow's own Python on small hand-written inputs
flow-test:
	$(PYTHON) -m pytest -q flow

# Testbench inputs, generated from tests/cases/*.s
cases:
	$(PYTHON) tests/make_cases.py

cases-check:
	$(PYTHON) tests/make_cases.py --check

# RTL testbench, coverage and mutants through the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_bench

# Placed design against the constraints of both speed grades and the floorplan targets
early: spare
	signoff run signoff/rigel.toml --early $(RIGEL_BUILD)/3_spare.odb
	signoff run signoff/rigel_150.toml --early $(RIGEL_BUILD)/3_spare.odb

floorplan-check: spare
	$(PYTHON) flow/check_floorplan.py $(RIGEL_BUILD)/3_spare.odb

# Own checks on the final netlist
FINAL_NETLIST ?= $(RIGEL_BUILD)/6_final.v

scan-check: $(FINAL_NETLIST)
	$(PYTHON) scripts/scan_shift_sim.py $(FINAL_NETLIST)

four-state: $(FINAL_NETLIST)
	$(PYTHON) scripts/four_state_sim.py $(FINAL_NETLIST)

# MAC lane against release 1.1, then the swapped-select mutant, which must fail
equiv-check:
	$(PYTHON) scripts/equiv_check.py
	$(PYTHON) scripts/equiv_check.py --mutate

# What CI runs on every landing
ci: model-test flow-test cases-check bench equiv-check early floorplan-check

# Full rebuild and sign-off of both speed grades on the one build
GRADES = rigel rigel_150
.PHONY: $(addprefix signoff-,$(GRADES))
$(addprefix signoff-,$(GRADES)): signoff-%: gds views synth
	signoff run signoff/$*.toml

signoff: $(addprefix signoff-,$(GRADES))
	$(MAKE) scan-check four-state views-check clock-report

clean:
	rm -rf build/*

