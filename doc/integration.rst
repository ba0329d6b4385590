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
Runs are numbered as in the Orthosie-IMC run table.

1 Outline
=========

1.1 Slice
---------

The slice was sized from its first placement at two lanes (run 2). Its
cells cover 3,987 um2 and its eight macros 7,022 um2, so 53% utilization
needs a core of 11,009.6 / 0.53 = 20,773 um2. The width is set by the
macro columns: two 256x128 macros of 16.72 um at each outer edge, two back
to back at the centre, and a pin channel of 29.092 um in front of each
pair gives 125.064 um. The height is then 20,773 / 125.064 = 166.10 um,
rounded up to 616 rows of 0.27 um, 166.32 um. The following table gives
the slice's macros, from the south-west corner of the slice.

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

=======  ===========  ===========  ==========  ======================================================
Layer    Direction    Width (um)   Pitch (um)  Role
=======  ===========  ===========  ==========  ======================================================
M1, M2   horizontal   rail         0.27        strip cells
M5       vertical     0.12         5.4         strip cells, pairs cut at the slices
M6       horizontal   0.544        5.4         VDD and VSS pairs, land on every slice M5 strap pair
M7       vertical     0.544        5.4         M6 to M8
M8       horizontal   2.0          6.0         M7 to M9
M9       vertical     2.0          6.0         bump feed
=======  ===========  ===========  ==========  ======================================================

The M6 straps stand in VDD and VSS pairs, 0.64 um apart from centre to
centre, and one pair straddles the slices' mid-height. The sign-off drop
analysis feeds a hardened block's current into the middle of each of its
supply pin shapes, and from there the slice's 0.12 um M5 straps (3.9
ohm/um) carry it to the nearest M6 crossing. The slice's abstract gives
every M5 strap a short piece at each end as well, which takes part of the
current at the slice's north and south edges. A further pair therefore
runs just inside the slices' south edge, VSS 0.3 um and VDD 0.94 um from
it, and a VDD strap 0.56 um inside their north edge. The grid leaves out
the VSS strap of a north pair, whose place lies too close to a regular
VDD strap, so the north end of a VSS strap keeps its nearest crossing at
1.83 um. The straps leave 1,957 of the 2,599 M6 tracks of the slice row
free, against the 1,500 that the specification keeps for the 1,024 wires
of the pass-through and the two streams.

The bumps lie on one 50 um array of 11 by 4 positions, VDD and VSS
alternating in a checkerboard, 22 bumps for each rail. The sign-off power
sources are points every 2 um along the M9 straps of each rail under a
16 um pad.

The drop limit of 2.4% at full-load power is shared between the levels:
0.8% inside the slice, from its own pins, and 1.6% in the top grid down to
the slice pins. Each level's sign-off holds it to its own share. The
following table gives the top grid's drop, estimated at the floorplan
(``make ir-top``) with each slice at the 71.5 mW of its own sign-off power
run and each top macro at 3 mW (292 mW in all), and by the sign-off run of
the routed top.

==================================  ===============  ==========  ==========
M6 over the slices                  Analysis         VDD (%)     VSS (%)
==================================  ===============  ==========  ==========
pairs (run 20)                      floorplan        1.34        1.72
pairs (run 20)                      sign-off         1.42        1.80
pairs and edge straps               floorplan        1.25        1.20
pairs and edge straps (run 38)      sign-off         1.32        1.52
==================================  ===============  ==========  ==========

The estimates come from section 1 of the run record Supply drop and hold
buffer count. The slice read 0.44% on VDD and 0.52% on VSS in its
sign-off run (run 37), so the two levels add to 2.04% at full load and
2.55% at 1.25 times full load. The sign-off figure of run 38 includes the
top's own cells, which the floorplan estimate leaves out, and its worst
VSS point is the mask macro in the die's south-east corner, 50 um from
the nearest VSS bump.

4 Clocks and resets
===================

