.. ===========================================================================
.. top_supply_and_clock.rst : record of the top's grid and clock tree fixes
.. ===========================================================================

==============================
Top supply grid and clock tree
==============================

Run 10 left the top with two misses. The sign-off drop on VSS read 3.09%
against 2.4%, and the project's clock check failed on the routed top with
30 cube_clk tree pins over 60 ps of slew at TT and port registers up to
42 ps from their mean. Runs 11 to 20 took both apart on the same netlist
and slice views. Each started at the step that its change touched.

1 Supply grid
=============

The drop analysis of the sign-off tool was run again in OpenROAD on run
10's database with one slice alone at its 71.5 mW. It read 21.2 mV on VSS
and 11.9 mV on VDD, so the miss came from the way each slice's current
enters the grid and not from the bumps. The current report showed every
slice M5 strap carrying current from the same row, 83.16 um up the slice,
to the nearest M6 crossing of its own net. That row is the middle of the
strap pins, where the analysis attaches a block's current. The nearest
VSS strap crossed 1.9 um away and the nearest VDD strap 0.78 um away, and
a 0.12 um M5 strap has 3.9 ohm/um, so the 23 straps in parallel put
0.21 ohm (VSS) and 0.12 ohm (VDD) in series with 102 mA.

The M6 straps now stand in VDD and VSS pairs 0.64 um apart, on the same
5.4 um pitch, with one pair straddling the slices' mid-height. The
following table gives the drop of the same analysis on the floorplan,
with the slices at 71.5 mW, before and after.

===========  ==========  ==========
M6 straps    VDD (%)     VSS (%)
===========  ==========  ==========
even         1.86        3.07
paired       1.40        1.78
===========  ==========  ==========

The floorplan figure before the change is within 0.02 points of run 10's
sign-off figure. The router's own drop analysis had read 1.43% there, so
``make ir-top`` now runs this analysis in OpenROAD on the floorplan
written as DEF. The pairs leave the free M6 tracks of the slice row as
they were.

2 Clock tree
============

Three causes were found in the clock reports of the routed runs.

- The leaf buffers of the pass-through channels stand beside their
  registers, so the net above them ran 150 um up a channel from a driver
  at its mouth. Such a net now drives a trunk buffer at the middle of its
  leaves and a branch buffer for each half.
- A few tree nets ran 130 to 170 um from a buffer to one far buffer, with
  64 to 102 ps of slew at TT. The far buffer is moved half way to its
  loads, or gets a repeater half way where it is fenced into a channel,
  and tree buffers driving over 50 um become BUFx12f.
- The tree builder spent skew on data paths. In run 13, with no cap, the
  top's core_clk registers spread over 97 ps and the slices' port
  registers sat 50 ps after the port register mean. Its skew is now capped
  at 40 ps with no useful skew. Leaves whose port registers arrive more than 30 ps before
  the latest port register of their clock then get delay buffers.

Run 19 equalized the four slice clock pins with a delay buffer at each
pin. The BUFx2 in front of a slice clock pin added 30 to 50 ps and 55 ps
of slew, so the slices came out 26 to 33 ps late, and the step was taken
out again.

3 Runs
======

The following table gives the routed runs. Setup is at SS and hold at FF,
both by the router's extraction, in ps. The clock column is the project's
clock check on the routed top at SS, TT and FF in both modes.

===  ==================================  =============  =============  ============  =============  ===========  ============================================
No.  Change                              core setup     core hold      cube setup    cube hold      Hold cells   Clock check
===  ==================================  =============  =============  ============  =============  ===========  ============================================
10   (before)                            +40.5          +10.2          +125.7        +1.2           5,180        slew at 30 pins, cube ports 42 ps off
11   paired M6, first spines             +53.6          +8.1           +91.4         -0.6           4,107        slew, core ports 51 ps off (spines not built)
12   11 with a 40 ps skew cap            +43.7          +7.7           +94.2         -5.4           4,402        slew at 8 pins, core ports 30.2 ps off
13   11 with no cap                      +72.8          +7.7           +116.9        +5.9           4,089        slew at 30 pins, core ports 50.3 ps off
14   12, spines, repeaters at 90 um      +47.9          +14.2          +59.8         +11.0          6,548        slew at 2 pins, core ports 45.6 ps off
15   14 with far buffers moved           +33.3          +9.3           +90.9         +0.6           6,501        slew at 2 pins, core ports 31.0 ps off
16   15, upsizing, balance to the mean   +37.4          +9.9           +129.8        -7.3           9,292        gates taken for registers, 65 and 72 ps off
17   16 without clock gates              +50.0          +15.6          +61.8         +14.9          6,363        core 38.5, cube 35.2 ps off at SS
18   17, balance to the latest - 30 ps   +40.6          +2.4           +54.1         +23.4          7,206        passes
19   18, slice clock pins equalized      +30.4          +16.2          +34.0         +17.6          7,162        core ports 40.5 ps off
20   18 again, from committed files      +40.6          +2.4           +54.1         +23.4          7,206        passes
===  ==================================  =============  =============  ============  =============  ===========  ============================================

Run 20 has 7,206 hold buffers, 5,326 of them in the strip and 1,880 in
the channels. Of the chains they form, 3,072 end at scan inputs, 702 at
the data inputs of the strip's registers, 197 at pass-through registers
and the rest at logic gates in front of registers.

Run 20 repeats run 18 from the committed scripts after a name clash of an
added buffer and its net, which the sign-off netlist reader refused, was
mended. Its figures equal run 18's. The global route of run 20 left 32
gcell edges one track over their adjusted capacity, all with free
tracks, and the router's check found no violation.

The project's clock check on run 20 gives the following worst port
registers, in ps from their mean.

======  ===============  ===============
Corner  core_clk         cube_clk
======  ===============  ===============
SS      -29.8            -24.2
TT      -21.8            +15.7
FF      -17.2            -11.6
======  ===============  ===============

The core figure at SS leaves 0.2 ps against the 30 ps limit. Its worst
registers are slice port registers, which the balance step cannot see,
because a slice is a timing view at the top. Flat timing of run 20 with
both levels' netlists and parasitics gave +21.2 ps of setup at SS and
+7.6 ps of hold at FF.
