# ===========================================================================
# ir_estimate.tcl : static drop of the top grid from the bumps
# ===========================================================================

# Inputs by environment: IR_DEF (a floorplan or placed layout), IR_LEFS,
# IR_OUT (folder for the source files and reports), IR_SLICE_MW (power of
# one slice) and IR_VOLTAGE (typical supply). The analysis reads
# the layout as DEF, so that it attaches a slice's current to the middle
# of its supply pins, as the sign-off analysis does.
foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $::env(IR_OUT)

# ---------------------------------------------------------------------------
# Layer resistance
# ---------------------------------------------------------------------------

# One cell library gives the platform's values their units.
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform gives M8 and M9 no resistance, which stops the analysis.
# These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# ---------------------------------------------------------------------------
# Full-load power
# ---------------------------------------------------------------------------

# Every macro is in use at full load (Orthosie-IMC specification, section
# 12). A slice draws what its own sign-off power run gives at full load,
# macros included, and each top macro 3 mW. The top's own cells, a tenth
# of the load, are left out.
set slice_mw $::env(IR_SLICE_MW)
set macro_mw [dict create orthosie_slice $slice_mw fakeram7_256x32 3.0 fakeram_256x64 3.0]

set total_mw 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} {
    set mw [dict get $macro_mw $master]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$mw * 1e-3}]
    set total_mw [expr {$total_mw + $mw}]
  }
}
puts [format "macro and slice power: %.1f mW" $total_mw]

# ---------------------------------------------------------------------------
# Bumps and sources
# ---------------------------------------------------------------------------

# One 50 um array over the whole die, centred, VDD and VSS alternating in
# a checkerboard. A bump's sources are points 2 um apart along each M9
# strap of its own net under its 16 um pad.
set die    [$block getDieArea]
set die_w  [expr {[$die dx] / double($dbu)}]
set die_h  [expr {[$die dy] / double($dbu)}]
set pitch  50.0
set pad    16.0
set columns [expr {int(($die_w - $pad) / $pitch) + 1}]
set rows    [expr {int(($die_h - $pad) / $pitch) + 1}]
set x_first [expr {($die_w - ($columns - 1) * $pitch) / 2.0}]
set y_first [expr {($die_h - ($rows - 1) * $pitch) / 2.0}]

proc m9_straps {net_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  return $boxes
}

set straps [dict create VDD [m9_straps VDD] VSS [m9_straps VSS]]
set sources [dict create VDD {} VSS {}]
set bumps [dict create VDD 0 VSS 0]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set bx [expr {$x_first + $column * $pitch}]
    set by [expr {$y_first + $row * $pitch}]
    dict incr bumps $net
    foreach strap [dict get $straps $net] {
      lassign $strap x0 x1 y0 y1
      set x [expr {($x0 + $x1) / 2.0}]
      if {abs($x - $bx) > ($pad - ($x1 - $x0)) / 2.0} {
        continue
      }
      for {set dy -7.0} {$dy <= 7.0} {set dy [expr {$dy + 2.0}]} {
        set y [expr {$by + $dy}]
        if {$y >= $y0 && $y <= $y1} {
          dict lappend sources $net [list $x $y [expr {$x1 - $x0}]]
        }
      }
    }
  }
}

# ---------------------------------------------------------------------------
# Analysis
# ---------------------------------------------------------------------------

set voltage $::env(IR_VOLTAGE)
set report [open $::env(IR_OUT)/ir_estimate.txt w]
foreach net {VDD VSS} {
  set level [expr {$net eq "VDD" ? $voltage : 0.0}]
  set file $::env(IR_OUT)/$net.vsrc
  set handle [open $file w]
  foreach source [dict get $sources $net] {
    lassign $source x y size
    puts $handle [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $level]
  }
  close $handle

  set_pdnsim_net_voltage -net $net -voltage $level
  analyze_power_grid -net $net -vsrc $file -voltage_file $::env(IR_OUT)/$net.voltage.csv

  # worst pin of the net, against the supply
  set worst 0.0
  set where ""
  set handle [open $::env(IR_OUT)/$net.voltage.csv]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] inst pin layer x y volts
    set drop [expr {abs($volts - $level)}]
    if {$drop > $worst} {
      set worst $drop
      set where "$inst at $x $y"
    }
  }
  close $handle
  puts $report [format "%-4s %3d bumps %4d sources  worst drop %6.2f mV (%5.2f%%) at %s" $net \
    [dict get $bumps $net] [llength [dict get $sources $net]] [expr {$worst * 1e3}] \
    [expr {100.0 * $worst / $voltage}] $where]
}
close $report
