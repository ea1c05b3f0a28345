# Rebuffer runs

# Repair can string long runs of rebuffer cells along one path and then stall
# on it. We take out runs of at least shortest cells, and the caller mends
# slew and load again and finishes with sizing and cloning only. Returns the
# number of cells removed.
proc remove_rebuffer_runs {block {shortest 2}} {
  set next {}
  set previous {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set output [$inst findITerm X]
    set loads [lsearch -all -inline -not [[$output getNet] getITerms] $output]
    if {[llength $loads] == 1 && [string match rebuffer* [[[lindex $loads 0] getInst] getName]]} {
      dict set next [$inst getName] [[[lindex $loads 0] getInst] getName]
      dict set previous [[[lindex $loads 0] getInst] getName] [$inst getName]
    }
  }
  # Walk each run from its first cell and keep those of at least shortest cells
  set runs {}
  dict for {first second} $next {
    if {[dict exists $previous $first]} continue
    set run [list $first]
    set name $first
    while {[dict exists $next $name]} {
      set name [dict get $next $name]
      lappend run $name
    }
    if {[llength $run] >= $shortest} {
      lappend runs {*}$run
    }
  }
  set runs [lsort -unique $runs]
  puts "rebuffer runs: [llength $runs] cells"
  # remove_buffers with no names strips every buffer, the clock tree too
  if {[llength $runs] > 0} {
    remove_buffers {*}$runs
  }
  return [llength $runs]
}
