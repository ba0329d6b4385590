# ===========================================================================
# eco_logic.tcl : alarm cones copied from the patched netlist
# ===========================================================================
# The patch (scripts/compare_netlists.py) holds the new flops, the changed
# pins and the gates of their cones. Each cone net is joined to a frozen
# net of the same function where the routed top still has one, and only
# the rest is built anew, under alarm_eco names.
set block [ord::get_db_block]
set db    [ord::get_db]

set handle [open $::env(ALARM_PATCH)]
set ::alarm_patch [read $handle]
close $handle
set ::alarm_patch_nets  [dict get $::alarm_patch nets]
set ::alarm_patch_gates [dict get $::alarm_patch gates]

set ::alarm_nets    {}
set ::alarm_new     {}
set ::alarm_joined  0
set ::alarm_removed {}
set ::alarm_touched {}

# ---------------------------------------------------------------------------
# Names and drivers
# ---------------------------------------------------------------------------
proc eco_net_name {name} {
  return "alarm_eco_net_[string map {[ _ ] _ . _ $ _ \\ {}} [string trim $name _]]"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  return ""
}

proc new_inst {master_name name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 1001 "no cell $master_name for $name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1002 "cannot create $name, the name is taken"
  }
  lappend ::alarm_new $inst
  return $inst
}

proc new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Past an input port's buffer, so that the port keeps its one load
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 1003 "no port $name"
  }
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  if {[llength $loads] == 1 && [string match BUF* [[lindex $loads 0] getMaster] getName]]} {
    return [[[lindex $loads 0] findITerm Y] getNet]
  }
  return $net
}

proc tie_net {value} {
  set name [expr {$value ? "alarm_eco_tie_hi" : "alarm_eco_tie_lo"}]
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set inst [new_inst [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}] $name]
    set net [new_net $name]
    [$inst findITerm [expr {$value ? "H" : "L"}]] connect $net
  }
  return $net
}

proc pin_net {inst_name pin} {
  set inst [[ord::get_db_block] findInst [db_name $inst_name]]
  if {$inst eq "NULL"} {
    utl::error FLW 1004 "no instance $inst_name in the routed top"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net [eco_net_name "[$inst getName]_$pin"]]
    $iterm connect $net
  }
  return $net
}

# ---------------------------------------------------------------------------
# Cone nets
# ---------------------------------------------------------------------------
# A net of the patch becomes, in this order: the leaf that it names, a
# frozen net of the same function, an inverter on a frozen net of the
# opposite function, or a copy of its gate with the inputs resolved alike.
proc resolve {name} {
  if {[dict exists $::alarm_nets $name]} {
    return [dict get $::alarm_nets $name]
  }
  set entry [dict get $::alarm_patch_nets $name]
  if {[dict exists $entry const]} {
    set net [tie_net [dict get $entry const]]
  } elseif {[dict exists $entry port]} {
    set net [port_net [dict get $entry port]]
  } elseif {[dict exists $entry alias]} {
    set net [resolve [dict get $entry alias]]
  } else {
    set net ""
    foreach kind {register gate macro} {
      if {[dict exists $entry $kind]} {
        set net [pin_net [dict get $entry $kind] [dict get $entry pin]]
      }
    }
    if {$net eq ""} {
      set net [joined_net $entry]
    }
    if {$net eq ""} {
      set net [inverted_net $name $entry]
    }
    if {$net eq ""} {
      set net [copied_gate $name $entry]
    }
  }
  dict set ::alarm_nets $name $net
  return $net
}

proc joined_net {entry} {
  foreach frozen [dict get $entry frozen] {
    set net [[ord::get_db_block] findNet $frozen]
    if {$net ne "NULL" && [driver_of $net] ne ""} {
      incr ::alarm_joined
      return $net
    }
  }
  return ""
}

proc inverted_net {name entry} {
  if {![dict exists $entry frozen_inverted]} {
    return ""
  }
  foreach frozen [dict get $entry frozen_inverted] {
    set source [[ord::get_db_block] findNet $frozen]
    if {$source ne "NULL" && [driver_of $source] ne ""} {
      set inst [new_inst INVx1_ASAP7_75t_R "alarm_eco_inv_[string trim $name _]"]
      set net [new_net [eco_net_name $name]]
      [$inst findITerm A] connect $source
      [$inst findITerm Y] connect $net
      incr ::alarm_joined
      return $net
    }
  }
  return ""
}

proc copied_gate {name entry} {
  set gate_name [dict get $entry driver]
  set gate [dict get $::alarm_patch_gates $gate_name]
  set inst [new_inst [dict get $gate cell] "alarm_eco_[string trim $gate_name _]"]
  set inputs {}
  dict for {pin net_name} [dict get $gate pins] {
    set iterm [$inst findITerm $pin]
    if {[$iterm isOutputSignal]} {
      set net [new_net [eco_net_name $net_name]]
      $iterm connect $net
      dict set ::alarm_nets $net_name $net
    } else {
      lappend inputs $iterm $net_name
    }
  }
  foreach {iterm net_name} $inputs {
    $iterm connect [resolve $net_name]
  }
  return [dict get $::alarm_nets $name]
}

