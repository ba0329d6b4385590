# ===========================================================================
# eco_scan.tcl : new flops as scan flops in the top's chains
# ===========================================================================
# Each new DFFHQNx<n> becomes SDFHx<n> of the same flavour, as in
# scan_swap.tcl. The flops of one clock gate are then put into the chain as
# one run, right behind the chain flop of the same gate that lies nearest
# to them, so that no new hop crosses between gate groups.

set block [ord::get_db_block]
set db    [ord::get_db]
set eco_flops [dict get $::alarm_patch registers]

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------
set swapped {}
dict for {name flop} $eco_flops {
  set inst [$block findInst [db_name $name]]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    utl::error FLW 1011 "$name is a $master_name, which has no scan twin"
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set inst_name [$inst getName]
  set index [lsearch -exact $::alarm_new $inst]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  lset ::alarm_new $index $scan_inst
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus PLACED
  dict set swapped $name $scan_inst
}

# ---------------------------------------------------------------------------
# Scan enable
# ---------------------------------------------------------------------------
# Each new flop takes the scan_en branch of the nearest frozen scan flop.
set frozen_scan {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $::alarm_new $inst] < 0} {
    lappend frozen_scan [list [center [$inst getBBox]] $inst]
  }
}
dict for {name inst} $swapped {
  set here [center [$inst getBBox]]
  set best ""
  foreach candidate $frozen_scan {
    set gap [distance $here [lindex $candidate 0]]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap [lindex $candidate 1]]
    }
  }
  [$inst findITerm SE] connect [[[lindex $best 1] findITerm SE] getNet]
}

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------
# The flops of a clock gate, through its tree
proc gate_sinks {gate_name} {
  set sinks {}
  foreach net [tree_nets $gate_name] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $inst
      }
    }
  }
  return $sinks
}

# The pin that carries a flop's chain on from its output net: the next SI
# pin, or the scan_out port's buffer, found through buffers. A chain of
# single-load buffers right in front of it (hold cells of the shift path)
# stays with it.
proc chain_end {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  if {$depth > 8} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { continue }
    set next [[$inst findITerm Y] getNet]
    foreach bterm [$next getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { return $iterm }
    }
    set found [chain_end $next [expr {$depth + 1}]]
    if {$found ne ""} {
      return $found
    }
  }
  return ""
}

proc chain_link {net} {
  set link [chain_end $net 0]
  if {$link eq ""} {
    return ""
  }
  while {[$link getNet] ne $net} {
    set feed [$link getNet]
    set loads 0
    set driver ""
    foreach iterm [$feed getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$loads != 1 || $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} { break }
    set link [$driver findITerm A]
  }
  return $link
}

set groups {}
dict for {name flop} $eco_flops {
  dict lappend groups [dict get $flop clock_gate] [dict get $swapped $name]
}
set report [open $::env(REPORTS_DIR)/scan_insertions.txt w]
dict for {gate members} $groups {
  set anchors {}
  foreach inst [gate_sinks $gate] {
    if {[lsearch -exact $::alarm_new $inst] < 0 && [chain_link [[$inst findITerm QN] getNet]] ne ""} {
      lappend anchors $inst
    }
  }
  if {![llength $anchors]} {
    utl::error FLW 1013 "no chain flop behind $gate to join the new flops to"
  }
  set xs [lmap inst $members { lindex [center [$inst getBBox]] 0 }]
  set ys [lmap inst $members { lindex [center [$inst getBBox]] 1 }]
  set middle [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  set anchor [lindex [lsort -integer -index 0 [lmap inst $anchors { list [distance $middle [center [$inst getBBox]]] $inst }]] 0 1]

  # Nearest neighbour walk from the anchor
  set order {}
  set here [center [$anchor getBBox]]
  set left $members
  while {[llength $left]} {
    set next [lindex [lsort -integer -index 0 [lmap inst $left { list [distance $here [center [$inst getBBox]]] $inst }]] 0 1]
    lappend order $next
    set left [lsearch -all -inline -not -exact $left $next]
    set here [center [$next getBBox]]
  }

  set anchor_net [[$anchor findITerm QN] getNet]
  set link [chain_link $anchor_net]
  set previous $anchor_net
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $link disconnect
  $link connect $previous
  puts $report [format "%-36s %3d flops after %s, before %s/%s" $gate [llength $order] [$anchor getName] \
    [[$link getInst] getName] [[$link getMTerm] getName]]
}
close $report
utl::info FLW 1014 "[dict size $swapped] new scan flops in [dict size $groups] runs"
