# Clock trees for clk and pclk, early SRAM clocks, setup and hold repair

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] regfile_group.tcl]
source [file join [file dirname [info script]] repair.tcl]
set block [ord::get_db_block]
set group [$block findGroup regfile]
proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAM clock pins leave the tree builder's sinks. It would balance them with
# the flops, and we want them early.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm A_CLK]
  dict set sram_clocks [$inst getName] [list $pin [$pin getNet]]
  $pin disconnect
}

# Clock gates at the centre of their sinks
# Placement leaves a gate beside its enable logic, and the tree below it
# then starts there. In the placement under route-8 the MAC stage gates and
# the fill request gate sat 780 to 850 um from the mean of their registers.
# Each gate goes to the mean of its GCLK loads, outside the macro halos.
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}
estimate_parasitics -placement
set enable_before {}
foreach gate $gates {
  dict set enable_before [$gate getName] [get_property [get_pins [$gate getName]/GATE] slack_max]
}
set keepouts {}
set halo [ord::microns_to_dbu [expr {$sram_halo + 2.0}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set gate_moves {}
foreach gate $gates {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count == 0} continue
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  foreach box $keepouts {
    lassign $box x_min y_min x_max y_max
    if {$x <= $x_min || $x >= $x_max || $y <= $y_min || $y >= $y_max} continue
    set sides [list [list [expr {$x - $x_min}] $x_min $y] [list [expr {$x_max - $x}] $x_max $y] \
      [list [expr {$y - $y_min}] $x $y_min] [list [expr {$y_max - $y}] $x $y_max]]
    lassign [lindex [lsort -integer -index 0 $sides] 0] step x y
  }
  dict set gate_moves [$gate getName] [list $count {*}[cell_centre $gate]]
  set box [$gate getBBox]
  $gate setLocation [expr {$x - ([$box xMax] - [$box xMin]) / 2}] [expr {$y - ([$box yMax] - [$box yMin]) / 2}]
  $gate setPlacementStatus PLACED
}
detailed_placement
estimate_parasitics -placement
set report [open $::env(STAGE_REPORTS)/4_cts_gate_enable.rpt w]
puts $report [format "%-62s %6s %10s %12s %12s" gate sinks "moved (um)" "before (ns)" "after (ns)"]
set worst_before 1.0
set worst_after 1.0
foreach gate $gates {
  set name [$gate getName]
  set after [get_property [get_pins $name/GATE] slack_max]
  set before [dict get $enable_before $name]
  set count 0
  set moved 0.0
  if {[dict exists $gate_moves $name]} {
    lassign [dict get $gate_moves $name] count old_x old_y
    lassign [cell_centre $gate] x y
    set moved [ord::dbu_to_microns [expr {abs($x - $old_x) + abs($y - $old_y)}]]
  }
  puts $report [format "%-62s %6d %10.1f %12.3f %12.3f" $name $count $moved $before $after]
  set worst_before [expr {min($worst_before, $before)}]
  set worst_after [expr {min($worst_after, $after)}]
}
close $report
puts [format "clock gate enable slack: worst %.3f ns before the move, %.3f ns after" $worst_before $worst_after]

# The tree. The PDK's fanout limit of 8 holds on clock nets too.
repair_clock_inverters
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list [list $cts_buffer sg13g2_buf_4] \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter 60 -distance_between_buffers $cts_buffer_distance \
  -repair_clock_nets -apply_ndr none

source [file join [file dirname [info script]] clock_balance.tcl]

# The tree builder's delay buffers
# The tree builder evens out the gated trees and the free leaves with chains
# of delay buffers of the root's cell, sg13g2_buf_16, on the ungated side,
# where they toggle every cycle. In int5 its 85 delay buffers took 2.4 mW of
# the 11.3 mW of clock power. A stage of such a chain drives a few pins close
# by, where a small buffer gives about the same delay (0.10 to 0.12 ns at the
# slow corner for a buf_16 into a buf_16 and a buf_2 into a gate in int5) for
# a fraction of the power. Each delay buffer with few loads close by takes
# the smallest cell of the rules in the settings. The balancing after it
# measures the tree as it is.
puts "tree builder's delay buffers resized: [clock_balance::resize_delay_buffers $block $delay_buffer_rules]"

# The tree builder's leaf buffers
# Its last level below each gate (the buffers named *__f_*) takes the root's
# cell, sg13g2_buf_16, though each drives at most eight register clock pins
# close by. The 578 of them in cts-19 took 2.4 mW. They take the tree's own
# cell, whose edge at eight pins within the cluster's 60 um stays sharp.
set leaf_resized 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_*__f_* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_buf_16"} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] - 1 > $cts_cluster_size} continue
  $inst swapMaster [[ord::get_db] findMaster $cts_buffer]
  incr leaf_resized
}
puts "tree builder's leaf buffers resized: $leaf_resized"

