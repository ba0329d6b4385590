# ===========================================================================
# hold_classes.tcl : hold buffers by mode and path
# ===========================================================================

set_thread_count [expr {[info exists ::env(HOLD_THREADS)] ? $::env(HOLD_THREADS) : 2}]

foreach name {HOLD_DB HOLD_SPEF HOLD_SDC HOLD_CORNER HOLD_SYNTH_NETLIST HOLD_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "hold_classes: $name is not set"
  }
}
foreach name {HOLD_DB HOLD_SPEF HOLD_SYNTH_NETLIST} {
  if {![file isfile $::env($name)]} {
    error "hold_classes: $name names no file ($::env($name))"
  }
}

# ---------------------------------------------------------------------------
# Libraries, layout and parasitics
# ---------------------------------------------------------------------------
set corner $::env(HOLD_CORNER)
if {$corner ni {SS TT FF}} {
  error "hold_classes: HOLD_CORNER must be SS, TT or FF, not $corner"
}
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

read_db $::env(HOLD_DB)

set families {AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz SIMPLE_*_211120.lib.gz SEQ_*_220123.lib}
foreach flavour {RVT LVT} {
  foreach family $families {
    read_liberty $nldm/asap7sc7p5t_[string map [list * ${flavour}_${corner}_nldm] $family]
  }
}

# The macros have a typical view only, which serves every corner.
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram_256x64} {
  read_liberty $nldm/$macro.lib
}
if {[info exists ::env(HOLD_BLOCK_LIBS)]} {
  foreach lib $::env(HOLD_BLOCK_LIBS) {
    read_liberty $lib
  }
}

read_spef $::env(HOLD_SPEF)

# The flow's view of the constraints, in which scan_en is free and the
# shift paths are timed beside the functional ones, as the repair saw them.
unset -nocomplain ::env(SIGNOFF_MODE)
set ::clock_tree_built 1
foreach sdc $::env(HOLD_SDC) {
  source $sdc
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Hold buffers
# ---------------------------------------------------------------------------
# The repair names every hold buffer hold<n>. The name is trusted only if
# the synthesized netlist has no instance of that form, and every such
# instance must be a buffer.
set pattern {^hold[0-9]+$}
set synth_instances 0
set synth_hold 0
set handle [open $::env(HOLD_SYNTH_NETLIST)]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> cell name]} {
    if {$cell in {module input output wire inout assign}} { continue }
    incr synth_instances
    if {[regexp $pattern $name]} { incr synth_hold }
  }
}
close $handle
if {!$synth_instances} {
  error "hold_classes: no cell instance read from $::env(HOLD_SYNTH_NETLIST)"
}
if {$synth_hold} {
  error "hold_classes: the synthesized netlist has $synth_hold instances named like hold buffers"
}

set hold_buffers {}
set hold_kinds {BUF 0 HB 0}
set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp $pattern [$inst getName]]} {
    if {![regexp {^(BUF|HB)} [$master getName] -> kind]} {
      error "hold_classes: [$inst getName] is a [$master getName], neither buffer nor delay cell"
    }
    dict incr hold_kinds $kind
    dict set hold_buffers [$inst getName] $inst
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    incr registers
  }
}
if {![dict size $hold_buffers]} {
  error "hold_classes: no hold buffer in $::env(HOLD_DB)"
}

# ---------------------------------------------------------------------------
# Netlist helpers
# ---------------------------------------------------------------------------
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc is_hold {inst} {
  dict exists $::hold_buffers [$inst getName]
}

proc instance_of {pin_name} {
  set slash [string last / $pin_name]
  expr {$slash < 0 ? "" : [string range $pin_name 0 [expr {$slash - 1}]]}
}

proc port_name {pin_name} {
  regsub {\[[0-9]+\]$} [lindex [split $pin_name /] end] {} base
  return $base
}

proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {!$count} { return "" }
  if {$count % 2} { return [lindex $values [expr {$count / 2}]] }
  expr {([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}
}

proc clock_arrival {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

# ---------------------------------------------------------------------------
# Clock-gate groups
# ---------------------------------------------------------------------------
# A register belongs to the nearest clock gate above it. A gate that feeds
# further gates (the root gate) forms no group, so the registers that hang
# on it directly are grouped by their leaf net.
proc gate_above {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return $inst }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return "" }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

set parent_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} { continue }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} { continue }
  set gate [gate_above $net]
  if {$gate ne ""} { dict set parent_gates [$gate getName] 1 }
}

