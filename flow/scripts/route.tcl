# Global route, antenna repair, fill and detailed route

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] route_layers.tcl]
set block [ord::get_db_block]
set reports $::env(STAGE_REPORTS)
set_propagated_clock [all_clocks]

# Global route. The congestion report is the map of overflowing gcells.
global_route -congestion_report_file $reports/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -group_path_count 1 > $reports/5_route_grt_setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 1 > $reports/5_route_grt_hold_$corner.rpt
}

repair_antennas -iterations 5 -ratio_margin 30

# Fill goes in before detailed routing, where it stays clean. The PDK's
# decap cells are left out on purpose.
filler_placement $fill_cells
global_connect

detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1
check_antennas -report_file $reports/5_route_antenna.rpt

write_db $::env(STAGE_OUTPUT)
