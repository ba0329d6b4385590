.. ===========================================================================
.. closure_supply_hold.rst : record of the drop and hold buffer closure
.. ===========================================================================

=================================
Supply drop and hold buffer count
=================================

The drop limits now give each level its own share of the 2.4% at full
load, 0.8% to the slice and 1.6% to the top, because the drops of the two
levels add. Run 20 read 1.80% on the top's VSS and 1.42% on VDD, and it
carried 7,206 hold buffers at the top and 4,149 in each slice (run 9).
Runs 21 to 26 took both apart. Each trial reused the synthesis and
placement of the run before it where its change came later in the flow.

1 Supply drop
=============

The sign-off current report of run 20 showed where each slice's current
enters the top's grid. The analysis feeds a block's current into the
middle of each of its supply pin shapes, and the slice's abstract gives
every M5 strap three shapes: the strap itself and a 0.024 um piece at
each end. About 60 mA of a slice's VSS current entered at the middle row,
which the paired M6 straps of run 20 cross 0.32 um away, and about 18 mA
entered at each end row. The nearest VSS crossing of the south end lay
2.47 um up the 0.12 um strap (3.9 ohm/um), and that of the north end
1.83 um down it. The following lines of the current report of run 20 show
the three entry rows of slice 0 on VSS (M5 to M6 cuts, amperes summed
over the row).

::

  y =  47.879 to  48.143 um    0.0176
  y = 123.479 to 129.341 um    0.0676
  y = 209.879 to 210.143 um    0.0178

The drop estimate of the floorplan (``make ir-top``) was run again with
one layer or cut layer at a hundredth of its resistance each time, to
find where the 12.0 mV of the worst VSS node are spent. The following
table gives the worst VSS drop of each case.

============  ==============
Low layer     VSS drop (mV)
============  ==============
none          12.03
M5            4.17
V5            9.69
M6            8.69
V6            11.74
M7            7.87
V7            11.60
M8            8.82
V8            11.45
M9            8.53
============  ==============

M5 alone holds two thirds of the drop, and the M5 in question is the
slice's strap between its end piece and the first crossing. A pair of M6
straps now runs just inside the slices' south edge, VSS 0.3 um and VDD
0.94 um from it, and a VDD strap runs 0.56 um inside the north edge. The
grid generator leaves out a VSS strap of a north pair, whose place lies
0.096 um from a regular VDD strap, so the north end keeps its VSS
crossing at 1.83 um. The following table gives the estimate on the
floorplan, with a slice at the 71.5 mW of its own run and the top's own
cells left out.

==================================  ==========  ==========
M6 over the slices                  VDD (%)     VSS (%)
==================================  ==========  ==========
paired (run 20)                     1.34        1.72
paired, pair at the south edge      1.34        1.12
the above, VDD at the north edge    1.25        1.20
==================================  ==========  ==========

Over the slice row, 1,957 of the 2,599 M6 tracks stay free of the grid
(1,987 in run 20), and 1,497 of the 1,954 M7 tracks over each slice, by
the count of tracks that clear every strap by the minimum spacing. The
512-bit pass-through and the two 256-bit streams need 1,024 tracks across
the row.

2 Hold buffers
==============

``make hold-classes`` sorts each hold buffer by the path whose hold it
mends, at FF, and gives the slack that path would have without it. The
following table gives the classes of run 9 (slice) and run 20 (top).

==========================  ==========  ==========  ==========================
Class                       Slice       Top         Slack without (median)
==========================  ==========  ==========  ==========================
scan shift                  2,055       3,709       +3.0 ps, +18.3 ps
functional, across gates    740         781         +10.4 ps, +1.5 ps
into a macro input          771         73          +11.0 ps, +10.2 ps
from an input port          583         2,492       -23.6 ps, -37.2 ps
out of a slice pin          -           146         +43.0 ps
other                       -           5           -
==========================  ==========  ==========  ==========================

Four causes were found.

- Every padded scan hop of the slice ran between flops of two clock
  gates. Such a hop is timed with the 5% derate on both branches below
  the root gate, 32 ps against a nominal skew of 1.5 ps, while the QN to
  SI path is 39 ps. The chains are now stitched gate by gate, in the order
  of each gate's flops along the walk, which leaves 20 to 26 crossings a
  chain.
- The router pads every hold path that it finds narrow whenever its own
  margin is zero or more (2,064 endpoints of a slice at global route).
  Its margin is now -0.01 ps, and the flow asks for its margin as hold
  uncertainty in its own reading of the constraints, 5 ps in the slice
  and 10 ps at the top (``FLOW_HOLD_MARGIN``). The top's 30 ps margin at
  global route is gone.
- Hold was repaired after the tree on the placement's wire estimate, and
  most of those buffers were not needed once routed. The tree step now
  repairs setup alone, and hold is repaired on the global routes.
