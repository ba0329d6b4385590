# ===========================================================================
# fence_join.tcl : repair buffers into the fence of their loads
# ===========================================================================

# Repair buffers join no group, and the legalizer keeps every cell that is
# not in a group out of the fenced pass-through channels, so a buffer in
# front of a channel flop ends up at the channel mouth, up to 150 um away.
# A new cell whose loads all belong to one group joins it. Chains of new
# cells are taken from the flop backwards, one pass a link.
proc join_load_fences {names_before} {
  set block [ord::get_db_block]
  set joined 0
  for {set pass 0} {$pass < 8} {incr pass} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [dict exists $names_before [$inst getName]]} {
        continue
      }
      set groups {}
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} {
            dict set groups [[$load getInst] getGroup] 1
          }
        }
      }
      set group [lindex [dict keys $groups] 0]
      if {[dict size $groups] == 1 && $group ne "NULL"} {
        $group addInst $inst
        incr changed
      }
    }
    incr joined $changed
    if {!$changed} {
      break
    }
  }
  return $joined
}
