# One pad out in front of each leaf branch of clk that ends late at the fast
# corner
#
# The balance pads early branches at the slow corner with sg13g2_buf_2, whose
# delay falls less than the tree's towards the fast corner, so a branch with
# pads can end late there. In rel14 the leaves of the fill port's accept tree,
# each behind one or two pads, ended at 1.364 to 1.399 ns at the fast corner,
# where the earliest register arrived at 1.181 ns: a spread of 0.218 ns
# against 0.20, with 0.348 ns at the slow corner. Each leaf whose registers
# all end beyond the fast target loses its last pad, if its earliest register
# then stays a pad step after the earliest of all at the slow corner. The
# arrivals come from one session a corner on the routed block's extraction
# (scripts/clock_report.tcl), and only the changed clock nets are routed again.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] route_layers.tcl]
source [file join [file dirname [info script]] regfile_group.tcl]
source [file join [file dirname [info script]] eco_nets.tcl]
source [file join [file dirname [info script]] eco_place_route.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
set block [ord::get_db_block]
set group [$block findGroup regfile]
set reports $::env(STAGE_REPORTS)

# Register arrivals of clk at each corner, by pin name
proc read_arrivals {file} {
  set arrivals {}
  set source [open $file]
  while {[gets $source line] >= 0} {
    lassign [split $line \t] clock kind pin time
    if {$clock eq "clk" && $kind eq "register"} {
      dict set arrivals $pin $time
    }
  }
  close $source
  if {[dict size $arrivals] == 0} {
    error "no clk register arrivals in $file"
  }
  return $arrivals
}
set fast [read_arrivals $::env(CLOCK_WORK)/clocks_fast.tsv]
set slow [read_arrivals $::env(CLOCK_WORK)/clocks_slow.tsv]
set fast_min [tcl::mathfunc::min {*}[dict values $fast]]
set fast_max [tcl::mathfunc::max {*}[dict values $fast]]
set slow_min [tcl::mathfunc::min {*}[dict values $slow]]
set limit [expr {$fast_min + $clock_fast_spread - $clock_fast_margin}]
puts [format "fast corner arrivals %.3f to %.3f ns, spread %.3f, leaves beyond %.3f lose a pad" \
  $fast_min $fast_max [expr {$fast_max - $fast_min}] $limit]

# Leaf branches and the arrivals of their registers
set clock_balance::block $block
clock_balance::walk
set leaves {}
foreach iterm $clock_balance::register_pins {
  set pin [string map {\\ {}} "[[$iterm getInst] getName]/CLK"]
  if {![dict exists $fast $pin] || ![dict exists $slow $pin]} {
    error "no arrival for $pin"
  }
  set branch [clock_balance::input_of [[[$iterm getNet] getFirstOutput] getInst]]
  dict lappend leaves $branch [list [dict get $fast $pin] [dict get $slow $pin]]
}

remove_fillers
set before [net_signatures $block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

set removed 0
dict for {branch times} $leaves {
  set earliest_fast [tcl::mathfunc::min {*}[lmap time $times {lindex $time 0}]]
  set earliest_slow [tcl::mathfunc::min {*}[lmap time $times {lindex $time 1}]]
  if {$earliest_fast <= $limit || $earliest_slow - $clock_pad_step < $slow_min} continue
  set name [[$branch getInst] getName]
  if {[clock_balance::unpad $branch 1] > 0} {
    incr removed
    puts [format "pad out in front of %s: %d registers at %.3f ns fast, %.3f ns slow" \
      $name [llength $times] $earliest_fast $earliest_slow]
  }
}
puts "clock pads taken out: $removed"

if {$removed > 0} {
  place_and_route_added $block $group {} $masters $before $reports/5_spread_drc.rpt $reports/5_spread_antenna.rpt
} else {
  filler_placement $fill_cells
  global_connect
}
write_db $::env(STAGE_OUTPUT)