# Gated sinks to their nearest leaf
# The tree builder clusters sinks only on nets of over 200 sinks. A gated
# net is split by area alone, each leaf takes an even share of the sinks,
# and the leaf nearest the middle gets what its neighbours had no room for.
# In route-8 that put buffer_addr[0] and four other accept_clk sinks 390 to
# 660 um from their leaf. Each sink of a gated or APB tree goes to the
# nearest leaf of its own tree at the same depth that has room under the
# fanout limit, where that saves over 50 um, so the tree keeps its levels.
set tree_roots {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_slgcp_1"} {
    lappend tree_roots [[$inst findITerm GCLK] getNet]
  } elseif {[string match sg13g2_mux2_* $master] && [[$inst findITerm X] getNet] ne "NULL"
      && [[[$inst findITerm X] getNet] getSigType] eq "CLOCK"} {
    lappend tree_roots [[$inst findITerm X] getNet]
  }
}
set leaf_gain [ord::microns_to_dbu 50.0]
set far_limit [ord::microns_to_dbu 400.0]
set group_span [ord::microns_to_dbu 100.0]
set reassigned 0
set far_groups 0
foreach root $tree_roots {
  set nets [list [list $root 0]]
  set leaves {}
  set sinks {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    lassign [lindex $nets $index] net depth
    set driver [$net getFirstOutput]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || ![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        set output [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
        if {[$output getNet] ne "NULL"} {
          lappend nets [list [$output getNet] [expr {$depth + 1}]]
        }
        continue
      }
      set leaf 1
      lappend sinks [list $iterm $net $depth]
    }
    if {$leaf && $depth > 0} {
      lassign [$driver getAvgXY] found x y
      lappend leaves [list $net $depth $x $y]
      dict set leaf_loads $net [expr {[llength [$net getITerms]] - 1}]
    }
  }
  set ranked {}
  foreach sink $sinks {
    lassign $sink iterm net depth
    if {$depth == 0} continue
    lassign [$iterm getAvgXY] found x y
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    lappend ranked [list $iterm $net $depth $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
  }
  foreach sink [lsort -integer -decreasing -index 5 $ranked] {
    lassign $sink iterm net depth x y distance
    set best ""
    set best_distance [expr {$distance - $leaf_gain}]
    foreach leaf $leaves {
      lassign $leaf other other_depth other_x other_y
      if {$other eq $net || $other_depth != $depth || [dict get $leaf_loads $other] >= 8} continue
      set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
      if {$other_distance < $best_distance} {
        set best $other
        set best_distance $other_distance
      }
    }
    if {$best eq ""} continue
    $iterm disconnect
    $iterm connect $best
    dict incr leaf_loads $net -1
    dict incr leaf_loads $best
    puts [format "clock sink %s moved from %s to %s (%.0f to %.0f um)" [[$iterm getInst] getName] \
      [$net getName] [$best getName] [ord::dbu_to_microns $distance] [ord::dbu_to_microns $best_distance]]
    incr reassigned
  }

  # A small group of sinks far from the rest of its net (the e3_dest flags
  # of a MAC slot sit 550 um from its lanes) has no leaf near it at all.
  # Sinks still over 400 um from their leaf get one buffer per group, fed
  # like the nearest other leaf buffer so that they stay at the leaf level.
  set far {}
  foreach sink $ranked {
    lassign $sink iterm net depth x y
    set driver [[$iterm getNet] getFirstOutput]
    lassign [$driver getAvgXY] found driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_limit} {
      lappend far [list $iterm $depth $x $y]
    }
  }
  while {[llength $far] > 0} {
    lassign [lindex $far 0] first depth first_x first_y
    set members {}
    set rest {}
    foreach sink $far {
      lassign $sink iterm sink_depth x y
      if {$sink_depth == $depth && [llength $members] < 8
          && abs($x - $first_x) + abs($y - $first_y) <= $group_span} {
        lappend members $sink
      } else {
        lappend rest $sink
      }
    }
    set far $rest
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 2]
      incr sum_y [lindex $member 3]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set best ""
    foreach leaf $leaves {
      lassign $leaf other other_depth other_x other_y
      set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
      if {$other_depth == $depth && ($best eq "" || $distance < $best_distance)} {
        set best $other
        set best_distance $distance
      }
    }
    set leaf_buffer [[$best getFirstOutput] getInst]
    set feed [[$leaf_buffer findITerm A] getNet]
    set name far_clock_buffer_gated_$far_groups
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
    set local [odb::dbNet_create $block ${name}_net]
    $local setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $local
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $local
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    puts "clock sinks [join [lmap member $members {[[lindex $member 0] getInst] getName}] {, }] on a buffer of their own, fed from [$feed getName]"
    incr far_groups
  }
}
puts "gated clock sinks moved to a nearer leaf: $reassigned"
puts "far gated sink groups buffered: $far_groups"

