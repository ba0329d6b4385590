# ===========================================================================
# eco_procs.tcl : procedures of the alarm ECO steps
# ===========================================================================

# Netlist names of the patch as the database holds them
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Nets of a clock gate's tree that carry its true phase. The tree holds
# inverter pairs as well as buffers.
proc tree_nets {gate_name} {
  set gate [[ord::get_db_block] findInst [db_name $gate_name]]
  if {$gate eq "NULL"} {
    utl::error FLW 1051 "no clock gate $gate_name"
  }
  set found {}
  set queue [list [[$gate findITerm GCLK] getNet] 0]
  while {[llength $queue]} {
    set queue [lassign $queue net inverted]
    if {!$inverted} {
      lappend found $net
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|CKBUF)} $master]} {
        lappend queue [[$inst findITerm Y] getNet] $inverted
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        lappend queue [[$inst findITerm Y] getNet] [expr {!$inverted}]
      }
    }
  }
  return $found
}

# Every cell with its place, and every net with a print of its wires, for
# the figures of the change
proc layout_record {path} {
  set block [ord::get_db_block]
  set record [open $path w]
  foreach inst [$block getInsts] {
    puts $record [list cell [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      puts $record [list net [$net getName] {}]
    } else {
      set box [$wire getBBox]
      puts $record [list net [$net getName] [list [$wire getLength] [$wire count] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  close $record
}
