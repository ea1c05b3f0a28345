# Balancing the clk tree across its clock gates

# The tree builder balances each gated net on its own and feeds the gates
# from a tree of their own, so the trees below the gates end at different
# times. We move late branches up the tree and pad early ones with buffers
# until every register clock pin arrives near one target at the slow corner.
# A branch is the input pin of a clock gate or of a leaf buffer. A late
# branch is fed from an earlier net on its own path to the root, never from
# above its own gate. An early branch gets a chain of buffers at its input.

namespace eval clock_balance {
  variable block
  variable parent
  variable driver_of
  variable gate_of
  variable register_pins
  variable pad_master
  variable pad_count 0
  variable tap_master
  variable tap_far_master
  variable tap_far
  variable tap_delay 0.15
  variable tap_count 0
  variable tap_reach 300.0
  variable estimate 1
}

proc clock_balance::arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk slow]} {
    return ""
  }
  return [expr {[dict get $times clk slow] * 1e9}]
}

proc clock_balance::output_of {inst} {
  foreach name {X Y GCLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc clock_balance::input_of {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# Nets of the clk tree from the port, with the net above each and the gate
# that each lies below
proc clock_balance::walk {} {
  variable block
  variable parent
  variable gate_of
  variable register_pins
  set parent {}
  set gate_of {}
  set register_pins {}
  set root [[$block findBTerm clk] getNet]
  set nets [list $root]
  dict set parent $root ""
  dict set gate_of $root ""
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master] || $master eq "sg13g2_slgcp_1"} {
        if {$master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] ne "CLK"} continue
        set output [[output_of $inst] getNet]
        if {$output eq "NULL" || [dict exists $parent $output]} continue
        dict set parent $output $net
        dict set gate_of $output [expr {$master eq "sg13g2_slgcp_1" ? [$inst getName] : [dict get $gate_of $net]}]
        lappend nets $output
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[$inst getMaster] isBlock]} {
        lappend register_pins $iterm
      }
    }
  }
  return $nets
}

# Branches and the register arrivals below each
proc clock_balance::measure {} {
  variable block
  variable parent
  variable register_pins
  variable estimate
  # On a routed block the extraction stands, and only new nets are estimated
  if {$estimate} {
    estimate_parasitics -placement
  }
  # Path arrivals exist only once a search has run
  sta::worst_slack_cmd max
  walk
  set below {}
  set leaf_of {}
  foreach iterm $register_pins {
    set time [arrival "[[$iterm getInst] getName]/CLK"]
    if {$time eq ""} continue
    set net [$iterm getNet]
    set driver [[$net getFirstOutput] getInst]
    dict lappend below [input_of $driver] $time
    # Every branch up the path collects the sink
    set current $net
    while {[dict get $parent $current] ne ""} {
      set inst [[$current getFirstOutput] getInst]
      if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        dict lappend below [$inst findITerm CLK] $time
      }
      set current [dict get $parent $current]
    }
  }
  return $below
}

proc clock_balance::summary {below} {
  set all {}
  dict for {branch times} $below {
    if {[[[$branch getInst] getMaster] getName] eq "sg13g2_slgcp_1"} continue
    lappend all {*}$times
  }
  set all [lsort -real $all]
  return [list [llength $all] [lindex $all 0] [lindex $all [expr {[llength $all] / 2}]] [lindex $all end]]
}

proc clock_balance::is_gate {branch} {
  expr {[[[$branch getInst] getMaster] getName] eq "sg13g2_slgcp_1"}
}