# The tree builder can leave a root buffer over the library's fanout limit
# of 8 where a clock has few sinks (the APB clock's root drove 16 leaf
# buffers). Such a net's loads are dealt by position to new buffers of the
# tree's own type, at most eight each, so that the branch gains one level.
proc split_clock_fanout {block master limit} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} continue
    set loads [lsearch -all -inline -not [$net getITerms] $driver]
    if {[llength $loads] <= $limit} continue
    set sorted {}
    foreach load $loads {
      lassign [$load getAvgXY] found x y
      lappend sorted [list $load $x $y]
    }
    set sorted [lsort -integer -index 1 $sorted]
    set groups [expr {([llength $sorted] + $limit - 1) / $limit}]
    if {$groups > $limit} {
      error "clock net [$net getName] has [llength $loads] loads, too many for one split"
    }
    for {set index 0} {$index < $groups} {incr index} {
      set members [lrange $sorted [expr {$index * $limit}] [expr {($index + 1) * $limit - 1}]]
      set name split_[$net getName]_$index
      set buffer [odb::dbInst_create $block $master $name]
      set local [odb::dbNet_create $block ${name}_net]
      $local setSigType CLOCK
      set sum_x 0
      set sum_y 0
      foreach member $members {
        lassign $member load x y
        $load disconnect
        $load connect $local
        incr sum_x $x
        incr sum_y $y
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $local
      $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $buffer setPlacementStatus PLACED
      $buffer setSourceType TIMING
    }
    puts "clock net [$net getName]: [llength $loads] loads split over $groups buffers"
    incr count
  }
  return $count
}

# Port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(RIGEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Ungated clk tree: nets reached from the clk port through buffers and
# inverters
set tree_nets [list [[$block findBTerm clk] getNet]]
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
  foreach iterm [[lindex $tree_nets $index] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
    if {$output ne "NULL" && [lsearch -exact $tree_nets $output] < 0} {
      lappend tree_nets $output
    }
  }
}

