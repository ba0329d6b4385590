# ===========================================================================
# port_registers.tcl : registers next to a level's ports
# ===========================================================================

# Port registers are found by walking the logic from each port to the
# first flops. Paths into a slice end at its pins, and paths into a clock
# gate's enable at the gate, which is no register of the port. Each
# register's clock pin is kept by name, and each slice pin reached on the
# way is kept apart, because the registers behind it lie in the slice.
proc cone_walk {bterm} {
  set registers {}
  set block_pins {}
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
        dict set block_pins "[$inst getName]/[[$iterm getMTerm] getName]" $iterm
        continue
      }
      if {[string match ICG* [$master getName]]} {
        continue
      }
      if {[$master isSequential]} {
        set clock [$inst findITerm CLK]
        dict set registers [string map {\\ ""} "[$inst getName]/CLK"] $clock
        continue
      }
      foreach other [$inst getITerms] {
        if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend queue [$other getNet]
        }
      }
    }
  }
  return [list $registers $block_pins]
}

proc port_cones {patterns {direction ""}} {
  set registers {}
  set block_pins {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {$direction ne "" && [$bterm getIoType] ne $direction} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lassign [cone_walk $bterm] found pins
        set registers [dict merge $registers $found]
        set block_pins [dict merge $block_pins $pins]
        break
      }
    }
  }
  return [list $registers $block_pins]
}

# Clock pins of the port registers, by name
proc port_registers {patterns {direction ""}} {
  lindex [port_cones $patterns $direction] 0
}
