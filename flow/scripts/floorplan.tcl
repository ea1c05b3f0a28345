# Floorplan, SRAM placement, pins, scan flops and power grid

source [file join [file dirname [info script]] load.tcl]
set block [ord::get_db_block]

# Metal revision tie pairs
# Each revision bit has a tie-high and a tie-low cell, and a metal-only
# revision moves the bit's wire from one to the other. The pairs are marked
# dont-touch here, ahead of the tie fanout repair, which would otherwise
# replace the cell that drives the bit and delete the one that drives nothing.
set revision_cells {}
foreach inst [$block getInsts] {
  if {[regexp {g_metal_revision\\?\[([0-9]+)\\?\]\.u_tie_pair\.u_(high|low)$} [$inst getName] -> bit side]} {
    dict set revision_cells $bit $side $inst
  }
}
if {[dict size $revision_cells] != 8} {
  error "found [dict size $revision_cells] metal revision tie pairs, expected 8"
}
dict for {bit pair} $revision_cells {
  foreach side {high low} {
    set inst [dict get $pair $side]
    $inst setDoNotTouch true
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch true
      }
    }
  }
}

# Synthesis leaves one tie cell for all constant pins (over a thousand
# RESET_B pins of flops without reset), which breaks the fanout limit of 8.
# Each load gets its own tie before the buffers go, as a tie may drive them.
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells [file dirname $tie]] 0] library]]
  repair_tie_fanout -separation 2 $library/$tie
}

# Synthesis buffers go; the placer and repair insert their own
remove_buffers

# Outline, snapped to whole sites and rows
set site [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set left [expr {ceil($core_margin / $site_width) * $site_width}]
set bottom [expr {ceil($core_margin / $row_height) * $row_height}]
set right [expr {$left + round($core_width / $site_width) * $site_width}]
set top [expr {$bottom + round($core_height / $row_height) * $row_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$right + $left}] [expr {$top + $bottom}]] \
  -core_area [list $left $bottom $right $top]

# Tracks on the cell grid for Metal1 to Metal5
make_tracks Metal1 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# SRAMs, found by master
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] $inst
  }
}
foreach name {pb0.sram pb1.sram dx0.sram dx1.sram dy0.sram dy1.sram} {
  if {![dict exists $macros $name]} {
    error "SRAM instance $name not found"
  }
}
proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Program buffer: one row flush with the north edge, pins facing south
lassign [macro_size [dict get $macros pb0.sram]] pb_width pb_height
set row_width [expr {2 * $pb_width + $program_buffer_gap}]
set pb0_x [expr {$core_left + round(($core_right - $core_left - $row_width) / 2.0)}]
set pb1_x [expr {$pb0_x + $pb_width + $program_buffer_gap}]
set pb_y [expr {$core_top - $pb_height}]
place_macro -macro_name pb0.sram -location [list $pb0_x $pb_y] -orientation R0 -exact
place_macro -macro_name pb1.sram -location [list $pb1_x $pb_y] -orientation R0 -exact

# Data banks: face-to-face pairs in the south corners. The lower macro is
# mirrored so that both pin rows face the bank channel.
lassign [macro_size [dict get $macros dx0.sram]] bank_width bank_height
set upper_y [expr {$core_bottom + $bank_height + $bank_channel}]
place_macro -macro_name dx0.sram -location [list $core_left $core_bottom] -orientation MX -exact
place_macro -macro_name dx1.sram -location [list $core_left $upper_y] -orientation R0 -exact
set bank_y_x [expr {$core_right - $bank_width}]
place_macro -macro_name dy0.sram -location [list $bank_y_x $core_bottom] -orientation MX -exact
place_macro -macro_name dy1.sram -location [list $bank_y_x $upper_y] -orientation R0 -exact
foreach inst [dict values $macros] {
  $inst setPlacementStatus FIRM
}

# Rows and halos. Rows stop 10 um from every SRAM, which is the halo on the
# pin faces and leaves 100 um of rows in each bank channel. The short rows
# left beside the program buffer row would get no supply strap, so they go.
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_pin_halo -row_min_width 20

# The gap between pb0 and pb1 ends at the north edge and carries no cells
set gap_left [expr {$pb0_x + $pb_width}]
set blockage [odb::dbBlockage_create $block \
  [ord::microns_to_dbu $gap_left] [ord::microns_to_dbu [expr {$pb_y - $sram_pin_halo}]] \
  [ord::microns_to_dbu [expr {$gap_left + $program_buffer_gap}]] [ord::microns_to_dbu $core_top]]

# Pins: fill port and status south between the banks with clk and rst_n at
# the centre, APB west between the bank and the program buffer, scan east.
set south_left [expr {$core_left + $bank_width + $sram_halo}]
set south_right [expr {$core_right - $bank_width - $sram_halo}]
set centre [expr {($core_left + $core_right) / 2.0}]
set side_bottom [expr {$upper_y + $bank_height + $sram_halo}]
set side_top [expr {$pb_y - $sram_pin_halo}]
set_io_pin_constraint -pin_names [get_ports $centre_pins] \
  -region bottom:[expr {$centre - 8}]-[expr {$centre + 8}]
set_io_pin_constraint -pin_names [get_ports $south_pins] -region bottom:$south_left-$south_right
set_io_pin_constraint -pin_names [get_ports $west_pins] -region left:$side_bottom-$side_top
set_io_pin_constraint -pin_names [get_ports $east_pins] -region right:$side_bottom-$side_top
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

# Metal revision pairs in one row by the APB pins, each tie-high cell
# abutting its tie-low cell. Placement, repair and the grid's connection
# skip dont-touch cells, so the mark comes off for the grid and goes back.
set pin_heights {}
foreach bterm [$block getBTerms] {
  if {![string match apb_* [$bterm getName]]} continue
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  lappend pin_heights [ord::dbu_to_microns $pin_y]
}
set revision_x [expr {$core_left + $revision_inset}]
set revision_y [expr {[tcl::mathop::+ {*}$pin_heights] / [llength $pin_heights]}]
set revision_row "NULL"
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[ord::microns_to_dbu $revision_y] >= [$box yMin] && [ord::microns_to_dbu $revision_y] < [$box yMax]} {
    set revision_row $row
  }
}
if {$revision_row eq "NULL"} {
  error "no row at y = $revision_y um for the metal revision pairs"
}
set site_dbu [[$revision_row getSite] getWidth]
set x [expr {[[$revision_row getBBox] xMin] + int(ceil(([ord::microns_to_dbu $revision_x] - [[$revision_row getBBox] xMin]) / double($site_dbu))) * $site_dbu}]
set y [[$revision_row getBBox] yMin]
for {set bit 0} {$bit < 8} {incr bit} {
  foreach side {high low} {
    set inst [dict get $revision_cells $bit $side]
    $inst setDoNotTouch false
    $inst setOrient [$revision_row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  set x [expr {$x + $revision_gap_sites * $site_dbu}]
}

# Scan flops go in before the grid, which they crash on this PDK
set_dft_config -max_chains $scan_chains -clock_mixing clock_mix
scan_replace

source [file join [file dirname [info script]] grid.tcl]

dict for {bit pair} $revision_cells {
  foreach side {high low} {
    [dict get $pair $side] setDoNotTouch true
  }
}

write_db $::env(STAGE_OUTPUT)
