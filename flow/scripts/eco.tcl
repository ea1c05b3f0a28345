# Timing ECO on the routed database, with sign-off's extraction

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] route_layers.tcl]
source [file join [file dirname [info script]] regfile_group.tcl]
source [file join [file dirname [info script]] repair.tcl]
source [file join [file dirname [info script]] eco_nets.tcl]
source [file join [file dirname [info script]] .. .. scripts extraction.tcl]
set block [ord::get_db_block]
set group [$block findGroup regfile]
set reports $::env(STAGE_REPORTS)
set prefix [file rootname [file rootname $::env(STAGE_OUTPUT)]]
set eco_round $::env(ECO_ROUND)

set ::clock_tree_built 1
read_sdc $::env(RIGEL_SDC)
set_propagated_clock [all_clocks]

proc stage_time {label} {
  global eco_start
  if {![info exists eco_start]} {
    set eco_start [clock seconds]
  }
  puts [format "eco %-28s %5d s" $label [expr {[clock seconds] - $eco_start}]]
}

# Slack and electrical misses, each corner on its own extraction
proc eco_report {label file} {
  set out [open $file w]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $out "setup_wns_${corner}_ns [format %.3f [expr {[sta::worst_slack_scene $scene max] * 1e9}]]"
    puts $out "setup_tns_${corner}_ns [format %.3f [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]]"
    puts $out "hold_wns_${corner}_ns [format %.3f [expr {[sta::worst_slack_scene $scene min] * 1e9}]]"
  }
  puts $out "max_slew_violations [sta::max_slew_violation_count]"
  puts $out "max_capacitance_violations [sta::max_capacitance_violation_count]"
  close $out
  puts "eco $label:"
  puts [exec cat $file]
}

stage_time start

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set before [net_signatures $block]

# Repair on the parasitics that the preparation extracted. Nets that repair
# changes are estimated from placement. Those that lost their wiring with the
# rebuffer runs have no parasitics at all in the first round, which is why
# there are later rounds.
estimate_parasitics -placement
read_corner_spefs [file rootname $::env(STAGE_INPUT)].spef $prefix
eco_report start $reports/5_eco${eco_round}_start.txt

# Clock balance on the extraction
# The tree stage balances on placement estimates, and the extraction then
# moves whole trees against each other by up to 0.2 ns: in int7 the bank
# ports' capture trees ended late (2.834 ns) and the ungated tree early
# (2.234 ns), a spread of 0.600 ns against 0.419 ns at the tree stage. In
# the first round, on the routed block's own extraction, every branch of the
# clk tree that ends early gets a pad chain up to a target of the span below
# the latest register, and the repairs of this round and the next ones see
# what the pads change. Pads only: a lift would draw a new long wire.
if {$eco_round == 1 && $clock_eco_span > 0} {
  source [file join [file dirname [info script]] clock_balance.tcl]
  set clock_balance::block $block
  set clock_balance::pad_master [[ord::get_db] findMaster $clock_pad_buffer]
  set clock_balance::estimate 0
  lassign [clock_balance::summary [clock_balance::measure]] count earliest median latest
  # Branches that the tree stage padded on placement estimates and that end
  # late on the extraction give pads back first. In rel12d the 32 registers
  # of register-file entry 5 ended at 2.96 to 3.00 ns behind five pads,
  # 0.12 ns after the next latest register, and set both spreads.
  if {$clock_eco_late > 0} {
    puts [format "eco clock arrivals on the extraction: %.3f to %.3f ns, median %.3f, late limit %.3f" \
      $earliest $latest $median [expr {$median + $clock_eco_late}]]
    lassign [clock_balance::trim [expr {$median + $clock_eco_late}] $clock_balance_window $clock_pad_step] trimmed removed
    lassign [clock_balance::summary [clock_balance::measure]] count earliest median latest
    puts [format "eco clock trim: %d branches gave back %d pads, arrivals %.3f to %.3f ns" \
      $trimmed $removed $earliest $latest]
  }
  set clock_target [expr {max($median, $latest - $clock_eco_span)}]
  # A branch may be padded until its latest register comes near the latest
  # of all, rather than only within the window above the target, so that
  # branches whose registers spread more than the window still take pads.
  set clock_window [expr {max($clock_balance_window, $latest - $clock_eco_ceiling - $clock_target)}]
  puts [format "eco clock arrivals on the extraction: %.3f to %.3f ns, median %.3f, target %.3f, window %.3f" \
    $earliest $latest $median $clock_target $clock_window]
  lassign [clock_balance::round $clock_target $clock_window $clock_pad_step 0] lifted padded pads
  lassign [clock_balance::summary [clock_balance::measure]] count earliest median latest
  puts [format "eco clock balance: %d branches padded with %d buffers, arrivals %.3f to %.3f ns" \
    $padded $pads $earliest $latest]
  # The repairs want the parasitics as at the start: estimates, then the
  # extraction over them
  estimate_parasitics -placement
  read_corner_spefs [file rootname $::env(STAGE_INPUT)].spef $prefix
  eco_report clock $reports/5_eco${eco_round}_clock.txt
}

# From the second round on, a routed result that meets every target on its
# extraction stands as it is, and the round only puts the fill back
proc eco_met {} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    if {[sta::worst_slack_scene $scene max] < 0 || [sta::worst_slack_scene $scene min] < 0} {
      return 0
    }
  }
  expr {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0}
}
if {$eco_round > 1 && [eco_met]} {
  puts "eco: round [expr {$eco_round - 1}] meets every target on its extraction and stands"
  filler_placement $fill_cells
  global_connect
  write_db $::env(STAGE_OUTPUT)
  stage_time done
  exit
}
repair_design -cap_margin $eco_load_margin -slew_margin $eco_load_margin
stage_time "repair_design"
repair_timing -setup -setup_margin $eco_setup_margin -max_passes $eco_max_passes
stage_time "repair_timing setup"
repair_timing -hold -hold_margin $eco_hold_margin -max_passes $eco_max_passes
stage_time "repair_timing hold"
eco_report repaired $reports/5_eco${eco_round}_repaired.txt

# Only new and resized cells move in legalization. New cells inside the
# register-file fence join its group.
set locked {}
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    if {[join_regfile_group $block $group [list $name] 1] > 0} {
      lappend added $inst
    }
  } elseif {[dict get $masters $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[llength $added] > 0} {
  clamp_regfile_group $block $group $added
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wiring of every net whose pins changed or moved is rebuilt
puts "eco nets to route: [unroute_changed_nets $block $before]"
global_route
stage_time "global route"

filler_placement $fill_cells
global_connect
detailed_route -output_drc $reports/5_eco${eco_round}_drc.rpt -verbose 1
stage_time "detailed route"

for {set round 1} {$round <= 3 && [check_antennas -report_file $reports/5_eco${eco_round}_antenna.rpt] > 0} {incr round} {
  remove_fillers
  repair_antennas
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $reports/5_eco${eco_round}_drc.rpt -verbose 1
}
check_antennas -report_file $reports/5_eco${eco_round}_antenna.rpt
stage_time "antennas"

write_db $::env(STAGE_OUTPUT)
stage_time done
