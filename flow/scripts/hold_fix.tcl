# A delay cell of its own in front of each endpoint that hold_find.tcl
# listed, on the routed block after the clock-slew stage
#
# The cell stands beside the endpoint's pin and feeds it from the net that
# fed it, so only that pin's arrival moves. Only the changed nets are routed
# again, and every other cell stays where it is.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] route_layers.tcl]
source [file join [file dirname [info script]] regfile_group.tcl]
source [file join [file dirname [info script]] eco_nets.tcl]
source [file join [file dirname [info script]] eco_place_route.tcl]
set block [ord::get_db_block]
set group [$block findGroup regfile]
set reports $::env(STAGE_REPORTS)

# Listed endpoints of every mode, each pin once
set iterms {}
foreach file $::env(HOLD_PINS) {
  foreach iterm [listed_iterms $block $file] {
    if {$iterm ni $iterms} {
      lappend iterms $iterm
    }
  }
}

remove_fillers
set before [net_signatures $block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Names go on from an earlier round's cells
set added {}
set delay_master [[ord::get_db] findMaster $hold_fix_cell]
set index 0
foreach iterm $iterms {
  while {[$block findInst hold_delay_$index] ne "NULL"} {
    incr index
  }
  set name hold_delay_$index
  set net [$iterm getNet]
  set cell [odb::dbInst_create $block $delay_master $name]
  set local [odb::dbNet_create $block ${name}_net]
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $local
  $iterm disconnect
  $iterm connect $local
  lassign [$iterm getAvgXY] found x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  $cell setSourceType TIMING
  lappend added $cell
  puts "hold delay cell $name on [$net getName] for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
puts "hold delay cells added: [llength $added]"

if {[llength $added] > 0} {
  place_and_route_added $block $group $added $masters $before $reports/5_hold_drc.rpt $reports/5_hold_antenna.rpt
} else {
  filler_placement $fill_cells
  global_connect
}
write_db $::env(STAGE_OUTPUT)