- The slice's inputs were timed from 0 ps after the mean clock arrival,
  though each comes from a top register through at least 40 um of wire.
  The slice's budget now holds them 40 ps after it (scan_in 20 ps), and
  the top's timing of the slice views checks that it does.

The following table gives the hold buffers of the trials, by class, at
FF. Runs 21 and 22 carry the first two causes' fixes, runs 23 and 24
the margin as uncertainty, and runs 25 and 26 hold repaired on the
global routes alone, with the slice's macro clock lead raised from 60
to 100 ps.

==========================  ======  ======  ======  ======  ======  ======  ======  ======
Class                       Run 9   21      23      25      Run 20  22      24      26
==========================  ======  ======  ======  ======  ======  ======  ======  ======
scan shift                  2,055   73      18      20      3,709   53      104     99
functional, one gate        -       -       -       -       5       9       6       12
functional, across gates    740     1,432   599     368     781     945     594     574
into a macro input          771     871     1,010   0       73      10      47      46
from an input port          583     871     251     238     2,492   2,151   2,225   2,207
to an output port           -       -       -       -       -       1,263   112     121
out of a slice pin          -       -       -       -       146     1,475   734     588
all                         4,149   3,247   1,878   626     7,206   5,906   3,822   3,647
==========================  ======  ======  ======  ======  ======  ======  ======  ======

Run 25 has 626 hold buffers for 6,230 registers. Of them, 18 stand on
paths that would miss without them on the routed slice; the rest stand
on paths that the repair on the global routes saw within its 5 ps. Run
21 read the first version of the slice's port register balance, which
delayed its input registers by up to 57 ps, hence its input port class.

At the top, 2,064 of run 26's 2,207 input port buffers are needed on the
routed top. The top's inputs have a 0 ps earliest change after the mean
clock arrival by the specification (section 13), and the port register
balance of run 20 delays the leaves of early input registers by a
further 24 ps. The 588 buffers after slice outputs are not needed on the
routed top (the least slack without them is +10 ps). They went in at the
repair on the global routes; how short that repair saw these paths was
not examined.

3 Port registers
================

The project's clock check holds every register on a port path within
30 ps of the mean of those registers, at every corner. At the top these
include the ends of the slices' scan chains, which drive the top's scan
outputs with no top register between. Run 20 passed with the worst core
register at -29.8 ps at SS, u_slice2/out_data[90], which the top's tree
step could not see. With the sources before the balance (run 28) the
worst was -38.4 ps, and the four slice clock pins lay 164 to 204 ps
apart.

The slice's tree step now aims its port registers at the mean of all its
registers within 10 ps, and its scan chain ends within 3 ps, by giving
registers outside their band a buffer of their own, fed nearer the root
but never across a clock gate. Its views write each corner's port
register insertion beside the Liberty. The top takes a slice's chain
ends at its clock pin's arrival plus that insertion, gives a slice clock
pin a buffer when it is off its aim, and balances its own port registers
against the mean of all of them, delaying a leaf of input registers only
when it is 20 ps early. Every move is undone unless it brings the leaf
nearer the mean and keeps the net that now feeds it under 64 ps of slew
at SS. The tree step's estimate leaves the top's port registers 25 to
30 ps later, against the slice clock pins, than routing does, and the
balance takes that as a fixed shift (``TOP_SLICE_ROUTE_SHIFT``), which
will need checking again when the tree changes.

The following table gives the worst port register of the routed top by
the project's clock check, in ps from the mean, for both modes alike.

=========  ========  ========  ========
Corner     Run 20    Run 28    Run 33
=========  ========  ========  ========
core SS    -29.8     -38.4     +26.2
core TT    -21.8     -29.4     +17.5
core FF    -17.2     -23.6     -14.7
cube SS    -24.2     -21.1     +21.9
cube TT    +15.7     -23.2     +17.5
cube FF    -11.6     -23.7     +15.6
=========  ========  ========  ========

The core figure at SS leaves 3.8 ps against the limit, short of the 5 ps
aimed at. The tree step's estimate put that register (u_input.slice_wake[0])
at +11.8 ps, and routing added the rest. A tighter band and an earlier
feed of late input leaves gave the same figure and were dropped.