4.1 Clock trees
---------------

``core_clk`` enters on the south edge. Each slice has one clock gate at
its root, ``u_slice*/u_root_gate``, and a gate for every register bank
below it. ``cube_clk`` enters on the west edge and serves only the two
pass-through stages in the first and third channels. The following table
gives the clock lead of the macros, which is set at SS and covers their
hold (specification, section 13.4).

=========================  =========  ==================================================
Macros                     Lead (ps)  Result
=========================  =========  ==================================================
Slice, 256x128 and 256x32  100        no hold buffer in front of a macro (run 25), and
                                      over 500 ps of setup slack into them at SS
Top, threshold and mask    60         73 hold buffers in front of the two (run 20)
=========================  =========  ==================================================

Each macro takes the lead from a clock buffer of its own beside its clock
pin, fed from the tree net that brings the edge nearest the aim.

4.2 Port registers
------------------

The port registers of both levels are balanced on the built tree, so that
each arrives within 30 ps of the mean of its clock's port registers
(specification, section 13.3). The slice's tree step aims its port
registers at the mean arrival of all its registers, within 10 ps, its
registers on input paths alone 12 ps before that mean, and the registers
at the ends of its scan chains within 3 ps. It moves the registers of a
clock net that miss their band onto a buffer of their own, fed nearer the
root but never across a clock gate, and only where the nets it loads keep
under 60 ps of slew at SS. The slice's views then write the mean
insertion of its port registers and of its chain ends at each corner
beside the Liberty view (``orthosie_slice_ss_clock.txt``, ``_tt`` and
``_ff``).

Each slice macro's clock buffer is fed from the tree net that brings the
macro's clock pin nearest 100 ps before the registers that drive it. A
feed counts against it the slew over 60 ps at its loads, the delay over
2 ps that it puts on its other loads, and a lead more than 5 ps short, so
that the macro's hold is covered without slowing the tree or its edges.
Where the lead still comes out short, a relay buffer half way from an
earlier feed is tried.

The top's tree step takes each slice's chain ends at the arrival on that
slice's clock pin plus the insertion from the file, and gives a slice
clock pin a buffer of its own where it is off its aim. It then balances
its own port registers against the mean of all port registers of the
clock, slice chain ends included. A leaf whose port registers all arrive
more than 12 ps after the mean is fed one buffer nearer the root, and one
whose port registers all arrive more than 12 ps before it gets a delay
buffer. A leaf of input port registers alone on ``core_clk`` is delayed
only from 20 ps before the mean, because every ps of delay there comes
back as hold buffers on the inputs, whose earliest change is at the mean
arrival. The estimates of wire delay of both levels foretell the routed
extraction from the platform's extraction rules, which brought the
estimated arrival of the top's port registers within 2.3 ps (standard
deviation) of the routed one after the tree step, against 9.9 ps with the
platform's wire values (``runs/clock_estimate_and_hold_eco.rst``). A
clock net that runs more than 100 um from a tree buffer to a lone buffer,
spine trunk or repeater gets that sink moved half way to its loads, and
one that reaches a clock gate or a fenced leaf that far gets a repeater
half way, until no such net is left. A clock net whose loads still see
more than 50 ps of slew at SS on the estimate then hands its farther half
of loads to a repeater half way to them. Aiming the top's input and
output registers away from the mean, in the tree and in the balance, was
tried in runs 59 to 71 and is not kept
(``runs/clock_insertion_and_hold.rst``).

4.3 Hold
--------

