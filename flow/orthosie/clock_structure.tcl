# ===========================================================================
# clock_structure.tcl : the top's clock levels, built by rule
# ===========================================================================
# Builds the structure of the specification, section 13.5, from the placed
# top, before the tree builder runs, which then keeps it:
#
# core_clk
#   clock pin -> H stage 1 at the H's centre -> stage 2 -> stage 3 ->
#   stage 4 beside each slice clock pin. Every arm of the H is
#   TOP_H_ARM um: the H's centre lies midway between the outer slice
#   pins, its stage-3 points midway between the pins of each pair.
#   The strip's own registers take their clock from a tap at the
#   H's fourth stage in each half of the strip, through the same kinds of
#   stages as a slice above its group gates: a buffer (the slice's root
#   buffer), a buffer in place of the slice's root gate, two trunk stages
#   of equal branches, then the strip's own gates, or a buffer in place of
#   a gate for the ungated registers, and two leaf stages. The memories
#   take a buffer beside their half's stand-in root gate and one beside
#   the memory.
#
# cube_clk
#   clock pin -> three trunk stages along the strip, the third midway
#   between the two pass-through channels -> the stage gate at the south
#   end of each channel -> a spine buffer at the middle of the channel's
#   register column -> leaf buffers along the column. The cube's ungated
#   registers take a buffer in place of a gate beside the third stage.
#
# No delay cells are used. Every cell placed here is fixed before the
# later steps, and cells in a pass-through channel join its fence.

source $::env(ORTHOSIE_ROOT)/flow/common/clock_trunk.tcl
source $::env(ORTHOSIE_ROOT)/flow/common/fence_join.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
trunk::set_blocked $::env(TOP_TRUNK_HALO)
set names_before {}
foreach inst [$block getInsts] {
  dict set names_before [$inst getName] 1
}

proc top_kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return [expr {[$master getName] eq $::env(TOP_SLICE_MASTER) ? "slice" : "memory"}]
  }
  if {[string match ICG* [$master getName]]} { return gate }
  if {[$master isSequential]} { return register }
  return other
}

proc clock_sinks {net} {
  set sinks {slice {} memory {} gate {} register {}}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set kind [top_kind [$iterm getInst]]
    if {$kind eq "other"} {
      utl::error FLW 940 "[[$iterm getInst] getName] on clock net [$net getName] is no slice, memory, gate or register"
    }
    dict lappend sinks $kind $iterm
  }
  return $sinks
}

proc sink_points {iterms} {
  lmap iterm $iterms { trunk::iterm_point $iterm }
}

set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

# A buffer in place of a gate, at a point, with the given clock pins moved
# onto its net; returns the instance
proc stand_in {name point iterms input_net} {
  set inst [trunk::buffer $name $::env(TOP_GATE_STAND_IN) $point $input_net]
  trunk::move_loads $iterms [trunk::output_net $inst]
  return $inst
}

# ===========================================================================
# core_clk
# ===========================================================================
set core_port [$block findBTerm $::env(TOP_CORE_CLOCK_PORT)]
set core_net [$core_port getNet]
set core_sinks [clock_sinks $core_net]
set slice_pins [lsort -real -index 1 [lmap iterm [dict get $core_sinks slice] {
  list $iterm [lindex [trunk::iterm_point $iterm] 0] [lindex [trunk::iterm_point $iterm] 1]
}]]
if {[llength $slice_pins] != 4} {
  utl::error FLW 941 "[llength $slice_pins] slice clock pins on $::env(TOP_CORE_CLOCK_PORT), not four"
}
utl::info FLW 942 "core_clk: [llength [dict get $core_sinks gate]] gates, [llength [dict get $core_sinks register]]\
 ungated registers, [llength [dict get $core_sinks memory]] memories, 4 slices"