# Far sinks
# The tree builder put pb1.enable_q, 800 um from the rest of its cluster, on
# that cluster's leaf net (route-6), and its clock pin then missed the slew
# limit. A sink over 400 um from its leaf buffer gets a buffer of its own
# beside it, fed from the net that feeds the nearest other leaf buffer, so
# that it stays at the leaves' level of the tree.
set leaves {}
foreach net $tree_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set pins {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver && ![string match clkload* [[$iterm getInst] getName]]} {
      lappend pins [[$iterm getMTerm] getName]
    }
  }
  if {[lsort -unique $pins] eq "CLK" && [string match clknet_* [$net getName]]} {
    lappend leaves [list $net [$driver getInst] {*}[cell_centre [$driver getInst]]]
  }
}
set moved 0
foreach entry $leaves {
  lassign $entry net driver driver_x driver_y
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK" || [$iterm getInst] eq $driver} continue
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $far_limit} continue
    set best ""
    set best_distance ""
    foreach other $leaves {
      lassign $other other_net other_driver other_x other_y
      set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
      if {$other_net ne $net && ($best eq "" || $distance < $best_distance)} {
        set best $other_driver
        set best_distance $distance
      }
    }
    set feed [[$best findITerm A] getNet]
    set name far_clock_buffer_$moved
    set buffer [odb::dbInst_create $block [$best getMaster] $name]
    set local [odb::dbNet_create $block ${name}_net]
    $local setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $local
    $iterm disconnect
    $iterm connect $local
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    puts "clock sink [[$iterm getInst] getName] moved off [$net getName], fed from [$feed getName]"
    incr moved
  }
}
puts "far clock sinks moved: $moved"
split_clock_fanout $block [[ord::get_db] findMaster $cts_buffer] 8
global_connect

# Register-file clock buffers join the fence before balancing. Joined only
# after hold repair, they moved once the tree was balanced, and four
# register-file entries ended 0.15 to 0.2 ns late (cts-12).
join_regfile_group $block $group [regfile_members $block $regfile_module.] 1
clamp_regfile_group $block $group
detailed_placement

# Balance across the gates
set clock_balance::block $block
set clock_balance::pad_master [[ord::get_db] findMaster $clock_pad_buffer]
set clock_balance::tap_master [[ord::get_db] findMaster $clock_tap_buffer]
set clock_balance::tap_far_master [[ord::get_db] findMaster $clock_far_tap_buffer]
set clock_balance::tap_far $clock_far_tap
set gates_before [clock_balance::register_gates]
lassign [clock_balance::summary [clock_balance::measure]] count earliest median latest
set clock_target [expr {$median + $clock_target_offset}]
puts [format "clk register arrival before balancing: %.3f to %.3f ns, median %.3f, target %.3f" \
  $earliest $latest $median $clock_target]
for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
  # Taps hung on a delay buffer's net in an earlier round add to its loads
  # (cts-20 had sg13g2_buf_2 delay buffers driving eight taps, 0.24 ns a
  # stage), so the delay buffers are sized again for the loads they have
  clock_balance::resize_delay_buffers $block $delay_buffer_rules
  lassign [clock_balance::round $clock_target $clock_balance_window $clock_pad_step [expr {$round < $clock_balance_rounds}]] lifted padded pads
  # Each round is judged on legal positions
  detailed_placement
  lassign [clock_balance::summary [clock_balance::measure]] count earliest median latest
  puts [format "balance round %d: %d branches lifted, %d padded with %d buffers, arrivals %.3f to %.3f ns" \
    $round $lifted $padded $pads $earliest $latest]
}

# Every register keeps its gate
set moved_registers {}
dict for {name gate} [clock_balance::register_gates] {
  if {![dict exists $gates_before $name] || [dict get $gates_before $name] ne $gate} {
    lappend moved_registers $name
  }
}
if {[llength $moved_registers] > 0} {
  error "balancing moved [llength $moved_registers] registers to another gate: [lrange $moved_registers 0 9]"
}

