# Register file membership: its own flops and clock gates, plus every
# combinational cell whose whole fan-out stays inside the register file.
# Synthesis gives combinational cells no hierarchical names, so we collect the
# read, bypass and write-select logic this way. Growth stops at every flop,
# latch and clock gate (a CLK or GATE pin on this PDK).

proc regfile_members {block prefix} {
  set members {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      dict set members [$inst getName] 1
    }
  }

  set grown 1
  while {$grown} {
    set grown 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $members $name]} continue
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isFiller]} continue
      if {[$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL"} continue
      set sinks 0
      set inside 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] > 0} {
          set inside 0
          break
        }
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          incr sinks
          if {![dict exists $members [[$load getInst] getName]]} {
            set inside 0
            break
          }
        }
        if {!$inside} break
      }
      if {$inside && $sinks > 0} {
        dict set members $name 1
        set grown 1
      }
    }
  }
  return [dict keys $members]
}

# Put every listed cell that is not yet in a group into the register file's
proc join_regfile_group {block group names} {
  set added 0
  foreach name $names {
    set inst [$block findInst $name]
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr added
    }
  }
  return $added
}

# Padding on the register file's cells, held by the placer and not the database
proc pad_regfile_group {group sites} {
  foreach inst [$group getInsts] {
    dpl::set_padding_inst $inst $sites $sites
  }
}
