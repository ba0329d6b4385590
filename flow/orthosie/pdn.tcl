# ===========================================================================
# pdn.tcl : top-level supply grid from rails to bumps
# ===========================================================================

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

define_pdn_grid -name top -voltage_domains CORE -starts_with POWER

# rails and M5 straps in the strip, cut at the slices
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# M6 over the slices crosses every M5 strap pair of the slices (5.376 um
# pitch) and lands on it through the slice_pins grid below. A 0.544 um
# strap and its spacing cover 11 or 12 of the 0.064 um tracks, so a 5.4 um
# pitch leaves about 1,900 of the 2,599 tracks in the slice row free for
# the pass-through and the streams. The drop sets the pitch, not the tracks.
#
# The straps go in VDD and VSS pairs, 0.64 um apart, and one pair
# straddles the slices' mid-height. The drop analysis feeds a hardened
# block's current into the middle of each of its supply pins, and the
# slice's 0.12 um M5 straps (3.9 ohm/um) then carry it to the nearest
# crossing. With evenly spaced straps the VSS crossing lay 1.9 um from
# that point and the slice pins read 15 mV above the grid around them.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set slice_master [[ord::get_db] findMaster orthosie_slice]
set slice_mid_y 0.0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getMaster] eq $slice_master} {
    set slice_mid_y [expr {([[$inst getBBox] yMin] + [$slice_master getHeight] / 2.0) / $dbu}]
    break
  }
}
set core_y0 [expr {[[[ord::get_db_block] getCoreArea] yMin] / double($dbu)}]
set m6_pair_offset [expr {fmod($slice_mid_y - 0.32 - $core_y0, 5.4)}]
add_pdn_stripe -grid top -layer M6 -width 0.544 -spacing 0.096 -pitch 5.4 -offset $m6_pair_offset

# The slice's strap pins also end in small pieces at its north and south
# edges, and the drop analysis feeds part of the slice's current into the
# middle of each piece. The nearest crossing of the same net lay 1.8 to
# 2.5 um up the 0.12 um strap, which put VSS at 1.72% on the floorplan. A
# pair now runs just inside the south edge, VSS nearer, and a VDD strap
# just inside the north edge, where the regular VSS strap lies 1.8 um
# from the end. Both clear the regular pairs by 0.356 um.
set slice_y0 [expr {$slice_mid_y - [$slice_master getHeight] / 2.0 / $dbu}]
set slice_y1 [expr {$slice_mid_y + [$slice_master getHeight] / 2.0 / $dbu}]
add_pdn_stripe -grid top -layer M6 -width 0.544 -spacing 0.096 -pitch 5.4 -number_of_straps 1 \
  -offset [expr {$slice_y0 + 0.3 - $core_y0}] -starts_with GROUND
add_pdn_stripe -grid top -layer M6 -width 0.544 -pitch 5.4 -number_of_straps 1 -nets VDD \
  -offset [expr {$slice_y1 - 0.56 - $core_y0}]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.7

# M8 and M9 carry no signals. At their widest straps (2 um) and least
# spacing for that width (1 um) every 16 um bump pad covers two or three
# straps of its own rail.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default V6 arrays break the cut spacing rule, and the default V8
# arrays do not stream cleanly.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# Slices and memories
# ---------------------------------------------------------------------------

define_pdn_grid -name slice_pins -voltage_domains CORE -macro -cells orthosie_slice -halo {0 0 0 0}

add_pdn_connect -grid slice_pins -layers {M5 M6}

define_pdn_grid -name ram_pins -voltage_domains CORE -macro -cells {fakeram7_256x32 fakeram_256x64} \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid ram_pins -layers {M4 M5}