# ---------------------------------------------------------------------------
# The H
# ---------------------------------------------------------------------------
lassign [lmap entry $slice_pins { lindex $entry 1 }] q0 q1 q2 q3
set pin_y [tcl::mathfunc::min {*}[lmap entry $slice_pins { lindex $entry 2 }]]
set h_y [expr {$pin_y - $::env(TOP_H_DEPTH)}]
set centre_x [expr {($q0 + $q3) / 2.0}]
set left_x [expr {($q0 + $q1) / 2.0}]
set right_x [expr {($q2 + $q3) / 2.0}]
set arm_left [expr {$q1 - $left_x}]
set arm_right [expr {$q3 - $right_x}]
set h_records {}
set h1 [trunk::buffer top_clock_h1 $::env(TOP_H_BUFFER) [trunk::free_point [list $centre_x $h_y]] $core_net]
set h2_left [trunk::buffer top_clock_h2_0 $::env(TOP_H_BUFFER) [trunk::free_point [list [expr {$left_x + $arm_left}] $h_y]] [trunk::output_net $h1]]
set h2_right [trunk::buffer top_clock_h2_1 $::env(TOP_H_BUFFER) [trunk::free_point [list [expr {$right_x - $arm_right}] $h_y]] [trunk::output_net $h1]]
set h3_left [trunk::buffer top_clock_h3_0 $::env(TOP_H_BUFFER) [trunk::free_point [list $left_x $h_y]] [trunk::output_net $h2_left]]
set h3_right [trunk::buffer top_clock_h3_1 $::env(TOP_H_BUFFER) [trunk::free_point [list $right_x $h_y]] [trunk::output_net $h2_right]]
set h4 {}
set index 0
foreach entry $slice_pins {
  lassign $entry iterm x y
  set parent [expr {$index < 2 ? $h3_left : $h3_right}]
  set inst [trunk::buffer top_clock_h4_$index $::env(TOP_H_LAST_BUFFER) [trunk::free_point [list $x $h_y]] [trunk::output_net $parent]]
  trunk::move_loads [list $iterm] [trunk::output_net $inst]
  lappend h4 $inst
  incr index
}

# ---------------------------------------------------------------------------
# The strip, one tree for each half
# ---------------------------------------------------------------------------
# The gates, ungated registers and memories of each half, split at the
# H's centre
set halves [list {} {}]
foreach kind {gate register memory} {
  foreach iterm [dict get $core_sinks $kind] {
    set x [lindex [trunk::iterm_point $iterm] 0]
    set half [expr {$x < $centre_x ? 0 : 1}]
    set entry [lindex $halves $half]
    dict lappend entry $kind $iterm
    lset halves $half $entry
  }
}

