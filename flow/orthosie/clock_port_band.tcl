# ===========================================================================
# clock_port_band.tcl : port register band of the scripted clock levels
# ===========================================================================
# Sourced on the global routes (global_route_post.tcl) where the top's
# clock levels are built by script (TOP_CLOCK_STRUCTURE scripted). The
# port registers of each clock must lie within the band of the
# specification, section 13.3, about their mean. The tree step balances
# the strip's groups on the placement estimate, which misjudged single
# leaves by up to 50 ps against the routed wires: on trial T of run 105
# the input control registers came 32 ps before the port register mean
# and the merge's output registers 30 ps after it; a pass by leaf on the
# placement estimate (trial V of run 107) moved the mean 40 ps later and
# left the band at -56 to +42 ps. This pass works on the global-route
# parasitics instead, with aims that stay fixed:
# - core_clk: the strip's aim of the tree step, the mean late arrival at
#   the four slice clock pins plus the slices' late insertion of their
#   port registers less TOP_STRIP_AIM_EARLY, plus TOP_PORT_BAND_AIM_LATE,
#   because the merge's output registers stand some 40 ps after the rest
#   and cannot come earlier;
# - cube_clk: the mean of its port registers in the first round.
# Each round, a leaf whose port registers arrive on average more than
# TOP_PORT_LEAF_BAND before the aim takes a pad buffer of
# TOP_PORT_LEAF_PAD_BUFFER ahead, up to TOP_PORT_LEAF_PADS. One more than
# TOP_PORT_LEAF_BAND after it loses the nearest pad buffer that the tree
# step put ahead of it below its gate, where that pad drives nothing
# else (pads of this pass stay, or a leaf swings round by round); without
# one, where it clocks other registers too, at most TOP_PORT_MOVE_MOST
# port registers and these more than TOP_PORT_MOVE_BAND after the aim,
# those take a leaf buffer of TOP_PORT_SPLIT_BUFFER of their own, fed from
# the leaf's input net, once. (Fed from that net directly, they came 40 ps
# earlier and one read 62 ps of slew at TT, trial AA.) Every round
# is routed again incrementally before the next estimate. Tried and not
# kept (run 107): late leaves stepped up a size loaded their first
# buffers and came later still (trial W); late gates fed from the trunk
# stage ahead left 83 to 87 ps of slew at TT on their clock pins (trial
# Y).

