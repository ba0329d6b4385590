.. ===========================================================================
.. slice_placement.rst : record of the first placed slice
.. ===========================================================================

===========================
Slice placement, first pass
===========================

The slice was synthesized at two lanes and placed on the floorplan of the
specification, section 11. Synthesis gave 21,556 cells with 6,222
registers and eight macros, and an estimated slack of 3 ps at 1,000 ps.
The core was sized from that count for 53% utilization: 3,987 um2 of
cells and 7,022 um2 of macros need 20,773 um2, which gives 125.064 by
166.32 um with the macro columns on the M4 track grid.

The following table gives the placed result at the slow corner, with
scan flops swapped in and stitched into four chains.

==========================  ===========
Figure                      Placed
==========================  ===========
Setup WNS                   +46.6 ps
Setup TNS                   0
Hold WNS (before repair)    -7.7 ps
Utilization                 53.1%
Cells (without taps)        22,766
Taps and end caps           3,329
SLVT share                  0%
Scan chains                 4 of 1,555 or 1,556 flops
==========================  ===========

The worst path runs from the reference register of lane 1 to the low
half of the T times R product (21 logic cells), which is the split
multiplier that the plan names as a long path. The hold misses are
scan-in paths between neighbouring flops, which the clock-tree stage
repairs. The supply pins of the first run's scan-out buffers had no
connection; the flow's placement check caught it, and the buffers are
now joined to the grid.
