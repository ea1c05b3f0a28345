# Timing of the paths through the nets of a metal change, slow and fast corners
# STAGE_INPUT=build/rigel/6_final.odb RIGEL_SDC=constraints/rigel_func.sdc CHANGE_NETS="..." \
#   openroad -exit scripts/metal_change_timing.tcl

source [file join [file dirname [info script]] .. flow scripts load.tcl]
set ::clock_tree_built 1
read_sdc $::env(RIGEL_SDC)
set_propagated_clock [all_clocks]

# The final stage's extraction, scaled to each corner as sign-off does
source [file join [file dirname [info script]] extraction.tcl]
set final [file rootname $::env(STAGE_INPUT)]
read_corner_spefs $final.spef [file join [file dirname $::env(STAGE_INPUT)] metal_change_timing]

foreach net $::env(CHANGE_NETS) {
  set found [get_nets -quiet $net]
  if {[llength $found] == 0} {
    error "no net $net"
  }
  foreach corner {slow fast} {
    foreach {kind delay} {setup max hold min} {
      set paths [find_timing_paths -through $found -path_delay $delay -scenes $corner -group_path_count 1]
      if {[llength $paths] == 0} {
        error "no timed path through $net at the $corner corner"
      }
      set path [lindex $paths 0]
      puts [format "%-34s %-5s %-5s %8.3f ns  %s -> %s" $net $corner $kind [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