# ---------------------------------------------------------------------------
# New flops
# ---------------------------------------------------------------------------
# Created first, so that cones which read them find their outputs.
set flops [dict get $::alarm_patch registers]
dict for {name flop} $flops {
  set inst [new_inst [dict get $flop cell] [db_name $name]]
  dict for {pin net_name} [dict get $flop pins] {
    if {[[$inst findITerm $pin] isOutputSignal]} {
      set net [new_net [eco_net_name $net_name]]
      [$inst findITerm $pin] connect $net
      dict set ::alarm_nets $net_name $net
    }
  }
}
dict for {name flop} $flops {
  set inst [$block findInst [db_name $name]]
  dict for {pin net_name} [dict get $flop pins] {
    if {$pin ne "CLK" && [[$inst findITerm $pin] isInputSignal]} {
      [$inst findITerm $pin] connect [resolve $net_name]
    }
  }
}

# ---------------------------------------------------------------------------
# Changed pins
# ---------------------------------------------------------------------------
# A repair or hold buffer chain in front of a changed pin stays, and the
# new cone drives its head.
proc chain_head {iterm} {
  while {1} {
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return $iterm }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [llength [$net getITerms]] != 2} {
      return $iterm
    }
    set iterm [$inst findITerm A]
  }
}

set swept {}
foreach endpoint [dict get $::alarm_patch endpoints] {
  if {[dict get $endpoint kind] ni {register gate}} {
    utl::error FLW 1005 "the patch changes [dict get $endpoint kind] [dict get $endpoint name], which this step does not handle"
  }
  set inst [$block findInst [db_name [dict get $endpoint name]]]
  dict for {pin net_name} [dict get $endpoint pins] {
    set head [chain_head [$inst findITerm $pin]]
    set old [$head getNet]
    set new [resolve $net_name]
    $head disconnect
    $head connect $new
    lappend swept $old
    lappend ::alarm_touched [$old getName]
    utl::info FLW 1006 "[$inst getName]/$pin now from [$new getName], was [$old getName]"
  }
}

# ---------------------------------------------------------------------------
# Dead gates
# ---------------------------------------------------------------------------
# Logic left driving nothing goes, back through its cone.
proc sweep {net} {
  if {[llength [$net getBTerms]]} { return }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return }
    set driver $iterm
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [$master getType] ne "CORE"
      || [string match ICG* [$master getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other isSpecial]} { continue }
    if {[$iterm isOutputSignal]} {
      foreach load [$other getITerms] {
        if {[$load isInputSignal]} { return }
      }
      if {[llength [$other getBTerms]]} { return }
    } else {
      lappend inputs $other
    }
  }
  lappend ::alarm_removed [list [$inst getName] [$master getName]]
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  foreach output $outputs {
    odb::dbNet_destroy $output
  }
  foreach input [lsort -unique $inputs] {
    lappend ::alarm_touched [$input getName]
    sweep $input
  }
}

foreach net $swept {
  sweep $net
}

set report [open $::env(REPORTS_DIR)/removed_gates.txt w]
foreach removed $::alarm_removed {
  puts $report [join $removed "  "]
}
close $report
utl::info FLW 1007 [format "%d flops and %d gates added, %d cone nets joined to frozen nets, %d gates removed" \
  [dict size $flops] [expr {[llength $::alarm_new] - [dict size $flops]}] $::alarm_joined [llength $::alarm_removed]]

# ---------------------------------------------------------------------------
# Starting places
# ---------------------------------------------------------------------------
# Each new cell starts at the mean place of the cells that it connects to,
# new cells at their current place, until the places settle, so that the
# scan and clock steps can pick near neighbours. Clock, scan and large nets
# are left out. The places stay in the strip below the slices, and
# detailed placement makes them legal.
set dbu  [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strip_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "orthosie_slice"} {
    set strip_top [expr {min($strip_top, [[$inst getBBox] yMin] - int(2.5 * $dbu))}]
  }
}

set new_names {}
foreach inst $::alarm_new {
  dict set new_names [$inst getName] 1
}
set fixed {}
set links {}
foreach inst $::alarm_new {
  set name [$inst getName]
  dict set fixed $name {}
  dict set links $name {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {CLK SE SI}} { continue }
    if {[llength [$net getITerms]] > 24} { continue }
    foreach other [$net getITerms] {
      set other_name [[$other getInst] getName]
      if {$other_name eq $name} { continue }
      if {[dict exists $new_names $other_name]} {
        dict lappend links $name $other_name
      } else {
        dict lappend fixed $name [center [[$other getInst] getBBox]]
      }
    }
    foreach bterm [$net getBTerms] {
      dict lappend fixed $name [center [$bterm getBBox]]
    }
  }
}

set strip_center [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + $strip_top) / 2}]]
set place {}
dict for {name points} $fixed {
  if {[llength $points]} {
    dict set place $name [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
                               [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]]
  } else {
    dict set place $name $strip_center
  }
}
for {set round 0} {$round < 40} {incr round} {
  set next {}
  dict for {name points} $fixed {
    set points [concat $points [lmap other [dict get $links $name] { dict get $place $other }]]
    if {![llength $points]} {
      dict set next $name [dict get $place $name]
      continue
    }
    dict set next $name [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
                              [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]]
  }
  set place $next
}

foreach inst $::alarm_new {
  lassign [dict get $place [$inst getName]] x y
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {max([$core xMin], min([$core xMax] - $width, $x - $width / 2))}]
  set y [expr {max([$core yMin], min($strip_top - $height, $y - $height / 2))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
