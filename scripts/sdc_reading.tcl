# ===========================================================================
# sdc_reading.tcl : the constraints that one reading of an SDC applies
# ===========================================================================
# Reads a netlist with its cells' timing views, sources the SDC with the
# environment that the caller gives, and writes out what the timer then
# holds, so that two readings of the constraints can be compared line by
# line.
#
# SDC_READING_LIBS     file that lists the Liberty files, one a line
# SDC_READING_NETLIST  netlist of the level
# SDC_READING_TOP      its top module
# SDC_READING_SDC      constraint file to read
# SDC_READING_OUT      constraints as the timer holds them

set list [open $::env(SDC_READING_LIBS)]
foreach lib [split [string trim [read $list]] \n] {
  read_liberty $lib
}
close $list

read_verilog $::env(SDC_READING_NETLIST)
link_design $::env(SDC_READING_TOP)

source $::env(SDC_READING_SDC)
write_sdc -no_timestamp $::env(SDC_READING_OUT)
puts "sdc_reading: wrote $::env(SDC_READING_OUT)"