set strip_records {}
set below_drivers {}
set memory_records {}
set strip_lengths {}
foreach half {0 1} {
  set entry [lindex $halves $half]
  set h3 [expr {$half == 0 ? $h3_left : $h3_right}]
  set h3_point [trunk::inst_point $h3]
  # The tap stands at the fourth stage's arm length from the third stage,
  # towards the centre of the strip, like the slice pins' buffers
  set tap_x [expr {$half == 0 ? [lindex $h3_point 0] + $arm_left : [lindex $h3_point 0] - $arm_right}]
  set tap_point [trunk::free_point [list $tap_x [expr {$h_y - 2 * $row_height}]]]
  set tap [trunk::buffer top_clock_tap_$half $::env(TOP_H_LAST_BUFFER) $tap_point [trunk::output_net $h3]]
  # The slice's root buffer and, in place of its root gate, a buffer
  set root_point [trunk::free_point [list [lindex $tap_point 0] [expr {[lindex $tap_point 1] - 2 * $row_height}]]]
  set root [trunk::buffer top_clock_strip_root_$half $::env(TOP_STRIP_ROOT_BUFFER) $root_point [trunk::output_net $tap]]
  set gate_point [trunk::free_point [list [expr {[lindex $root_point 0] + 3.0}] [lindex $root_point 1]]]
  set gate_like [trunk::buffer top_clock_strip_gate_$half $::env(TOP_STRIP_ROOT_GATE) $gate_point [trunk::output_net $root]]
  set source_net [trunk::output_net $gate_like]

  # Targets: the gates at the centre of their registers, the ungated
  # registers behind a buffer in place of a gate at their centre
  set targets {}
  foreach iterm [expr {[dict exists $entry gate] ? [dict get $entry gate] : {}}] {
    set gate [$iterm getInst]
    set net [[$gate findITerm GCLK] getNet]
    set points {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} { lappend points [trunk::iterm_point $load] }
    }
    set point [trunk::free_point [trunk::mean_point $points]]
    if {$::env(TOP_GROUP_GATE_CELL) ne ""} {
      $gate swapMaster [trunk::master $::env(TOP_GROUP_GATE_CELL)]
    }
    trunk::place $gate $point
    lappend trunk::moved [$gate getName]
    lappend targets [list [$gate getName] $point $iterm]
    lappend below_drivers [$gate getName]
  }
  if {[dict exists $entry register]} {
    set registers [dict get $entry register]
    set point [trunk::free_point [trunk::mean_point [sink_points $registers]]]
    set group_like [odb::dbInst_create $block [trunk::master $::env(TOP_GATE_STAND_IN)] top_clock_ungated_$half]
    set group_net [trunk::new_net top_clock_ungated_${half}_net]
    [$group_like findITerm Y] connect $group_net
    [$group_like findITerm A] connect $source_net
    trunk::move_loads $registers $group_net
    trunk::place $group_like $point
    lappend trunk::cells [$group_like getName]
    lappend targets [list [$group_like getName] $point [$group_like findITerm A]]
    lappend below_drivers [$group_like getName]
  }

  # Two trunk stages, of one length for both, the least that reaches the
  # farthest target, grown until every target can be served
  set far 0.0
  foreach target $targets {
    set far [expr {max($far, [trunk::distance $gate_point [lindex $target 1]])}]
  }
  set length [expr {max($::env(TOP_TRUNK_MIN_LENGTH), ceil($far / 3.0))}]
  set records ""
  for {set tries 0} {$tries < 40} {incr tries} {
    set mark_cells [llength $trunk::cells]
    set mark_nets [llength $trunk::nets]
    if {![catch {trunk::build top_strip_$half $gate_point $source_net $targets 2 [list $length $length] \
                   $::env(TOP_TRUNK_TOLERANCE) $::env(TOP_TRUNK_FIRST) $::env(TOP_TRUNK_FANOUT) \
                   [list $::env(TOP_TRUNK_FIRST_BUFFER) $::env(TOP_TRUNK_BUFFER)] 2.0} records]} {
      break
    }
    utl::info FLW 943 "strip half $half, trunk of $length um: $records"
    foreach name [lrange $trunk::cells $mark_cells end] {
      set inst [$block findInst $name]
      foreach iterm [[trunk::output_net $inst] getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $source_net
        }
      }
    }
    foreach name [lrange $trunk::cells $mark_cells end] {
      odb::dbInst_destroy [$block findInst $name]
    }
    foreach name [lrange $trunk::nets $mark_nets end] {
      odb::dbNet_destroy [$block findNet $name]
    }
    set trunk::cells [lrange $trunk::cells 0 [expr {$mark_cells - 1}]]
    set trunk::nets [lrange $trunk::nets 0 [expr {$mark_nets - 1}]]
    set records ""
    set length [expr {$length + 4.0}]
  }
  if {$records eq ""} {
    utl::error FLW 944 "no balanced trunk for strip half $half up to $length um"
  }
  lappend strip_lengths $length
  set strip_records [concat $strip_records $records]

  # Memories: a buffer beside the half's stand-in root gate, and one
  # beside the memory's clock pin
  set index 0
  foreach iterm [expr {[dict exists $entry memory] ? [dict get $entry memory] : {}}] {
    set point [trunk::free_point [list [expr {[lindex $gate_point 0] + 3.0 + 2.0 * $index}] [lindex $gate_point 1]]]
    set relay [trunk::buffer top_clock_memory_${half}_$index $::env(TOP_MEMORY_RELAY_BUFFER) $point $source_net]
    set memory [$iterm getInst]
    set box [$memory getBBox]
    lassign [trunk::iterm_point $iterm] mx my
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set outside [expr {abs($mx - $x0) < abs($mx - $x1) ? $x0 - $::env(TOP_TRUNK_HALO) - 1.0 : $x1 + $::env(TOP_TRUNK_HALO) + 1.0}]
    set end_point [trunk::free_point [list $outside $my]]
    set feed [trunk::output_net $relay]
    # A far memory takes a repeater half way: a run of 175 um left 91 ps of
    # slew at TT at the buffer beside the mask memory (run 105)
    if {[trunk::distance $point $end_point] > $::env(TOP_MEMORY_FAR)} {
      set mid [trunk::buffer top_clock_memory_mid_${half}_$index $::env(TOP_MEMORY_RELAY_BUFFER) \
        [trunk::free_point [list [expr {([lindex $point 0] + [lindex $end_point 0]) / 2.0}] \
          [expr {([lindex $point 1] + [lindex $end_point 1]) / 2.0}]]] $feed]
      set feed [trunk::output_net $mid]
    }
    set end [trunk::buffer top_clock_memory_end_${half}_$index $::env(TOP_MEMORY_END_BUFFER) $end_point $feed]
    trunk::move_loads [list $iterm] [trunk::output_net $end]
    lappend memory_records [list [$memory getName] [trunk::distance $point [trunk::iterm_point $iterm]]]
    incr index
  }
}

