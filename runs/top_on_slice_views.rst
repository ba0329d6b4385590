.. ===========================================================================
.. top_on_slice_views.rst : record of the top on the placed slice views
.. ===========================================================================

================================
Top placement on the slice views
================================

The first placement of the top on the placed slice's own LEF and timing
views missed the core clock by 474 ps. The slice views ask for 440 to
550 ps of setup on ``in_sof``, ``in_valid``, ``in_bin``, ``in_end`` and
``scan_en``, and the top's placement and buffering spent the rest of the
cycle: the placer had hung 223 buffers on ``scan_en``, and the wake and
start-of-chirp registers of each slice stood in the strip far from its
pins.

Four changes of the flow followed. ``scan_en`` reaches the slices and the
pass-through trunks through a spine of nine buffers from a root at the
port, and the placer's buffers on it are removed. Setup repair runs at
placement with that spine and the pass-through rows held. The wake and
start-of-chirp registers of each slice are moved under that slice's pins.
Cells left in the middle channel or under the slices are moved into the
strip, which cut the largest legalization move from 145 um to 59 um.

=====================  ===========  ============
Figure                 Run 7        Run 8
=====================  ===========  ============
core_clk WNS           -474 ps      +124.8 ps
cube_clk WNS           -            +129.2 ps
Hold WNS               -            +17.4 ps
Top instances          -            16,718
=====================  ===========  ============

The large setup that the slice views ask of their inputs is not yet
explained: every slice input is registered at the boundary, so most of
it should be clock-tree latency or logic ahead of the boundary
registers. It is open, and must be settled before the top's clock tree,
because the top then has less than 470 ps for those pins. The two
registers that drive ``in_bin`` and ``in_thr`` each serve all four slices,
about 400 um apart, and ``in_bin`` has only 157 ps of slack.
