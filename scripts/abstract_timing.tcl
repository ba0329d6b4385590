# ===========================================================================
# abstract_timing.tcl : boundary timing of one corner, flat or abstract
# ===========================================================================
set view   $::env(ABSTRACT_VIEW)
set corner $::env(ABSTRACT_CORNER)
set mode   $::env(ABSTRACT_MODE)

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
set list [open $::env(ABSTRACT_LIBS)]
foreach lib [split [string trim [read $list]] \n] {
  read_liberty $lib
}
close $list

if {$view eq "flat"} {
  read_verilog $::env(ABSTRACT_SLICE_V)
}
read_verilog $::env(ABSTRACT_TOP_V)
link_design orthosie

read_spef $::env(ABSTRACT_TOP_SPEF)
if {$view eq "flat"} {
  foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    read_spef -path $slice $::env(ABSTRACT_SLICE_SPEF)
  }
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The flat and abstract views take the sign-off reading of the mode. The
# ports view takes the SDC that the top's timing views were written from.
set ::clock_tree_built 1
if {$view ne "ports"} {
  set ::env(SIGNOFF_MODE) $mode
}
source $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]

if {$view eq "flat"} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
}

# A timing view leaves the clock uncertainty to the constraints of the
# level above, so the port figures are taken without it.
if {$view eq "ports"} {
  set_clock_uncertainty 0 [all_clocks]
}

proc figure {value} {
  if {$value eq "" || abs($value) > 1e20} {
    return none
  }
  return [format %.2f $value]
}

puts "view $view corner $corner mode $mode"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

# ---------------------------------------------------------------------------
# Slice pins
# ---------------------------------------------------------------------------
# Worst slack through each signal pin of each slice instance. In the flat
# view these are hierarchical pins, in the abstract view pins of the
# slice's timing view.
if {$view ne "ports"} {
  puts "section slice_pins"
  foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    foreach pin [get_pins $slice/*] {
      set name [get_full_name $pin]
      if {[string match */core_clk $name] || [string match */VDD $name] || [string match */VSS $name]} {
        continue
      }
      puts "pin $name [get_property $pin direction] [figure [get_property $pin slack_max]] [figure [get_property $pin slack_min]]"
    }
  }
  puts "end slice_pins"
}

# ---------------------------------------------------------------------------
# Top ports
# ---------------------------------------------------------------------------
# Inputs: the setup and hold figures of each data edge, counted from the
# clock edge at the clock port, as a Liberty check arc gives them.
# Outputs: the arrival of each edge after the clock edge at the clock port.
if {$view eq "ports"} {
  set clock_ports [get_ports {core_clk cube_clk}]

  puts "section top_inputs"
  foreach port [all_inputs] {
    if {[lsearch -exact $clock_ports $port] >= 0} {
      continue
    }
    set name [get_full_name $port]
    foreach clock [all_clocks] {
      set period [get_property $clock period]
      foreach edge {rise fall} {
        set late  [find_timing_paths -${edge}_from $port -to $clock -path_delay max]
        set early [find_timing_paths -${edge}_from $port -to $clock -path_delay min]
        if {[llength $late] == 0 && [llength $early] == 0} {
          continue
        }
        set setup none
        if {[llength $late]} {
          set points [get_property $late points]
          set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
          set setup [figure [expr {$delay - ([get_property [lindex $points end] required] - $period)}]]
        }
        set hold none
        if {[llength $early]} {
          set points [get_property $early points]
          set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
          set hold [figure [expr {[get_property [lindex $points end] required] - $delay}]]
        }
        puts "input $name [get_full_name $clock] $edge $setup $hold"
      }
    }
  }
  puts "end top_inputs"

  # The clock-to-output arcs of a view carry no derate. The level above
  # derates them as it derates any cell, so they are measured without it.
  foreach side {early late} {
    set_timing_derate -$side 1.0 -cell_delay
    set_timing_derate -$side 1.0 -net_delay
  }

  puts "section top_outputs"
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set load [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e15}]
    foreach edge {rise fall} {
      set late  [find_timing_paths -${edge}_to $port -path_delay max]
      set early [find_timing_paths -${edge}_to $port -path_delay min]
      if {[llength $late] == 0 || [llength $early] == 0} {
        puts "output $name none $edge none none [format %.2f $load]"
        continue
      }
      set clock [get_full_name [get_property $late startpoint_clock]]
      set latest   [get_property [lindex [get_property $late points] end] arrival]
      set earliest [get_property [lindex [get_property $early points] end] arrival]
      puts "output $name $clock $edge [figure $latest] [figure $earliest] [format %.2f $load]"
    }
  }
  puts "end top_outputs"
}

puts "end $view"
