# Rebuffer runs

# Repair can string long runs of rebuffer cells along one path and then stall
# on it. We take such runs out, and the caller mends slew and load again and
# finishes with sizing and cloning only. Returns the number of cells removed.
proc remove_rebuffer_runs {block} {
  set runs {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set output [$inst findITerm X]
    set loads [lsearch -all -inline -not [[$output getNet] getITerms] $output]
    if {[llength $loads] == 1 && [string match rebuffer* [[[lindex $loads 0] getInst] getName]]} {
      lappend runs [$inst getName] [[[lindex $loads 0] getInst] getName]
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