# ===========================================================================
# cube_clk
# ===========================================================================
set cube_port [$block findBTerm $::env(TOP_CUBE_CLOCK_PORT)]
set cube_net [$cube_port getNet]
set cube_sinks [clock_sinks $cube_net]
set stage_gates [lsort -real -index 1 [lmap iterm [dict get $cube_sinks gate] {
  list [$iterm getInst] [lindex [trunk::iterm_point $iterm] 0]
}]]
if {[llength $stage_gates] != 2} {
  utl::error FLW 945 "[llength $stage_gates] gates on $::env(TOP_CUBE_CLOCK_PORT), not two"
}
# Each stage gate stands at the south end of its channel, at the centre of
# its registers' column in x
set gate_points {}
foreach entry $stage_gates {
  set gate [lindex $entry 0]
  set points {}
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal]} { lappend points [trunk::iterm_point $load] }
  }
  set column_x [lindex [trunk::mean_point $points] 0]
  set column_y0 [tcl::mathfunc::min {*}[lmap point $points { lindex $point 1 }]]
  set column_y1 [tcl::mathfunc::max {*}[lmap point $points { lindex $point 1 }]]
  lappend gate_points [list $gate $column_x $column_y0 $column_y1 $points]
}
lassign [trunk::bterm_point $cube_port] cube_x cube_y
set trunk_y [expr {$pin_y - $::env(TOP_CUBE_TRUNK_DEPTH)}]
set gate0_x [lindex $gate_points 0 1]
set gate1_x [lindex $gate_points 1 1]
set c3_x [expr {($gate0_x + $gate1_x) / 2.0}]
# TOP_CUBE_TRUNK_STAGES stages: the first beside the pin, the others evenly
# along the strip, and the last a buffer for each channel, side by side at
# the midpoint, so that each drives one arm of some 135 um: one buffer for
# both left 77 ps of slew at TT on the stage gates' clock pins (run 105)
set stages $::env(TOP_CUBE_TRUNK_STAGES)
set start_x [expr {$cube_x + 1.5}]
set feed $cube_net
set cube_trunk_names {}
for {set stage 1} {$stage < $stages} {incr stage} {
  set x [expr {$start_x + ($c3_x - $start_x) * ($stage - 1) / double($stages - 1)}]
  set inst [trunk::buffer top_cube_c$stage $::env(TOP_CUBE_TRUNK_BUFFER) [trunk::free_point [list $x $trunk_y]] $feed]
  set feed [trunk::output_net $inst]
  lappend cube_trunk_names [$inst getName]
}
set c3_point [trunk::free_point [list $c3_x $trunk_y]]
set c3_list {}
foreach side {0 1} {
  set side_point [trunk::free_point [list [expr {[lindex $c3_point 0] + ($side ? 8.0 : -8.0)}] [lindex $c3_point 1]]]
  set inst [trunk::buffer top_cube_c${stages}_$side $::env(TOP_CUBE_THIRD_BUFFER) $side_point $feed]
  lappend c3_list $inst
  lappend cube_trunk_names [$inst getName]
}
set c3 [lindex $c3_list 0]
set spine_records {}
set index 0
foreach entry $gate_points {
  lassign $entry gate column_x column_y0 column_y1 points
  if {$::env(TOP_CUBE_GATE_CELL) ne ""} {
    $gate swapMaster [trunk::master $::env(TOP_CUBE_GATE_CELL)]
  }
  set trunk::allow_fences 1
  trunk::place $gate [trunk::free_point [list $column_x [expr {$pin_y + $row_height}]]]
  lappend trunk::moved [$gate getName]
  # A repeater half way from the last trunk stage to the gate, where
  # TOP_CUBE_GATE_REPEATER names a cell: without one, the last stage's
  # buffer drove some 126 um alone and the gate's clock pin read 52 to
  # 64 ps of slew at TT from one routing to the next (run 107)
  set gate_feed [trunk::output_net [lindex $c3_list $index]]
  if {$::env(TOP_CUBE_GATE_REPEATER) ne ""} {
    lassign [trunk::inst_point [lindex $c3_list $index]] fx fy
    lassign [trunk::inst_point $gate] gx gy
    set repeater [trunk::buffer top_cube_gate_repeater_$index $::env(TOP_CUBE_GATE_REPEATER) \
      [trunk::free_point [list [expr {($fx + $gx) / 2.0}] $fy]] $gate_feed]
    lappend cube_trunk_names [$repeater getName]
    set gate_feed [trunk::output_net $repeater]
  }
  trunk::move_loads [list [$gate findITerm CLK]] $gate_feed
  # The spine buffer at the middle of the column, and leaf buffers along it
  set gate_net [[$gate findITerm GCLK] getNet]
  set spine_point [trunk::free_point [list $column_x [expr {($column_y0 + $column_y1) / 2.0}]]]
  set items {}
  foreach load [$gate_net getITerms] {
    if {[$load isInputSignal]} { lappend items [list $load [trunk::iterm_point $load]] }
  }
  set spine [trunk::buffer top_cube_spine_$index $::env(TOP_CUBE_SPINE_BUFFER) $spine_point $gate_net]
  set leaf_index 0
  foreach part [trunk::split_pins $items $::env(TOP_CUBE_LEAF_CAP)] {
    set point [trunk::free_point [trunk::mean_point [lmap item $part { lindex $item 1 }]]]
    set leaf [trunk::buffer top_cube_leaf_${index}_$leaf_index $::env(TOP_CUBE_LEAF_BUFFER) $point [trunk::output_net $spine]]
    trunk::move_loads [lmap item $part { lindex $item 0 }] [trunk::output_net $leaf]
    incr leaf_index
  }
  set trunk::allow_fences 0
  lappend spine_records [list [$gate getName] [llength $items] $leaf_index \
    [trunk::distance [trunk::inst_point $gate] $spine_point]]
  incr index
}
# The cube's ungated registers: a buffer in place of a gate beside the
# third stage, then two leaf stages
if {[llength [dict get $cube_sinks register]]} {
  set registers [dict get $cube_sinks register]
  set point [trunk::free_point [trunk::mean_point [sink_points $registers]]]
  set group_like [odb::dbInst_create $block [trunk::master $::env(TOP_GATE_STAND_IN)] top_cube_ungated]
  set group_net [trunk::new_net top_cube_ungated_net]
  [$group_like findITerm Y] connect $group_net
  [$group_like findITerm A] connect [trunk::output_net $c3]
  trunk::move_loads $registers $group_net
  trunk::place $group_like $point
  lappend trunk::cells [$group_like getName]
  lappend below_drivers [$group_like getName]
}

