# ===========================================================================
# clock_trunk.tcl : procedures for clock levels built by script
# ===========================================================================
# The upper levels of each clock tree (the trunks above the clock gates,
# the H of the top and the strip's trunk and spines) are built by the
# level's own structure script from these procedures. Every place is
# found by a rule from the design's own pins, gates and registers: no
# coordinate is typed in. Points are {x y} in microns. Distances are
# Manhattan, as the router's wires run.

namespace eval trunk {
  variable cells {}
  variable moved {}
  variable nets {}
  variable blocked {}
  variable fences {}
  variable allow_fences 0
}

proc trunk::block {} { ord::get_db_block }
proc trunk::dbu {} { [trunk::block] getDbUnitsPerMicron }

proc trunk::master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 920 "clock structure: no cell $name"
  }
  return $master
}

proc trunk::distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc trunk::mean_point {points} {
  set n [llength $points]
  if {!$n} {
    utl::error FLW 921 "clock structure: mean of no points"
  }
  set sx 0.0
  set sy 0.0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  list [expr {$sx / $n}] [expr {$sy / $n}]
}

# Centre of an instance or of an iterm's pin shapes, in microns
proc trunk::inst_point {inst} {
  set box [$inst getBBox]
  set dbu [trunk::dbu]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
proc trunk::iterm_point {iterm} {
  set box [$iterm getBBox]
  set dbu [trunk::dbu]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
proc trunk::bterm_point {bterm} {
  set box [$bterm getBBox]
  set dbu [trunk::dbu]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# ---------------------------------------------------------------------------
# Free space
# ---------------------------------------------------------------------------
# Macros and hardened blocks, widened by a halo, and the area outside the
# core are no place for a clock cell.
proc trunk::set_blocked {halo} {
  variable blocked
  set blocked {}
  set dbu [trunk::dbu]
  foreach inst [[trunk::block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
      [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
  }
  # Fenced regions are no place for a clock cell either, but where a
  # level's script sets trunk::allow_fences for the cells that are to
  # join a fence
  variable fences
  set fences {}
  foreach region [[trunk::block] getRegions] {
    foreach box [$region getBoundaries] {
      lappend fences [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  set core [[trunk::block] getCoreArea]
  variable core_box [list [expr {[$core xMin] / double($dbu) + 1.0}] [expr {[$core yMin] / double($dbu) + 1.0}] \
    [expr {[$core xMax] / double($dbu) - 1.0}] [expr {[$core yMax] / double($dbu) - 1.0}]]
}

proc trunk::is_free {point} {
  variable blocked
  variable core_box
  lassign $point x y
  lassign $core_box cx0 cy0 cx1 cy1
  if {$x < $cx0 || $x > $cx1 || $y < $cy0 || $y > $cy1} {
    return 0
  }
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  variable allow_fences
  if {!$allow_fences} {
    variable fences
    foreach box $fences {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        return 0
      }
    }
  }
  return 1
}

# The nearest free point, searched on rings of growing size
proc trunk::free_point {point {step 1.0}} {
  if {[trunk::is_free $point]} {
    return $point
  }
  lassign $point x y
  for {set r $step} {$r < 400} {set r [expr {$r + $step}]} {
    set best ""
    for {set dx [expr {-$r}]} {$dx <= $r} {set dx [expr {$dx + $step}]} {
      set dy [expr {$r - abs($dx)}]
      foreach sy [list $dy [expr {-$dy}]] {
        set candidate [list [expr {$x + $dx}] [expr {$y + $sy}]]
        if {[trunk::is_free $candidate]} {
          return $candidate
        }
      }
    }
  }
  utl::error FLW 922 "clock structure: no free point near $point"
}

# Free grid points whose distance from every one of the given points lies
# in [length - width, length]
proc trunk::band_points {centres length width {step 1.0}} {
  variable core_box
  lassign $core_box cx0 cy0 cx1 cy1
  set first [lindex $centres 0]
  lassign $first fx fy
  set points {}
  set x0 [expr {max($cx0, $fx - $length)}]
  set x1 [expr {min($cx1, $fx + $length)}]
  for {set x [expr {$step * ceil($x0 / $step)}]} {$x <= $x1} {set x [expr {$x + $step}]} {
    set reach [expr {$length - abs($x - $fx)}]
    set y0 [expr {max($cy0, $fy - $reach)}]
    set y1 [expr {min($cy1, $fy + $reach)}]
    for {set y [expr {$step * ceil($y0 / $step)}]} {$y <= $y1} {set y [expr {$y + $step}]} {
      set ok 1
      foreach centre $centres {
        set d [trunk::distance [list $x $y] $centre]
        if {$d > $length || $d < $length - $width} {
          set ok 0
          break
        }
      }
      if {$ok && [trunk::is_free [list $x $y]]} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

proc trunk::filter_band {points centre length width} {
  set kept {}
  foreach point $points {
    set d [trunk::distance $point $centre]
    if {$d <= $length && $d >= $length - $width} {
      lappend kept $point
    }
  }
  return $kept
}

# Of the candidate points, the one with the least wire to the given
# points, ties broken by place so that runs repeat
proc trunk::least_wire {candidates points} {
  set best ""
  foreach candidate $candidates {
    set wire 0.0
    foreach point $points {
      set wire [expr {$wire + [trunk::distance $candidate $point]}]
    }
    set key [list $wire {*}$candidate]
    if {$best eq "" || [lindex $key 0] < [lindex $best 0] - 1e-9} {
      set best $key
    }
  }
  lrange $best 1 2
}

# ---------------------------------------------------------------------------
# Cells and nets
# ---------------------------------------------------------------------------
proc trunk::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc trunk::new_net {name} {
  variable nets
  set net [odb::dbNet_create [trunk::block] $name]
  if {$net eq "NULL"} {
    utl::error FLW 923 "clock structure: net $name exists"
  }
  $net setSigType CLOCK
  lappend nets $name
  return $net
}

# A buffer centred on a point, driving a new net, fed from a net
proc trunk::buffer {name master_name point input_net} {
  variable cells
  set master [trunk::master $master_name]
  set inst [odb::dbInst_create [trunk::block] $master $name]
  if {$inst eq "NULL"} {
    utl::error FLW 924 "clock structure: cell $name exists"
  }
  set out [trunk::new_net "${name}_net"]
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $out
  trunk::place $inst $point
  lappend cells $name
  return $inst
}

proc trunk::place {inst point} {
  set dbu [trunk::dbu]
  set master [$inst getMaster]
  lassign $point x y
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] \
    [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

proc trunk::output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Moves the clock pins (iterms) onto a net
proc trunk::move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Clock input of a sink: CLK of a register or gate, clk of a macro, A of a
# buffer
proc trunk::clock_input {inst} {
  foreach name {CLK clk A} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# ---------------------------------------------------------------------------
# Balanced trunk
# ---------------------------------------------------------------------------
# Builds the stages between a source cell's output net and a set of
# targets, so that every branch of one stage runs the same wire length
# to within `width` um. `targets` is a list of {key point clock_iterm}.
# `stages` is the number of buffer stages (1 or 2). `lengths` gives the
# first stage's branch length and that of every later stage: a target
# near the source is reached by a branch that leaves and comes back, the
# buffers standing at the far point, as a balanced tree's detour does.
#
# With two stages, the targets are split by angle around the source into
# `first_count` sets of equal size; each set's first buffer stands on the
# source's band at the point from which its farthest target is nearest,
# and its targets are taken in angle order into second-stage buffers of
# at most `fanout` loads, each at the point of least wire in the common
# band of the first buffer and its targets. Returns a list of records
# {stage name point driver_name loads} for the report.
proc trunk::build {prefix source_point source_net targets stages lengths width first_count fanout \
                   buffer_names {step 1.0}} {
  lassign $lengths first_length length
  if {$length eq ""} {
    set length $first_length
  }
  set records {}
  set source_name [[trunk::driver $source_net] getInst]
  set source_name [expr {$source_name eq "" ? [$source_net getName] : [$source_name getName]}]
  if {$stages == 1} {
    set points [lmap target $targets { lindex $target 1 }]
    set candidates [trunk::band_points $points $length $width $step]
    set candidates [trunk::filter_band $candidates $source_point $first_length $width]
    if {![llength $candidates]} {
      return -code error "no point at $length um from $source_name and its [llength $targets] loads"
    }
    set point [trunk::least_wire $candidates $points]
    set inst [trunk::buffer "${prefix}_1_0" [lindex $buffer_names 0] $point $source_net]
    trunk::move_loads [lmap target $targets { lindex $target 2 }] [trunk::output_net $inst]
    lappend records [list 1 [$inst getName] $point $source_name [llength $targets]]
    return $records
  }

  # Targets by angle around the source, split into equal sets
  lassign $source_point sx sy
  set ordered [lsort -real -index 0 [lmap target $targets {
    lassign [lindex $target 1] tx ty
    list [expr {atan2($ty - $sy, $tx - $sx)}] $target
  }]]
  set count [llength $ordered]
  set sets {}
  for {set i 0} {$i < $first_count} {incr i} {
    set from [expr {($i * $count) / $first_count}]
    set to [expr {(($i + 1) * $count) / $first_count - 1}]
    lappend sets [lmap entry [lrange $ordered $from $to] { lindex $entry 1 }]
  }

  # First-stage places: on the source's band, of the first stage's
  # length, at the point of least wire to the set's targets
  set source_band [trunk::band_points [list $source_point] $first_length $width $step]
  set index 0
  set first_stage {}
  foreach set_targets $sets {
    set best ""
    foreach candidate $source_band {
      set far 0.0
      set wire 0.0
      foreach target $set_targets {
        set d [trunk::distance $candidate [lindex $target 1]]
        set far [expr {max($far, $d)}]
        set wire [expr {$wire + $d}]
      }
      if {$far > 2 * $length} {
        continue
      }
      set key [list $far $wire {*}$candidate]
      if {$best eq "" || [lindex $key 1] < [lindex $best 1] - 1e-9} {
        set best $key
      }
    }
    if {$best eq ""} {
      return -code error "no first-stage point at $length um from $source_name reaches its targets"
    }
    set point [lrange $best 2 3]
    set inst [trunk::buffer "${prefix}_1_$index" [lindex $buffer_names 0] $point $source_net]
    lappend records [list 1 [$inst getName] $point $source_name [llength $set_targets]]
    lappend first_stage [list $inst $point $set_targets]
    incr index
  }

  # Second stage: greedy sets in angle order around each first buffer
  set index 0
  foreach entry $first_stage {
    lassign $entry first_inst first_point set_targets
    lassign $first_point fx fy
    set around [lsort -real -index 0 [lmap target $set_targets {
      lassign [lindex $target 1] tx ty
      list [expr {atan2($ty - $fy, $tx - $fx)}] $target
    }]]
    set first_band [trunk::band_points [list $first_point] $length $width $step]
    # Each target joins the open set whose common band, narrowed by it,
    # keeps the most points; a target that fits none opens a set.
    set groups {}
    foreach item $around {
      set target [lindex $item 1]
      set best_index -1
      set best_points {}
      set index_group 0
      foreach group $groups {
        lassign $group members candidates
        if {[llength $members] < $fanout} {
          set narrowed [trunk::filter_band $candidates [lindex $target 1] $length $width]
          if {[llength $narrowed] > [llength $best_points]} {
            set best_index $index_group
            set best_points $narrowed
          }
        }
        incr index_group
      }
      if {$best_index >= 0} {
        lassign [lindex $groups $best_index] members candidates
        lset groups $best_index [list [concat $members [list $target]] $best_points]
        continue
      }
      set candidates [trunk::filter_band $first_band [lindex $target 1] $length $width]
      if {![llength $candidates]} {
        return -code error "[lindex $target 0] at [lindex $target 1] cannot be reached in two stages of $length um from [$first_inst getName] at $first_point ([llength $first_band] points)"
      }
      lappend groups [list [list $target] $candidates]
    }
    foreach group $groups {
      lassign $group members candidates
      set points [lmap target $members { lindex $target 1 }]
      set point [trunk::least_wire $candidates $points]
      set inst [trunk::buffer "${prefix}_2_$index" [lindex $buffer_names 1] $point [trunk::output_net $first_inst]]
      trunk::move_loads [lmap target $members { lindex $target 2 }] [trunk::output_net $inst]
      lappend records [list 2 [$inst getName] $point [$first_inst getName] [llength $members]]
      incr index
    }
  }
  return $records
}

# Wire length of each branch of a scripted net: from its driver to each
# load, Manhattan, in um
proc trunk::branch_lengths {net} {
  set driver [trunk::driver $net]
  if {$driver eq ""} {
    return {}
  }
  set from [trunk::iterm_point $driver]
  set lengths {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend lengths [trunk::distance $from [trunk::iterm_point $iterm]]
    }
  }
  return $lengths
}

# Fixes the scripted cells and the design's gates that the scripts placed
# (trunk::moved) in place after legalization, and keeps the repairs away
# from the scripted cells. The design's gates stay open to change, since
# a functional ECO may rewire a gate's enable.
proc trunk::fix_all {} {
  variable cells
  variable moved
  foreach name [concat $cells $moved] {
    set inst [[trunk::block] findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus FIRM
    }
  }
  if {[llength $cells]} {
    set_dont_touch [get_cells $cells]
  }
}

# ---------------------------------------------------------------------------
# Leaf levels below a gate
# ---------------------------------------------------------------------------
# The clock pins on a gate's net are split in two along the longer side of
# their box, at the median, until each part has at most `cap` pins and,
# where `span` is above 0, a box whose width and height add up to at most
# `span` um.
proc trunk::split_pins {items cap {span 0}} {
  set xs [lmap item $items { lindex $item 1 0 }]
  set ys [lmap item $items { lindex $item 1 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set wide [expr {$span > 0 && $width + $height > $span && [llength $items] > 1}]
  if {[llength $items] <= $cap && !$wide} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index [list 1 $axis] $items]
  # Parts of whole multiples of the cap where that is possible, so that
  # the leaves come out as few and as even as they can
  set parts [expr {max(2, int(ceil([llength $items] / double($cap))))}]
  set half [expr {int(ceil(($parts / 2) * [llength $items] / double($parts)))}]
  concat [trunk::split_pins [lrange $sorted 0 [expr {$half - 1}]] $cap $span] \
         [trunk::split_pins [lrange $sorted $half end] $cap $span]
}

# Two buffer stages below a gate or a buffer in its place: a first buffer
# beside the gate and a leaf buffer at the centre of each part of at most
# `cap` clock pins. Leaf buffers are sized by their load count. With a cap
# of 0 only the first buffer is built, and its net is left to the tree
# builder; the record then names the first buffer. With `first_fanout`
# above 0, the leaves are taken in sets of at most that many by place,
# each set under a first buffer of its own, which stands beside the gate,
# or, with `first_at_leaves` above 0, that share of the way from the gate
# to its leaves.
proc trunk::leaves {prefix gate_inst cap first_name leaf_sizes {first_fanout 0} {first_at_leaves 0} {span 0}} {
  set net [trunk::output_net $gate_inst]
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend items [list $iterm [trunk::iterm_point $iterm]]
    }
  }
  if {![llength $items]} {
    return {}
  }
  set gate_point [trunk::free_point [trunk::inst_point $gate_inst]]
  if {$cap <= 0} {
    set first [trunk::buffer "${prefix}_leaf_root" $first_name $gate_point $net]
    trunk::move_loads [lmap item $items { lindex $item 0 }] [trunk::output_net $first]
    return [list [list [$first getName] [llength $items] $first_name]]
  }
  # Leaf parts, then the parts in sets of at most `first_fanout`, each set
  # under a first buffer of its own beside the gate
  set parts [trunk::split_pins $items $cap $span]
  set part_items {}
  foreach part $parts {
    lappend part_items [list $part [trunk::mean_point [lmap item $part { lindex $item 1 }]]]
  }
  set sets [expr {$first_fanout > 0 ? [trunk::split_pins $part_items $first_fanout] : [list $part_items]}]
  set records {}
  set index 0
  set first_index 0
  foreach set_parts $sets {
    set suffix [expr {[llength $sets] > 1 ? "_$first_index" : ""}]
    set first_point $gate_point
    if {$first_at_leaves > 0} {
      # That share of the way from the gate to the centre of its leaves,
      # so that neither wire runs the whole way
      lassign [trunk::mean_point [lmap entry $set_parts { lindex $entry 1 }]] lx ly
      set share $first_at_leaves
      set first_point [trunk::free_point [list [expr {[lindex $gate_point 0] + $share * ($lx - [lindex $gate_point 0])}] \
        [expr {[lindex $gate_point 1] + $share * ($ly - [lindex $gate_point 1])}]]]
    }
    set first [trunk::buffer "${prefix}_leaf_root$suffix" $first_name $first_point $net]
    set first_net [trunk::output_net $first]
    incr first_index
    foreach entry $set_parts {
      lassign $entry part centre
      set count [llength $part]
      set size ""
      foreach {limit name} $leaf_sizes {
        if {$count <= $limit} {
          set size $name
          break
        }
      }
      set leaf [trunk::buffer "${prefix}_leaf_$index" $size [trunk::free_point $centre] $first_net]
      trunk::move_loads [lmap item $part { lindex $item 0 }] [trunk::output_net $leaf]
      lappend records [list [$leaf getName] $count $size]
      incr index
    }
  }
  return $records
}

# ---------------------------------------------------------------------------
# Cells held at their places through legalization
# ---------------------------------------------------------------------------
# A large buffer of a trunk, left to the legalizer in a full row area,
# can land far from its point. Such a cell is put on the nearest row and
# site at or beside its point that no fixed cell covers, and made FIRM
# before the legalizer runs, which then moves the other cells out of its
# way.
proc trunk::pin_down {names {reach 30.0}} {
  set block [trunk::block]
  set dbu [trunk::dbu]
  set span [expr {round($reach * $dbu)}]
  # Boxes of the cells that the legalizer will not move
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} {
      set box [$inst getBBox]
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  # Fenced regions too, since the pinned cells join no group
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
  }
  foreach name $names {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    lassign [$inst getLocation] x y
    set near {}
    foreach other $taken {
      lassign $other x0 y0 x1 y1
      if {$x1 >= $x - $span - $width && $x0 <= $x + $span + 2 * $width && $y1 >= $y - $span - $height && $y0 <= $y + $span + 2 * $height} {
        lappend near $other
      }
    }
    set candidates [lsort -real -index 0 [lmap row $rows {
      list [expr {abs([lindex $row 0] - $y)}] {*}$row
    }]]
    set best ""
    foreach candidate $candidates {
      lassign $candidate row_distance row_y row_x0 row_x1 site_width orient
      if {$row_distance > $span || ($best ne "" && $row_distance >= [lindex $best 0])} { break }
      for {set step 0} {$step <= $span} {incr step $site_width} {
        set found ""
        foreach sign {1 -1} {
          set cx [expr {$row_x0 + round(($x + $sign * $step - $row_x0) / double($site_width)) * $site_width}]
          if {$cx < $row_x0 || $cx + $width > $row_x1} { continue }
          set clash 0
          foreach other $near {
            lassign $other x0 y0 x1 y1
            if {$cx < $x1 && $cx + $width > $x0 && $row_y < $y1 && $row_y + $height > $y0} {
              set clash 1
              break
            }
          }
          if {!$clash} {
            set found $cx
            break
          }
        }
        if {$found ne ""} {
          set cost [expr {abs($found - $x) + $row_distance}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $found $row_y $orient]
          }
          break
        }
      }
    }
    if {$best eq ""} {
      utl::warn FLW 929 "clock structure: no free row place within $reach um of $name, left to the legalizer"
      continue
    }
    lassign $best cost cx cy orient
    $inst setOrient $orient
    $inst setLocation $cx $cy
    $inst setPlacementStatus FIRM
    lappend taken [list $cx $cy [expr {$cx + $width}] [expr {$cy + $height}]]
  }
}
