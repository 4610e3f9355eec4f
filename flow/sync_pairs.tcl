# Synchronizer stages: each first-stage flop with the second stage that it
# drives, directly or through one inverter, and the inverters between them

proc driven_loads {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
    }
  }
  return $loads
}

proc is_second_stage_data {iterm} {
  return [expr {[string match *second_stage* [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq "D"}]
}

proc sync_pairs {block} {
  set pairs {}
  foreach first [$block getInsts] {
    if {![string match *first_stage* [$first getName]] || ![[$first getMaster] isSequential]} {
      continue
    }
    set second ""
    set between {}
    foreach load [driven_loads $first] {
      set inst [$load getInst]
      if {[is_second_stage_data $load]} {
        set second $inst
      } elseif {[string match INV* [[$inst getMaster] getName]]} {
        foreach next [driven_loads $inst] {
          if {[is_second_stage_data $next]} {
            set second [$next getInst]
            lappend between $inst
          }
        }
      }
    }
    if {$second eq ""} {
      error "synchronizer [$first getName] drives no second stage"
    }
    lappend pairs [list $first $second $between]
  }
  return $pairs
}
