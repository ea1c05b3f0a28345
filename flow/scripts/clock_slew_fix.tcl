# A clock buffer of its own beside each register clock pin that
# clock_slew_find.tcl listed, on the routed block after the ECO rounds
#
# In rel12e and rel12f the routed leaf net of the slot 1 write-back gate ran
# 272 um from its sg13g2_buf_8 to u_ls_result.g_slot[1].wb_result_q[17], with
# 1.0 kohm of wire (0.7 kohm in rel12d), and the clock pin's slew at the
# typical corner read 201.6 ps against sign-off's 150 ps. Listed pins of one
# net within the cluster distance share one buffer, placed at their centre
# and fed from the net that fed them, and only the changed nets are routed
# again. Every other cell stays where it is.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] route_layers.tcl]
source [file join [file dirname [info script]] regfile_group.tcl]
source [file join [file dirname [info script]] eco_nets.tcl]
source [file join [file dirname [info script]] eco_place_route.tcl]
set block [ord::get_db_block]
set group [$block findGroup regfile]
set reports $::env(STAGE_REPORTS)
set cluster [ord::microns_to_dbu 50.0]

# Listed pins by the net that feeds them
set by_net {}
foreach iterm [listed_iterms $block $::env(CLOCK_SLEW_PINS)] {
  dict lappend by_net [[$iterm getNet] getName] $iterm
}

remove_fillers
set before [net_signatures $block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Clusters of pins within the distance of the cluster's first pin
set count 0
set added {}
dict for {net_name iterms} $by_net {
  set net [$block findNet $net_name]
  while {[llength $iterms] > 0} {
    lassign [[lindex $iterms 0] getAvgXY] found x0 y0
    set members {}
    set rest {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $x0) + abs($y - $y0) <= $cluster} {
        lappend members $iterm
      } else {
        lappend rest $iterm
      }
    }
    set iterms $rest
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set name clock_slew_buffer_$count
    incr count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_slew_buffer] $name]
    set local [odb::dbNet_create $block ${name}_net]
    $local setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $local
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $local
    }
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    lappend added $buffer
    puts "clock slew buffer $name on [$net getName] for [llength $members] pins: [lmap iterm $members {[$iterm getInst] getName}]"
  }
}
puts "clock slew buffers added: $count"

if {$count > 0} {
  place_and_route_added $block $group $added $masters $before $reports/5_slew_drc.rpt $reports/5_slew_antenna.rpt
} else {
  filler_placement $fill_cells
  global_connect
}
write_db $::env(STAGE_OUTPUT)
