# Scan chains stitched by placement. The flops are cut into horizontal bands
# of equal count, one band a chain. Each chain runs west along the lower half
# of its band and back east along the upper half, so that it starts and ends
# near the scan ports on the east edge.

proc flop_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCE] ne "NULL" && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lassign [flop_location $inst] x y
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
  error "only $flop_count scan flops found"
}
set flops [lsort -integer -index 2 $flops]

set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set end [expr {(($chain + 1) * $flop_count) / $scan_chains}]
  set band [lrange $flops $start [expr {$end - 1}]]
  set start $end

  set half [expr {[llength $band] / 2}]
  set westward [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set eastward [lsort -integer -increasing -index 1 [lrange $band $half end]]
  set order {}
  foreach entry [concat $westward $eastward] {
    lappend order [lindex $entry 0]
  }

  # The last flop drives scan_out. A synchronizer stage there would give the
  # synchronizer a second load, and a flop that already drives a port would
  # put two ports on one net, so such flops move inward.
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    set inst [lindex $order $index]
    set net [[$inst findITerm Q] getNet]
    set port_net [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
    if {![regexp {stage\\?\[[0-9]+\\?\]} [$inst getName]] && !$port_net} break
  }
  if {$index < 0} {
    error "chain $chain has no flop that may end it"
  }
  set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

  # Stitch
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    [$inst findITerm SCE] connect $scan_enable
    set data [$inst findITerm SCD]
    if {[$data getNet] ne "NULL"} {
      $data disconnect
    }
    $data connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_[llength $order]_[$inst getId]"]
      $q connect $previous
    }
  }

  # The RTL ties scan_out low. The port moves to the end of the chain, and
  # the tie cell goes with its old net, or the netlist would show it driving
  # the port together with the last flop.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  set ties {}
  foreach iterm [$tied getITerms] {
    if {![$iterm isOutputSignal]} {
      error "scan_out\[$chain\] was tied and also read by [[$iterm getInst] getName]"
    }
    lappend ties [$iterm getInst]
  }
  foreach tie $ties {
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $tied
  puts "scan chain $chain: [llength $order] flops, ends on [[lindex $order end] getName]"
}
