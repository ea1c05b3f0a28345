# Delay cells of the earlier hold repairs and the slack they leave, on the
# routed block's own extraction, one corner and one mode a session
#
# The tree and route stages repair hold with a margin on estimated
# parasitics, before the ECO rounds and the spread stage move the clock
# leaves, so some of their delay cells end on paths that no longer need
# them. This session writes, for hold_trim.py, each delay cell with its
# delay, the delay cells it feeds and the hold slack of every other pin it
# feeds, at the corner HOLD_CORNER with the constraints RIGEL_SDC. With
# HOLD_SETUP set it writes instead the setup slack at the pin that drives
# each delay cell, whose load a removal changes. The first session of a
# corner has HOLD_EXTRACT set: it extracts as sign-off does and writes
# HOLD_SPEF, which the others of that corner read.

source [file join [file dirname [info script]] .. settings.tcl]
source [file join [file dirname [info script]] .. .. scripts extraction.tcl]
set corner $::env(HOLD_CORNER)
set libraries {
  fast    {fast_1p32V_m40C fast_1p32V_m55C}
  typical {typ_1p20V_25C typ_1p20V_25C}
  slow    {slow_1p08V_125C slow_1p08V_125C}
}
lassign [dict get $libraries $corner] cell_corner sram_corner
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${master}_$sram_corner.lib
}
read_db $::env(STAGE_INPUT)
if {[info exists ::env(HOLD_EXTRACT)]} {
  extract_corner $corner $::env(HOLD_SPEF)
} else {
  read_spef $::env(HOLD_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(RIGEL_SDC)
set_propagated_clock [all_clocks]

# Slack in ns; a pin on no constrained path has none
proc slack_ns {object property} {
  set slack [get_property $object $property]
  if {$slack eq "" || abs($slack) > 1e6} {
    return none
  }
  return [format %.4f $slack]
}

set setup [info exists ::env(HOLD_SETUP)]
set output [open $::env(STAGE_OUTPUT) w]
puts $output "# Written by flow/scripts/hold_trim_find.tcl from $::env(STAGE_INPUT) with [file tail $::env(RIGEL_SDC)] at the $corner corner"
set cells 0
foreach cell [get_cells hold*] {
  set name [get_full_name $cell]
  incr cells
  if {$setup} {
    set net [get_nets -of_objects [get_pins $name/A]]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 1} {
      puts $output "driver $name [get_full_name [lindex $drivers 0]] [slack_ns [lindex $drivers 0] slack_max]"
    } else {
      # An input port or no single driver: never removed
      puts $output "driver $name - none"
    }
    continue
  }
  set delay 0
  foreach edge {rise fall} {
    set in [get_property [get_pins $name/A] arrival_min_$edge]
    set out [get_property [get_pins $name/X] arrival_min_$edge]
    if {$in eq "" || $out eq ""} {
      error "$name has no $edge arrival at the $corner corner"
    }
    set delay [expr {max($delay, $out - $in)}]
  }
  puts $output "cell $name [format %.4f $delay]"
  set net [get_nets -of_objects [get_pins $name/X]]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set load [get_full_name [get_cells -of_objects $pin]]
    if {[string match hold* $load]} {
      puts $output "feeds $name $load"
    } else {
      puts $output "pin $name [get_full_name $pin] [slack_ns $pin slack_min]"
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    puts $output "port $name [get_full_name $port]"
  }
}
close $output
puts "delay cells: $cells"
if {$cells == 0} {
  error "no delay cells in $::env(STAGE_INPUT)"
}