# ===========================================================================
# Leaves below the strip's gates and stand-ins
# ===========================================================================
set leaf_records {}
set index 0
foreach driver_name $below_drivers {
  set inst [$block findInst $driver_name]
  foreach record [trunk::leaves top_clock_group_$index $inst $::env(TOP_LEAF_CAP) \
                    $::env(TOP_LEAF_FIRST_BUFFER) $::env(TOP_LEAF_SIZES) $::env(TOP_LEAF_FIRST_FANOUT) \
                    $::env(TOP_FIRST_PLACE) \
                    $::env(TOP_LEAF_SPAN)] {
    lappend leaf_records [list $driver_name {*}$record]
  }
  incr index
}

# ---------------------------------------------------------------------------
# Fences, legal places
# ---------------------------------------------------------------------------
# The cube's trunk stands outside the channels, so its cells join no
# fence: the third stage's buffer joined its stage gate's and was moved
# 281 um into that channel (run 105)
foreach name $trunk::cells {
  if {[regexp {^(top_cube_c[0-9]|top_cube_gate_repeater_)} $name]} {
    dict set names_before $name 1
  }
}
set joined [join_load_fences $names_before]
global_connect
# The H, the strip's stages above its gates and the cube's trunk are held
# at their places through legalization
set pinned {}
foreach name $trunk::cells {
  if {[regexp {^(top_clock_h[0-9]|top_clock_tap_|top_clock_strip_|top_strip_|top_cube_c[0-9]|top_cube_gate_repeater_)} $name]} {
    lappend pinned $name
  }
}
trunk::pin_down $pinned
detailed_placement

