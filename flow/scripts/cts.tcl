# Clock trees for clk and pclk, early SRAM clocks, setup and hold repair

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] regfile_group.tcl]
source [file join [file dirname [info script]] repair.tcl]
set block [ord::get_db_block]
set group [$block findGroup regfile]

# SRAM clock pins leave the tree builder's sinks. It would balance them with
# the flops, and we want them early.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm A_CLK]
  dict set sram_clocks [$inst getName] [list $pin [$pin getNet]]
  $pin disconnect
}

# The tree. The PDK's fanout limit of 8 holds on clock nets too.
repair_clock_inverters
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list [list $cts_buffer sg13g2_buf_4] \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter 60 -distance_between_buffers $cts_buffer_distance \
  -repair_clock_nets -apply_ndr none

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

# Each SRAM clock gets a buffer of its own beside A_CLK, fed from the tree
# net whose arrival at the slow corner comes closest to the flops' mean
# arrival less the advance. The buffer keeps the edge at A_CLK sharp.
lassign [::clock_arrival::measure clk] clock_name clock_pins clock_means
set target [expr {[dict get $clock_means slow] - $sram_clock_advance * 1e-9}]
proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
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
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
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

# Far sinks
# The tree builder put pb1.enable_q, 800 um from the rest of its cluster, on
# that cluster's leaf net (route-6), and its clock pin then missed the slew
# limit. A sink over 400 um from its leaf buffer gets a buffer of its own
# beside it, fed from the net that feeds the nearest other leaf buffer, so
# that it stays at the leaves' level of the tree.
set far_limit [ord::microns_to_dbu 400.0]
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
repair_timing -hold -hold_margin $hold_margin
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
write_db $::env(STAGE_OUTPUT)
