# Hold misses at the fast corner on the routed block's own extraction
#
# The ECO rounds time both corners in one session. In rel14 they ended at
# -0.019 ns of hold at the fast corner, while a session with only the fast
# libraries, as sign-off times each corner, read -0.048 ns on a scan data
# input. This session loads the fast libraries only, extracts as sign-off
# does and writes one endpoint a line, with its hold slack in ns, for
# hold_fix.tcl. With HOLD_CHECK set it fails on any miss instead. It runs
# once for each mode's constraints, because in rel15 the shift mode held the
# only misses at the output ports (apb_prdata, whose flops take clk through
# the clock mux in scan_mode).

source [file join [file dirname [info script]] .. settings.tcl]
source [file join [file dirname [info script]] .. .. scripts extraction.tcl]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}
read_db $::env(STAGE_INPUT)
extract_corner fast [file rootname $::env(STAGE_INPUT)]_fast.spef
set ::clock_tree_built 1
read_sdc $::env(RIGEL_SDC)
set_propagated_clock [all_clocks]

# An output port gets its delay at the input of the buffer that drives it
proc port_driver_input {block port} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inputs [lmap pin [[$iterm getInst] getITerms] {
      if {![$pin isInputSignal]} continue
      set pin
    }]
    if {[llength $inputs] != 1} {
      error "$port is driven by [[$iterm getInst] getName], which has [llength $inputs] inputs"
    }
    set pin [lindex $inputs 0]
    return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
  error "no cell drives $port"
}

set block [ord::get_db_block]
set found {}
foreach path [find_timing_paths -path_delay min -slack_max $hold_fix_margin -group_path_count 10000 -endpoint_path_count 1] {
  set endpoint [get_property $path endpoint]
  set name [get_full_name $endpoint]
  if {[$endpoint is_top_level_port]} {
    set name [port_driver_input $block $name]
  }
  lappend found [list $name [get_property $path slack]]
}
set worst [sta::worst_slack_cmd min]

set output [open $::env(STAGE_OUTPUT) w]
puts $output "# Written by flow/scripts/hold_find.tcl from $::env(STAGE_INPUT) with [file tail $::env(RIGEL_SDC)]: endpoints under [format %.3f $hold_fix_margin] ns of hold slack at the fast corner"
foreach entry $found {
  lassign $entry name slack
  puts $output "$name [format %.4f $slack]"
}
close $output
puts [format "hold endpoints under the margin at the fast corner: %d, worst hold slack %.4f ns" \
  [llength $found] [expr {$worst * 1e9}]]

if {[info exists ::env(HOLD_CHECK)] && $worst < 0} {
  error [format "hold misses at the fast corner: worst %.4f ns" [expr {$worst * 1e9}]]
}
