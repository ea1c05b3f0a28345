# Global route, antenna repair, fill and detailed route

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] route_layers.tcl]
source [file join [file dirname [info script]] regfile_group.tcl]
set block [ord::get_db_block]
set group [$block findGroup regfile]
set reports $::env(STAGE_REPORTS)

# Port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(RIGEL_SDC)
set_propagated_clock [all_clocks]

# Global route, with its usage map and the register-file overflow
global_route -congestion_report_file $reports/5_route_congestion.rpt -verbose
source [file join [file dirname [info script]] route_report.tcl]

estimate_parasitics -global_routing

# Repair on global-route parasitics
# The estimates of placement miss the detours of the real routes, so design
# and timing are repaired again here before the detailed router runs. New
# cells stay out of the register-file group. Loads are repaired with a margin
# of 10%, because sign-off's extraction read a program-buffer output at
# 67 fF against its limit of 64 fF (route-6).
repair_design -cap_margin 10
global_route -start_incremental
clamp_regfile_group $block $group
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
# remove_buffers crashes here once global routing holds the nets
# (GlobalRouter::removeNet), so rebuffer runs are left in at this stage.
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
clamp_regfile_group $block $group
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -group_path_count 1 > $reports/5_route_grt_setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 1 > $reports/5_route_grt_hold_$corner.rpt
  report_checks -scenes $corner -path_delay max -path_group regfile -group_path_count 5 -format end \
    > $reports/5_route_grt_regfile_$corner.rpt
  report_checks -scenes $corner -path_delay max -path_group regfile -group_path_count 1 \
    -format full_clock_expanded >> $reports/5_route_grt_regfile_$corner.rpt
}

repair_antennas -iterations 5 -ratio_margin 30

# Fill goes in before detailed routing, where it stays clean. The PDK's
# decap cells are left out on purpose.
filler_placement $fill_cells
global_connect

detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1

# Nets that the detailed router lengthens can break the antenna rule again.
# The fill is taken out so that diodes find room, and each round reroutes
# only the nets that changed.
for {set round 1} {$round <= 3 && [check_antennas -report_file $reports/5_route_antenna.rpt] > 0} {incr round} {
  remove_fillers
  repair_antennas
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1
}
check_antennas -report_file $reports/5_route_antenna.rpt

write_db $::env(STAGE_OUTPUT)
