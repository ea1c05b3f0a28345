# Spare cell clusters for metal-only changes

source [file join [file dirname [info script]] load.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(STAGE_REPORTS)

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Macro keepouts
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[microns [$box xMin]] - $spare_clearance}] [expr {[microns [$box yMin]] - $spare_clearance}] \
    [expr {[microns [$box xMax]] + $spare_clearance}] [expr {[microns [$box yMax]] + $spare_clearance}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "FIRM"} continue
  set box [$inst getBBox]
  lappend fixed_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlaps {box boxes} {
  lassign $box x1 y1 x2 y2
  foreach other $boxes {
    lassign $other a1 b1 a2 b2
    if {$x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2} {
      return 1
    }
  }
  return 0
}

# Cluster contents: the rows of cells, then the tie cells, each added to the
# shorter row. The antenna diode stays unconnected for a later change.
set masters {}
set input_pins 0
foreach row $spare_rows {
  foreach name $row {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "no master $name"
    }
    dict set masters $name $master
    if {[$master getType] eq "CORE_ANTENNACELL"} continue
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        incr input_pins
      }
    }
  }
}
foreach name $spare_ties {
  dict set masters $name [$db findMaster $name]
}
if {$input_pins > [llength $spare_ties] * $spare_tie_fanout} {
  error "$input_pins spare inputs for [llength $spare_ties] ties of $spare_tie_fanout"
}
set layout $spare_rows
foreach tie $spare_ties {
  set widths [lmap row $layout {
    set width 0
    foreach name $row {
      incr width [[dict get $masters $name] getWidth]
    }
    set width
  }]
  set shortest [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
  lset layout $shortest [concat [lindex $layout $shortest] [list $tie]]
}
set cluster_width 0
foreach row $layout {
  set width 0
  foreach name $row {
    incr width [[dict get $masters $name] getWidth]
  }
  set cluster_width [expr {max($cluster_width, $width)}]
}
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set cluster_rows [llength $layout]

# Rows by their lower edge, for the cluster's stack of rows
set rows_at {}
foreach row [$block getRows] {
  dict lappend rows_at [[$row getBBox] yMin] $row
}
proc row_under {rows_at x y} {
  if {![dict exists $rows_at $y]} {
    return NULL
  }
  foreach row [dict get $rows_at $y] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax]} {
      return $row
    }
  }
  return NULL
}

# Where a cluster centred near (x, y) in um would stand: its rows and its
# lower left corner in dbu, or nothing if it does not fit there
proc cluster_site {x y} {
  global block rows_at cluster_width row_height cluster_rows keepouts fixed_boxes
  set first [lindex [$block getRows] 0]
  set site [[$first getSite] getWidth]
  set origin_y [[$first getBBox] yMin]
  set centre_x [ord::microns_to_dbu $x]
  set bottom [expr {$origin_y + int(round(([ord::microns_to_dbu $y] - $origin_y) / double($row_height) - $cluster_rows / 2.0)) * $row_height}]
  set stack {}
  for {set index 0} {$index < $cluster_rows} {incr index} {
    set row [row_under $rows_at $centre_x [expr {$bottom + $index * $row_height}]]
    if {$row eq "NULL"} {
      return {}
    }
    set box [$row getBBox]
    if {$index == 0} {
      set left [expr {[$box xMin] + (($centre_x - $cluster_width / 2 - [$box xMin]) / $site) * $site}]
    }
    if {$left < [$box xMin] || $left + $cluster_width > [$box xMax]} {
      return {}
    }
    lappend stack $row
  }
  set box [list [microns $left] [microns $bottom] [microns [expr {$left + $cluster_width}]] \
    [microns [expr {$bottom + $cluster_rows * $row_height}]]]
  if {[overlaps $box $keepouts] || [overlaps $box $fixed_boxes]} {
    return {}
  }
  return [list $stack $left $bottom]
}

# Logic to cover: placed cells, binned
set core [$block getCoreArea]
set bin 20.0
set targets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  lassign [$inst getLocation] x y
  dict set targets [list [expr {int([microns $x] / $bin)}] [expr {int([microns $y] / $bin)}]] 1
}
set targets [lmap key [dict keys $targets] {
  list [expr {([lindex $key 0] + 0.5) * $bin}] [expr {([lindex $key 1] + 0.5) * $bin}]
}]

# Candidate centres on a grid, each with the bins it reaches
set candidates {}
set reach_squared [expr {$spare_reach * $spare_reach}]
for {set x [expr {[microns [$core xMin]] + $spare_grid / 2}]} {$x < [microns [$core xMax]]} {set x [expr {$x + $spare_grid}]} {
  for {set y [expr {[microns [$core yMin]] + $spare_grid / 2}]} {$y < [microns [$core yMax]]} {set y [expr {$y + $spare_grid}]} {
    if {[llength [cluster_site $x $y]] == 0} continue
    set reached {}
    set index 0
    foreach target $targets {
      lassign $target tx ty
      if {($tx - $x) * ($tx - $x) + ($ty - $y) * ($ty - $y) <= $reach_squared} {
        lappend reached $index
      }
      incr index
    }
    lappend candidates [list $x $y $reached]
  }
}
puts "spare candidates: [llength $candidates], logic bins: [llength $targets]"

# Greedy cover: the candidate reaching the most uncovered bins, while it
# reaches at least spare_least_bins of them. The last few bins, stray cells
# at the edge of the logic, would each cost a cluster of their own.
set uncovered {}
for {set index 0} {$index < [llength $targets]} {incr index} {
  dict set uncovered $index 1
}
set centres {}
while {[dict size $uncovered] > 0} {
  set best {}
  set best_gain 0
  foreach candidate $candidates {
    set gain 0
    foreach index [lindex $candidate 2] {
      if {[dict exists $uncovered $index]} {
        incr gain
      }
    }
    if {$gain > $best_gain} {
      set best $candidate
      set best_gain $gain
    }
  }
  if {$best_gain < $spare_least_bins} {
    break
  }
  foreach index [lindex $best 2] {
    dict unset uncovered $index
  }
  lappend centres [lrange $best 0 1]
}
set cover_count [llength $centres]