proc band_late {iterm} {
  get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

proc band_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Port registers as the project's clock check finds them: the registers
# at the end of a timed path from an input port or at the start of one to
# an output port, by clock. A walk through the logic from the ports
# misses the registers that an input reaches through a slice, such as
# u_merge.merge_data[25], 53 ps after the port register mean on trial X.
proc band_port_registers {} {
  set block [ord::get_db_block]
  set found {}
  foreach {side ports} [list from [all_inputs -no_clocks] to [all_outputs]] {
    foreach path [find_timing_paths -$side $ports -path_delay max -group_path_count 1000000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set pin [get_property $path [expr {$side eq "from" ? "endpoint" : "startpoint"}]]
      if {[get_property $pin is_port]} { continue }
      set clock [get_property $path [expr {$side eq "from" ? "endpoint_clock" : "startpoint_clock"}]]
      if {$clock eq ""} { continue }
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL" || ![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      set iterm [$inst findITerm CLK]
      if {$iterm eq "NULL"} { continue }
      dict set found [get_property $clock name] [$inst getName] $iterm
    }
  }
  return $found
}

proc band_mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc clock_port_band {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set handle [open $::env(SLICE_CLOCK_FILE)]
  set slice_clock [string trim [read $handle]]
  close $handle
  if {![dict exists $slice_clock late]} {
    utl::error FLW 950 "no late insertion in $::env(SLICE_CLOCK_FILE)"
  }
  set slice_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TOP_SLICE_MASTER)} {
      lappend slice_pins [$inst findITerm $::env(TOP_CORE_CLOCK_PORT)]
    }
  }
  if {[llength $slice_pins] != 4} {
    utl::error FLW 951 "[llength $slice_pins] slice clock pins, not four"
  }
  set found [band_port_registers]
  set core_registers [expr {[dict exists $found $::env(TOP_CORE_CLOCK_PORT)] ? [dict get $found $::env(TOP_CORE_CLOCK_PORT)] : {}}]
  set cube_registers [expr {[dict exists $found $::env(TOP_CUBE_CLOCK_PORT)] ? [dict get $found $::env(TOP_CUBE_CLOCK_PORT)] : {}}]
  if {![dict size $core_registers] || ![dict size $cube_registers]} {
    utl::error FLW 952 "no port registers of core_clk or cube_clk found"
  }
  utl::info FLW 953 "port registers: [dict size $core_registers] of core_clk, [dict size $cube_registers] of cube_clk"
  set pad_master [[ord::get_db] findMaster $::env(TOP_PORT_LEAF_PAD_BUFFER)]
  set pads {}
  set moved {}
  set removed 0
  set dropped 0
  set report {}
  set aims {}
  for {set round 0} {$round < $::env(TOP_PORT_BAND_ROUNDS)} {incr round} {
    estimate_parasitics -global_routing
    if {$round == 0} {
      dict set aims core [expr {[band_mean [lmap iterm $slice_pins { band_late $iterm }]] \
        + [dict get $slice_clock late] - $::env(TOP_STRIP_AIM_EARLY) + $::env(TOP_PORT_BAND_AIM_LATE)}]
      dict set aims cube [band_mean [lmap iterm [dict values $cube_registers] { band_late $iterm }]]
    }
    # Port registers by leaf and by gate
    set leaves {}
    set leaf_registers {}
    set offsets {}
    foreach {clock registers} [list core $core_registers cube $cube_registers] {
      dict for {name iterm} $registers {
        set offset [expr {[band_late $iterm] - [dict get $aims $clock]}]
        lappend offsets $offset
        set leaf_driver [band_driver [$iterm getNet]]
        if {$leaf_driver eq ""} { continue }
        set leaf [$leaf_driver getInst]
        dict lappend leaves [$leaf getName] $offset
        dict lappend leaf_registers [$leaf getName] $iterm
      }
    }
    set edits {}
    set bypassed {}
    dict for {name values} $leaves {
      set mean [band_mean $values]
      set leaf [$block findInst $name]
      set master [[$leaf getMaster] getName]
      if {![string match BUF* $master]} { continue }
      # Registers once fed nearer the root stay as they are
      set moved_here 0
      foreach iterm [dict get $leaf_registers $name] {
        if {[dict exists $moved [[$iterm getInst] getName]]} { set moved_here 1 }
      }
      if {$moved_here} { continue }
      if {$mean < -$::env(TOP_PORT_LEAF_BAND)} {
        set count [expr {[dict exists $pads $name] ? [dict get $pads $name] : 0}]
        if {$count < $::env(TOP_PORT_LEAF_PADS)} {
          lappend edits [list pad $name $mean]
        }
      } elseif {$mean > $::env(TOP_PORT_LEAF_BAND)} {
        # The nearest pad ahead of the leaf, below its gate, that drives
        # one load
        set padded 0
        set cell $leaf
        for {set depth 0} {$depth < 12} {incr depth} {
          set input [$cell findITerm A]
          if {$input eq "NULL" || [$input getNet] eq "NULL"} { break }
          set ahead [band_driver [$input getNet]]
          if {$ahead eq ""} { break }
          set ahead_inst [$ahead getInst]
          if {[string match ICG* [[$ahead_inst getMaster] getName]]} { break }
          set loads 0
          foreach iterm [[$input getNet] getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
          }
          if {[string match *_pad_* [$ahead_inst getName]] && ![string match *_band_pad_* [$ahead_inst getName]]
              && $loads == 1} {
            if {![dict exists $bypassed [$ahead_inst getName]]} {
              dict set bypassed [$ahead_inst getName] 1
              lappend edits [list bypass [$cell getName] $mean [$ahead_inst getName]]
            }
            set padded 1
            break
          }
          set cell $ahead_inst
        }
        # Without such a pad, a leaf's few port registers among other
        # registers take a leaf buffer of their own beside them, fed from
        # the leaf's input net, once
        set sinks 0
        foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
          if {[$iterm isInputSignal]} { incr sinks }
        }
        set count [llength [dict get $leaf_registers $name]]
        if {!$padded && $mean > $::env(TOP_PORT_MOVE_BAND) && $count <= $::env(TOP_PORT_MOVE_MOST) && $count < $sinks} {
          lappend edits [list move $name $mean]
        } elseif {!$padded && $mean > $::env(TOP_PORT_MOVE_BAND) && $sinks == 1} {
          # A leaf of one register gives way: the register takes the leaf's
          # input net (a repeater of the slew repair ahead of one such leaf
          # left u_input.slice_sof[0] 47.7 ps after the aim, trial AS)
          lappend edits [list drop $name $mean]
        }
      }
    }
    set counts {move 0 drop 0 pad 0 bypass 0}
    foreach edit $edits {
      dict incr counts [lindex $edit 0]
    }
    lappend report [format "round %d: aims core %.1f, cube %.1f ps; port registers %+.1f to %+.1f ps from them;\
 %d registers fed nearer the root, %d leaves of one register dropped, %d pads added, %d pads taken out" $round [dict get $aims core] [dict get $aims cube] \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
      [dict get $counts move] [dict get $counts drop] [dict get $counts pad] [dict get $counts bypass]]
    if {![llength $edits]} {
      break
    }
    global_route -start_incremental
    set new_cells {}
    foreach edit $edits {
      lassign $edit kind name mean
      set inst [$block findInst $name]
      # The scripted cells are kept from change (trunk::fix_all); each is
      # opened for its edit alone
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      switch $kind {
        move {
          set upstream [[$inst findITerm A] getNet]
          set registers [dict get $leaf_registers $name]
          set split [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_PORT_SPLIT_BUFFER)] "${name}_port_split"]
          set net [odb::dbNet_create $block "${name}_port_split_net"]
          $net setSigType CLOCK
          [$split findITerm A] connect $upstream
          [$split findITerm Y] connect $net
          foreach iterm $registers {
            $iterm disconnect
            $iterm connect $net
            dict set moved [[$iterm getInst] getName] 1
          }
          # Beside the driver of the leaf's input net, so that the net
          # gains no long branch: midway to the registers, the branch left
          # the net's other leaf at 61 ps of slew at TT (trial AO), and with
          # a buffer of x6f beside the driver, the register read 68 ps
          # (trial AI)
          lassign [[[band_driver $upstream] getInst] getLocation] x y
          $split setLocation $x $y
          $split setPlacementStatus PLACED
          if {[$inst getGroup] ne "NULL"} {
            [$inst getGroup] addInst $split
          }
          lappend new_cells $split
        }
        drop {
          set upstream [[$inst findITerm A] getNet]
          set leaf_net [[$inst findITerm Y] getNet]
          foreach iterm [dict get $leaf_registers $name] {
            $iterm disconnect
            $iterm connect $upstream
            dict set moved [[$iterm getInst] getName] 1
          }
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $leaf_net
          incr dropped
          continue
        }
        pad {
          set count [expr {[dict exists $pads $name] ? [dict get $pads $name] : 0}]
          set input [$inst findITerm A]
          set pad [odb::dbInst_create $block $pad_master "${name}_band_pad_$count"]
          set net [odb::dbNet_create $block "${name}_band_pad_${count}_net"]
          $net setSigType CLOCK
          [$pad findITerm A] connect [$input getNet]
          [$pad findITerm Y] connect $net
          $input disconnect
          $input connect $net
          lassign [$inst getLocation] x y
          $pad setLocation $x $y
          $pad setPlacementStatus PLACED
          if {[$inst getGroup] ne "NULL"} {
            [$inst getGroup] addInst $pad
          }
          lappend new_cells $pad
          dict set pads $name [expr {$count + 1}]
        }
        bypass {
          set pad [$block findInst [lindex $edit 3]]
          set input [$inst findITerm A]
          set upstream [[$pad findITerm A] getNet]
          set pad_net [$input getNet]
          $input disconnect
          $input connect $upstream
          $pad setDoNotTouch 0
          odb::dbInst_destroy $pad
          odb::dbNet_destroy $pad_net
          incr removed
        }
      }
      $inst setDoNotTouch $kept
    }
    set locked [sink_lock [sink_lock_masters]]
    detailed_placement
    sink_unlock $locked
    foreach pad $new_cells {
      $pad setPlacementStatus FIRM
      $pad setDoNotTouch 1
    }
    global_route -end_incremental
  }
  # The latest and earliest port registers after the last round
  estimate_parasitics -global_routing
  set rows {}
  foreach {clock registers} [list core $core_registers cube $cube_registers] {
    dict for {name iterm} $registers {
      lappend rows [list [expr {[band_late $iterm] - [dict get $aims $clock]}] $clock $name]
    }
  }
  set rows [lsort -real -index 0 $rows]
  lappend report "earliest and latest port registers (ps from the aim):"
  foreach row [concat [lrange $rows 0 2] [lrange $rows end-2 end]] {
    lappend report [format "  %+6.1f %s %s" {*}$row]
  }
  puts "\nport register band on the global routes (late arrival)"
  puts [join $report \n]
  puts "pads ahead of leaves: $pads"
  puts "pads taken out: $removed"
  puts "registers fed nearer the root: [dict keys $moved]"
}