# Move a late branch to the latest net above it that is at least shift
# earlier and has room under the fanout limit. A tap buffer beside that
# net's driver takes the new wire, so that the net's other loads keep their
# timing. Gates search up to the root, leaf buffers up to their own gate's
# output.
proc clock_balance::lift {branch shift} {
  variable parent
  variable block
  variable tap_master
  variable tap_far_master
  variable tap_far
  variable tap_delay
  variable tap_count
  variable tap_reach
  set net [$branch getNet]
  set driver [$net getFirstOutput]
  set here [arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  set current $net
  while {[dict get $parent $current] ne ""} {
    if {![is_gate $branch] && [[[[$current getFirstOutput] getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
      break
    }
    set above [dict get $parent $current]
    set driver [$above getFirstOutput]
    set loads [expr {[llength [$above getITerms]] - ($driver eq "NULL" ? 0 : 1)}]
    if {$driver eq "NULL"} {
      # The port's own net: its first load gives the arrival
      set first [lindex [$above getITerms] 0]
      set time [arrival "[[$first getInst] getName]/[[$first getMTerm] getName]"]
      set driver $first
    } else {
      set time [arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    }
    if {$time ne "" && $here - $time - $tap_delay >= $shift && $loads < 8} {
      set name clock_tap_$tap_count
      incr tap_count
      # The tap's wire runs from beside that driver to the branch. A long
      # one gets the stronger cell, for the edge at the branch.
      lassign [$branch getAvgXY] found branch_x branch_y
      lassign [$driver getAvgXY] found driver_x driver_y
      set reach [ord::dbu_to_microns [expr {abs($branch_x - $driver_x) + abs($branch_y - $driver_y)}]]
      set buffer [odb::dbInst_create $block [expr {$reach > $tap_far ? $tap_far_master : $tap_master}] $name]
      set tap [odb::dbNet_create $block ${name}_net]
      $tap setSigType CLOCK
      [$buffer findITerm A] connect $above
      [$buffer findITerm X] connect $tap
      $branch disconnect
      $branch connect $tap
      set box [[$driver getInst] getBBox]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      $buffer setSourceType TIMING
      join_fence $buffer [$driver getInst]
      return [expr {$here - $time}]
    }
    set current $above
  }

  # Where every net above is full, a nearby tap of another branch that is
  # early enough serves too
  lassign [$branch getAvgXY] found x y
  set best ""
  variable gate_of
  foreach tap [$block getNets] {
    if {![string match clock_tap_*_net [$tap getName]] || $tap eq $net} continue
    # Only a tap under the same gate, or none, keeps the register's enable
    if {![dict exists $gate_of $tap] || [dict get $gate_of $tap] ne [dict get $gate_of $net]} continue
    if {[llength [$tap getITerms]] > 8} continue
    set driver [$tap getFirstOutput]
    lassign [$driver getAvgXY] found tap_x tap_y
    if {abs($tap_x - $x) + abs($tap_y - $y) > [ord::microns_to_dbu $tap_reach]} continue
    set time [arrival "[[$driver getInst] getName]/X"]
    if {$time ne "" && $here - $time >= $shift && ($best eq "" || $time > $best_time)} {
      set best $tap
      set best_time $time
    }
  }
  if {$best ne ""} {
    $branch disconnect
    $branch connect $best
    return [expr {$here - $best_time}]
  }
  return 0.0
}

# A new clock buffer beside a cell in the register file's fence joins the
# fence's group, since legalization would otherwise push it out of the fence
# and stretch its wires. In cts-15 a pad chain put beside its driver in the
# fence and pushed out drove 264 um, and the entry's registers ended 0.2 ns
# later than balanced.
proc clock_balance::join_fence {buffer beside} {
  set group [$beside getGroup]
  if {$group ne "NULL"} {
    $group addInst $buffer
  }
}

# A chain of count buffers in front of a branch, beside it
proc clock_balance::pad {branch count} {
  variable block
  variable pad_master
  variable pad_count
  set feed [$branch getNet]
  lassign [$branch getAvgXY] found x y
  for {set index 0} {$index < $count} {incr index} {
    # A later session (the ECO) numbers on after the pads already placed
    while {[$block findInst clock_pad_$pad_count] ne "NULL"} {
      incr pad_count
    }
    set name clock_pad_$pad_count
    incr pad_count
    set buffer [odb::dbInst_create $block $pad_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    join_fence $buffer [$branch getInst]
    set feed $net
  }
  $branch disconnect
  $branch connect $feed
}

# Up to count pad buffers taken out from in front of a branch. Only a pad
# whose output drives nothing but the branch or the next pad of its chain
# comes out, so every other load keeps its clock. Returns the number taken.
proc clock_balance::unpad {branch count} {
  set removed 0
  while {$removed < $count} {
    set net [$branch getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] > 0} break
    set inst [$driver getInst]
    if {![string match clock_pad_* [$inst getName]]} break
    set feed [[$inst findITerm A] getNet]
    $branch disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    $branch connect $feed
    incr removed
  }
  return $removed
}

# Late branches lose pads down to the limit (ns): gates judged by the mean
# of their registers, leaves by their latest register less the window.
# Returns the branches trimmed and the pads taken out.
proc clock_balance::trim {limit window step} {
  set trimmed 0
  set removed 0
  foreach level {gate leaf} {
    set below [measure]
    dict for {branch times} $below {
      if {($level eq "gate") != [is_gate $branch]} continue
      lassign [stats $times] low mean high
      set excess [expr {$level eq "gate" ? $mean - $limit : $high - $window - $limit}]
      if {$excess <= 0} continue
      set count [expr {int(ceil($excess / $step - 0.25))}]
      if {$count <= 0} continue
      set taken [unpad $branch $count]
      if {$taken > 0} {
        incr trimmed
        incr removed $taken
      }
    }
  }
  return [list $trimmed $removed]
}

# The gate above every register, empty for the ungated tree. Balancing must
# leave it unchanged, since a register moved to another gate's tree loads on
# that gate's enable.
proc clock_balance::register_gates {} {
  variable gate_of
  variable register_pins
  walk
  set gates {}
  foreach iterm $register_pins {
    dict set gates [[$iterm getInst] getName] [dict get $gate_of [$iterm getNet]]
  }
  return $gates
}

proc clock_balance::stats {times} {
  set sorted [lsort -real $times]
  list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $sorted end]
}

# One round. Late gates are judged by the mean of their registers and late
# leaves by their latest register, and lifted only where lift is set. Early
# branches are padded up to the target, gates first.
proc clock_balance::round {target window step lift} {
  set lifted 0
  set padded 0
  set pads 0
  if {$lift} {
    foreach level {gate leaf} {
      set below [measure]
      dict for {branch times} $below {
        if {($level eq "gate") != [is_gate $branch]} continue
        lassign [stats $times] low mean high
        if {$level eq "gate" && $mean > $target + $window / 2} {
          set shift [expr {$mean - $target}]
        } elseif {$level eq "leaf" && $high > $target + $window} {
          set shift [expr {$high - $target}]
        } else {
          continue
        }
        if {[lift $branch $shift] > 0} {
          incr lifted
        }
      }
    }
  }
  foreach level {gate leaf} {
    set below [measure]
    dict for {branch times} $below {
      if {($level eq "gate") != [is_gate $branch]} continue
      lassign [stats $times] low mean high
      set room [expr {min($target - $mean, $target + $window - $high)}]
      set count [expr {int(floor($room / $step + 0.25))}]
      if {$count > 0} {
        pad $branch $count
        incr padded
        incr pads $count
      }
    }
  }
  return [list $lifted $padded $pads]
}

# Buffers of the clk tree whose output drives nothing, removed until none is
# left
proc clock_balance::remove_idle {} {
  variable block
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach net [walk] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} continue
      set inst [$driver getInst]
      if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set found 1
    }
  }
  return $removed
}

# The tree builder's delay buffers, each sized to the first rule {cell, most
# loads, widest span in um} that its net meets. Returns the count of each
# cell.
proc clock_balance::resize_delay_buffers {block rules} {
  set sizes {}
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set loads [expr {[llength [$net getITerms]] - 1}]
    set box [$net getTermBBox]
    set span [ord::dbu_to_microns [expr {[$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]}]]
    foreach rule $rules {
      lassign $rule master most reach
      if {$loads <= $most && $span <= $reach} {
        if {[[$inst getMaster] getName] ne $master} {
          $inst swapMaster [[ord::get_db] findMaster $master]
        }
        dict incr sizes $master
        break
      }
    }
  }
  return $sizes
}