Hold is repaired on the global routes and again on the extracted routed
wires at both levels. The tree step repairs setup only, because on the
placement's wire estimate it took three times the hold buffers that the
routed paths needed. On the global routes the slice repairs only paths
that miss with no uncertainty at all, because there its estimate read
the paths between clock-gate groups about 10 ps short of their routed
slack, and the top repairs to a margin of 10 ps beyond the 8 ps hold
uncertainty of the constraints, which covers the hold that detailed
routing takes from long input nets. The top's hold buffers there must
leave 25 ps of setup, because flat timing's input reference lies about
22 ps later at SS than the top's own. The router's own margin is set just
below zero, because at zero or more it pads every hold path that it finds
narrow. After detailed routing each level's wires are extracted, hold is
repaired against them with a margin of 10 ps in the slice and 3 ps at
the top, and a setup margin of 5 ps in the slice and 25 ps at the top.
Only the new buffers are placed, and the nets they touch are routed
again. Sign-off times hold with the 8 ps alone.

The top's hold repairs may take the kit's delay cells HB1xp67 to HB4xp67,
which the platform bars with every ``*xp*`` cell. An HB4xp67 gives about
36 ps at FF where a BUFx2 gives 15, so an input that needs 70 ps of
padding takes two cells in place of five. The cells are freed for the
hold repairs alone and barred again before any other repair, because
they are slow drivers. The slice keeps buffers: most of its hold paths
need one buffer, and delay cells there replaced them one for one.

On the global routes the top also hands the farther half of the loads of
any signal net over 200 ps of slew at SS to a repeater half way to them,
because the design repair runs before the tree and the legalizer can take
its buffers far apart. The flow times no setup from ``scan_en``, which
sign-off holds constant in both modes, so that its repair leaves the
scan enables alone.

4.4 Resets
----------

Each reset passes through a two-flop synchronizer of its own domain, and
the minimum reset length is 16 cycles of that domain's clock, with the
clock running (specification, section 8.2).

5 Budgets at the slice boundary
===============================

Every slice input and output is registered at the slice boundary, and
every slice port meets a register of the top's distribution or merge
stage. The following table gives the slice's functional budgets, counted
from the mean clock arrival at its registers (specification, section
13.2).

=====================  ============  ==========================================================
Ports                  Budget (ps)   Derivation
=====================  ============  ==========================================================
inputs and outputs     350           the top's register, up to about 180 um of wire between
                                     the strip and the slice's south edge, and the skew
                                     between the two levels, at SS
scan_in, scan_out      650           500 ps of the top's scan pins and up to 150 ps of the
                                     top's wire between them and the slice
earliest input change  40            a top register and at least 40 um of wire
earliest scan_in       20            at least 20 ps of the top's wire
change
=====================  ============  ==========================================================

In scan shift every port has 3.0 ns at 100 MHz, and the inputs keep the
same earliest change. The routed top of run 20 held every slice input 65
ps or more after the slice's mean arrival. The slice carries no hold
buffers for the first 40 ps (20 ps), and the top's timing against the
slice's views checks that its paths keep to it.

The inputs that drive a clock-gate enable inside the slice (``in_valid``,
``in_sof``, ``in_bin[0]`` and ``in_end``) are checked against the gate's
early clock, so the slice's views ask up to 195.8 ps of setup of them at
SS (section 8.3). On run 20 no core path of the top had less than +40.6
ps of setup by the router's extraction.

6 Scan
======

The flops of each clock are shared out over its chains in bands from west
to east. Each band is walked up and down an even number of columns, so
that both ends of its chain lie at the south edge with the scan pins, and
the flops of one clock gate are then kept together in the order of their
mean place along that walk, which leaves 20 to 26 crossings between gates
in a slice chain. A hop between two gates' flops is timed with the derate
on both branches below the root, and such hops took nearly all the scan
hold buffers of a slice before. The following table gives the scan chains
of the routed design.

==========  ========  ==============================  ======================
Chains      Clock     Where                           Length (flops)
==========  ========  ==============================  ======================
0 to 15     core_clk  four in each slice              1,555 or 1,556
16 to 18    core_clk  top                             779, 780, 780
19          cube_clk  top, pass-through               1,026
==========  ========  ==============================  ======================

