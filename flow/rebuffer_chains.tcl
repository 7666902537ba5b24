proc rebuffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set driven 0
    set feeds 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[$iterm isInputSignal]} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal] && [string match rebuffer* [[$other getInst] getName]]} {
            set driven 1
          }
        }
      } elseif {[$iterm isOutputSignal]} {
        set loads [lmap other [$net getITerms] {expr {[$other isInputSignal] ? [[$other getInst] getName] : [continue]}}]
        if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0 && [string match rebuffer* [lindex $loads 0]]} {
          set feeds 1
        }
      }
    }
    if {$driven || $feeds} {
      lappend chained [$inst getName]
    }
  }
  return $chained
}