# Extra clusters where changes are most likely, at the free site nearest the
# centre of the module's cells or of the region, and not too close to
# another cluster
foreach {where count} $spare_extra {
  set region [$block findRegion $where]
  if {$region ne "NULL"} {
    set box [lindex [$region getBoundaries] 0]
    set area_box [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  } else {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
      if {[string first $where [$inst getName]] != 0} continue
      lassign [$inst getLocation] x y
      lappend xs [microns $x]
      lappend ys [microns $y]
    }
    if {[llength $xs] == 0} {
      error "no cells or region found for spare extra $where"
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set low [expr {[llength $xs] / 4}]
    set high [expr {3 * [llength $xs] / 4}]
    set area_box [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
  }
  lassign $area_box x1 y1 x2 y2
  for {set index 0} {$index < $count} {incr index} {
    set goal_x [expr {$x1 + ($x2 - $x1) * ($index + 0.5) / $count}]
    set goal_y [expr {($y1 + $y2) / 2}]
    set best {}
    set best_distance 1e9
    foreach candidate $candidates {
      lassign $candidate x y
      set crowded 0
      foreach centre $centres {
        if {hypot($x - [lindex $centre 0], $y - [lindex $centre 1]) < $spare_spacing} {
          set crowded 1
          break
        }
      }
      if {$crowded} continue
      set distance [expr {hypot($x - $goal_x, $y - $goal_y)}]
      if {$distance < $best_distance} {
        set best [list $x $y]
        set best_distance $distance
      }
    }
    if {[llength $best] == 0} {
      error "no free site for an extra spare cluster at $where"
    }
    lappend centres $best
  }
}

# Clusters, numbered from south-west to north-east
set centres [lsort -real -index 1 [lsort -real -index 0 $centres]]
set spares {}
set tie_nets {}
set cluster 0
set placed {}
foreach centre $centres {
  lassign [cluster_site {*}$centre] stack left bottom
  set prefix [format "spare_%02d" $cluster]
  set used {}
  set inputs {}
  set ties {}
  foreach row $stack names $layout {
    set x $left
    foreach name $names {
      set kind [regsub {_[0-9]+$} [string map {sg13g2_ ""} $name] ""]
      if {[string match sg13g2_sdf* $name]} {
        set kind flop
      } elseif {[string match sg13g2_antenna* $name]} {
        set kind antenna
      }
      dict incr used $kind
      set inst [odb::dbInst_create $block [$db findMaster $name] ${prefix}_${kind}_[expr {[dict get $used $kind] - 1}]]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      set x [expr {$x + [[$inst getMaster] getWidth]}]
      lappend spares $inst
      if {$kind in {tielo tiehi}} {
        dict lappend ties $kind $inst
        continue
      }
      if {$kind eq "antenna"} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
  }
  lappend placed [list $prefix [microns $left] [microns $bottom]]

  # Inputs in order, the flop's first, to the tie-low cells and then to the
  # tie-high, at most spare_tie_fanout pins on a tie
  set index 0
  foreach kind {tielo tiehi} {
    if {![dict exists $ties $kind]} continue
    foreach tie [dict get $ties $kind] {
      set net [odb::dbNet_create $block ${prefix}_${kind}_net_[lsearch -exact [dict get $ties $kind] $tie]]
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      foreach iterm [lrange $inputs $index [expr {$index + $spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
      incr index $spare_tie_fanout
      lappend tie_nets $net
    }
  }
  if {$index < [llength $inputs]} {
    error "$prefix has [llength $inputs] inputs and too few ties"
  }
  incr cluster
}

# Supplies first, since global_connect skips dont-touch cells. The spare
# flops stay unmarked until the tree is built, because the tree builder stops
# on a dont-touch register (ODB-0370).
global_connect
foreach inst $spares {
  if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
    $inst setDoNotTouch true
  }
}
foreach net $tie_nets {
  $net setDoNotTouch true
}

# Cells under the clusters move aside
detailed_placement
check_placement -verbose

# Report: clusters, area, utilization and reach
set spare_area 0.0
foreach inst $spares {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set farthest 0.0
set beyond 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match spare_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set nearest 1e9
  foreach centre $centres {
    set nearest [expr {min($nearest, hypot([microns $x] - [lindex $centre 0], [microns $y] - [lindex $centre 1]))}]
  }
  set farthest [expr {max($farthest, $nearest)}]
  if {$nearest > $spare_reach} {
    incr beyond
  }
}

set report [open $reports/3_spare.txt w]
puts $report "spare_clusters [llength $centres]"
puts $report "spare_clusters_cover $cover_count"
puts $report "spare_cells [llength $spares]"
puts $report "spare_area_um2 [format %.1f $spare_area]"
puts $report "utilization_pct [format %.2f [expr {100.0 * $area / $core_area}]]"
puts $report "utilization_without_spares_pct [format %.2f [expr {100.0 * ($area - $spare_area) / $core_area}]]"
puts $report "farthest_cell_um [format %.1f $farthest]"
puts $report "cells_beyond_reach $beyond"
puts $report "# cluster, lower left corner (um), cells"
foreach entry $placed {
  lassign $entry prefix x y
  puts $report [format "%s %.2f %.2f %s" $prefix $x $y [join $layout " | "]]
}
close $report
puts [exec cat $reports/3_spare.txt]

write_db $::env(STAGE_OUTPUT)