The chains are longer in the slice and shorter at the top than the plan's
estimate of 1,300 and 1,000, because the slice holds 6,222 flops and the
top's core domain 2,339 scan flops. The synchronizer flops have an
asynchronous reset and no scan twin, so they lie on no chain.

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

8 Hand-off views
================

8.1 Files
---------

``make handoff`` writes the views of both routed levels from their final
databases, under ``build/handoff/slice`` and ``build/handoff/top``. It
takes the layouts as they are and runs a layout stage only where one of
its final files is missing. The following table gives the files of each
level, named here for the top. The slice's files carry ``orthosie_slice``
in place of ``orthosie``, but its constraints are ``slice_func.sdc`` and
``slice_shift.sdc``.

=======================  ===============================================================
File                     Content
=======================  ===============================================================
``orthosie.gds``         layout merged with the standard cells, fill, decap and taps,
                         and at the top with the slice's own layout
``orthosie.lef``         abstract: outline, signal and supply pins, obstructions
``orthosie_ss.lib``      timing view at the kit's SS corner, and ``_tt.lib`` and
                         ``_ff.lib`` at TT and FF
``orthosie.v``           netlist without fill, decap and tap cells
``orthosie_physical.v``  netlist with fill, decap and tap cells and supply connections
``orthosie.spef``        parasitics of the routed level
``orthosie_func.sdc``    constraints of the functional mode, as signed off (section 8.4)
``orthosie_shift.sdc``   constraints of the scan shift mode, as signed off
=======================  ===============================================================

The GDS is copied only after every master placed in the routed DEF has
been found drawn in it. The memory macros are the exception: the kit
ships them as abstracts alone, so they stay empty cells
(``fakeram_256x128`` and ``fakeram7_256x32`` in the slice,
``fakeram7_256x32`` and ``fakeram_256x64`` at the top) and must be
replaced by the memories' own layout before a mask set is made.

8.2 Abstracts
-------------

The slice abstract is the one that the top was routed and signed off
with, and its pin sides and layers are those of section 1.1. The top's
pin edges and layers are in section 2. Each abstract blocks every layer
that its level uses over its whole outline: M1 to M5 for the slice,
which leaves M6 and above to the top, and M1 to M9 for the top, so no
wire of the level above may cross the block. The supply pins are the
grid of section 3. The slice's VDD and VSS pins are its M5 strap pairs
(with the M1 and M2 rails). The top's VDD and VSS pins carry the whole
grid, and the chip joins it at the M9 straps under the bumps of
section 3. The abstracts hold no antenna figures.

8.3 Timing views
----------------

Each view is one Liberty cell, written in a session of its own corner,
with propagated clocks and the level's own parasitics, from the
functional SDC without its ``set_driving_cell`` lines. The SDC is read
as the layout flow reads it, so ``scan_en`` is timed as a data input
from both clocks. The top's views are timed on the slice's views of the
same corner. Three rules follow for their use:

* The check arcs (setup and hold) already hold the 5% on-chip variation
  of the SDC, and must not be derated again.
* The clock-to-output arcs hold none, so the level above derates them
  as it derates any cell (``set_timing_derate -cell_delay``).
* No view holds the clock uncertainty, which the level above sets.

The tables start at zero slew, and the first load of each output table
is the pin's own load. Beside each of its Liberty views the slice flow
also writes the insertion of the slice's port registers and scan chain
ends at that corner (``orthosie_slice_ss_clock.txt``, ``_tt`` and ``_ff``),
which the top's clock tree step reads (section 4.2). ``make handoff``
copies them with the slice's views. The following table gives the clock insertion
of each level as its views of runs 51 and 52 give it, from the earliest
to the latest register, for a rising clock edge at zero slew on the
clock pin.

