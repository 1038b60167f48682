# ============================================================================
# rebuffer_chains.tcl : chains of single-fanout rebuffer cells
# ============================================================================
# h2r_rebuffer_chains BLOCK gives the names of every rebuffer cell in a chain
# of three or more, each cell driving only the next. Used by the repair after
# the clock tree and by the ECO round.

proc h2r_rebuffer_chains { block } {
  set chained {}
  foreach inst [$block getInsts] {
    if { ![string match rebuffer* [$inst getName]] } {
      continue
    }
    # Walk forward from the chain's first cell only
    set input_net [[$inst findITerm A] getNet]
    set driver [$input_net getFirstOutput]
    if { $driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]] } {
      continue
    }
    set chain [list $inst]
    set cell $inst
    while { 1 } {
      set net [[$cell findITerm X] getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
          lappend loads $iterm
        }
      }
      if { [llength $loads] != 1 || [llength [$net getBTerms]] != 0 } {
        break
      }
      set next [[lindex $loads 0] getInst]
      if { ![string match rebuffer* [$next getName]] } {
        break
      }
      lappend chain $next
      set cell $next
    }
    if { [llength $chain] >= 3 } {
      foreach cell $chain {
        lappend chained [$cell getName]
      }
    }
  }
  return $chained
}
