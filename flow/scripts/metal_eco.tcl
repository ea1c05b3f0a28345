# Metal-only change on the routed base: spare cells and revision bits rewired

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco_nets.tcl]
source [file join [file dirname [info script]] route_layers.tcl]
set block [ord::get_db_block]
set reports $::env(STAGE_REPORTS)
set report_name [file rootname [file tail $::env(STAGE_OUTPUT)]]
set report_name [string range $report_name 0 [expr {[string first . $report_name] - 1}]]

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

# A net by name, or as the net on a cell's pin (INSTANCE/PIN after an @)
proc find_net {name} {
  global block
  if {[string index $name 0] eq "@" && [regexp {^@(.*)/([^/]+)$} $name -> inst_name pin]} {
    set net [[[find_inst $inst_name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "no net on $inst_name/$pin"
    }
    return $net
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

# A spare cell is free while every input sits on a tie net of its cluster
# and every output is open
proc spare_free {inst} {
  set cluster [join [lrange [split [$inst getName] _] 0 1] _]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match ${cluster}_tie*_net_* [$net getName]]} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# Pins move from net to net with the dont-touch marks lifted, and the marks
# go back once the change is in
set touched {}
proc rewire {iterm net} {
  global touched
  foreach object [list [$iterm getInst] $net] {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch false
      lappend touched $object
    }
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old isDoNotTouch]} {
      $old setDoNotTouch false
      lappend touched $old
    }
    $iterm disconnect
  }
  $iterm connect $net
}

# use_spare NAME {PIN NET ...}: a free spare cell takes the listed nets on
# its pins. An output's net is created if the change names a new one.
set used {}
proc use_spare {name connections} {
  global block used
  set inst [find_inst $name]
  if {![string match spare_* [$inst getName]]} {
    error "$name is not a spare cell"
  }
  if {![spare_free $inst]} {
    error "spare cell $name is already in use"
  }
  foreach {pin net_name} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$name has no pin $pin"
    }
    set net [expr {[string index $net_name 0] eq "@" ? [find_net $net_name] : [$block findNet $net_name]}]
    if {$net eq "NULL" && [$iterm isOutputSignal]} {
      set net [odb::dbNet_create $block $net_name]
    } elseif {$net eq "NULL"} {
      set net [find_net $net_name]
    }
    rewire $iterm $net
  }
  lappend used $inst
}

# move_pin INSTANCE PIN NET: an existing cell's input moves to another net
proc move_pin {name pin net_name} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
    error "$name has no input $pin"
  }
  rewire $iterm [find_net $net_name]
}

# set_revision_bit BIT VALUE: the bit's loads move to the tie cell of its pair
# that gives the value
proc set_revision_bit {bit value} {
  global block
  set pair "u_control.u_apb_regs.g_metal_revision\[$bit\].u_tie_pair"
  set high [[[find_inst $pair.u_high] findITerm L_HI] getNet]
  set low [[[find_inst $pair.u_low] findITerm L_LO] getNet]
  set from [expr {$value ? $low : $high}]
  set to [expr {$value ? $high : $low}]
  foreach iterm [$from getITerms] {
    if {[$iterm isInputSignal]} {
      rewire $iterm $to
    }
  }
}

# The base as it stands
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set before [net_signatures $block]
set free_before 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_tie* [$inst getName]]
      && ![string match *_antenna_* [$inst getName]] && [spare_free $inst]} {
    incr free_before
  }
}

# The change, with the global router following the edits
global_route -start_incremental
source [file join [file dirname [info script]] .. .. $::env(METAL_CHANGE)]

foreach object $touched {
  $object setDoNotTouch true
}

# No cell added, removed, moved, resized or turned
set cells_after {}
foreach inst [$block getInsts] {
  dict set cells_after [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
if {$cells_after ne $cells_before} {
  error "the change altered cells, which a metal-only change must not"
}

# Only the changed nets lose their wiring, and the router keeps the rest
set rerouted [unroute_changed_nets $block $before]
puts "nets to route: $rerouted"
global_route -end_incremental
detailed_route -output_drc $reports/${report_name}_drc.rpt -verbose 1
set antenna_nets [check_antennas -report_file $reports/${report_name}_antenna.rpt]
if {$antenna_nets > 0} {
  error "$antenna_nets nets break the antenna rules after the change"
}

# Record: spare cells used and the nets they drive, and what is left
set free_after 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_tie* [$inst getName]]
      && ![string match *_antenna_* [$inst getName]] && [spare_free $inst]} {
    incr free_after
  }
}
set report [open $reports/${report_name}.txt w]
puts $report "spare_cells_used [llength $used]"
puts $report "spare_cells_free_before $free_before"
puts $report "spare_cells_free_after $free_after"
puts $report "nets_rerouted $rerouted"
puts $report "# spare cell, master, location (um), output net"
foreach inst $used {
  lassign [$inst getLocation] x y
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [[$iterm getNet] getName]
    }
  }
  puts $report [format "%s %s %.2f %.2f %s" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [join $outputs " "]]
}
close $report
puts [exec cat $reports/${report_name}.txt]

write_db $::env(STAGE_OUTPUT)