=======  =========  ==============  ==============  ==============
Level    Clock      SS (ps)         TT (ps)         FF (ps)
=======  =========  ==============  ==============  ==============
Slice    core_clk   235.8 to 364.2  169.1 to 259.9  131.5 to 201.3
Top      core_clk   372.5 to 530.1  272.1 to 388.0  211.6 to 306.3
Top      cube_clk   414.2 to 483.2  308.8 to 364.0  237.4 to 293.5
=======  =========  ==============  ==============  ==============

The following table gives the top's port timing as its views of run 52
give it: the largest setup and clock-to-output at SS, and the largest
hold and smallest clock-to-output at FF, each counted from the clock
edge at the clock pin. A negative setup lets the data arrive after that
edge.

=====================  =========  ===========  ==========  ==================  ==================
Ports                  Clock      Setup, SS    Hold, FF    Output, SS (max)    Output, FF (min)
=====================  =========  ===========  ==========  ==================  ==================
``fft_data``           core_clk   -44.5        221.8
``fft_valid``          core_clk   -1.6         205.3
``fft_sof``            core_clk   -3.4         204.3
``fft_cfg``            core_clk   18.4         204.7
``msk_ready``          core_clk   -127.5       223.2
``cln_*``              core_clk                            736.6               330.5
``msk_*`` outputs      core_clk                            720.3               349.4
``cube_in_*``          cube_clk   12.2         241.0
``cube_out_*``         cube_clk                            806.6               341.2
``scan_in[0..18]``     core_clk   -188.3       223.7
``scan_in[19]``        cube_clk   -239.5       210.3
``scan_out[0..18]``    core_clk                            791.7               334.9
``scan_out[19]``       cube_clk                            799.4               412.5
``scan_en``            core_clk   419.6        212.2
``scan_en``            cube_clk   362.7        161.2
=====================  =========  ===========  ==========  ==================  ==================

The slice's own views of run 83 ask at most 182.2 ps of setup at SS on a
data input (``in_bin``, which the bank's clock gate samples early),
505.5 ps on ``scan_en``, and 181.8 ps of hold at FF on any input
(``in_data``). At the pin's own load they give at most 531.6 ps of
clock-to-output at SS on the data outputs and 569.8 ps on ``scan_out``,
and at least 231.9 ps at FF. Each figure is the first entry of its table,
at zero slew, over rising and falling data, as ``scripts/view_asks.py``
reads it. They replace the figures read on the slice of run 9.

The views give each reset port a setup arc against its clock, from the
recovery check of the synchronizer's first stage (-388.2 ps for
``core_rst_n`` and +44.5 ps for ``cube_rst_n`` at SS in run 52). The top's own
SDC bounds the reset instead by one period without clock latency and
checks no hold, because the release is resampled. An integrator times
the reset ports by the rules of section 4.4, the interface description
(section 1.2) and the SDC, not by the arcs.

8.4 Netlists, parasitics and constraints
----------------------------------------

``orthosie.v`` is the netlist for timing and simulation, and
``orthosie_physical.v`` the one for LVS and power, with the fill, decap
and tap cells and their supplies. The slices stand in the top's netlists
as four ``orthosie_slice`` instances, and flat timing reads the slice's
netlist and parasitics once for each (``read_spef -path``). The kit's
extraction rules hold a single corner, so each level has one SPEF, which
serves every timing corner. The SDC files are those of sign-off. Each
functional SDC is written from the level's constraint file with the mode
of sign-off selected in its own text, for any reader and environment:
``scan_en`` is held at 0, and the layout flow's branches (input delays on
``scan_en``, the asynchronous group of ``core_clk`` and ``cube_clk``, the
false setup paths from ``scan_en``, and the hold margin and input lead
that the flow sets) are not read. ``make check-handoff`` reads each copy
without sign-off's environment and with the flow's margins set, and fails
unless the constraints that the timer then holds equal those of the source
file read as sign-off reads it. The shift SDC files are copied unchanged.
They source the sign-off tool's SDC procedures, which refer each port
delay to the register nearest the clock tree's mean arrival in the design
that is loaded. Note that the register is chosen again in a different
design, so flat timing of both levels refers the top's ports to a slice
register.

