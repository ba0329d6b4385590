# ===========================================================================
# clock_tree_table.tcl : where the clock insertion goes, stage by stage
# ===========================================================================
# For one level, corner and mode (clock_session.tcl), every register and
# macro clock pin is traced back to its clock port through the tree's
# buffers, inverters and clock gates. Each path is cut into segments: the
# buffers ahead of each clock gate, the gate, the buffers behind the last
# gate, and the wire into the sink. Where CLOCK_REGIONS names hierarchical
# instances (the slices at the top), a segment also ends where the path
# enters one. A segment's delay runs from the output of the stage before
# it to the output of its last cell, so that it holds the wire into it,
# and the segments of a path add up to its insertion. Arrivals are taken
# midway between early and late, as in the project's clock check, and the
# late arrival is given beside them for the derate.

source [file join [file dirname [info script]] clock_session.tcl]

set block [ord::get_db_block]
set regions [expr {[info exists ::env(CLOCK_REGIONS)] ? $::env(CLOCK_REGIONS) : ""}]

proc sta_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc mid {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}
proc late {pin} {
  get_property $pin arrival_max_rise
}
proc average {values} {
  expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0}
}
proc stage_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} { return macro }
  if {[string match ICG* $name]} { return gate }
  if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $name]} { return register }
  if {[regexp {^(BUF|INV|HB|CKINV)} $name]} { return buffer }
  return other
}
proc region_of {name} {
  foreach region $::regions {
    if {[string match "$region/*" $name]} { return $region }
  }
  return ""
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc clock_input {inst} {
  foreach name {CLK A} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return ""
}

# ---------------------------------------------------------------------------
# Paths
# ---------------------------------------------------------------------------
# Each tree cell's output arrival is read once.
set out_mid {}
set out_late {}
proc stage_out {iterm} {
  set key [[$iterm getInst] getName]
  if {![dict exists $::out_mid $key]} {
    set pin [sta_pin $iterm]
    dict set ::out_mid $key [mid $pin]
    dict set ::out_late $key [late $pin]
  }
  list [dict get $::out_mid $key] [dict get $::out_late $key]
}

# {{clock sink_kind} {list of {sink_name mid late stages}}}, stages root
# first, each {kind inst_name master mid late}
set sinks {}
set untraced 0
foreach clock [all_clocks] {
  set clock_name [get_property $clock name]
  set ports {}
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend ports [$bterm getNet] }
  }
  # Walk forward to find the sinks of this clock
  set nets $ports
  set seen {}
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} { continue }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set kind [stage_kind $inst]
      set pin_name [[$iterm getMTerm] getName]
      if {$kind eq "gate" && $pin_name ne "CLK"} { continue }
      if {$kind eq "register" && $pin_name ne "CLK"} { continue }
      if {$kind eq "macro" && $pin_name ne "clk"} { continue }
      if {$kind in {register macro}} {
        lappend found [list $kind $iterm]
        continue
      }
      if {$kind ni {buffer gate}} { continue }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  # Trace each sink back to the port
  foreach sink $found {
    lassign $sink kind iterm
    set stages {}
    set net [$iterm getNet]
    set ok 0
    for {set depth 0} {$depth < 64} {incr depth} {
      set driver [driver_of $net]
      if {$driver eq ""} {
        set ok [expr {[lsearch -exact $ports $net] >= 0}]
        break
      }
      set inst [$driver getInst]
      lassign [stage_out $driver] t_mid t_late
      set stages [linsert $stages 0 [list [stage_kind $inst] [$inst getName] [[$inst getMaster] getName] $t_mid $t_late]]
      set input [clock_input $inst]
      if {$input eq "" || [$input getNet] eq "NULL"} { break }
      set net [$input getNet]
    }
    if {!$ok} {
      incr untraced
      continue
    }
    set pin [sta_pin $iterm]
    dict lappend sinks [list $clock_name $kind] [list [get_full_name $pin] [mid $pin] [late $pin] $stages]
  }
}

