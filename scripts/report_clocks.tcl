# ===========================================================================
# report_clocks.tcl : clock tree slew, insertion delay and port skew
# ===========================================================================
# The level is loaded by clock_session.tcl.

source [file join [file dirname [info script]] clock_session.tcl]

# ---------------------------------------------------------------------------
# Slew limit
# ---------------------------------------------------------------------------
# A set_max_transition with -clock_path in the constraints binds at every
# corner. Without one, 60 ps binds at TT alone, as in the sign-off clock
# check for ASAP7, and the other corners are reported only.
set slew_limit ""
foreach sdc $::env(CLOCK_SDC) {
  set handle [open $sdc]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*set_max_transition\s+(-clock_path\s+)?([0-9.]+)(.*)} $line -> clock_path value rest]
        && ($clock_path ne "" || [string match *-clock_path* $rest])} {
      set slew_limit $value
    }
  }
  close $handle
}
if {$slew_limit ne ""} {
  set slew_rule "set_max_transition -clock_path $slew_limit ps from the constraints"
  set slew_bound $slew_limit
} else {
  set slew_rule "no set_max_transition on clock paths, 60 ps at TT"
  set slew_bound [expr {$corner eq "TT" ? 60.0 : ""}]
}

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
set block [ord::get_db_block]

proc sta_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  set name [$master getName]
  set pin  [[$iterm getMTerm] getName]
  if {[$master isBlock]} { return macro }
  if {[string match ICG* $name]} { return [expr {$pin eq "CLK" ? "gate" : "enable"}] }
  if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $name]} { return [expr {$pin eq "CLK" ? "register" : "data"}] }
  if {[regexp {^(BUF|INV|HB|CKINV)} $name]} { return buffer }
  return other
}

proc slew_of {pin} {
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

proc arrival_of {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

proc average {values} {
  expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0}
}

# The tree is walked from each clock port through buffers, inverters and
# clock gates. The pins of each stage, inputs and outputs, are kept with
# their kind, and the walk stops at register and macro clock pins.
set tree {}
foreach clock [all_clocks] {
  set clock_name [get_property $clock name]
  set nets {}
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend nets [$bterm getNet] }
  }
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} { continue }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set kind [pin_kind $iterm]
      if {$kind in {enable data}} { continue }
      dict lappend tree $clock_name [list $kind $iterm]
      if {$kind ni {buffer gate}} { continue }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          dict lappend tree $clock_name [list "$kind out" $output]
          lappend nets [$output getNet]
        }
      }
    }
  }
}

# ---------------------------------------------------------------------------
# Registers on port paths
# ---------------------------------------------------------------------------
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
    if {$clock_pin ne ""} { dict set port_registers [get_full_name $clock_pin] $clock_pin }
  }
}

# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------
set failures 0
puts "\n==== $top, corner $corner, mode $mode"
puts "slew rule: $slew_rule"

dict for {clock_name members} $tree {
  set period [get_property [get_clocks $clock_name] period]
  puts "\nclock $clock_name, period [format %.0f $period] ps"
  puts [format "%-14s %6s  %9s  %9s  %9s  %s" Pins Count "Slew min" "Slew mean" "Slew max" "Worst pin"]

  set by_kind {}
  set over 0
  foreach member $members {
    lassign $member kind iterm
    set pin [sta_pin $iterm]
    set slew [slew_of $pin]
    dict lappend by_kind $kind [list $slew [get_full_name $pin] $pin]
    if {$slew_bound ne "" && $slew > $slew_bound} {
      incr failures
      if {[incr over] <= 10} {
        puts [format "FAIL slew %.1f ps at %s over %.0f ps" $slew [get_full_name $pin] $slew_bound]
      }
    }
  }
  if {$over > 10} {
    puts [format "FAIL slew over %.0f ps at %d pins in all" $slew_bound $over]
  }
  foreach kind {buffer "buffer out" gate "gate out" macro register other} {
    if {![dict exists $by_kind $kind]} { continue }
    set rows [lsort -real -index 0 [dict get $by_kind $kind]]
    set slews [lmap row $rows { lindex $row 0 }]
    puts [format "%-14s %6d  %9.1f  %9.1f  %9.1f  %s" $kind [llength $rows] [lindex $slews 0] \
      [average $slews] [lindex $slews end] [lindex $rows end 1]]
  }

  puts [format "\n%-14s %6s  %9s  %9s  %9s" "Insertion" Count Min Mean Max]
  set register_arrivals {}
  foreach kind {register macro} {
    if {![dict exists $by_kind $kind]} { continue }
    set arrivals [lsort -real [lmap row [dict get $by_kind $kind] { arrival_of [lindex $row 2] }]]
    if {$kind eq "register"} { set register_arrivals $arrivals }
    puts [format "%-14s %6d  %9.1f  %9.1f  %9.1f" $kind [llength $arrivals] [lindex $arrivals 0] \
      [average $arrivals] [lindex $arrivals end]]
  }

  # The skew limit is the smaller of 5% of the period and 30 ps.
  set members_on_ports {}
  foreach member $members {
    lassign $member kind iterm
    if {$kind ne "register"} { continue }
    set name [get_full_name [sta_pin $iterm]]
    if {[dict exists $port_registers $name]} {
      lappend members_on_ports [list [arrival_of [dict get $port_registers $name]] $name]
    }
  }
  if {![llength $members_on_ports]} {
    puts "port registers: none"
    continue
  }
  set limit [expr {min(0.05 * $period, 30.0)}]
  set mean [average [lmap row $members_on_ports { lindex $row 0 }]]
  set worst {0.0 ""}
  foreach row $members_on_ports {
    set offset [expr {[lindex $row 0] - $mean}]
    if {abs($offset) > abs([lindex $worst 0])} { set worst [list $offset [lindex $row 1]] }
  }
  set arrivals [lsort -real [lmap row $members_on_ports { lindex $row 0 }]]
  puts [format "%-14s %6d  %9.1f  %9.1f  %9.1f" "port registers" [llength $arrivals] [lindex $arrivals 0] \
    $mean [lindex $arrivals end]]
  puts [format "port skew %+.1f ps from the mean at %s, limit %.1f ps (mean of all registers %.1f ps)" \
    {*}$worst $limit [average $register_arrivals]]
  if {abs([lindex $worst 0]) > $limit} {
    incr failures
    puts [format "FAIL port register %s is %+.1f ps from the mean" [lindex $worst 1] [lindex $worst 0]]
  }
}

if {$failures} {
  puts "\nCLOCKS FAIL $top $corner $mode: $failures finding(s)"
  exit 1
}
puts "\nCLOCKS PASS $top $corner $mode"
