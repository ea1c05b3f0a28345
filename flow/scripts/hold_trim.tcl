# Delay cells that the routed block no longer needs come out, before the
# hold stage mends what is left
#
# flow/hold_trim.py chooses them from the lists of hold_trim_find.tcl
# (HOLD_LISTS, one a corner and mode, and HOLD_SETUP_LIST). Each cell's
# loads move to the net that fed it, and the cell and its output net go. A
# cell stays where its loads would widen that net's pin box by more than
# hold_trim_max_span in half perimeter, so that no driver gets a long new
# wire. Only the
# changed nets are routed again, and every other cell stays where it is.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] route_layers.tcl]
source [file join [file dirname [info script]] regfile_group.tcl]
source [file join [file dirname [info script]] eco_nets.tcl]
source [file join [file dirname [info script]] eco_place_route.tcl]
set block [ord::get_db_block]
set group [$block findGroup regfile]
set reports $::env(STAGE_REPORTS)
set chosen_list $reports/5_hold_trim.txt

puts [exec python3 [file join [file dirname [info script]] .. hold_trim.py] \
  --hold {*}$::env(HOLD_LISTS) --setup $::env(HOLD_SETUP_LIST) \
  --hold-margin $hold_trim_margin --setup-margin $hold_trim_setup_margin --output $chosen_list]

set names {}
set source [open $chosen_list]
while {[gets $source line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  lappend names [string trim $line]
}
close $source

remove_fillers
set before [net_signatures $block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Half perimeter (um) of the pins of a net other than skip, and of extra
proc span {net skip extra} {
  set xs {}
  set ys {}
  foreach iterm [concat [$net getITerms] $extra] {
    if {$iterm eq $skip} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
}

set removed 0
set kept 0
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "$chosen_list names $name, which $::env(STAGE_INPUT) does not hold"
  }
  set input [$inst findITerm A]
  set output [$inst findITerm X]
  set in_net [$input getNet]
  set out_net [$output getNet]
  if {[llength [$out_net getBTerms]] > 0} {
    error "$name drives a port"
  }
  set loads [lmap iterm [$out_net getITerms] {
    if {$iterm eq $output} continue
    set iterm
  }]
  set width [expr {[span $in_net $input $loads] - [span $in_net {} {}]}]
  if {$width > $hold_trim_max_span} {
    puts [format "delay cell %s stays: its loads would widen %s by %.1f um" $name [$in_net getName] $width]
    incr kept
    continue
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  $input disconnect
  $output disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  puts [format "delay cell %s out: %d loads moved to %s, %.1f um wider" $name [llength $loads] [$in_net getName] $width]
  incr removed
}
puts "delay cells taken out: $removed, kept for their span: $kept"

# The global router counts the wires of the routed block as usage, and with
# the route stage's capacity reductions on top of them it reported
# congestion (GRT-0116) when 433 changed nets were routed again in the
# trial of 455 removals, so the changed nets see the full capacity here;
# the detailed router and its check decide.
foreach layer [dict keys $routing_adjustments] {
  set_global_routing_layer_adjustment $layer 0
}
place_and_route_added $block $group {} $masters $before $reports/5_hold_trim_drc.rpt $reports/5_hold_trim_antenna.rpt
if {[detailed_route_num_drvs] > 0} {
  error "the detailed router left [detailed_route_num_drvs] violations"
}
write_db $::env(STAGE_OUTPUT)