proc clock_group {inst} {
  set inst_name [$inst getName]
  if {[dict exists $::groups $inst_name]} { return [dict get $::groups $inst_name] }
  set group ""
  set leaf ""
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
    set leaf [[$clock_pin getNet] getName]
    set gate [gate_above [$clock_pin getNet]]
    if {$gate ne "" && ![dict exists $::parent_gates [$gate getName]]} {
      set group "gate [$gate getName]"
    } else {
      set group "leaf $leaf"
    }
  }
  dict set ::groups $inst_name [list $group $leaf]
  return [list $group $leaf]
}
set groups {}

# ---------------------------------------------------------------------------
# Pin kinds
# ---------------------------------------------------------------------------
# A pin is a port, a pin of a hardened block (a slice at the top), a pin
# of a memory, a register pin or a logic pin.
proc pin_kind {pin} {
  if {[get_property $pin is_port]} { return port }
  set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
  if {[$master isBlock]} {
    return [expr {[string match fakeram* [$master getName]] ? "macro" : "slice"}]
  }
  if {[$master isSequential]} { return register }
  return logic
}

proc launch_clock_pin {inst} {
  if {[dict exists $::clock_pins [$inst getName]]} { return [dict get $::clock_pins [$inst getName]] }
  set found ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} { continue }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] && [get_property $pin is_register_clock]} {
      set found $pin
      break
    }
  }
  dict set ::clock_pins [$inst getName] $found
  return $found
}
set clock_pins {}

