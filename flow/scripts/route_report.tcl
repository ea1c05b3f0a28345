# Global-route usage of every gcell, and the overflow over the register file
#
# The router's own congestion report lists only gcells that overflow, so it
# cannot show a margin. We read the usage and capacity that global_route
# leaves in the database's gcell grid instead, summed over the signal layers.

set block [ord::get_db_block]
set reports $::env(STAGE_REPORTS)
set grid [$block getGCellGrid]
if {$grid eq "NULL" || [llength [$grid getGridX]] == 0} {
  error "global route left no gcell grid in the database"
}
set fence [lindex [[$block findRegion regfile] getBoundaries] 0]
set tech [$block getTech]
set first [[$tech findLayer $min_routing_layer] getRoutingLevel]
set last [[$tech findLayer $max_routing_layer] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= $first && $level <= $last} {
    lappend layers $layer
  }
}

set map [open $reports/5_route_gcells.txt w]
puts $map "# written by flow/scripts/route_report.tcl: x1 y1 x2 y2 (um) capacity usage overflow, summed over $min_routing_layer to $max_routing_layer"
set dbu [$block getDbUnitsPerMicron]
puts $map "fence [expr {[$fence xMin] / double($dbu)}] [expr {[$fence yMin] / double($dbu)}] [expr {[$fence xMax] / double($dbu)}] [expr {[$fence yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $map "macro [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
  }
}

set xs [concat [$grid getGridX] [[$block getDieArea] xMax]]
set ys [concat [$grid getGridY] [[$block getDieArea] yMax]]
set total_overflow 0
set fence_overflow 0
set fence_gcells 0
set fence_peak 0.0
for {set column 0} {$column < [llength $xs] - 1} {incr column} {
  set x1 [lindex $xs $column]
  set x2 [lindex $xs $column+1]
  for {set row 0} {$row < [llength $ys] - 1} {incr row} {
    set y1 [lindex $ys $row]
    set y2 [lindex $ys $row+1]
    set capacity 0
    set usage 0
    set overflow 0
    foreach layer $layers {
      set layer_capacity [$grid getCapacity $layer $column $row]
      set layer_usage [$grid getUsage $layer $column $row]
      incr capacity [expr {int($layer_capacity)}]
      incr usage [expr {int($layer_usage)}]
      incr overflow [expr {max(0, int($layer_usage - $layer_capacity))}]
    }
    puts $map "[expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}] $capacity $usage $overflow"
    incr total_overflow $overflow
    set centre_x [expr {($x1 + $x2) / 2}]
    set centre_y [expr {($y1 + $y2) / 2}]
    if {$centre_x >= [$fence xMin] && $centre_x < [$fence xMax] && $centre_y >= [$fence yMin] && $centre_y < [$fence yMax]} {
      incr fence_gcells
      incr fence_overflow $overflow
      if {$capacity > 0} {
        set fence_peak [expr {max($fence_peak, 100.0 * $usage / $capacity)}]
      }
    }
  }
}
close $map

set metrics [open $reports/5_route_overflow.txt w]
foreach {name value} [list gcells_regfile $fence_gcells overflow_regfile $fence_overflow \
    peak_usage_regfile_pct [format %.1f $fence_peak] overflow_total $total_overflow] {
  puts $metrics "$name $value"
  puts "$name $value"
}
close $metrics
if {$fence_gcells == 0} {
  error "no gcell lies inside the register-file fence"
}
if {$fence_overflow > 0} {
  error "global route overflows by $fence_overflow tracks over the register file"
}
