# Rigel-DSP physical flow: ORFS synthesis, then our own OpenROAD stages.
# Included by the top-level Makefile and run from the repository root.

RIGEL_BUILD ?= build/rigel
RIGEL_THREADS ?= 8
MAC_SLOTS ?= 2
RIGEL_RTL ?= rtl/rigel_pkg.sv $(filter-out rtl/rigel_pkg.sv,$(sort $(wildcard rtl/*.sv)))

RIGEL_LOGS = $(RIGEL_BUILD)/logs
RIGEL_REPORTS = $(RIGEL_BUILD)/reports
RIGEL_STAMPS = $(RIGEL_BUILD)/stamps
RIGEL_ORFS = $(RIGEL_BUILD)/orfs
RIGEL_ORFS_RESULTS = $(RIGEL_ORFS)/results/ihp-sg13g2/rigel/base
FLOW_SDC = constraints/rigel_flow.sdc
ECO_SDC = constraints/rigel_eco.sdc
SIZE_SDC = constraints/rigel_150_func.sdc
SHIFT_SDC = constraints/rigel_shift.sdc
STAMP = python3 flow/stamp.py
STAGE_SCRIPTS = flow/scripts/load.tcl flow/scripts/rc.tcl $(FLOW_SDC) /opt/signoff/sdc.tcl

# One stage: input database, output database, script, log, and settings
# for the environment
define run_stage
	@mkdir -p $(RIGEL_LOGS) $(RIGEL_REPORTS)
	$(5) STAGE_INPUT=$(1) STAGE_OUTPUT=$(2).tmp STAGE_REPORTS=$(RIGEL_REPORTS) RIGEL_SDC=$(or $(6),$(FLOW_SDC)) \
	  openroad -threads $(RIGEL_THREADS) -no_init -no_splash -exit $(3) > $(RIGEL_LOGS)/$(4).log 2>&1 \
	  || (tail -20 $(RIGEL_LOGS)/$(4).log; exit 1)
	mv $(2).tmp $(2)
endef

.PHONY: synth floorplan place spare cts route eco size slew spread hold final gds def FORCE
synth: $(RIGEL_BUILD)/1_synth.v
floorplan: $(RIGEL_BUILD)/2_floorplan.odb
place: $(RIGEL_BUILD)/3_place.odb
spare: $(RIGEL_BUILD)/3_spare.odb
cts: $(RIGEL_BUILD)/4_cts.odb
route: $(RIGEL_BUILD)/5_route.odb
eco: $(RIGEL_BUILD)/5_eco.odb
size: $(RIGEL_BUILD)/5_size.odb
slew: $(RIGEL_BUILD)/5_slew.odb
spread: $(RIGEL_BUILD)/5_spread.odb
hold: $(RIGEL_BUILD)/5_hold.odb
final: $(RIGEL_BUILD)/6_final.odb
gds: $(RIGEL_BUILD)/6_final.gds
def: $(RIGEL_BUILD)/6_final.def
FORCE:

# Stamps, each chained to the one before
$(RIGEL_STAMPS)/1_synth: FORCE
	@$(STAMP) $@ $(RIGEL_RTL) flow/config.mk $(FLOW_SDC) --value MAC_SLOTS=$(MAC_SLOTS)
$(RIGEL_STAMPS)/2_floorplan: $(RIGEL_STAMPS)/1_synth FORCE
	@$(STAMP) $@ $< $(STAGE_SCRIPTS) flow/scripts/floorplan.tcl flow/scripts/grid.tcl \
	  $(foreach s,Floorplan Pins Scan,--section "flow/settings.tcl:$(s)")
$(RIGEL_STAMPS)/3_place: $(RIGEL_STAMPS)/2_floorplan FORCE
	@$(STAMP) $@ $< $(STAGE_SCRIPTS) flow/scripts/place.tcl flow/scripts/regfile_group.tcl \
	  flow/scripts/capture_placement.tcl flow/scripts/scan_stitch.tcl flow/scripts/place_report.tcl \
	  flow/scripts/route_layers.tcl flow/scripts/repair.tcl \
	  --section "flow/settings.tcl:Routing layers" --section flow/settings.tcl:Placement
$(RIGEL_STAMPS)/3_spare: $(RIGEL_STAMPS)/3_place FORCE
	@$(STAMP) $@ $< $(STAGE_SCRIPTS) flow/scripts/spare.tcl --section "flow/settings.tcl:Spare cells"
$(RIGEL_STAMPS)/4_cts: $(RIGEL_STAMPS)/3_spare FORCE
	@$(STAMP) $@ $< $(STAGE_SCRIPTS) flow/scripts/cts.tcl flow/scripts/clock_balance.tcl flow/scripts/regfile_group.tcl flow/scripts/repair.tcl \
	  --section "flow/settings.tcl:Clock tree"
$(RIGEL_STAMPS)/5_route: $(RIGEL_STAMPS)/4_cts FORCE
	@$(STAMP) $@ $< $(STAGE_SCRIPTS) flow/scripts/route.tcl flow/scripts/route_layers.tcl flow/scripts/repair.tcl flow/scripts/regfile_group.tcl \
	  flow/scripts/route_report.tcl flow/congestion_map.py --section flow/settings.tcl:Routing
$(RIGEL_STAMPS)/5_eco: $(RIGEL_STAMPS)/5_route FORCE
	@$(STAMP) $@ $< $(STAGE_SCRIPTS) $(ECO_SDC) flow/scripts/eco_prepare.tcl flow/scripts/eco.tcl flow/scripts/eco_nets.tcl \
	  scripts/extraction.tcl flow/scripts/route_layers.tcl flow/scripts/repair.tcl flow/scripts/regfile_group.tcl \
	  flow/scripts/clock_balance.tcl --section flow/settings.tcl:Routing --section flow/settings.tcl:ECO \
	  --section "flow/settings.tcl:Clock tree"
$(RIGEL_STAMPS)/5_size: $(RIGEL_STAMPS)/5_eco FORCE
	@$(STAMP) $@ $< $(STAGE_SCRIPTS) $(SIZE_SDC) flow/scripts/eco_prepare.tcl flow/scripts/size.tcl flow/scripts/eco_nets.tcl \
	  flow/scripts/eco_place_route.tcl scripts/extraction.tcl flow/scripts/route_layers.tcl flow/scripts/repair.tcl \
	  flow/scripts/regfile_group.tcl --section flow/settings.tcl:Upsizing --section flow/settings.tcl:Routing
$(RIGEL_STAMPS)/5_slew: $(RIGEL_STAMPS)/5_size FORCE
	@$(STAMP) $@ $< $(STAGE_SCRIPTS) $(ECO_SDC) flow/scripts/clock_slew_find.tcl flow/scripts/clock_slew_fix.tcl \
	  flow/scripts/eco_place_route.tcl scripts/extraction.tcl flow/scripts/route_layers.tcl flow/scripts/regfile_group.tcl \
	  flow/scripts/eco_nets.tcl --section "flow/settings.tcl:Clock slew" --section flow/settings.tcl:Routing
$(RIGEL_STAMPS)/5_spread: $(RIGEL_STAMPS)/5_slew FORCE
	@$(STAMP) $@ $< $(STAGE_SCRIPTS) $(ECO_SDC) $(VIEW_SDC) flow/scripts/clock_fast_trim.tcl flow/scripts/clock_balance.tcl \
	  scripts/clock_report.py scripts/clock_report.tcl flow/scripts/eco_place_route.tcl scripts/extraction.tcl \
	  flow/scripts/route_layers.tcl flow/scripts/regfile_group.tcl flow/scripts/eco_nets.tcl \
	  --section "flow/settings.tcl:Clock spread at the fast corner" --section "flow/settings.tcl:Clock tree" \
	  --section flow/settings.tcl:Routing
$(RIGEL_STAMPS)/5_hold: $(RIGEL_STAMPS)/5_spread FORCE
	@$(STAMP) $@ $< $(STAGE_SCRIPTS) $(ECO_SDC) $(SHIFT_SDC) $(HOLD_TRIM_SDC) flow/scripts/hold_trim_find.tcl flow/hold_trim.py \
	  flow/scripts/hold_trim.tcl flow/scripts/hold_find.tcl flow/scripts/hold_fix.tcl flow/scripts/eco_place_route.tcl scripts/extraction.tcl flow/scripts/route_layers.tcl flow/scripts/regfile_group.tcl \
	  flow/scripts/eco_nets.tcl --section flow/settings.tcl:Hold --section flow/settings.tcl:Routing
$(RIGEL_STAMPS)/6_final: $(RIGEL_STAMPS)/5_hold FORCE
	@$(STAMP) $@ $< $(STAGE_SCRIPTS) flow/scripts/final.tcl scripts/extraction.tcl
$(RIGEL_STAMPS)/6_gds: $(RIGEL_STAMPS)/6_final FORCE
	@$(STAMP) $@ $<

# Synthesis through ORFS. The stamp decides, so ORFS starts clean each time.
# Yosys abc hangs where TMPDIR is long.
$(RIGEL_BUILD)/1_synth.v: $(RIGEL_STAMPS)/1_synth
	@mkdir -p $(RIGEL_LOGS) $(RIGEL_REPORTS)
	TMPDIR=/tmp $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
	  WORK_HOME=$(abspath $(RIGEL_ORFS)) NUM_CORES=$(RIGEL_THREADS) MAC_SLOTS=$(MAC_SLOTS) \
	  RTL_FILES="$(abspath $(RIGEL_RTL))" clean_synth synth > $(RIGEL_LOGS)/1_synth.log 2>&1 \
	  || (tail -20 $(RIGEL_LOGS)/1_synth.log; exit 1)
	cp $(RIGEL_ORFS)/reports/ihp-sg13g2/rigel/base/synth_stat.txt $(RIGEL_REPORTS)/1_synth_stat.txt
	cp $(RIGEL_ORFS_RESULTS)/1_synth.odb $(RIGEL_BUILD)/1_synth.odb
	cp $(RIGEL_ORFS_RESULTS)/1_2_yosys.v $@

$(RIGEL_BUILD)/2_floorplan.odb: $(RIGEL_STAMPS)/2_floorplan | $(RIGEL_BUILD)/1_synth.v
	$(call run_stage,$(RIGEL_BUILD)/1_synth.odb,$@,flow/scripts/floorplan.tcl,2_floorplan)

$(RIGEL_BUILD)/3_place.odb: $(RIGEL_STAMPS)/3_place | $(RIGEL_BUILD)/2_floorplan.odb
	$(call run_stage,$(RIGEL_BUILD)/2_floorplan.odb,$@,flow/scripts/place.tcl,3_place)
	STAGE_INPUT=$@ STAGE_REPORTS=$(RIGEL_REPORTS) RIGEL_SDC=$(FLOW_SDC) \
	  openroad -threads $(RIGEL_THREADS) -no_init -no_splash -exit flow/scripts/place_report.tcl \
	  > $(RIGEL_LOGS)/3_place_report.log 2>&1

# Spare cell clusters, fixed before the tree so that it and every later stage
# work around them
$(RIGEL_BUILD)/3_spare.odb: $(RIGEL_STAMPS)/3_spare | $(RIGEL_BUILD)/3_place.odb
	$(call run_stage,$(RIGEL_BUILD)/3_place.odb,$@,flow/scripts/spare.tcl,3_spare)

$(RIGEL_BUILD)/4_cts.odb: $(RIGEL_STAMPS)/4_cts | $(RIGEL_BUILD)/3_spare.odb
	$(call run_stage,$(RIGEL_BUILD)/3_spare.odb,$@,flow/scripts/cts.tcl,4_cts)

$(RIGEL_BUILD)/5_route.odb: $(RIGEL_STAMPS)/5_route | $(RIGEL_BUILD)/4_cts.odb
	$(call run_stage,$(RIGEL_BUILD)/4_cts.odb,$@,flow/scripts/route.tcl,5_route)
	python3 flow/congestion_map.py $(RIGEL_REPORTS)/5_route_gcells.txt $(RIGEL_REPORTS)/5_route_congestion.png

# ECO in five rounds of two sessions each, because extraction rewrites the
# wiring that the detailed router reads. The first round takes out rebuffer
# runs. The nets that the runs left behind have no extracted parasitics until
# they are routed, and repaired cells are timed on estimates, so each later
# round extracts the routed result of the one before and repairs again. In
# int2 two rounds ended at -0.18 ns where the second round's estimate read
# +0.07 ns. In int6 three rounds each began near -0.8 ns on the extraction,
# while the total fell from -25.9 to -8.7 ns, so two more rounds follow. A
# round whose input meets every target on its extraction leaves it as it is.
$(RIGEL_BUILD)/5_eco.odb: $(RIGEL_STAMPS)/5_eco | $(RIGEL_BUILD)/5_route.odb
	$(call run_stage,$(RIGEL_BUILD)/5_route.odb,$(RIGEL_BUILD)/5_eco1_prepared.odb,flow/scripts/eco_prepare.tcl,5_eco1_prepare,ECO_ROUND=1,$(ECO_SDC))
	$(call run_stage,$(RIGEL_BUILD)/5_eco1_prepared.odb,$(RIGEL_BUILD)/5_eco1.odb,flow/scripts/eco.tcl,5_eco1,ECO_ROUND=1,$(ECO_SDC))
	$(call run_stage,$(RIGEL_BUILD)/5_eco1.odb,$(RIGEL_BUILD)/5_eco2_prepared.odb,flow/scripts/eco_prepare.tcl,5_eco2_prepare,ECO_ROUND=2,$(ECO_SDC))
	$(call run_stage,$(RIGEL_BUILD)/5_eco2_prepared.odb,$(RIGEL_BUILD)/5_eco2.odb,flow/scripts/eco.tcl,5_eco2,ECO_ROUND=2,$(ECO_SDC))
	$(call run_stage,$(RIGEL_BUILD)/5_eco2.odb,$(RIGEL_BUILD)/5_eco3_prepared.odb,flow/scripts/eco_prepare.tcl,5_eco3_prepare,ECO_ROUND=3,$(ECO_SDC))
	$(call run_stage,$(RIGEL_BUILD)/5_eco3_prepared.odb,$(RIGEL_BUILD)/5_eco3.odb,flow/scripts/eco.tcl,5_eco3,ECO_ROUND=3,$(ECO_SDC))
	$(call run_stage,$(RIGEL_BUILD)/5_eco3.odb,$(RIGEL_BUILD)/5_eco4_prepared.odb,flow/scripts/eco_prepare.tcl,5_eco4_prepare,ECO_ROUND=4,$(ECO_SDC))
	$(call run_stage,$(RIGEL_BUILD)/5_eco4_prepared.odb,$(RIGEL_BUILD)/5_eco4.odb,flow/scripts/eco.tcl,5_eco4,ECO_ROUND=4,$(ECO_SDC))
	$(call run_stage,$(RIGEL_BUILD)/5_eco4.odb,$(RIGEL_BUILD)/5_eco5_prepared.odb,flow/scripts/eco_prepare.tcl,5_eco5_prepare,ECO_ROUND=5,$(ECO_SDC))
	$(call run_stage,$(RIGEL_BUILD)/5_eco5_prepared.odb,$@,flow/scripts/eco.tcl,5_eco5,ECO_ROUND=5,$(ECO_SDC))

# Register clock pins near sign-off's slew limit at the typical corner, which
# the flow's corners do not time, get a clock buffer of their own: one session
# extracts and lists them, the next places and routes the buffers.
# Cells on the 150 MHz grade's failing paths are upsized on the routed
# block's extraction, in two rounds of a session that extracts and one that
# sizes and routes.
$(RIGEL_BUILD)/5_size.odb: $(RIGEL_STAMPS)/5_size | $(RIGEL_BUILD)/5_eco.odb
	$(call run_stage,$(RIGEL_BUILD)/5_eco.odb,$(RIGEL_BUILD)/5_size1_prepared.odb,flow/scripts/eco_prepare.tcl,5_size1_prepare,ECO_ROUND=0,$(SIZE_SDC))
	$(call run_stage,$(RIGEL_BUILD)/5_size1_prepared.odb,$(RIGEL_BUILD)/5_size1.odb,flow/scripts/size.tcl,5_size1,SIZE_ROUND=1,$(SIZE_SDC))
	$(call run_stage,$(RIGEL_BUILD)/5_size1.odb,$(RIGEL_BUILD)/5_size2_prepared.odb,flow/scripts/eco_prepare.tcl,5_size2_prepare,ECO_ROUND=0,$(SIZE_SDC))
	$(call run_stage,$(RIGEL_BUILD)/5_size2_prepared.odb,$@,flow/scripts/size.tcl,5_size2,SIZE_ROUND=2,$(SIZE_SDC))

$(RIGEL_BUILD)/5_slew.odb: $(RIGEL_STAMPS)/5_slew | $(RIGEL_BUILD)/5_size.odb
	$(call run_stage,$(RIGEL_BUILD)/5_size.odb,$(RIGEL_REPORTS)/5_slew_pins.txt,flow/scripts/clock_slew_find.tcl,5_slew_find,,$(ECO_SDC))
	$(call run_stage,$(RIGEL_BUILD)/5_size.odb,$@,flow/scripts/clock_slew_fix.tcl,5_slew,CLOCK_SLEW_PINS=$(RIGEL_REPORTS)/5_slew_pins.txt,$(ECO_SDC))

# Leaves of clk that end late at the fast corner lose a pad. The arrivals
# come from the clock report's sessions, one corner each, before and after.
$(RIGEL_BUILD)/5_spread.odb: $(RIGEL_STAMPS)/5_spread | $(RIGEL_BUILD)/5_slew.odb
	$(PYTHON) scripts/clock_report.py $(RIGEL_BUILD)/5_slew.odb --output $(RIGEL_REPORTS)/5_spread_before.txt \
	  --threads $(RIGEL_THREADS) --work $(RIGEL_BUILD)/spread_before > $(RIGEL_LOGS)/5_spread_before.log 2>&1 \
	  || (tail -20 $(RIGEL_LOGS)/5_spread_before.log; exit 1)
	$(call run_stage,$(RIGEL_BUILD)/5_slew.odb,$(RIGEL_BUILD)/5_spread_fixed.odb,flow/scripts/clock_fast_trim.tcl,5_spread,CLOCK_WORK=$(RIGEL_BUILD)/spread_before,$(ECO_SDC))
	$(PYTHON) scripts/clock_report.py $(RIGEL_BUILD)/5_spread_fixed.odb --output $(RIGEL_REPORTS)/5_spread_after.txt \
	  --threads $(RIGEL_THREADS) --work $(RIGEL_BUILD)/spread_after > $(RIGEL_LOGS)/5_spread_after.log 2>&1 \
	  || (tail -20 $(RIGEL_LOGS)/5_spread_after.log; exit 1)
	cp $(RIGEL_BUILD)/5_spread_fixed.odb $@

# Delay cells that the earlier repairs put in and the routed block no longer
# needs come out first: sessions of one corner and mode each, as sign-off
# times hold, list every delay cell with the slack it leaves, one more lists
# the setup slack of their drivers at the 150 MHz grade's slow corner, and
# hold_trim.tcl takes out the cells that flow/hold_trim.py chooses.
# Hold misses left at the fast corner, timed in a session of their own for
# each mode as sign-off times them, then get a delay cell each, in two
# rounds, because routing the first round's cells moved neighbouring port
# paths by up to 28 ps in rel15. Check sessions time the result on its own
# extraction and fail on any miss, and only then does the database become
# the stage's output.
HOLD_TRIM_SDC = constraints/rigel_func.sdc constraints/rigel_150_func.sdc
HOLD_TRIM_LISTS = $(foreach l,fast_func fast_shift fast_150_func typical_func typical_shift slow_func slow_shift,$(RIGEL_REPORTS)/5_hold_trim_$(l).txt)
define hold_trim_find
	$(call run_stage,$(RIGEL_BUILD)/5_spread.odb,$(RIGEL_REPORTS)/5_hold_trim_$(1)_$(2).txt,flow/scripts/hold_trim_find.tcl,5_hold_trim_$(1)_$(2),HOLD_CORNER=$(1) HOLD_SPEF=$(RIGEL_BUILD)/5_hold_trim_$(1).spef $(3),constraints/rigel_$(2).sdc)
endef
$(RIGEL_BUILD)/5_hold.odb: $(RIGEL_STAMPS)/5_hold | $(RIGEL_BUILD)/5_spread.odb
	$(call hold_trim_find,fast,func,HOLD_EXTRACT=1)
	$(call hold_trim_find,fast,shift)
	$(call hold_trim_find,fast,150_func)
	$(call hold_trim_find,typical,func,HOLD_EXTRACT=1)
	$(call hold_trim_find,typical,shift)
	$(call hold_trim_find,slow,func,HOLD_EXTRACT=1)
	$(call hold_trim_find,slow,shift)
	$(call hold_trim_find,slow,150_func,HOLD_SETUP=1)
	$(call run_stage,$(RIGEL_BUILD)/5_spread.odb,$(RIGEL_BUILD)/5_hold_trimmed.odb,flow/scripts/hold_trim.tcl,5_hold_trim,HOLD_LISTS="$(HOLD_TRIM_LISTS)" HOLD_SETUP_LIST=$(RIGEL_REPORTS)/5_hold_trim_slow_150_func.txt,$(ECO_SDC))
	$(call run_stage,$(RIGEL_BUILD)/5_hold_trimmed.odb,$(RIGEL_REPORTS)/5_hold_pins.txt,flow/scripts/hold_find.tcl,5_hold_find,,$(ECO_SDC))
	$(call run_stage,$(RIGEL_BUILD)/5_hold_trimmed.odb,$(RIGEL_REPORTS)/5_hold_pins_shift.txt,flow/scripts/hold_find.tcl,5_hold_find_shift,,$(SHIFT_SDC))
	$(call run_stage,$(RIGEL_BUILD)/5_hold_trimmed.odb,$(RIGEL_BUILD)/5_hold_fixed1.odb,flow/scripts/hold_fix.tcl,5_hold,HOLD_PINS="$(RIGEL_REPORTS)/5_hold_pins.txt $(RIGEL_REPORTS)/5_hold_pins_shift.txt",$(ECO_SDC))
	$(call run_stage,$(RIGEL_BUILD)/5_hold_fixed1.odb,$(RIGEL_REPORTS)/5_hold_pins2.txt,flow/scripts/hold_find.tcl,5_hold_find2,,$(ECO_SDC))
	$(call run_stage,$(RIGEL_BUILD)/5_hold_fixed1.odb,$(RIGEL_REPORTS)/5_hold_pins2_shift.txt,flow/scripts/hold_find.tcl,5_hold_find2_shift,,$(SHIFT_SDC))
	$(call run_stage,$(RIGEL_BUILD)/5_hold_fixed1.odb,$(RIGEL_BUILD)/5_hold_fixed.odb,flow/scripts/hold_fix.tcl,5_hold2,HOLD_PINS="$(RIGEL_REPORTS)/5_hold_pins2.txt $(RIGEL_REPORTS)/5_hold_pins2_shift.txt",$(ECO_SDC))
	$(call run_stage,$(RIGEL_BUILD)/5_hold_fixed.odb,$(RIGEL_REPORTS)/5_hold_left.txt,flow/scripts/hold_find.tcl,5_hold_check,HOLD_CHECK=1,$(ECO_SDC))
	$(call run_stage,$(RIGEL_BUILD)/5_hold_fixed.odb,$(RIGEL_REPORTS)/5_hold_left_shift.txt,flow/scripts/hold_find.tcl,5_hold_check_shift,HOLD_CHECK=1,$(SHIFT_SDC))
	cp $(RIGEL_BUILD)/5_hold_fixed.odb $@

$(RIGEL_BUILD)/6_final.odb: $(RIGEL_STAMPS)/6_final | $(RIGEL_BUILD)/5_hold.odb
	$(call run_stage,$(RIGEL_BUILD)/5_hold.odb,$@,flow/scripts/final.tcl,6_final)

$(RIGEL_BUILD)/6_final.def $(RIGEL_BUILD)/6_final.v: $(RIGEL_BUILD)/6_final.odb

# GDS with the platform's KLayout setup. The LEF paths in the layer file count
# from the DEF's folder, so the file is generated beside the DEF.
# The SRAM LEFs also define the bit-cell kit's edge and corner cells, which
# have no GDS of their own and are never placed.
$(RIGEL_BUILD)/6_final.gds: $(RIGEL_STAMPS)/6_gds | $(RIGEL_BUILD)/6_final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt --output $(RIGEL_BUILD)/klayout.lyt \
	  --lef-files $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	    $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	    $(foreach m,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(m).lef) \
	  --reference-dir $(abspath $(RIGEL_BUILD)) \
	  --map-files $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
	GDS_ALLOW_EMPTY='RM_IHPSG13_1P_BITKIT_.*' klayout -zz -rd design_name=rigel -rd in_def=$(RIGEL_BUILD)/6_final.def \
	  -rd in_files="$(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds $(foreach m,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(m).gds)" \
	  -rd seal_file="" -rd out_file=$(RIGEL_BUILD)/6_final.tmp.gds -rd tech_file=$(RIGEL_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(RIGEL_LOGS)/6_gds.log 2>&1 \
	  || (tail -20 $(RIGEL_LOGS)/6_gds.log; exit 1)
	mv $(RIGEL_BUILD)/6_final.tmp.gds $@

# Hand-off views of the final database. The timing models and parasitics
# come from one OpenROAD session for each corner, the SDC from one for each
# mode.
VIEWS ?= build/views
VIEW_SDC = constraints/rigel_func.sdc
VIEW_SCRIPTS = flow/scripts/views.tcl flow/scripts/abstract.tcl scripts/extraction.tcl
.PHONY: views views-check views-commit
views: $(VIEWS)/rigel.gds $(VIEWS)/rigel.lef $(VIEWS)/rigel.v $(VIEWS)/rigel_func.sdc $(VIEWS)/rigel_shift.sdc \
  $(VIEWS)/rigel_150_func.sdc $(VIEWS)/rigel_150_shift.sdc \
  $(VIEWS)/rigel_slow.lib $(VIEWS)/rigel_fast.lib $(VIEWS)/rigel_slow.spef $(VIEWS)/rigel_fast.spef

$(VIEWS)/rigel.gds: $(RIGEL_BUILD)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/rigel.v: $(RIGEL_BUILD)/6_final.odb
	@mkdir -p $(VIEWS)
	cp $(RIGEL_BUILD)/6_final.v $@

define write_views
	@mkdir -p $(VIEWS) $(RIGEL_LOGS)
	STAGE_INPUT=$(RIGEL_BUILD)/6_final.odb VIEW_CORNER=$(1) VIEWS=$(VIEWS) VIEW_SDC=$(VIEW_SDC) \
	  openroad -threads $(RIGEL_THREADS) -no_init -no_splash -exit flow/scripts/views.tcl \
	  > $(RIGEL_LOGS)/7_views_$(1).log 2>&1 || (tail -20 $(RIGEL_LOGS)/7_views_$(1).log; exit 1)
endef

$(VIEWS)/rigel_slow.lib $(VIEWS)/rigel_slow.spef $(VIEWS)/rigel.lef &: $(RIGEL_BUILD)/6_final.odb $(VIEW_SCRIPTS) $(VIEW_SDC)
	$(call write_views,slow)

$(VIEWS)/rigel_fast.lib $(VIEWS)/rigel_fast.spef &: $(RIGEL_BUILD)/6_final.odb $(VIEW_SCRIPTS) $(VIEW_SDC)
	$(call write_views,fast)

# SDC of each mode and speed grade as the chip reads it, without sign-off's helper
$(VIEWS)/rigel_%.sdc: constraints/rigel_%.sdc $(VIEWS)/rigel_slow.spef scripts/view_sdc.tcl
	STAGE_INPUT=$(RIGEL_BUILD)/6_final.odb VIEWS=$(VIEWS) VIEW_MODE_SDC=$< VIEW_OUTPUT=$@ \
	  openroad -threads $(RIGEL_THREADS) -no_init -no_splash -exit scripts/view_sdc.tcl \
	  > $(RIGEL_LOGS)/7_views_$*_sdc.log 2>&1 || (tail -20 $(RIGEL_LOGS)/7_views_$*_sdc.log; exit 1)

# The views read back as the chip reads them, against the sign-off run of
# each speed grade
SIGNOFF_OUT ?= build/signoff
views-check: views
	$(PYTHON) scripts/check_views.py $(VIEWS) --grade rigel --signoff $(SIGNOFF_OUT)/rigel/report.json
	$(PYTHON) scripts/check_views.py $(VIEWS) --grade rigel_150 --signoff $(SIGNOFF_OUT)/rigel_150/report.json

# Abstract and timing models kept in the repository. Each carries the
# generator's line written by flow/scripts/views.tcl, so the copies stay
# equal to the built files that sign-off compares them with.
COMMITTED_VIEWS = rigel.lef rigel_slow.lib rigel_fast.lib
views-commit: $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS))
	@mkdir -p views
	for name in $(COMMITTED_VIEWS); do \
	  head -1 $(VIEWS)/$$name | grep -q "Written by make views (flow/scripts/views.tcl)" \
	    || { echo "$(VIEWS)/$$name has no generator line"; exit 1; }; \
	  cp $(VIEWS)/$$name views/$$name; \
	done

# Clock insertion delay and skew of the final tree at every corner
CLOCK_REPORT ?= $(RIGEL_REPORTS)/7_clocks.txt
.PHONY: clock-report excerpts
clock-report:
	$(PYTHON) scripts/clock_report.py $(RIGEL_BUILD)/6_final.odb --output $(CLOCK_REPORT) \
	  --threads $(RIGEL_THREADS) --work $(RIGEL_BUILD)/clocks

# Short excerpts of a finished run for runs/RUN
RUN ?= release
SIGNOFF_RUN ?= build/signoff/rigel
EXCERPTS ?= runs/$(RUN)
excerpts:
	$(PYTHON) scripts/run_excerpts.py --run $(RUN) --reports $(RIGEL_REPORTS) --signoff $(SIGNOFF_RUN) \
	  --clocks $(CLOCK_REPORT) --output $(EXCERPTS)