# ---------------------------------------------------------------------------
# Worst hold path through each buffer
# ---------------------------------------------------------------------------
# Each buffer takes the class of the worst hold path through its output,
# so a chain that feeds several classes is split between them buffer by
# buffer. Padding is the delay of the hold buffers on that path, and the
# slack without it stands for the path before repair.
set records {}
set untimed 0
dict for {name inst} $hold_buffers {
  set paths [find_timing_paths -through [get_pins $name/Y] -path_delay min -group_path_count 1 \
    -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    dict set records $name [dict create class "no timed path"]
    incr untimed
    continue
  }
  set path [lindex $paths 0]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_kind [pin_kind $start]
  set end_kind [pin_kind $end]

  set points [get_property $path points]
  set padding 0.0
  set previous_inst ""
  set previous_arrival 0.0
  foreach point $points {
    set point_name [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    set point_inst [instance_of $point_name]
    if {$point_inst eq $previous_inst && [dict exists $hold_buffers $point_inst]} {
      set padding [expr {$padding + $arrival - $previous_arrival}]
    }
    set previous_inst $point_inst
    set previous_arrival $arrival
  }
  set required [get_property [lindex $points end] required]
  set slack [get_property $path slack]

  # Launch at the register or block clock pin, or at the port's own data
  # arrival. An output port captures at its required time. The hold check
  # sets the early launch against the late capture, so the derate on the
  # clock paths below their common point adds to the plain skew.
  set launch ""
  set launch_early ""
  if {$start_kind eq "port"} {
    set launch [expr {min([get_property $start arrival_min_rise], [get_property $start arrival_min_fall])}]
    set launch_early $launch
  } else {
    set start_inst [[sta::sta_to_db_pin $start] getInst]
    set clock_pin [launch_clock_pin $start_inst]
    if {$clock_pin ne ""} {
      set launch [clock_arrival $clock_pin]
      set launch_early [get_property $clock_pin arrival_min_rise]
    }
  }
  set capture_pin [get_property $path endpoint_clock_pin]
  if {$end_kind eq "port" || $capture_pin eq "" || $capture_pin eq "NULL"} {
    set capture $required
    set capture_late $required
  } else {
    set capture [clock_arrival $capture_pin]
    set capture_late [get_property $capture_pin arrival_max_rise]
  }
  set arrival [get_property [lindex $points end] arrival]
  set end_clock [get_property $path endpoint_clock]
  set end_clock [expr {$end_clock eq "" || $end_clock eq "NULL" ? "-" : [get_property $end_clock name]}]

  set start_groups {"" ""}
  set end_groups {"" ""}
  if {$start_kind eq "register"} { set start_groups [clock_group $start_inst] }
  if {$end_kind eq "register"} { set end_groups [clock_group [[sta::sta_to_db_pin $end] getInst]] }
  set same_group [expr {[lindex $start_groups 0] ne "" && [lindex $start_groups 0] eq [lindex $end_groups 0]}]
  set same_leaf [expr {[lindex $start_groups 1] ne "" && [lindex $start_groups 1] eq [lindex $end_groups 1]}]

  # Blocks first, then ports, then register to register
  set end_pin [port_name $end_name]
  set start_pin [port_name $start_name]
  if {$end_kind eq "slice"} {
    set class "into a slice pin"
  } elseif {$start_kind eq "slice"} {
    set class "out of a slice pin"
  } elseif {$start_kind eq "macro"} {
    set class "from a macro output"
  } elseif {$end_kind eq "macro"} {
    set class "into a macro input"
  } elseif {$start_kind eq "port"} {
    set class "from an input port"
  } elseif {$end_kind eq "port"} {
    set class "to an output port"
  } elseif {$start_kind eq "register" && $end_kind eq "register"} {
    if {$end_pin eq "SI" && $start_pin in {Q QN}} {
      set class "scan shift"
    } elseif {$same_group} {
      set class "functional, one gate group"
    } else {
      set class "functional, across groups"
    }
  } else {
    set class other
  }

  dict set records $name [dict create class $class start $start_name end $end_name \
    start_pin "$start_kind $start_pin" end_pin "$end_kind $end_pin ($end_clock)" \
    skew [expr {$launch eq "" ? "" : $capture - $launch}] \
    check_skew [expr {$launch eq "" ? "" : $capture_late - $launch_early}] \
    requirement [expr {$required - $capture_late}] \
    data [expr {$launch eq "" ? "" : $arrival - $launch_early - $padding}] \
    padding $padding slack $slack same_leaf $same_leaf same_group $same_group]
}

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------
# A chain is the tree of hold buffers that hangs from one driver. Its root
# buffer is the one whose input is driven by anything but a hold buffer.
set chains {}
dict for {name inst} $hold_buffers {
  set root $inst
  for {set depth 0} {$depth < 256} {incr depth} {
    set net [[$root findITerm A] getNet]
    set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
    if {$driver eq "" || ![is_hold [$driver getInst]]} { break }
    set root [$driver getInst]
  }
  dict lappend chains [$root getName] $name
}

set chain_classes {}
set mixed 0
dict for {root members} $chains {
  dict lappend chain_classes [dict get $records $root class] $root
  set classes [lsort -unique [lmap member $members { dict get $records $member class }]]
  if {[llength $classes] > 1} { incr mixed }
}

# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------
set order {
  "scan shift" "functional, one gate group" "functional, across groups"
  "from a macro output" "into a macro input" "from an input port" "to an output port"
  "into a slice pin" "out of a slice pin" other "no timed path"
}
set by_class {}
dict for {name record} $records {
  dict lappend by_class [dict get $record class] $name
}

set out [open $::env(HOLD_TABLE) w]
set total [dict size $hold_buffers]
puts $out "design [$block getName], corner $corner, database $::env(HOLD_DB)"
puts $out [format "hold buffers %d (instances named hold<n>: %d BUF buffers and %d HB delay cells, none of that name among %d synthesized instances)" \
  $total [dict get $hold_kinds BUF] [dict get $hold_kinds HB] $synth_instances]
puts $out [format "registers %d, hold buffers per register %.3f" $registers [expr {double($total) / $registers}]]
puts $out [format "chains %d, of them %d feeding more than one class; buffers without a timed hold path %d" \
  [dict size $chains] $mixed $untimed]
puts $out ""
puts $out "Skew is the capture clock arrival less the launch clock arrival, each the mean of its early"
puts $out "and late arrival. Check skew is the late capture less the early launch, as the hold check"
puts $out "takes them. A port stands in with its own data arrival, or its required time. Requirement"
puts $out "is the required time less the late capture (hold time and uncertainty, less pessimism"
puts $out "removal). Data is the path from the early launch without the hold buffers, Padding their"
puts $out "delay, and Unpadded the slack without them. Below 0 counts the buffers whose path would"
puts $out "fail without padding. Leaf and Group give the share of buffers whose launch and capture"
puts $out "registers share a leaf net or a clock-gate group. Times in ps, medians unless marked."
puts $out ""

set columns {Class Buffers Share Chains Ends Skew "Worst" Check Require Data Padding Unpadded Slack "Below 0" Leaf Group}
set header [format "%-28s %7s %6s %6s %5s %6s %6s %6s %7s %6s %7s %8s %6s %7s %5s %5s" {*}$columns]
puts $out $header
puts $out [string repeat - [string length $header]]
foreach class $order {
  if {![dict exists $by_class $class]} { continue }
  set names [dict get $by_class $class]
  set ends {}
  foreach field {skew check_skew requirement data padding unpadded slack} { set $field {} }
  set leaves 0
  set same 0
  set failing 0
  foreach name $names {
    set record [dict get $records $name]
    if {![dict exists $record end]} { continue }
    dict set ends [dict get $record end] 1
    foreach field {skew check_skew data} {
      if {[dict get $record $field] ne ""} { lappend $field [dict get $record $field] }
    }
    foreach field {requirement padding slack} { lappend $field [dict get $record $field] }
    set bare [expr {[dict get $record slack] - [dict get $record padding]}]
    lappend unpadded $bare
    if {$bare < 0} { incr failing }
    incr leaves [dict get $record same_leaf]
    incr same [dict get $record same_group]
  }
  set count [llength $names]
  set chain_count [expr {[dict exists $chain_classes $class] ? [llength [dict get $chain_classes $class]] : 0}]
  set cells [list $class $count [expr {100.0 * $count / $total}] $chain_count [dict size $ends]]
  if {![llength $slack]} {
    puts $out [format "%-28s %7d %5.1f%% %6d %5d" {*}$cells]
    continue
  }
  foreach value [list [median $skew] [expr {[llength $skew] ? [tcl::mathfunc::max {*}$skew] : ""}] \
                   [median $check_skew] [median $requirement] [median $data] [median $padding] \
                   [median $unpadded] [median $slack]] {
    lappend cells [expr {$value eq "" ? "-" : [format %.1f $value]}]
  }
  lappend cells $failing [expr {100.0 * $leaves / $count}] [expr {100.0 * $same / $count}]
  puts $out [format "%-28s %7d %5.1f%% %6d %5d %6s %6s %6s %7s %6s %7s %8s %6s %7d %4.0f%% %4.0f%%" {*}$cells]
}

# Start and end pins within each class
puts $out "\nBuffers by start and end pin (ten largest pairs of each class)"
set header [format "%-28s %-24s %-34s %7s %7s %8s" Class Start End Buffers Skew Unpadded]
puts $out $header
puts $out [string repeat - [string length $header]]
foreach class $order {
  if {![dict exists $by_class $class]} { continue }
  set pairs {}
  foreach name [dict get $by_class $class] {
    set record [dict get $records $name]
    if {![dict exists $record end]} { continue }
    dict lappend pairs [list [dict get $record start_pin] [dict get $record end_pin]] $name
  }
  set rows {}
  dict for {pair names} $pairs {
    set skews {}
    set unpadded {}
    foreach name $names {
      set record [dict get $records $name]
      if {[dict get $record skew] ne ""} { lappend skews [dict get $record skew] }
      lappend unpadded [expr {[dict get $record slack] - [dict get $record padding]}]
    }
    lappend rows [list {*}$pair [llength $names] [median $skews] [median $unpadded]]
  }
  foreach row [lrange [lsort -integer -decreasing -index 2 $rows] 0 9] {
    lassign $row start end count skew unpadded
    puts $out [format "%-28s %-24s %-34s %7d %7s %8.1f" $class $start $end $count \
      [expr {$skew eq "" ? "-" : [format %.1f $skew]}] $unpadded]
  }
}

# Slack without padding, against the margins of the repair
puts $out "\nBuffers by slack without padding"
set bounds {0 5 10 15 20 30}
set header [format "%-28s %7s" Class "< 0"]
foreach low [lrange $bounds 0 end-1] high [lrange $bounds 1 end] { append header [format " %7s" "$low-$high"] }
append header [format " %7s" ">= [lindex $bounds end]"]
puts $out $header
puts $out [string repeat - [string length $header]]
foreach class $order {
  if {![dict exists $by_class $class]} { continue }
  set bins [lrepeat [expr {[llength $bounds] + 1}] 0]
  foreach name [dict get $by_class $class] {
    set record [dict get $records $name]
    if {![dict exists $record end]} { continue }
    set bare [expr {[dict get $record slack] - [dict get $record padding]}]
    set bin 0
    while {$bin < [llength $bounds] && $bare >= [lindex $bounds $bin]} { incr bin }
    lset bins $bin [expr {[lindex $bins $bin] + 1}]
  }
  puts $out [format "%-28s[string repeat { %7d} [llength $bins]]" $class {*}$bins]
}

# The most padded path of each class, as an example
puts $out "\nMost padded path of each class"
foreach class $order {
  if {![dict exists $by_class $class]} { continue }
  set worst ""
  foreach name [dict get $by_class $class] {
    set record [dict get $records $name]
    if {![dict exists $record end]} { continue }
    if {$worst eq "" || [dict get $record padding] > [dict get $worst padding]} { set worst $record }
  }
  if {$worst eq ""} { continue }
  puts $out [format "%-28s %s -> %s, padding %.1f, skew %s, slack %.1f" $class [dict get $worst start] \
    [dict get $worst end] [dict get $worst padding] \
    [expr {[dict get $worst skew] eq "" ? "-" : [format %.1f [dict get $worst skew]]}] [dict get $worst slack]]
}

# Chain lengths
puts $out "\nChains by number of buffers"
set lengths {}
dict for {root members} $chains { dict incr lengths [llength $members] }
foreach length [lsort -integer [dict keys $lengths]] {
  puts $out [format "  %3d buffers  %6d chains" $length [dict get $lengths $length]]
}
close $out
puts "hold_classes: $total hold buffers in [dict size $chains] chains, table in $::env(HOLD_TABLE)"