# ---------------------------------------------------------------------------
# Balance of the strip's groups against the slices
# ---------------------------------------------------------------------------
# The strip's core_clk groups are aimed at the slices' registers: the late
# arrival at the slice clock pins plus the slices' late insertion of their
# port registers, read from the file beside the slice's timing view, less
# TOP_STRIP_AIM_EARLY. The
# cube's ungated registers are aimed at the mean of the channels'
# registers, and the memories TOP_MEMORY_CLOCK_LEAD before the strip.
# Each round steps the first buffer of every group more than
# TOP_GROUP_BALANCE ps from its aim one size along TOP_FIRST_BUFFER_SIZES;
# at the smallest size its leaves step down, and then pad buffers go ahead
# of the first buffer, up to TOP_GROUP_PADS of them; at the largest its
# leaves step up where TOP_LATE_LEAVES_UP is 1. The estimate is that
# of the placement, at SS.
set_propagated_clock [all_clocks]
if {![file readable $::env(SLICE_CLOCK_FILE)]} {
  utl::error FLW 947 "slice clock insertion $::env(SLICE_CLOCK_FILE) not found"
}
set handle [open $::env(SLICE_CLOCK_FILE)]
set slice_clock [string trim [read $handle]]
close $handle
if {[llength $slice_clock] % 2 || ![dict exists $slice_clock late] || ![string is double -strict [dict get $slice_clock late]]} {
  utl::error FLW 948 "no late insertion in $::env(SLICE_CLOCK_FILE)"
}
proc late_of {iterm} {
  get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}
proc first_group_mean {first} {
  set sum 0.0
  set count 0
  foreach leaf_iterm [[trunk::output_net $first] getITerms] {
    if {![$leaf_iterm isInputSignal]} { continue }
    foreach iterm [[trunk::output_net [$leaf_iterm getInst]] getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set sum [expr {$sum + [late_of $iterm]}]
      incr count
    }
  }
  expr {$count ? $sum / $count : 0.0}
}
set first_buffers {}
foreach record $leaf_records {
  set leaf [$block findInst [lindex $record 1]]
  set first [[trunk::driver [[$leaf findITerm A] getNet]] getInst]
  set clock [expr {[lindex $record 0] eq "top_cube_ungated" ? "cube" : "core"}]
  dict set first_buffers [$first getName] $clock
}
# The memories' buffers beside the stand-in root gates are balanced the
# same way, aimed TOP_MEMORY_CLOCK_LEAD before the strip's aim: fed from
# there at full size they led by some 100 ps at SS, and 96 hold cells
# stood behind their outputs (trials of run 105)
foreach inst [$block getInsts] {
  if {[regexp {^top_clock_memory_[0-9]+_[0-9]+$} [$inst getName]]} {
    dict set first_buffers [$inst getName] memory
  }
}
# A group of the strip is aimed earlier by TOP_INPUT_AIM times the share
# of its registers that take a core_clk input, within the port register
# band, because an input may change at the mean arrival and every ps of
# clock there is a ps of hold: aimed at the slices' registers alone, the
# top of run 105 trial E padded its inputs with 1,086 hold cells.
source $::env(ORTHOSIE_ROOT)/flow/orthosie/port_registers.tcl
set input_registers [port_registers $::env(TOP_INPUT_PATTERNS) INPUT]
proc input_share {first input_registers} {
  set total 0
  set inputs 0
  foreach leaf_iterm [[trunk::output_net $first] getITerms] {
    if {![$leaf_iterm isInputSignal]} { continue }
    foreach iterm [[trunk::output_net [$leaf_iterm getInst]] getITerms] {
      if {![$iterm isInputSignal]} { continue }
      incr total
      if {[dict exists $input_registers [string map {\\ ""} "[[$iterm getInst] getName]/CLK"]]} {
        incr inputs
      }
    }
  }
  expr {$total ? double($inputs) / $total : 0.0}
}
set shares {}
dict for {name clock} $first_buffers {
  dict set shares $name [expr {$clock eq "core" ? [input_share [$block findInst $name] $input_registers] : 0.0}]
}
set first_sizes $::env(TOP_FIRST_BUFFER_SIZES)
set leaf_ladder [lmap {limit name} $::env(TOP_LEAF_SIZES) { set name }]
set pads {}
set balance_report {}
# Common pads: the strip's stages above its gates drive lighter loads than
# a slice's, so each half's groups come some 90 ps before the slices'
# registers. Pad buffers of TOP_COMMON_PAD_BUFFER go behind the half's
# stand-in root gate, one a round, until the median group of the half is
# within TOP_COMMON_PAD_BAND of the aim; the groups are then aimed one by
# one. Aimed one by one alone, the groups took up to seven pads each and
# leaves of x4 drive (run 105 trial E).
proc half_of {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set net [[$inst findITerm A] getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [trunk::driver $net]
    if {$driver eq ""} { return "" }
    set driver_name [[$driver getInst] getName]
    if {[regexp {^top_clock_strip_gate_([01])$} $driver_name -> half]} { return $half }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} { set input [[$driver getInst] findITerm CLK] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}
set common_report {}
foreach half {0 1} {
  set members {}
  dict for {name clock} $first_buffers {
    if {$clock eq "core" && [half_of $name] eq $half} { lappend members $name }
  }
  for {set pad 0} {$pad < $::env(TOP_COMMON_PADS) && [llength $members]} {incr pad} {
    estimate_parasitics -placement
    set slice_late [tcl::mathop::+ {*}[lmap entry $slice_pins { late_of [lindex $entry 0] }]]
    set aim [expr {$slice_late / 4.0 + [dict get $slice_clock late] - $::env(TOP_STRIP_AIM_EARLY)}]
    set offsets [lsort -real [lmap name $members { expr {[first_group_mean [$block findInst $name]] - $aim} }]]
    set median [lindex $offsets [expr {[llength $offsets] / 2}]]
    lappend common_report [format "half %d, %d common pads: median group %+.1f ps from the aim" $half $pad $median]
    if {$median >= -$::env(TOP_COMMON_PAD_BAND)} { break }
    set gate_like [$block findInst top_clock_strip_gate_$half]
    set gate_net [trunk::output_net $gate_like]
    set loads [lsearch -all -inline -not [lmap iterm [$gate_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : ""} }] ""]
    set common [trunk::buffer top_clock_strip_pad_${half}_$pad $::env(TOP_COMMON_PAD_BUFFER) \
      [trunk::inst_point $gate_like] $gate_net]
    trunk::move_loads $loads [trunk::output_net $common]
  }
}
puts "\nstrip common pads (slow corner, placement estimate)"
puts [join $common_report \n]

