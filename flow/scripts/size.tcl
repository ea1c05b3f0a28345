# Upsizing on the routed block for the 150 MHz grade, with sign-off's extraction
#
# The ECO rounds close 7.30 ns and leave the 150 MHz paths as routing left
# them, often behind a buf_1 or nand4_1 that drives a long wire. Sizing keeps
# every wire, so the extraction still holds after it, which buffering and pin
# swaps do not. The resized cells are legalized with every other cell held,
# and only their nets are routed again.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] route_layers.tcl]
source [file join [file dirname [info script]] regfile_group.tcl]
source [file join [file dirname [info script]] eco_nets.tcl]
source [file join [file dirname [info script]] eco_place_route.tcl]
source [file join [file dirname [info script]] .. .. scripts extraction.tcl]
set block [ord::get_db_block]
set group [$block findGroup regfile]
set reports $::env(STAGE_REPORTS)
set prefix [file rootname [file rootname $::env(STAGE_OUTPUT)]]
set size_round $::env(SIZE_ROUND)

set ::clock_tree_built 1
read_sdc $::env(RIGEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_corner_spefs [file rootname $::env(STAGE_INPUT)].spef $prefix

proc size_report {label} {
  set scene [sta::find_scene slow]
  puts [format "size round $::size_round %s: setup %.3f ns, TNS %.3f ns at the slow corner" $label \
    [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]]
}
size_report start

set before [net_signatures $block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# The global router's callback on a cell swap stops OpenROAD (signal 11)
# unless an incremental global route is open
global_route -start_incremental
repair_timing -setup -setup_margin $size_setup_margin -max_passes $size_max_passes \
  -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
global_route -end_incremental
size_report sized

set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [lindex [dict get $masters $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized "$name [lindex [dict get $masters $name] 0] [[$inst getMaster] getName]"
  }
}
set output [open $reports/5_size${size_round}_cells.txt w]
puts $output "# Written by flow/scripts/size.tcl: instance, old and new master"
puts $output [join $resized \n]
close $output
puts "size: [llength $resized] cells resized"

if {[llength $resized] > 0} {
  place_and_route_added $block $group {} $masters $before $reports/5_size${size_round}_drc.rpt $reports/5_size${size_round}_antenna.rpt
} else {
  filler_placement $fill_cells
  global_connect
}
write_db $::env(STAGE_OUTPUT)