The scan chains are those of section 6, shifted at 100 MHz by the shift
SDC with ``scan_en`` and both resets held. The timing views are of the
functional mode only, so shift is timed on the netlists and SPEF with
``orthosie_shift.sdc``.

8.5 Accuracy
------------

``make check-handoff`` times the top on the slice's views against flat
timing of both levels, at each corner in the functional mode, and the
top's views against the top's own timing of its ports, and lists every
difference over 3 ps. On the routed databases of runs 93 and 94 (release
1.1) the top on the slice's views reads +20.5 ps of setup at SS and
+10.2 ps of hold at FF, against +11.2 ps and +10.2 ps flat. The setup
figures differ on a path that does not touch a slice pin: the top's
worst, msk_ready to the mask's pin gate, takes its input's reference from
the mean clock arrival of the design that is loaded, which in flat timing
counts the slices' registers and lies later at SS (section 8.4). The
following table gives the differences over 3 ps, by pin, and their
causes.

====================  ==========  ================  ===============================================
Pins                  Corners     Largest (ps)      Cause
====================  ==========  ================  ===============================================
slice ``scan_out``    SS, TT, FF  48.8 setup,       these pins join the top's scan ports directly,
                                  41.0 hold         whose delays refer to another register in flat
slice ``scan_in``     SS, TT, FF  9.2 setup,        timing (a slice register, and more clock path
                                  12.1 hold         in common)
slice ``out_data``    SS          3.2 setup         the view's output slew and load interpolation
top reset ports       SS, TT, FF  238 to 452        recovery arc of the view against the bound
                                                    without clock latency of the SDC (section 8.3)
====================  ==========  ================  ===============================================

Every other slice pin agrees within 2.9 ps of setup and 1.7 ps of hold,
and every other arc of the top's views within 1.1 ps (runs 93 and 94,
``make check-handoff``, 13 rows over 3 ps). Release 1.0 (runs 51 and 52)
had 13 rows too, with the slice's scan pins at up to 38.4 ps.

Release 1.2's changed top gives its views by ``make alarm-handoff``, which
runs the same steps on the ECO's database. On run 102 it lists 12 rows
over 3 ps, all of the pins and causes of the table above: the slice's scan
pins (up to 31.2 ps of setup and 26.5 ps of hold at SS), one slice
``out_data`` row of 3.2 ps at SS and the reset ports. The new logic adds
no port and no arc to the views. At ``71714ab``, on release 1.1's top and
the changed top rebuilt in an empty build folder, ``make check-handoff``
and ``make alarm-handoff`` list the same 13 and 12 rows, and each level's
functional SDC copy equals the source read as sign-off reads it.

8.6 Not in the views
--------------------

The views leave out the following:

* The memories' own corners. The kit gives the memory macros a typical
  view only, which every corner reads with 10% of derate, so the SRAM
  paths of the SS and FF views rest on typical figures.
* Crosstalk. The parasitics hold coupling capacitance, but no delay or
  noise from it is timed.
* Electromigration of signal wires, and power. The views hold no power
  groups, and the figures of the README come from gate-level runs.
* Antenna figures on the abstracts' pins.
* Timing in the shift mode (section 8.4), and the reset ports' own rule
  (section 8.3).

9 Power
=======

9.1 Figures and what they include
---------------------------------

Every power figure comes from a gate-level run of the testbench on the
routed netlists, at the typical corner, with extracted parasitics and
with activity for every pin, the clock tree, clock gates and macro pins
included. The runs have no cell delays, so glitches are not counted. The
following table states what each figure counts.

==================  ===========================  =================================================
Figure              Run and window               Counts
==================  ===========================  =================================================
Slice sign-off      ``workload``, full-load      the slice's standard cells, its eight macros at
                    window, ``u_slice0``         their Liberty power, and the macro power of the
                                                 sign-off limits (36 mW)