for {set round 0} {$round < $::env(TOP_GROUP_BALANCE_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  set slice_late [tcl::mathop::+ {*}[lmap entry $slice_pins { late_of [lindex $entry 0] }]]
  set aims [dict create core [expr {$slice_late / 4.0 + [dict get $slice_clock late] - $::env(TOP_STRIP_AIM_EARLY)}]]
  set cube_sum 0.0
  set cube_count 0
  foreach inst [$block getInsts] {
    if {[string match top_cube_leaf_* [$inst getName]]} {
      foreach iterm [[trunk::output_net $inst] getITerms] {
        if {[$iterm isInputSignal]} {
          set cube_sum [expr {$cube_sum + [late_of $iterm]}]
          incr cube_count
        }
      }
    }
  }
  dict set aims cube [expr {$cube_count ? $cube_sum / $cube_count : 0.0}]
  dict set aims memory [expr {[dict get $aims core] - $::env(TOP_MEMORY_CLOCK_LEAD)}]
  set changed 0
  set means {}
  dict for {name clock} $first_buffers {
    set inst [$block findInst $name]
    set mean [first_group_mean $inst]
    set aim [expr {[dict get $aims $clock] - $::env(TOP_INPUT_AIM) * [dict get $shares $name]}]
    lappend means [expr {$mean - $aim}]
    set index [lsearch -exact $first_sizes [[$inst getMaster] getName]]
    if {$mean < $aim - $::env(TOP_GROUP_BALANCE)} {
      if {$index > 0} {
        $inst swapMaster [trunk::master [lindex $first_sizes [expr {$index - 1}]]]
        incr changed
        continue
      }
      set stepped 0
      foreach leaf_iterm [[trunk::output_net $inst] getITerms] {
        if {![$leaf_iterm isInputSignal]} { continue }
        set leaf [$leaf_iterm getInst]
        set leaf_index [lsearch -exact $leaf_ladder [[$leaf getMaster] getName]]
        if {$leaf_index > [lsearch -exact $leaf_ladder $::env(TOP_LEAF_LEAST)]} {
          $leaf swapMaster [trunk::master [lindex $leaf_ladder [expr {$leaf_index - 1}]]]
          incr stepped
        }
      }
      set most_pads [expr {$clock eq "cube" ? $::env(TOP_CUBE_UNGATED_PADS) : $::env(TOP_GROUP_PADS)}]
      if {!$stepped && (![dict exists $pads $name] || [dict get $pads $name] < $most_pads)} {
        set count [expr {[dict exists $pads $name] ? [dict get $pads $name] : 0}]
        set input [$inst findITerm A]
        set pad [trunk::buffer "${name}_pad_$count" [lindex $first_sizes 0] [trunk::inst_point $inst] [$input getNet]]
        trunk::move_loads [list $input] [trunk::output_net $pad]
        dict set pads $name [expr {$count + 1}]
        incr stepped
      }
      incr changed $stepped
    } elseif {$mean > $aim + $::env(TOP_GROUP_BALANCE) && $index >= 0} {
      if {$index < [llength $first_sizes] - 1} {
        $inst swapMaster [trunk::master [lindex $first_sizes [expr {$index + 1}]]]
        incr changed
        continue
      }
      if {!$::env(TOP_LATE_LEAVES_UP)} {
        continue
      }
      foreach leaf_iterm [[trunk::output_net $inst] getITerms] {
        if {![$leaf_iterm isInputSignal]} { continue }
        set leaf [$leaf_iterm getInst]
        set leaf_index [lsearch -exact $leaf_ladder [[$leaf getMaster] getName]]
        if {$leaf_index >= 0 && $leaf_index < [llength $leaf_ladder] - 1} {
          $leaf swapMaster [trunk::master [lindex $leaf_ladder [expr {$leaf_index + 1}]]]
          incr changed
        }
      }
    }
  }
  lappend balance_report [format "round %d: aims core %.1f, cube %.1f ps; groups %+.1f to %+.1f ps from their aims" \
    $round [dict get $aims core] [dict get $aims cube] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
  if {!$changed} {
    break
  }
}
puts "\nstrip group balance by first-buffer size (slow corner, placement estimate)"
puts [join $balance_report \n]
detailed_placement
trunk::fix_all

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
puts "\ncore_clk H (um): arms $arm_left and $arm_right, at y $h_y"
foreach name {top_clock_h1 top_clock_h2_0 top_clock_h2_1 top_clock_h3_0 top_clock_h3_1} {
  set arms [trunk::branch_lengths [trunk::output_net [$block findInst $name]]]
  puts [format "  %-20s arms %s" $name [lmap a $arms { format %.1f $a }]]
}
puts "strip trunks (um): stage length [join $strip_lengths { and }]"
puts [format "%-28s %5s %-28s %6s %8s %8s" cell stage driver loads "min arm" "max arm"]
foreach record $strip_records {
  lassign $record stage name point driver loads
  set out_arm [trunk::branch_lengths [trunk::output_net [$block findInst $name]]]
  puts [format "%-28s %5s %-28s %6d %8.1f %8.1f" $name $stage $driver $loads \
    [tcl::mathfunc::min {*}$out_arm] [tcl::mathfunc::max {*}$out_arm]]
}
puts "memory clock buffers (um of wire to the memory): $memory_records"
puts "cube_clk trunk arms (um): [lmap name $cube_trunk_names {
  lmap a [trunk::branch_lengths [trunk::output_net [$block findInst $name]]] { format %.1f $a } }]"
foreach record $spine_records {
  lassign $record gate count leaves distance
  puts [format "  %-40s %4d registers, %d leaves, spine buffer %.1f um from the gate" $gate $count $leaves $distance]
}
set leaf_counts [lmap record $leaf_records { lindex $record 2 }]
puts [format "strip leaf buffers: %d below %d gates and stand-ins, %d to %d registers each; %d cells joined a fence" \
  [llength $leaf_records] [llength $below_drivers] [tcl::mathfunc::min {*}$leaf_counts] \
  [tcl::mathfunc::max {*}$leaf_counts] $joined]

set ::env(CTS_ARGS) $::env(TREE_BUILDER_KEEP_ARGS)
utl::info FLW 946 "tree builder keeps the scripted tree"
