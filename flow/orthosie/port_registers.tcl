# ===========================================================================
# port_registers.tcl : registers next to the top's ports
# ===========================================================================

# Port registers are found by walking the logic from each port to the
# first flops. Paths into a slice end at its pins, and paths into a clock
# gate's enable at the gate, which is no register of the port.
proc cone_registers {bterm} {
  set found {}
  set seen {}
  set queue [list [$bterm getNet]]
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$forward != [$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[string match ICG* [$master getName]]} {
        continue
      }
      if {[$master isSequential]} {
        dict set found [string map {\\ ""} "[$inst getName]/CLK"] 1
        continue
      }
      foreach other [$inst getITerms] {
        if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend queue [$other getNet]
        }
      }
    }
  }
  return $found
}

proc port_registers {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set found [dict merge $found [cone_registers $bterm]]
        break
      }
    }
  }
  return $found
}