# Clock buffers whose loads a lift took away drive nothing and toggle every
# cycle (nine delay buffers of int5). They come out, and so does any buffer
# left without loads by that.
puts "idle clock buffers removed: [clock_balance::remove_idle]"
detailed_placement

# Each SRAM clock gets a buffer of its own beside A_CLK, fed from the tree
# net whose arrival at the slow corner comes closest to the flops' mean
# arrival less the advance. The buffer keeps the edge at A_CLK sharp.
lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
set target [expr {[dict get $clock_means slow] - $sram_clock_advance * 1e-9}]
set buffer_delay 0.12e-9
set wire_delay 0.2e-12
# Taps come from the ungated clk tree only: nets reached from the clk port
# through buffers and inverters, never through a clock gate or the mux.
set tree_nets [list [[$block findBTerm clk] getNet]]
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
  foreach iterm [[lindex $tree_nets $index] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
    if {$output ne "NULL" && [lsearch -exact $tree_nets $output] < 0} {
      lappend tree_nets $output
    }
  }
}
set taps {}
foreach net $tree_nets {
  set driver [$net getFirstOutput]
  # Only strong tree buffers serve. A pad chain's sg13g2_buf_2 would drive
  # the long wire to the macro slowly and delay the gate behind it.
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni {sg13g2_buf_8 sg13g2_buf_16}} continue
  if {[llength [$net getITerms]] > 8} continue
  set inst [$driver getInst]
  set pin [sta::find_pin [$inst getName]/X]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk slow]} continue
  lassign [cell_centre $inst] x y
  lappend taps [list $net [dict get $times clk slow] $x $y]
}
dict for {name entry} $sram_clocks {
  lassign $entry pin root_net
  set inst [$block findInst $name]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_error 1.0
  foreach tap $taps {
    lassign $tap net arrival x y
    set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    set error [expr {abs($arrival + $buffer_delay + $distance * $wire_delay - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best eq ""} {
    set best $root_net
  }
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster $cts_buffer] sram_clock_buffer_[string map {.sram ""} $name]]
  set local [odb::dbNet_create $block sram_clock_[string map {.sram ""} $name]]
  $local setSigType CLOCK
  [$driver findITerm A] connect $best
  [$driver findITerm X] connect $local
  $pin connect $local
  # Outside the halo on the pin face: below an R0 macro, above an MX one
  set offset [ord::microns_to_dbu [expr {$sram_pin_halo + 5.0}]]
  if {[$inst getOrient] eq "MX"} {
    $driver setLocation $pin_x [expr {$pin_y + $offset}]
  } else {
    $driver setLocation $pin_x [expr {$pin_y - $offset}]
  }
  $driver setPlacementStatus PLACED
  $driver setSourceType TIMING
  puts "SRAM clock $name from [$best getName]"
}
split_clock_fanout $block [[ord::get_db] findMaster $cts_buffer] 8
global_connect
detailed_placement
estimate_parasitics -placement
report_clock_latency -clock clk > $::env(STAGE_REPORTS)/4_cts_latency.rpt

# Setup, then hold at both corners. Shift paths are repaired too, because
# the flow constraints leave scan_en free.
# Only long rebuffer runs come out here. In route-5 taking out every pair
# as well took the tree stage from -0.20 to -0.64 ns.
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
if {[remove_rebuffer_runs $block 5] > 0} {
  repair_design
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_buffering
}
# The SRAM data inputs are left out of hold repair here. Their capture
# clock is the long tap wire to A_CLK, which the placement estimate takes at
# the clock wire's 2.49 ohm/um, where the router lays it on Metal3 to Metal5
# at 0.63 to 1.54 ohm/um. At the fast corner the estimate therefore clocks
# the macros after their input registers: in rel12d, pb0.sram/A_CLK read
# 1.33 ns at this stage against 1.14 ns at its registers, and 0.74 ns once
# routed. This stage's repair then put 598 hold buffers in, and 272 of them
# ended on SRAM input paths that held 0.3 to 0.75 ns of hold slack with them
# in the final block. On the same placement, this stage inserted 305 with
# the inputs left out. The route stage repairs hold again on global-route
# parasitics, and the ECO rounds on the extraction, with these inputs in.
set sram_data_inputs {}
foreach pin [get_pins *.sram/*] {
  if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ne "A_CLK"} {
    lappend sram_data_inputs $pin
  }
}
puts "SRAM inputs left to the later hold repairs: [llength $sram_data_inputs]"
set_false_path -hold -to $sram_data_inputs
repair_timing -hold -hold_margin $hold_margin
unset_path_exceptions -hold -to $sram_data_inputs
join_regfile_group $block $group [regfile_members $block $regfile_module.] 1
clamp_regfile_group $block $group

detailed_placement

# Hold buffers and legalization move cells on setup paths, so setup gets a
# last pass by sizing alone, which moves nothing.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_buffering -skip_gate_cloning
detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -group_path_count 1 -format full_clock_expanded \
    > $::env(STAGE_REPORTS)/4_cts_setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 1 -format full_clock_expanded \
    > $::env(STAGE_REPORTS)/4_cts_hold_$corner.rpt
  report_checks -scenes $corner -path_delay max -path_group regfile -group_path_count 5 -format end \
    > $::env(STAGE_REPORTS)/4_cts_regfile_$corner.rpt
  report_checks -scenes $corner -path_delay max -path_group regfile -group_path_count 1 \
    -format full_clock_expanded >> $::env(STAGE_REPORTS)/4_cts_regfile_$corner.rpt
}
report_worst_slack -max
report_worst_slack -min
report_tns

# Leaf distances
# For the main clk and pclk trees and every gated tree, the sink farthest
# from the cell that drives its net (a leaf buffer, or the gate itself).
set tree_roots [list clk [[$block findBTerm clk] getNet]]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_mux2_* $master] && [[$inst findITerm X] getNet] ne "NULL"
      && [[[$inst findITerm X] getNet] getSigType] eq "CLOCK"} {
    lappend tree_roots pclk [[$inst findITerm X] getNet]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set net [[$inst findITerm GCLK] getNet]
    lappend tree_roots [$net getName] $net
  }
}
set tree_rows {}
foreach {tree root} $tree_roots {
  set nets [list $root]
  set count 0
  set worst 0
  set worst_sink ""
  set worst_driver ""
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set port [lindex [$net getBTerms] 0]
      set box [$port getBBox]
      set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
      set driver_name [$port getName]
    } else {
      lassign [$driver getAvgXY] found driver_x driver_y
      set driver_name [[$driver getInst] getName]
    }
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || ![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        set output [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
        continue
      }
      incr count
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance > $worst} {
        set worst $distance
        set worst_sink [$inst getName]/[[$iterm getMTerm] getName]
        set worst_driver $driver_name
      }
    }
  }
  lappend tree_rows [list $tree $count [ord::dbu_to_microns $worst] $worst_sink $worst_driver]
}
set tree_rows [lsort -real -decreasing -index 2 $tree_rows]
set report [open $::env(STAGE_REPORTS)/4_cts_leaf_distance.rpt w]
puts $report [format "%-62s %6s %10s  %s" tree sinks "far (um)" "farthest sink (driver)"]
foreach row $tree_rows {
  lassign $row tree count worst sink driver
  puts $report [format "%-62s %6d %10.1f  %s (%s)" $tree $count $worst $sink $driver]
}
close $report
foreach row [lrange $tree_rows 0 4] {
  lassign $row tree count worst sink driver
  puts [format "leaf distance %.1f um on %s: %s" $worst $tree $sink]
}
# Spare flops take their dont-touch mark now that the tree is built
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
    $inst setDoNotTouch true
  }
}

write_db $::env(STAGE_OUTPUT)
