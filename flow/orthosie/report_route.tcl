# ===========================================================================
# report_route.tcl : top-level timing, clock tree and repair cells
# ===========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set stage [file rootname $::env(TOP_REPORT_FROM)]
load_design $::env(TOP_REPORT_FROM) $stage.sdc

# The stage's SDC was written with the flow's measured port delays, so the
# committed one is read again against this tree.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
if {$stage eq "6_final"} {
  set spef $::env(RESULTS_DIR)/6_final.spef
  if {![file exists $spef]} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
} elseif {$stage eq "5_1_grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Slack by clock and corner
# ---------------------------------------------------------------------------
puts "\n==== $stage, slack by clock and corner (ps)"
puts [format "%-9s %-6s %9s %11s %9s %11s" clock corner setup setup_tns hold hold_tns]
foreach clock {core_clk cube_clk} {
  foreach corner $::env(CORNERS) {
    set figures {}
    foreach delay {max min} {
      set paths [find_timing_paths -path_group $clock -scenes $corner -path_delay $delay \
        -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
      set total 0.0
      foreach path $paths {
        set total [expr {$total + [get_property $path slack]}]
      }
      set worst [find_timing_paths -path_group $clock -scenes $corner -path_delay $delay -group_path_count 1]
      lappend figures [get_property [lindex $worst 0] slack] $total
    }
    puts [format "%-9s %-6s %9.1f %11.1f %9.1f %11.1f" $clock $corner {*}$figures]
  }
}

foreach corner $::env(CORNERS) {
  puts "\n==== $stage, corner $corner"
  report_checks -scenes $corner -path_delay max -group_path_count 5 -format end
  report_checks -scenes $corner -path_delay min -group_path_count 5 -format end
}
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -fields {fanout capacitance slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
puts "\n==== clock tree"
report_clock_skew -setup
report_clock_skew -hold

# Latency of every register by clock and corner, from the same measure
# that the port budgets count from.
source $::env(ORTHOSIE_ROOT)/flow/orthosie/port_registers.tcl

set port_sets {
  core_clk {fft_* msk_* cln_*}
  cube_clk {cube_in_* cube_out_*}
}
puts [format "\n%-9s %-6s %7s %8s %8s %8s %10s %10s" clock corner regs mean min max port_regs port_worst]
# The per-corner latencies come from the sign-off helper's own measure,
# which only its session without OpenSTA's inner commands defines.
foreach clock {core_clk cube_clk} {
  if {[info commands ::clock_arrival::sinks] eq ""} {
    break
  }
  set ports [port_registers [dict get $port_sets $clock]]
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set values [dict values $pins]
    set mean [::clock_arrival::mean $pins]
    set worst 0.0
    set count 0
    dict for {pin latency} $pins {
      if {[dict exists $ports [string map {\\ ""} [get_full_name $pin]]]} {
        incr count
        set worst [expr {max($worst, abs($latency - $mean))}]
      }
    }
    puts [format "%-9s %-6s %7d %8.1f %8.1f %8.1f %10d %10.1f" $clock $corner [llength $values] \
      $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $count $worst]
  }
}

# Slice and memory clock pins against the registers
puts "\nmacro clock pins (ps): arrival late, slew late"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin_name [expr {[[$inst getMaster] getName] eq "orthosie_slice" ? "core_clk" : "clk"}]
  set pin [get_pins [$inst getName]/$pin_name]
  puts [format "  %-28s %8.1f %8.1f" [$inst getName] \
    [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
}

# Worst register clock-pin slew
set worst_slew 0.0
foreach pin [all_registers -clock_pins] {
  set worst_slew [expr {max($worst_slew, [get_property $pin slew_max_rise])}]
}
puts [format "worst register clock-pin slew %.1f ps (slow corner)" $worst_slew]

# ---------------------------------------------------------------------------
# Size
# ---------------------------------------------------------------------------
set counts {}
set total 0
set flavours {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr total
  set name [$inst getName]
  if {[string match hold* $name]} {
    dict incr counts hold
  } elseif {[string match clkbuf* $name] || [string match clkload* $name] || [string match *clk*_buf* $name]} {
    dict incr counts clock
  }
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
puts "\n==== size"
puts "instances (core cells) $total"
dict for {kind count} $counts {
  puts [format "  %-10s %6d" $kind $count]
}
dict for {flavour count} $flavours {
  puts [format "flavour %-4s %7d  %5.1f %%" $flavour $count [expr {100.0 * $count / $total}]]
}

if {[info exists ::env(TOP_REPORT_DEF)]} {
  write_def $::env(TOP_REPORT_DEF)
}
