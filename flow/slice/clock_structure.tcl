# ===========================================================================
# clock_structure.tcl : the slice's clock levels above its group gates
# ===========================================================================
# Builds the structure of the specification, section 13.5, by rule from
# the placed slice, before the tree builder runs:
#
#   clock pin -> root buffer -> root gate -> trunk stage 1 -> trunk
#   stage 2 -> group gate -> (tree builder: two stages) -> registers
#
# - The root buffer and the root gate stand beside the clock pin.
# - Each group gate stands at the centre of its own registers. The
#   registers that the root gate clocks directly get a buffer in place of
#   a group gate, at their centre.
# - The trunk from the root gate to the group gates is two buffer stages,
#   every branch of a stage of one wire length to within
#   SLICE_TRUNK_TOLERANCE um (flow/common/clock_trunk.tcl).
# - The registers that no gate can serve (the port net's own registers)
#   take a branch of their own from the pin, of the same stages: a buffer,
#   a buffer in place of the root gate, two trunk stages of the same
#   length, a buffer in place of a group gate.
# - The macros take their clock from a branch of their own off the root
#   gate's net, outside the trunk's balance: for each macro a buffer
#   beside the root gate and one beside the macro, which bring the edge to
#   the macros well before the registers.
#
# The tree builder then builds only the nets below the group gates and
# the buffers in their place (CTS_ARGS, set here).

source $::env(COMMON_FLOW)/clock_trunk.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
trunk::set_blocked $::env(SLICE_TRUNK_HALO)

proc slice_master_kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return macro }
  if {[string match ICG* [$master getName]]} { return gate }
  if {[$master isSequential]} { return register }
  return other
}

# ---------------------------------------------------------------------------
# Clock pin, root gate and the sinks of each
# ---------------------------------------------------------------------------
set port [$block findBTerm $::env(SLICE_CLOCK_PORT)]
if {$port eq "NULL"} {
  utl::error FLW 930 "no clock port $::env(SLICE_CLOCK_PORT)"
}
set port_net [$port getNet]
set port_point [trunk::bterm_point $port]

set root_gate ""
set ungated {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  switch [slice_master_kind $inst] {
    gate     { if {$root_gate ne ""} { utl::error FLW 931 "two gates on the clock port's net" }; set root_gate $inst }
    register { lappend ungated $iterm }
    default  { utl::error FLW 932 "[$inst getName] on the clock port's net is neither gate nor register" }
  }
}
if {$root_gate eq ""} {
  utl::error FLW 933 "no root gate on the clock port's net"
}
set root_net [[$root_gate findITerm GCLK] getNet]
set group_gates {}
set root_registers {}
set macros {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} { continue }
  set inst [$iterm getInst]
  switch [slice_master_kind $inst] {
    gate     { lappend group_gates $inst }
    register { lappend root_registers $iterm }
    macro    { lappend macros $iterm }
    default  { utl::error FLW 934 "[$inst getName] on the root gate's net is no gate, register or macro" }
  }
}
utl::info FLW 935 "clock structure: root gate [$root_gate getName], [llength $group_gates] group gates,\
 [llength $root_registers] registers on the root gate, [llength $ungated] ungated registers, [llength $macros] macros"

proc register_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend points [trunk::iterm_point $iterm]
    }
  }
  return $points
}

