# ===========================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# ===========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# ---------------------------------------------------------------------------
# Clock domain of each scan flop
# ---------------------------------------------------------------------------
# The clock pin is traced back through buffers, inverters and clock gates
# to a port. Gated branches count as their master clock.
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq ""} { return "" }
    set net $next
  }
  return ""
}

# ---------------------------------------------------------------------------
# Flops that must not end a chain
# ---------------------------------------------------------------------------
# A flop whose D comes from an input port through buffers alone may be the
# first stage of a synchronizer, which must not drive a scan port.
proc fed_by_port {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    if {[llength [$net getBTerms]]} { return 1 }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return 0 }
    set source [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} { return 0 }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

# ---------------------------------------------------------------------------
# Port buffers and ties
# ---------------------------------------------------------------------------
# The flow may have buffered the scan ports before global placement.
proc port_buffer_on {net pin} {
  foreach iterm [$net getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq $pin
        && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc remove_ties {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    } else {
      $iterm disconnect
    }
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}

set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
  set clock_net [[$inst findITerm CLK] getNet]
  set clock [expr {$clock_net eq "NULL" ? "" : [clock_source $clock_net]}]
  dict lappend domains $clock $inst
}

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------
# SCAN_CHAINS pairs each chain number n with the clock port of its domain
# ("0 core_clk 1 core_clk"). Chain n runs from scan_in[n] to scan_out[n].
set chains {}
foreach {number clock} $::env(SCAN_CHAINS) {
  dict lappend chains $clock $number
}
foreach clock [dict keys $domains] {
  if {![dict exists $chains $clock]} {
    utl::error FLW 811 "[llength [dict get $domains $clock]] scan flops on '$clock' have no chain"
  }
}

set column_width [expr {4.32 * $dbu}]
set scan_enable [$block findNet scan_en]
set out_buffer [$db findMaster BUFx2_ASAP7_75t_R]

dict for {clock numbers} $chains {
  if {![dict exists $domains $clock]} {
    utl::error FLW 812 "no scan flop on $clock"
  }
  set flops {}
  foreach inst [dict get $domains $clock] {
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
  set flops [lsort -integer -index 0 $flops]
  set count [llength $flops]
  set bands [llength $numbers]

  for {set band 0} {$band < $bands} {incr band} {
    set number [lindex [lsort -integer $numbers] $band]
    set first  [expr {$band * $count / $bands}]
    set last   [expr {($band + 1) * $count / $bands - 1}]
    set members [lrange $flops $first $last]

    # The flops of a domain are shared out over its chains in bands, west to
    # east. Each band is walked up and down an even number of columns, so
    # that both ends of its chain lie at the south edge with the scan pins.
    set west [lindex $members 0 0]
    set east [lindex $members end 0]
    set columns [expr {max(2, 2 * int(round(($east - $west) / (2.0 * $column_width))))}]
    set step [expr {max(1.0, double($east - $west + 1) / $columns)}]
    set keyed {}
    foreach flop $members {
      lassign $flop x y inst
      set column [expr {min($columns - 1, int(($x - $west) / $step))}]
      set key [expr {$column % 2 ? -$y : $y}]
      lappend keyed [list $column $key $inst]
    }
    set walk [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]

    # A hop between flops of two clock gates is timed with the derate on
    # both branches below the root, which took 2,000 hold buffers a slice.
    # The walk is therefore kept whole within each gate's flops, and the
    # gates follow one another by the mean place of their flops in it.
    set ranks {}
    set rank 0
    foreach inst $walk {
      dict lappend ranks [[[$inst findITerm CLK] getNet] getName] [list [incr rank] $inst]
    }
    set groups {}
    dict for {net members} $ranks {
      set mean [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]] / double([llength $members])}]
      lappend groups [list $mean $members]
    }
    set order {}
    foreach group [lsort -real -index 0 $groups] {
      foreach member [lindex $group 1] { lappend order [lindex $member 1] }
    }

    # Keep a synchronizer's first stage off the end
    set tail [lindex $order end]
    if {[fed_by_port $tail] && [llength $order] > 1} {
      set order [linsert [lrange $order 0 end-1] end-1 $tail]
    }

    # Stitch
    set in_port [$block findBTerm "scan_in\[$number\]"]
    set out_port [$block findBTerm "scan_out\[$number\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
      utl::error FLW 813 "chain $number has no scan_in or scan_out port"
    }
    set previous [$in_port getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$number\]"]
      $in_port connect $previous
    }
    set port_buffer [port_buffer_on $previous A]
    if {$port_buffer ne ""} {
      set previous [[$port_buffer findITerm Y] getNet]
    }
    foreach inst $order {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} { $si disconnect }
      $si connect $previous
      set se [$inst findITerm SE]
      if {[$se getNet] ne $scan_enable} {
        if {[$se getNet] ne "NULL"} { $se disconnect }
        $se connect $scan_enable
      }
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
    }

    # The port was tied off in the RTL. Its tie goes, and the last QN drives
    # the port through the port buffer, or through a new buffer.
    set out_net [$out_port getNet]
    if {$out_net eq "NULL"} {
      set out_net [odb::dbNet_create $block "scan_out\[$number\]"]
      $out_port connect $out_net
    }
    set buffer [port_buffer_on $out_net Y]
    if {$buffer eq ""} {
      remove_ties $out_net
      set buffer [odb::dbInst_create $block $out_buffer "scan_out_buffer_$number"]
      [$buffer findITerm Y] connect $out_net
      set pin_box [lindex [[lindex [$out_port getBPins] 0] getBoxes] 0]
      $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + 2 * $dbu}]
      $buffer setPlacementStatus PLACED
    } else {
      set buffer_input [$buffer findITerm A]
      set tied [$buffer_input getNet]
      $buffer_input disconnect
      if {$tied ne "NULL"} { remove_ties $tied }
    }
    [$buffer findITerm A] connect $previous

    utl::info FLW 814 [format "chain %d on %s: %d flops, %d columns, %d clock gate groups" $number $clock \
      [llength $order] $columns [llength $groups]]
  }
}

# The new buffers take their supplies from the grid's connection rules
global_connect
