# ===========================================================================
# floorplan.tcl : slice outline and scan swap
# ===========================================================================

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# Sized from the first synthesis of the slice (two lanes) so that cells,
# taps and macros cover 53% of the core at placement:
#
#   synthesized cells   21,587 cells                       3,305.3 um2
#   scan swap           6,222 flops x 0.0729 um2            +453.6 um2
#   taps and endcaps    3,230 x 0.02916 um2                  +94.2 um2
#   placement repair    3.5% of the cells                   +134.1 um2
#   macros              4 x 16.72 x 84 + 4 x 8.36 x 42     7,022.4 um2
#   total                                                 11,009.6 um2
#   core at 53%         11,009.6 / 0.53                   20,773   um2
#
# The width is set by the north macro row, two pairs of 16.72 um macros
# each facing a 29 um channel: 2 x (2 x 16.72 + 29.0) = 124.88, taken up
# to 2,316 sites of 0.054, so 125.064 um and channels of 29.092 um. The
# height 20,773 / 125.064 = 166.1 is taken up to a multiple of 2.16 um
# (rows of 0.27 and M4 tracks of 0.048, so the north macros' pins stay on
# track), so 166.32 um. The core keeps 0.135 um from the south and north
# edges for the edge rails' vias, so it is 125.064 x 166.05 um (615 rows),
# 20,767 um2, and the die is 125.064 x 166.32 um.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
utl::info FLW 721 [format "slice outline %.3f x %.3f um" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------
source $::env(COMMON_FLOW)/scan_swap.tcl