Top sign-off        ``workload``, full-load      each slice at the total of its own sign-off run,
                    window                       the top's standard cells of both clock domains,
                                                 its two macros at their Liberty power, and 3 mW
                                                 for each of them from the limits
Full load           ``workload``, full-load      standard cells of the core domain in the four
                    window                       slices and the top
Short range         ``short_range``, its window  as full load
Idle                ``idle``, its window         as full load
==================  ===========================  =================================================

The full-load window runs from the second start of chirp to the last beat
(1,321.5 to 4,392.5 ns of the ``workload`` run). The project's three
figures leave out every macro and the cube domain of the top, which are
the pass-through stages with their clock tree and the logic that only
their ports and registers reach (6,060 cells in run 94). The short-range and idle
limits of the specification are shares of the full-load figure.

A macro's Liberty view charges 1.345 pJ on each clock edge, which is
2.69 mW while its clock runs at 1 GHz, and 0.13 mW of leakage. Sign-off
adds the macro power of its limits on top of that, so at full load a
256x128 counts 8.8 mW and a 256x32 or 256x64 5.8 mW. The slice's
sign-off power less the 36 mW of the limits (35.5 mW) is therefore not
its standard-cell power, which is 12.8 mW.

9.2 Agreement with sign-off
---------------------------

``make power`` also gives the full load on the sign-off basis. The
following table compares it with the sign-off runs of the slice (run 93)
and the top (run 94) of release 1.1, in mW. The slice column of
``make power`` is ``u_slice0``, and its top total holds each slice's own
figure.

===========================  ============  ============  ============  ============
Part                         Slice,        Slice,        Top,          Top,
                             sign-off      make power    sign-off      make power
===========================  ============  ============  ============  ============
Clock network                2.69          2.75          2.39          2.43
Sequential                   6.47          6.46          4.22          4.25
Combinational                3.26          3.30          6.14          6.14
Standard cells               12.43         12.52         12.75         12.81
Macros by Liberty            22.71         22.68         5.65          5.65
Macro power of the limits    36.00         36.00         6.00          6.00
Four slices                  \-            \-            284.55        284.77
Total                        71.14         71.19         308.96        309.23
===========================  ============  ============  ============  ============

Both read the full-load window of the same routed netlists. The totals
agree within 0.1% at both levels and the parts within 2.0%, the largest
being the slice's clock network (0.05 mW). The top's sign-off takes each
slice at the total of the slice's own sign-off run (71.14 mW), where
``make power`` times each slice inside the top. What remains was not
traced part by part; sign-off takes the port loads from its limits and
the parasitics from its own extraction. Release 1.0 read the same
comparison on runs 9 and 20, within 0.6% for the slice and 1.03 mW apart
for the top's standard cells, which run 20 had signed off on the whole
run rather than the full-load window.

9.3 Project figures
-------------------

The following table gives the project's figures on the routed databases
of the clean sign-off runs 93 (slice) and 94 (top) of release 1.1.

===========  ===============  ================  ==========  ============  ========================
Workload     Run              Window (ns)       Core (mW)   Of full load  Limit
===========  ===============  ================  ==========  ============  ========================
Full load    ``workload``     1,321.5 to        57.58       100%          reference
                              4,392.5
Short range  ``short_range``  1,322.5 to        31.22       54.2%         at most 58% of full load
                              4,393.5
Idle         ``idle``         1,984.5 to        0.65        1.1%          at most 15% of full load
                              3,942.0
===========  ===============  ================  ==========  ============  ========================

At full load each slice takes 12.5 mW and the top's core domain 7.5 mW.
In short range slices 2 and 3 take 0.14 mW each, their gates closed, and
at idle every slice takes 0.05 mW. Of the core flops 27,207 of 27,229
(99.9%) sit behind a clock gate, 6,219 of 6,222 in each slice and 2,331
of 2,341 at the top.
