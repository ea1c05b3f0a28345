# Shared by the fixes on the routed block: their pin lists, and the
# legalization and routing of what they changed

# Instance pins of a list written by a find session, one pin name and its
# figure a line
proc listed_iterms {block file} {
  set iterms {}
  set source [open $file]
  while {[gets $source line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign $line name figure
    if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
      error "$file: $name is not a cell pin"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      # The database keeps the escaped form of bus brackets in names
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "$file: no instance $inst_name in $::env(STAGE_INPUT)"
    }
    lappend iterms [$inst findITerm $pin_name]
  }
  close $source
  return $iterms
}

# Only the added and resized cells move, if any. Added cells whose centre
# lies inside the register-file fence join its group first. The changed nets
# lose their wiring and are routed again, with antenna repair, and the fill
# goes back.
proc place_and_route_added {block group added masters before drc_report antenna_report} {
  if {[llength $added] > 0 && [join_regfile_group $block $group [lmap inst $added {$inst getName}] 1] > 0} {
    clamp_regfile_group $block $group $added
  }
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [$inst getPlacementStatus] eq "PLACED"
        && [dict get $masters $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  puts "nets to route: [unroute_changed_nets $block $before]"
  global_route
  filler_placement $::fill_cells
  global_connect
  detailed_route -output_drc $drc_report -verbose 1
  for {set round 1} {$round <= 3 && [check_antennas -report_file $antenna_report] > 0} {incr round} {
    remove_fillers
    repair_antennas
    filler_placement $::fill_cells
    global_connect
    detailed_route -output_drc $drc_report -verbose 1
  }
  check_antennas -report_file $antenna_report
}
