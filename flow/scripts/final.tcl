# Final database, DEF, netlist and extracted timing

source [file join [file dirname [info script]] load.tcl]
set reports $::env(STAGE_REPORTS)
set final [file rootname $::env(STAGE_OUTPUT)]
set final [string range $final 0 [expr {[string last .odb $final] - 1}]]

global_connect
check_placement

# Database and DEF are written before extraction, which drops the router's patches
write_def $final.def
write_verilog $final.v
write_db $::env(STAGE_OUTPUT)

set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -group_path_count 1 -format full_clock_expanded > $reports/6_final_setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 1 -format full_clock_expanded > $reports/6_final_hold_$corner.rpt
}
report_worst_slack -max
report_worst_slack -min
report_tns