# ---------------------------------------------------------------------------
# Clock slew on the global routes
# ---------------------------------------------------------------------------
# Before the band, each clock net above the leaves (its sinks buffers and
# gates) whose worst sink reads more than TOP_CLOCK_SLEW_GRT ps of slew at
# SS on the global routes hands its farther half of sinks to a repeater of
# TOP_CLOCK_REPEATER half way from its driver to their centre, up to three
# passes. The project's clock check allows 60 ps at TT; the trunk's far
# gates and the far leaves of the wide groups read 60 to 74 ps there on
# trials AI and AJ of run 107, and twice the wire width and spacing on
# those nets did not bring them down (trial AJ). Split leaf nets, whose
# registers then came later by a stage, took the port register band out
# of its limit (trial AL).
proc clock_slew_repair {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(TOP_CLOCK_REPEATER)]
  set count 0
  for {set pass 0} {$pass < 3} {incr pass} {
    estimate_parasitics -global_routing
    set slow {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" && ![string match *clock* [$net getName]] && ![string match top_* [$net getName]]} {
        continue
      }
      set driver [band_driver $net]
      if {$driver eq "" || ![regexp {^(BUF|ICG)} [[[$driver getInst] getMaster] getName]]} { continue }
      set worst 0.0
      set register_net 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        if {[[[$iterm getInst] getMaster] isSequential] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
          set register_net 1
        }
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      }
      if {!$register_net && $worst > $::env(TOP_CLOCK_SLEW_GRT)} {
        lappend slow [list $net $driver $worst]
      }
    }
    if {![llength $slow]} { break }
    global_route -start_incremental
    set new_cells {}
    foreach entry $slow {
      lassign $entry net driver worst
      lassign [[$driver getInst] getLocation] dx dy
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [[$iterm getInst] getLocation] x y
          lappend loads [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y]
        }
      }
      set loads [lsort -integer -index 0 -decreasing $loads]
      set far [lrange $loads 0 [expr {max(0, [llength $loads] / 2 - 1)}]]
      set x [expr {round(([tcl::mathop::+ {*}[lmap load $far { lindex $load 2 }]] / double([llength $far]) + $dx) / 2.0)}]
      set y [expr {round(([tcl::mathop::+ {*}[lmap load $far { lindex $load 3 }]] / double([llength $far]) + $dy) / 2.0)}]
      set repeater [odb::dbInst_create $block $master "top_clock_slew_repeater_$count"]
      set repeated [odb::dbNet_create $block "top_clock_slew_repeater_${count}_net"]
      $repeated setSigType CLOCK
      incr count
      foreach load $far {
        set inst [[lindex $load 1] getInst]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        [lindex $load 1] disconnect
        [lindex $load 1] connect $repeated
        $inst setDoNotTouch $kept
      }
      [$repeater findITerm Y] connect $repeated
      [$repeater findITerm A] connect $net
      $repeater setLocation $x $y
      $repeater setPlacementStatus PLACED
      lappend new_cells $repeater
      utl::info FLW 955 [format "%s: %.1f ps of clock slew, %d far sinks onto a repeater" [$net getName] $worst [llength $far]]
    }
    set locked [sink_lock [sink_lock_masters]]
    detailed_placement
    sink_unlock $locked
    foreach cell $new_cells {
      $cell setPlacementStatus FIRM
      $cell setDoNotTouch 1
    }
    global_route -end_incremental
  }
  puts "\nclock slew repair on the global routes: $count repeaters"
}

clock_slew_repair
clock_port_band