At TT the check still finds four trunk pins over its 60 ps of clock slew
in run 33: the inputs of clkbuf_leaf_0_core_clk (64.0 ps),
clkbuf_2_0__f_cube_clk (66.8 ps), clkbuf_leaf_0_cube_clk (72.6 ps) and
clkbuf_3_0__f_cube_clk (66.1 ps). The tree builder placed the cube
trunk's second-level inverter 106 um from its driver, with 136 um of
wire to its two loads. The gate buffer of run 32 removed the worst
finding (93 ps at a stage gate's output). Run 34 cut the far-sink reach
from 100 to 80 um and gave the trunk's inverters the largest clock
inverter; it left core setup at -23.6 ps and hold missed at both
corners, so it was taken back.

4 Clean runs
============

``make signoff NUM_CORES=6 SIGNOFF_JOBS=8 SIGNOFF_RECORD=--record`` was
run from a clean clone, with an empty build folder, first at commit
82d90d3 (runs 35 and 36) and then at commit 7f0e1b1 (runs 37 and 38).
The first attempt at commit 16daca7 stopped after the top's first
stage: under one make with ``-j 2`` the flow's own make inherited the job
server. The two steps of that stage now run in makes of their own.

The following table gives the time of each step of the run at 82d90d3,
from ``build/signoff/stage_times.txt``.

===========================================  ========  ======
Step                                         Time (s)  Result
===========================================  ========  ======
slice synthesis to GDS and views             154       done
slice sign-off beside top synthesis to GDS   1,052     done
top sign-off                                 2,974     done
four-state, SRAM and gate checks             44        done
scan shift                                   86        done
clock trees                                  50        done
SLVT share                                   1         done
flat timing                                  70        failed
power                                        526       done
hold buffers by class                        13        done
utilization, channels and drop sum           11        done
===========================================  ========  ======

Both levels gave SIGNOFF PASS (28 checks at the slice, 30 at the top).
Flat timing of both levels missed hold by 3.4 ps at FF and by 0.2 ps at
TT, on fft_data[8] to u_input.in_low[8], which the top alone met by
5.9 ps. The following lines are from the flat check and from the top's
own sign-off timing at FF.

::

  flat   0.0  275.8 v input external delay      -3.4   slack (VIOLATED)
  top           0.2815 v input external delay    0.0059 slack (MET)

A top port's budget counts from the mean clock arrival at the
registers. Flat timing takes the mean over the slices' registers too,
which lay 5.7 ps before the top's own at FF, and the top alone cannot see
them. The top's flow now repairs its core inputs against a change 15 ps
before the budget (``FLOW_INPUT_LEAD``). A top routed that way on the
slice of run 35 gave +5.6 ps of hold at FF and +15.9 ps at TT in flat
timing, and +6.7 ps of setup at SS, with 4,247 hold buffers at the top.

The run at 7f0e1b1 repeated the slice exactly (run 37 equals run 35)
and gave both levels SIGNOFF PASS again. Flat timing passed, with +5.6 ps
of hold at FF and +6.7 ps of setup at SS. The project's clock check now
failed at SS, where u_input.slice_wake[0] stood +32.1 ps from the mean
of the core port registers (+21.7 ps in run 36), and at TT, where two
tree pins read 60.1 ps and 67.4 ps of slew (clkbuf_4_0_0_core_clk and
clock_spine_buffer_3). The extra input buffers of the top moved its
placement and tree. The tree step's estimate held that register within
its 12 ps band, and routing added about 20 ps, as in run 33. The
sign-off clock check, whose limit is 5% of the period and which judges
slew at register clock pins, passed on both (29.4 ps at SS, 32.8 ps of
slew). The following table compares the two runs.

=======================================  ===========  ===========
Figure                                   Run 35, 36   Run 37, 38
=======================================  ===========  ===========
slice sign-off setup, hold (ps)          +27.6, +9.7  +27.6, +9.7
top sign-off setup, hold (ps)            +41.1, +5.0  +11.9, +1.5
top drop VDD, VSS (%)                    1.32, 1.52   1.32, 1.52
flat setup, hold (ps)                    +13.6, -3.4  +6.7, +5.6
worst core port register at SS (ps)      +21.7        +32.1
clock tree pins over 60 ps at TT         0            2
hold buffers, slice and top              882, 3,907   882, 4,247
=======================================  ===========  ===========

The top's setup at SS in run 38 ends at the clock gate of the mask
port, from msk_ready, whose hold the flow now repairs against the
earlier change. Its worst hold is on the pass-through input
cube_in_data[397], at FF.

The following table gives the hold buffers of runs 37 and 38 by class,
at FF, with the number that stand on paths that would miss hold without
them on the routed layout.

==========================  ============  ============
Class                       Run 37        Run 38
==========================  ============  ============
scan shift                  28 (8)        58 (5)
functional, across gates    606 (8)       1,620 (1,199)
into a macro input          0             61 (0)
from an input port          248 (8)       2,192 (2,022)
to an output port           0             1 (0)
into or out of a slice pin  0             315 (0)
all                         882 (24)      4,247 (3,226)
==========================  ============  ============

In the slice all but 24 buffers stand on paths that the repair on the
global routes saw within its 5 ps and that routing then lengthened. At
the top, the input class holds inputs that the specification lets change
0 ps after the mean clock arrival (section 13) against registers up to
56 ps later. The functional class crosses between clock gates whose
branches run far apart (57 ps of check skew against 14 ps nominal).
