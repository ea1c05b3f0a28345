# Register clock pins whose slew at the typical corner comes near the
# sign-off limit, on the routed block's own extraction
#
# Sign-off limits the clock slew at the typical corner, which the flow's
# sessions (slow and fast) do not time. This session loads the typical
# libraries only, extracts as sign-off does and writes one clock pin a line,
# with its slew in ns, for clock_slew_fix.tcl.

source [file join [file dirname [info script]] .. settings.tcl]
source [file join [file dirname [info script]] .. .. scripts extraction.tcl]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${master}_typ_1p20V_25C.lib
}
read_db $::env(STAGE_INPUT)
extract_corner typical [file join [file dirname $::env(STAGE_INPUT)] 5_slew_typical.spef]
set ::clock_tree_built 1
read_sdc $::env(RIGEL_SDC)
set_propagated_clock [all_clocks]

set found {}
set worst 0.0
foreach pin [all_registers -clock_pins] {
  # The macros' clocks have a buffer beside them already
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
  # Slews read in the SDC's time unit, ns
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  set worst [expr {max($worst, $slew)}]
  if {$slew > $clock_slew_limit - $clock_slew_margin} {
    lappend found [list [get_full_name $pin] $slew]
  }
}
set output [open $::env(STAGE_OUTPUT) w]
puts $output "# Written by flow/scripts/clock_slew_find.tcl from $::env(STAGE_INPUT): register clock pins over [format %.3f [expr {$clock_slew_limit - $clock_slew_margin}]] ns at the typical corner"
foreach entry $found {
  lassign $entry name slew
  puts $output "$name [format %.4f $slew]"
}
close $output
puts [format "clock pins near the slew limit: %d, worst slew %.4f ns" [llength $found] $worst]