# ---------------------------------------------------------------------------
# Segments
# ---------------------------------------------------------------------------
# A path's segments, each {label cells delay late_delay masters gate}
proc segments_of {stages sink_mid sink_late} {
  set result {}
  set previous_mid 0.0
  set previous_late 0.0
  set region "-"
  set gates 0
  set current ""
  foreach stage $stages {
    lassign $stage kind name master t_mid t_late
    set stage_region [region_of $name]
    set where [expr {$stage_region eq "" ? "top" : "slice"}]
    if {$::regions eq ""} { set where "level" }
    if {$stage_region ne $region} {
      set gates 0
      set region $stage_region
    }
    if {$kind eq "gate"} {
      incr gates
      set label "$where gate $gates"
    } elseif {$gates == 0} {
      set label "$where buffers before gate 1"
    } else {
      set label "$where buffers after gate $gates"
    }
    if {[string match macro_clock_buffer* [file tail $name]] || [string match *macro_clock_buffer* $name]} {
      set label "$where macro clock buffer"
    }
    if {$current ne "" && [lindex $current 0] eq $label} {
      lset current 1 [expr {[lindex $current 1] + 1}]
      lset current 2 [expr {[lindex $current 2] + $t_mid - $previous_mid}]
      lset current 3 [expr {[lindex $current 3] + $t_late - $previous_late}]
      lset current 4 [concat [lindex $current 4] $master]
    } else {
      if {$current ne ""} { lappend result $current }
      set current [list $label 1 [expr {$t_mid - $previous_mid}] [expr {$t_late - $previous_late}] [list $master]]
    }
    set previous_mid $t_mid
    set previous_late $t_late
  }
  if {$current ne ""} { lappend result $current }
  lappend result [list "wire into the sink" 0 [expr {$sink_mid - $previous_mid}] [expr {$sink_late - $previous_late}] {}]
  return $result
}

# Key of a sink's clock-gate group: its last gate, or its region's root
proc group_of {stages name} {
  set group "[region_of $name] ungated"
  foreach stage $stages {
    if {[lindex $stage 0] eq "gate"} { set group [lindex $stage 1] }
  }
  return $group
}

# Registers on paths from input ports and to output ports
proc clock_pin_of {inst} {
  foreach name {CLK clk} {
    set pin [get_pins -quiet [get_full_name $inst]/$name]
    if {[llength $pin]} { return $pin }
  }
  return ""
}
set port_registers {}
foreach {side ports} [list from [all_inputs -no_clocks] to [all_outputs]] {
  foreach path [find_timing_paths -$side $ports -path_delay max -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path [expr {$side eq "from" ? "endpoint" : "startpoint"}]]
    if {[get_property $pin is_port]} { continue }
    set clock_pin [clock_pin_of [get_cells -of_objects $pin]]
    if {$clock_pin ne ""} { dict set port_registers [get_full_name $clock_pin] $side }
  }
}

proc stats {values} {
  if {![llength $values]} { return [list 0 0 0] }
  list [tcl::mathfunc::min {*}$values] [average $values] [tcl::mathfunc::max {*}$values]
}

# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------
puts "\n==== clock tree of $top, corner $corner, mode $mode"
if {$untraced} {
  puts "FAIL $untraced sink(s) could not be traced back to a clock port"
}
set by_clock {}
dict for {key rows} $sinks {
  lassign $key clock_name kind
  dict set by_clock $clock_name $kind $rows
}
dict for {clock_name by_kind} $by_clock {
  puts "\nclock $clock_name"
  foreach kind {register macro} {
    if {![dict exists $by_kind $kind]} { continue }
    set rows [dict get $by_kind $kind]
    puts [format "\n%s clock pins: %d" $kind [llength $rows]]
    puts [format "%-32s %6s %6s %8s %8s %8s %8s  %s" Segment Sinks Cells "Min" "Mean" "Max" "Late" "Cells used"]
    set order {}
    set table {}
    foreach row $rows {
      lassign $row name sink_mid sink_late stages
      foreach segment [segments_of $stages $sink_mid $sink_late] {
        lassign $segment label cells delay late_delay masters
        if {![dict exists $table $label]} { lappend order $label }
        dict lappend table $label [list $cells $delay $late_delay $masters]
      }
    }
    foreach label $order {
      set entries [dict get $table $label]
      lassign [stats [lmap e $entries { lindex $e 1 }]] least mean most
      set masters {}
      foreach e $entries {
        foreach m [lindex $e 3] { dict incr masters [string map {_ASAP7_75t_R "" _ASAP7_75t_L "" _ASAP7_75t_SL ""} $m] }
      }
      set common [lrange [lsort -stride 2 -index 1 -integer -decreasing $masters] 0 5]
      puts [format "%-32s %6d %6.2f %8.1f %8.1f %8.1f %8.1f  %s" $label [llength $entries] \
        [average [lmap e $entries { lindex $e 0 }]] $least $mean $most \
        [average [lmap e $entries { lindex $e 2 }]] $common]
    }
    # The earliest, the median and the latest sink, stage by stage
    set ranked [lsort -real -index 1 $rows]
    foreach {label index} [list earliest 0 median [expr {[llength $ranked] / 2}] latest end] {
      lassign [lindex $ranked $index] name sink_mid sink_late stages
      set line [list]
      foreach stage $stages {
        lassign $stage stage_kind stage_name master t_mid
        lappend line [format "%s %.1f" [string map {_ASAP7_75t_R "" _ASAP7_75t_L ""} $master] $t_mid]
      }
      puts [format "  %-8s %s: %s -> %.1f" $label $name [join $line " -> "] $sink_mid]
    }
    lassign [stats [lmap row $rows { lindex $row 1 }]] least mean most
    puts [format "%-32s %6d %6s %8.1f %8.1f %8.1f %8.1f" "insertion" [llength $rows] "" $least $mean $most \
      [average [lmap row $rows { lindex $row 2 }]]]
  }

  # Groups and port registers, registers only
  if {![dict exists $by_kind register]} { continue }
  set groups {}
  set port_mid {from {} to {}}
  set other_mid {}
  foreach row [dict get $by_kind register] {
    lassign $row name sink_mid sink_late stages
    dict lappend groups [group_of $stages $name] $sink_mid
    if {[dict exists $port_registers $name]} {
      dict lappend port_mid [dict get $port_registers $name] $sink_mid
    } else {
      lappend other_mid $sink_mid
    }
  }
  set means {}
  set inside {}
  set sizes {}
  dict for {group values} $groups {
    lappend means [average $values]
    lappend inside [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    lappend sizes [list [llength $values] $group [average $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  puts "\nclock-gate groups by size (registers, arrival min, mean and max in ps)"
  foreach row [lsort -integer -decreasing -index 0 $sizes] {
    lassign $row count group mean least most
    puts [format "  %5d %7.1f %7.1f %7.1f  %s" $count $least $mean $most $group]
  }
  lassign [stats $means] least mean most
  puts [format "\nclock-gate groups %d: group means %.1f to %.1f ps (spread %.1f), spread inside a group mean %.1f, worst %.1f" \
    [llength $means] $least $most [expr {$most - $least}] [average $inside] [tcl::mathfunc::max {*}$inside]]
  foreach side {from to} label {"registers from input ports" "registers to output ports"} {
    set values [dict get $port_mid $side]
    if {![llength $values]} { continue }
    lassign [stats $values] least mean most
    puts [format "%-28s %6d: %.1f to %.1f ps, mean %.1f" $label [llength $values] $least $most $mean]
  }
  lassign [stats $other_mid] least mean most
  puts [format "%-28s %6d: %.1f to %.1f ps, mean %.1f" "other registers" [llength $other_mid] $least $most $mean]
}
if {$untraced} {
  exit 1
}
puts "\nTREE TABLE DONE $top $corner $mode"
