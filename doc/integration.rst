.. ===========================================================================
.. integration.rst : Orthosie-IMC floorplan, clocking and integration notes
.. ===========================================================================

=================================
Orthosie-IMC integration notes
=================================

Orthosie-IMC is delivered as one hard block, ``orthosie``, that contains
four copies of the hardened slice ``orthosie_slice``. These notes give the
outline, pins, power grid, clocking and budgets that chip integration
needs, and derive the main sizes. Figures marked as estimates rest on the
macros' typical-only views or on a drop analysis made before routing.

1 Outline
=========

1.1 Slice
---------

The slice was sized from its first placement at two lanes (runs table,
run 2). Its cells cover 3,987 um2 and its eight macros 7,022 um2, so 53%
utilization needs a core of 11,009.6 / 0.53 = 20,773 um2. The width is set
by the macro columns: two 256x128 macros of 16.72 um at each outer edge,
two back to back at the centre, and a pin channel of 29.092 um in front of
each pair gives 125.064 um. The height is then 166.32 um. The following
table gives the slice's macros, from the south-west corner of the slice.

==================  =====================  ===========  =============================
Macro               x (um)                 y (um)       Orientation
==================  =====================  ===========  =============================
256x128 state       0, 45.812, 62.532,     82.032       MY, R0, MY, R0
                    108.344
256x32 reference    0, 19.16, 97.544,      0.288        MY, R0, MY, R0
                    116.704
==================  =====================  ===========  =============================

Each 256x128 pair faces a channel of 29.092 um that leads south to its
lane's logic, and each 256x32 pair faces a gap of 10.8 um. All 342 signal
pins of the slice are on M5 along its south edge, between x = 28.5 um and
96.5 um, in the order channels 0 and 1, control and scan, channels 2 and
3. The slice routes signals on M1 to M5 only.

1.2 Top level
-------------

The die is as wide as the row of slices and channels. The slice pitch is
135.216 um (313 times 0.432 um), the smallest step that keeps every slice
on both the 0.054 um site grid and the 0.048 um M5 track grid, so the
channels between slices are 10.152 um wide, below the 12 um limit. The
following table gives the derivation.

=====================  ==============================================  ============
Size                   Derivation                                      Value (um)
=====================  ==============================================  ============
Core width             4 x 125.064 + 3 x 10.152                        530.712
Core height            781 rows of 0.27 um, for 2.5:1                  210.870
Strip below slices     210.870 - 166.320                               44.550
Die                    core + 0.864 um (x) and 1.08 um (y) each side   532.440 x 213.030
=====================  ==============================================  ============

The strip holds the 42 um threshold and mask macros with their 1.08 um
halos (44.16 um). The slices stand in the order ``u_slice0``,
``u_slice2``, ``u_slice1``, ``u_slice3`` from west to east. Each register
stage of the pass-through takes one of the 616 rows of its channel for
each of its 513 bits, and its cells fill about 2.5 um of the 7.99 um
between the row halos.

2 Pins
======

The following table gives the edges of the top-level pins.

=============================================  ======  =====
Pins                                           Edge    Layer
=============================================  ======  =====
fft_*, cln_*, scan_*, core_clk, core_rst_n     south   M5
cube_in_*, cube_clk, cube_rst_n                west    M6
cube_out_*, msk_*                              east    M6
=============================================  ======  =====

Each bit of ``fft_data`` and ``cln_data`` stands below the pair of slices
that serves its channels. The pass-through pins stand at the height of
the slice row.

3 Power grid
============

The slice has M1 and M2 rails and full-height M5 strap pairs, 0.12 um
wide on a 5.376 um pitch, which cross its macros' M4 supply stripes and
are its supply pins. The following table gives the top's grid.

=======  ===========  ===========  ==========  ========================================
Layer    Direction    Width (um)   Pitch (um)  Role
=======  ===========  ===========  ==========  ========================================
M1, M2   horizontal   rail         0.27        strip cells
M6       horizontal   0.544        5.4         VDD and VSS pairs, land on every slice M5 strap pair
M7       vertical     0.544        5.4         M6 to M8
M8       horizontal   2.0          6.0         M7 to M9
M9       vertical     2.0          6.0         bump feed
=======  ===========  ===========  ==========  ========================================

The M6 straps leave about 1,900 of the 2,599 M6 tracks of the slice row
free for the pass-through and the two streams, against the 1,500 that they
need. They stand in VDD and VSS pairs, 0.64 um apart from centre to
centre, and one pair straddles the slices' mid-height. The sign-off drop
analysis feeds a hardened block's current into the middle of each of its
supply pins, and from there the slice's 0.12 um M5 straps (3.9 ohm/um)
carry it to the nearest M6 crossing. With evenly spaced M6 straps the
nearest VSS crossing lay 1.9 um from that point, and the slices' VSS pins
read 15 mV above the grid around them.
The bumps lie on one 50 um array of 11 by 4 positions, VDD and VSS
alternating in a checkerboard, 22 bumps for each rail. The sign-off power
sources are points every 2 um along the M9 straps of each rail under a
16 um pad.

The drop limit of 2.4% at full-load power is shared between the levels:
0.8% inside the slice, from its own pins, and 1.6% in the top grid down to
the slice pins. The estimate at the floorplan (``make ir-top``), with each
slice at the 71.5 mW of its own sign-off power run and each top macro at
3 mW (292 mW in all), is 1.34% on VDD and 1.72% on VSS in the top grid.
The top's share of the split is thus exceeded by 0.12 points on VSS,
while the sum with the slice's own 0.52% stays within 2.4%.

4 Clocks and resets
===================

``core_clk`` enters on the south edge. Each slice has one clock gate at
its root, ``u_slice*/u_root_gate``, and a gate for every register bank
below it. The macros' clock pins are to hang on the register tree about
60 ps earlier than the flops that drive them, which covers their 50 ps
hold. ``cube_clk`` enters on the west edge and serves only the two
pass-through stages in the first and third channels. Each reset passes
through a two-flop synchronizer of its own domain, and the minimum reset
length is 16 cycles of that domain's clock.

5 Budgets at the slice boundary
===============================

Every slice input and output is registered at the slice boundary, and
every slice port meets a register of the top's distribution or merge
stage. The slice's functional budget is 350 ps each way from the mean
clock arrival, which leaves the top the rest of the cycle for its
register, up to about 180 um of wire between the strip and the slice's
south edge, and the skew between the two levels. The scan ports get
650 ps, because they run straight through the top to its own scan pins.
In scan shift every port has 3.0 ns at 100 MHz.

6 Scan
======

The following table gives the scan chains of the placed design.

=======  ========  =================================  ======================
Chains   Clock     Where                              Length (flops)
=======  ========  =================================  ======================
0 to 15  core_clk  four in each slice                 1,555 or 1,556
16 to 18 core_clk  top                                779, 780, 780
19       cube_clk  top, pass-through                  1,026
=======  ========  =================================  ======================

The chains are longer in the slice and shorter at the top than the plan's
estimate of 1,300 and 1,000, because the slice holds 6,222 flops and the
top's core domain 2,300.

7 Size
======

The following table gives the placed size of each level against the
plan. Cells exclude taps, end caps and macros.

=================  ===========  ===========  ==========  ======
Level              Planned      Cells        Taps        Macros
=================  ===========  ===========  ==========  ======
Slice (each)       25,000       22,758       3,329       8
Top                14,000       16,712       5,906       2
Whole block        114,000      107,744      19,222      34
=================  ===========  ===========  ==========  ======

At one lane the first synthesis of a slice gave 14,805 cells against
21,511 at two, so two lanes come nearest the planned size and are built.