# ---------------------------------------------------------------------------
# Root buffer and root gate beside the pin
# ---------------------------------------------------------------------------
# The pin stands on the south edge; the root buffer goes one row in from
# it and the root gate beside the buffer, each at the nearest free point.
set row_height [expr {[[lindex [$block getRows] 0] getSite] ne "NULL" ? [[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu) : 0.27}]
lassign $port_point px py
set root_buffer_point [trunk::free_point [list $px [expr {$py + 2 * $row_height}]]]
set root_buffer [trunk::buffer slice_clock_root $::env(SLICE_ROOT_BUFFER) $root_buffer_point $port_net]
set root_gate_point [trunk::free_point [list [expr {$px + 3.0}] [expr {$py + 2 * $row_height}]]]
trunk::move_loads [list [$root_gate findITerm CLK]] [trunk::output_net $root_buffer]
if {$::env(SLICE_ROOT_GATE_CELL) ne ""} {
  $root_gate swapMaster [trunk::master $::env(SLICE_ROOT_GATE_CELL)]
}
trunk::place $root_gate $root_gate_point
lappend trunk::moved [$root_gate getName]

# ---------------------------------------------------------------------------
# Group gates at the centre of their registers
# ---------------------------------------------------------------------------
set targets {}
set below_nets {}
set below_drivers {}
foreach gate $group_gates {
  if {$::env(SLICE_GROUP_GATE_CELL) ne ""} {
    $gate swapMaster [trunk::master $::env(SLICE_GROUP_GATE_CELL)]
  }
  set net [[$gate findITerm GCLK] getNet]
  set point [trunk::free_point [trunk::mean_point [register_points $net]]]
  trunk::place $gate $point
  lappend trunk::moved [$gate getName]
  lappend targets [list [$gate getName] $point [$gate findITerm CLK]]
  lappend below_nets [$net getName]
  lappend below_drivers [$gate getName]
}

# The registers on the root gate's net: a buffer in place of a group gate
if {[llength $root_registers]} {
  set point [trunk::free_point [trunk::mean_point [lmap iterm $root_registers { trunk::iterm_point $iterm }]]]
  set stand_in [odb::dbInst_create $block [trunk::master $::env(SLICE_GATE_STAND_IN)] slice_clock_root_group]
  set stand_in_net [trunk::new_net slice_clock_root_group_net]
  [$stand_in findITerm Y] connect $stand_in_net
  [$stand_in findITerm A] connect $root_net
  trunk::move_loads $root_registers $stand_in_net
  trunk::place $stand_in $point
  lappend trunk::cells [$stand_in getName]
  lappend targets [list [$stand_in getName] $point [$stand_in findITerm A]]
  lappend below_nets [$stand_in_net getName]
  lappend below_drivers [$stand_in getName]
}

# ---------------------------------------------------------------------------
# Trunk from the root gate
# ---------------------------------------------------------------------------
# The first stage's buffers stand beside the root gate, their branches
# SLICE_TRUNK_FIRST_LENGTH um long, so that the gate drives short wires
# alone. The branches of the second stage and those to the gates share
# one length: the least that reaches the farthest target in two, grown by
# two microns until every set of targets can be served. With all three
# stages of one length (52 um), the root gate's net took 59 ps and 140 ps
# of slew at SS on the placement (trials of run 105).
set far 0.0
foreach target $targets {
  set far [expr {max($far, [trunk::distance $root_gate_point [lindex $target 1]])}]
}
set first_length $::env(SLICE_TRUNK_FIRST_LENGTH)
if {$first_length > 0} {
  set length [expr {max($::env(SLICE_TRUNK_MIN_LENGTH), ceil(($far - $first_length) / 2.0) + 1)}]
} else {
  set length [expr {max($::env(SLICE_TRUNK_MIN_LENGTH), ceil($far / 3.0))}]
}
set tolerance $::env(SLICE_TRUNK_TOLERANCE)
set buffers [list $::env(SLICE_TRUNK_FIRST_BUFFER) $::env(SLICE_TRUNK_BUFFER)]
set trunk_records ""
for {set tries 0} {$tries < 30} {incr tries} {
  set mark_cells [llength $trunk::cells]
  set mark_nets [llength $trunk::nets]
  if {![catch {trunk::build slice_trunk $root_gate_point $root_net $targets 2 \
                 [list [expr {$first_length > 0 ? $first_length : $length}] $length] $tolerance \
                 $::env(SLICE_TRUNK_FIRST) $::env(SLICE_TRUNK_FANOUT) $buffers} trunk_records]} {
    break
  }
  utl::info FLW 936 "trunk of $length um: $trunk_records"
  # Undo a partial build: loads back on the root net, new cells removed
  foreach name [lrange $trunk::cells $mark_cells end] {
    set inst [$block findInst $name]
    set out [trunk::output_net $inst]
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $root_net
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
  set trunk_records ""
  set length [expr {$length + 2.0}]
}
if {$first_length <= 0} {
  set first_length $length
}
if {$trunk_records eq ""} {
  utl::error FLW 937 "no balanced trunk found up to $length um"
}
set trunk_length $length

# ---------------------------------------------------------------------------
# Ungated registers: a branch of the same stages from the pin
# ---------------------------------------------------------------------------
set ungated_records {}
if {[llength $ungated]} {
  set ungated_point [trunk::free_point [trunk::mean_point [lmap iterm $ungated { trunk::iterm_point $iterm }]]]
  set first_point [trunk::free_point [list [expr {$px - 3.0}] [expr {$py + 2 * $row_height}]]]
  set first [trunk::buffer slice_clock_ungated $::env(SLICE_ROOT_BUFFER) $first_point $port_net]
  set gate_point [trunk::free_point [list [expr {$px - 6.0}] [expr {$py + 2 * $row_height}]]]
  set gate_like [trunk::buffer slice_clock_ungated_root $::env(SLICE_GATE_STAND_IN) $gate_point [trunk::output_net $first]]
  set group_like [odb::dbInst_create $block [trunk::master $::env(SLICE_GATE_STAND_IN)] slice_clock_ungated_group]
  set group_net [trunk::new_net slice_clock_ungated_group_net]
  [$group_like findITerm Y] connect $group_net
  [$group_like findITerm A] connect [trunk::output_net $gate_like]
  trunk::move_loads $ungated $group_net
  trunk::place $group_like $ungated_point
  lappend trunk::cells [$group_like getName]
  lappend below_nets [$group_net getName]
  lappend below_drivers [$group_like getName]
  set ungated_records [trunk::build slice_ungated $gate_point [trunk::output_net $gate_like] \
    [list [list [$group_like getName] $ungated_point [$group_like findITerm A]]] 2 [list $first_length $trunk_length] \
    $tolerance 1 1 $buffers]
}

# ---------------------------------------------------------------------------
# Two leaf stages below each gate and each buffer in a gate's place
# ---------------------------------------------------------------------------
# A first buffer beside each gate drives the leaf stage. The tree builder
# builds the leaf stage on the first buffers' nets (SLICE_LEAF_CAP 0);
# given the gates' own nets, it built two to four stages there, by group
# size, and given leaf nets built by script it added a third stage
# (trials of run 105). With SLICE_LEAF_CAP above 0 the leaves are built
# here instead, at the centre of each part of at most that many
# registers, the parts cut in halves along the longer side of the box.
set leaf_records {}
set index 0
foreach driver_name $below_drivers {
  set inst [$block findInst $driver_name]
  foreach record [trunk::leaves slice_clock_group_$index $inst $::env(SLICE_LEAF_CAP) \
                    $::env(SLICE_LEAF_FIRST_BUFFER) $::env(SLICE_LEAF_SIZES) $::env(SLICE_LEAF_FIRST_FANOUT) \
                    $::env(SLICE_FIRST_PLACE) $::env(SLICE_LEAF_SPAN)] {
    lappend leaf_records [list $driver_name {*}$record]
  }
  incr index
}

# ---------------------------------------------------------------------------
# Macro branch off the root gate's net
# ---------------------------------------------------------------------------
# Each macro takes a buffer of its own beside the root gate, fed from the
# root gate's net, which drives the wire to a second buffer just outside
# the macro's edge nearest its clock pin. The root gate's net then carries
# no long wire for the macros. With one branch buffer for four macros the
# lead at FF was some 49 ps, and 368 hold buffers stood in front of the
# macros; with the buffer beside the root gate driving the macro pin
# itself, the pins saw up to 280 ps of slew (trials of run 105).
# Where SLICE_MACRO_FEED_BUFFER names a cell, the macros' branch buffers
# hang from one buffer of that cell beside the root gate instead of from
# the root gate's net itself: with the eight branch buffers on it, the
# root gate's net left 61.3 ps of slew at TT at the far trunk input
# (run 105 trial T).
set macro_net $root_net
if {$::env(SLICE_MACRO_FEED_BUFFER) ne ""} {
  set feed_point [trunk::free_point [list [expr {$px + 6.0}] [expr {$py + 2 * $row_height}]]]
  set macro_feed [trunk::buffer slice_clock_macro_feed $::env(SLICE_MACRO_FEED_BUFFER) $feed_point $root_net]
  set macro_net [trunk::output_net $macro_feed]
}
set macro_records {}
set index 0
foreach iterm $macros {
  set point [trunk::free_point [list [expr {$px + 6.0 + 2.0 * ($index % 4)}] \
    [expr {$py + (4 + 2 * ($index / 4)) * $row_height}]]]
  # A buffer whose wire to its macro is longer than SLICE_MACRO_FAR um is
  # of the larger size: with the smaller one everywhere, the state macros
  # at the far edge led their registers by some 35 ps at FF and took 106
  # hold buffers (trials of run 105).
  set far_macro [expr {[trunk::distance $point [trunk::iterm_point $iterm]] > $::env(SLICE_MACRO_FAR)}]
  set buffer [trunk::buffer slice_clock_macro_$index \
    [expr {$far_macro ? $::env(SLICE_MACRO_FAR_BUFFER) : $::env(SLICE_MACRO_STRUCTURE_BUFFER)}] $point $macro_net]
  # A second buffer just outside the macro's edge nearest its clock pin
  set macro [$iterm getInst]
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  lassign [trunk::iterm_point $iterm] mx my
  set outside [expr {abs($mx - $x0) < abs($mx - $x1) ? $x0 - $::env(SLICE_TRUNK_HALO) - 1.0 : $x1 + $::env(SLICE_TRUNK_HALO) + 1.0}]
  set end_point [trunk::free_point [list $outside $my]]
  # A far macro takes a repeater half way, so that no wire runs more than
  # some 110 um: a single run of up to 220 um left up to 128 ps of slew at
  # TT at the buffer beside the macro (run 105)
  set feed [trunk::output_net $buffer]
  if {$far_macro} {
    set mid_point [trunk::free_point [list [expr {([lindex $point 0] + [lindex $end_point 0]) / 2.0}] \
      [expr {([lindex $point 1] + [lindex $end_point 1]) / 2.0}]]]
    set mid [trunk::buffer slice_clock_macro_mid_$index $::env(SLICE_MACRO_FAR_BUFFER) $mid_point $feed]
    set feed [trunk::output_net $mid]
  }
  set end [trunk::buffer slice_clock_macro_end_$index $::env(SLICE_MACRO_END_BUFFER) $end_point $feed]
  trunk::move_loads [list $iterm] [trunk::output_net $end]
  lappend macro_records [list [[$iterm getInst] getName] $point [trunk::distance $point [trunk::iterm_point $iterm]]]
  incr index
}

# ---------------------------------------------------------------------------
# Legal places (fixed after the balance below)
# ---------------------------------------------------------------------------
global_connect
detailed_placement

# ---------------------------------------------------------------------------
# Balance of the groups by the size of their first buffers
# ---------------------------------------------------------------------------
# The trunk brings the edge to every gate at much the same time, but the
# two stages below a gate are quicker the fewer registers it clocks: with
# one size for every first buffer, the groups of 33 to 96 registers came
# 40 ps before those of 427 at SS, and the routed slice needed 1,306 hold
# buffers (trials of run 105). Each round steps the first buffer of every
# group more than SLICE_GROUP_BALANCE ps from the aim one size
# along SLICE_FIRST_BUFFER_SIZES, smaller where the group is early and
# larger where it is late; at the smallest size its leaves step down, at
# the largest they step up, and with every size at its least a pad buffer
# goes ahead of the first buffer. Pads are of SLICE_PAD_BUFFER and leaves
# step up to SLICE_LEAF_MOST at most: with pads, first buffers and late
# leaves all of BUFx24, the clock cells drew 6.2 mW at sign-off against
# the tree builder's 2.7 mW (run 107 trial AE).
# The estimate is that of the placement, at SLICE_GROUP_BALANCE_CORNER.
set_propagated_clock [all_clocks]
# The early arrival over both corners is that of FF, where hold binds; the
# late one that of SS
set ::group_arrival [expr {$::env(SLICE_GROUP_BALANCE_CORNER) eq "fast" ? "arrival_min_rise" : "arrival_max_rise"}]
proc group_mean {driver_name} {
  set block [ord::get_db_block]
  set first [$block findInst $driver_name]
  set sum 0.0
  set count 0
  foreach leaf_iterm [[trunk::output_net $first] getITerms] {
    if {![$leaf_iterm isInputSignal]} { continue }
    foreach iterm [[trunk::output_net [$leaf_iterm getInst]] getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set sum [expr {$sum + [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] $::group_arrival]}]
      incr count
    }
  }
  expr {$count ? $sum / $count : 0.0}
}
set first_sizes $::env(SLICE_FIRST_BUFFER_SIZES)
set leaf_ladder [lmap {limit name} $::env(SLICE_LEAF_SIZES) { set name }]
set first_buffers [lsort -unique [lmap record $leaf_records {
  [[trunk::driver [[[$block findInst [lindex $record 1]] findITerm A] getNet]] getInst] getName
}]]
set balance_report {}
set pads {}
foreach name $first_buffers {
  dict set pads $name 0
}
for {set round 0} {$round < $::env(SLICE_GROUP_BALANCE_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  set means {}
  foreach name $first_buffers {
    dict set means $name [group_mean $name]
  }
  set sorted [lsort -real [dict values $means]]
  # The aim is set in the first round and kept, since the moves shift the
  # spread of the groups
  if {$round == 0} {
    set median [lindex $sorted [expr {int($::env(SLICE_GROUP_BALANCE_AIM) * ([llength $sorted] - 1) + 0.5)}]]
  }
  lappend balance_report [format "round %d: group means %.1f to %.1f ps, aim %.1f" $round \
    [lindex $sorted 0] [lindex $sorted end] $median]
  set changed 0
  dict for {name mean} $means {
    set inst [$block findInst $name]
    set index [lsearch -exact $first_sizes [[$inst getMaster] getName]]
    if {$mean < $median - $::env(SLICE_GROUP_BALANCE)} {
      if {$index > 0} {
        $inst swapMaster [trunk::master [lindex $first_sizes [expr {$index - 1}]]]
        incr changed
      } else {
        set stepped 0
        foreach leaf_iterm [[trunk::output_net $inst] getITerms] {
          if {![$leaf_iterm isInputSignal]} { continue }
          set leaf [$leaf_iterm getInst]
          set leaf_index [lsearch -exact $leaf_ladder [[$leaf getMaster] getName]]
          if {$leaf_index > [lsearch -exact $leaf_ladder $::env(SLICE_LEAF_LEAST)]} {
            $leaf swapMaster [trunk::master [lindex $leaf_ladder [expr {$leaf_index - 1}]]]
            incr stepped
          }
        }
        # With every size at its least, a pad buffer goes ahead of the
        # first buffer, beside it, up to SLICE_GROUP_PADS of them
        if {!$stepped && [dict get $pads $name] < $::env(SLICE_GROUP_PADS)} {
          set input [$inst findITerm A]
          set pad_name "${name}_pad_[dict get $pads $name]"
          set pad [trunk::buffer $pad_name $::env(SLICE_PAD_BUFFER) [trunk::inst_point $inst] [$input getNet]]
          trunk::move_loads [list $input] [trunk::output_net $pad]
          dict incr pads $name
          incr stepped
        }
        incr changed $stepped
      }
    } elseif {$mean > $median + $::env(SLICE_GROUP_BALANCE) && $index >= 0} {
      if {$index < [llength $first_sizes] - 1} {
        $inst swapMaster [trunk::master [lindex $first_sizes [expr {$index + 1}]]]
        incr changed
      } else {
        foreach leaf_iterm [[trunk::output_net $inst] getITerms] {
          if {![$leaf_iterm isInputSignal]} { continue }
          set leaf [$leaf_iterm getInst]
          set leaf_index [lsearch -exact $leaf_ladder [[$leaf getMaster] getName]]
          if {$leaf_index >= 0 && $leaf_index < [lsearch -exact $leaf_ladder $::env(SLICE_LEAF_MOST)]} {
            $leaf swapMaster [trunk::master [lindex $leaf_ladder [expr {$leaf_index + 1}]]]
            incr changed
          }
        }
      }
    }
  }
  if {!$changed} {
    break
  }
}
estimate_parasitics -placement
set final_means [lsort -real [lmap name $first_buffers { group_mean $name }]]
lappend balance_report [format "final: group means %.1f to %.1f ps" [lindex $final_means 0] [lindex $final_means end]]
puts "\ngroup balance by first-buffer size ($::env(SLICE_GROUP_BALANCE_CORNER) corner, placement estimate)"
puts [join $balance_report \n]
detailed_placement
trunk::fix_all

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
puts "\nclock structure (um): first stage $first_length, later stages $trunk_length, tolerance $tolerance"
puts [format "%-28s %5s %-28s %6s %8s %8s" cell stage driver loads "min arm" "max arm"]
foreach record [concat $trunk_records $ungated_records] {
  lassign $record stage name point driver loads
  set inst [$block findInst $name]
  set in_arm [trunk::branch_lengths [[$inst findITerm A] getNet]]
  set out_arm [trunk::branch_lengths [trunk::output_net $inst]]
  puts [format "%-28s %5s %-28s %6d %8.1f %8.1f" $name $stage $driver $loads \
    [tcl::mathfunc::min {*}$out_arm] [tcl::mathfunc::max {*}$out_arm]]
}
set all_arms {}
foreach net_name [list [$root_net getName]] {
  set arms [trunk::branch_lengths [$block findNet $net_name]]
}
puts "root gate net arms: [lmap a [trunk::branch_lengths $root_net] { format %.1f $a }]"
puts "\nmacro clock buffers (um of wire to the macro)"
foreach record $macro_records {
  puts [format "  %-56s %6.1f" [lindex $record 0] [lindex $record 2]]
}

set leaf_counts [lmap record $leaf_records { lindex $record 2 }]
puts [format "\n%s: %d below %d gates and stand-ins, %d to %d registers each" \
  [expr {$::env(SLICE_LEAF_CAP) > 0 ? "leaf buffers" : "first buffers"}] [llength $leaf_records] \
  [llength $below_drivers] [tcl::mathfunc::min {*}$leaf_counts] [tcl::mathfunc::max {*}$leaf_counts]]

# ---------------------------------------------------------------------------
# The tree builder
# ---------------------------------------------------------------------------
# The tree builder is given the nets of the first buffers, or, where the
# leaves are scripted too, asked to keep the standing tree
# (TREE_BUILDER_KEEP_ARGS, from the tool settings). Given an empty list of
# nets it rebuilt the whole tree from the clock pin (trials of run 105).
if {$::env(SLICE_LEAF_CAP) > 0} {
  set ::env(CTS_ARGS) $::env(TREE_BUILDER_KEEP_ARGS)
  utl::info FLW 938 "tree builder keeps the scripted tree"
} else {
  set leaf_nets [lmap record $leaf_records { [trunk::output_net [$block findInst [lindex $record 1]]] getName }]
  set ::env(CTS_ARGS) [concat $::env(SLICE_CTS_ARGS) -clk_nets [list $leaf_nets]]
  utl::info FLW 938 "tree builder given [llength $leaf_nets] nets"
}
