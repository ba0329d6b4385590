.. ===========================================================================
.. clock_estimate_and_hold_eco.rst : record of runs 39 to 52
.. ===========================================================================

======================================================
Clock estimate, far clock sinks and routed hold repair
======================================================

Run 38, the top of the clean run at 7f0e1b1, gave SIGNOFF PASS, but the
project's clock check failed on it: u_input.slice_wake[0] stood +32.1 ps
from the mean core_clk port register at SS (limit 30 ps), and two tree
pins read more than 60 ps of clock slew at TT. This record gives the
cause of each finding, the trials that followed (runs 39 to 45 and 48 to
50) and the two clean runs that took the fixes (runs 46 and 47, 51 and
52).

1 Port register estimate
========================

The top's tree step balances its port registers on the placement's
estimate of the clock wires. The routed top of run 38 was read again in
the router at SS, once with each estimate, and every core_clk and
cube_clk port register's arrival less the mean of its clock was set
against the same figure from the routed extraction.

The register that failed is fed through a chain of eight small buffers
that the tree builder put side by side near slice 0, so its delay is
nearly all cell delay. The other port registers sit behind long wires.
With the platform's wire values and the tree step's M5 clock estimate
the placement estimate made those wires 40 ps too slow on average, so
the chain looked 30 ps earlier, against the mean, than it was once
routed.

The router can have its estimates foretell the extraction from the
platform's extraction rules. The following table gives the miss of each
estimate against the routed extraction, in ps: the standard deviation
over the port registers and, in brackets, the range.

==========================  ======================  ======================
Estimate                    core_clk (642)          cube_clk (1,028)
==========================  ======================  ======================
placement, platform values  9.9 (-17.7 to +38.7)    9.1 (-13.4 to +11.9)
placement, forecast         2.3 (-4.4 to +12.0)     2.7 (-4.4 to +6.2)
global routes, platform     5.8 (-24.3 to +26.1)    6.9 (-11.3 to +9.0)
global routes, forecast     1.2 (-3.5 to +3.6)      4.2 (-5.9 to +7.0)
==========================  ======================  ======================

The same estimate had placed the four slice clock pins 27.4 ps earlier,
against the top's core port registers, than routing did, which the tree
step had taken as a fixed shift of 25 ps (``TOP_SLICE_ROUTE_SHIFT``).
With the forecast the two agree within 1.8 ps, so the shift is now 0.

Hold slack at FF on the global routes, against the routed extraction,
over the 6,000 endpoints within 60 ps, missed by a mean of +1.6 ps and a
standard deviation of 6.7 ps with the platform's values (-40.6 to
+39.7 ps), and by -0.1 ps and 2.7 ps with the forecast (-29.6 to
+16.6 ps). The few large misses lie on long input nets.

Setting the clock wire values in the tree step (``set_wire_rc``) ends the
forecast. The top's configuration therefore sets
``ESTIMATE_BY_EXTRACTION_RULES = 1``, and its tree step sets no wire
values of its own; the slice keeps the platform's values and the M5
clock estimate (section 4).

2 Far clock sinks
=================

The two slew findings of run 38 were both long single wires that the
far-sink pass of the tree step did not see:

- clkbuf_4_0_0_core_clk/A, 60.1 ps at TT: the pass had moved the buffer
  ahead of it half way to its loads, which left that buffer's own output
  130 um long. The pass now runs again, up to four times, until no far
  sink is left.
- clock_spine_buffer_3/A, 67.4 ps at TT: the trunk buffer of a channel
  spine stood 118 um up its channel from the tree buffer at the mouth,
  and the pass took only tree buffers as sinks. Spine trunks and
  repeaters now count as sinks too.

A repeater half way to a fenced sink first joined the sink's fence (run
40). Where the half-way point lies outside the fence, the legalizer
then took the repeater into the fence, far away, and its input read
144 ps at TT. A repeater now joins the fence only where it stands inside
it (run 41). In run 41 a repeater stood 145 um from its driver once that
driver had been moved half way, which the further passes and repeaters
as sinks mend (run 43).

3 Hold repair on the routed wires
=================================

With the forecast, run 41 closed hold on the global routes, and the
routed msk_ready, which reaches the mask's registers from its pin, was
then up to 13 ps faster than its global route: nine mask registers and
a few fft_data registers missed the flow's 10 ps hold margin at FF, by
up to 12.9 ps. ``detail_route_post.tcl`` now extracts the routed wires
after detailed routing, repairs hold once more against them with the
margins of the global-route repair, places only the new buffers (in the
fence of their loads, with every other cell locked) and routes again
the nets that the repair touched. A first session of that script on run
41's routed database added 34 buffers for 16 endpoints, routed 66 nets
again with no router violation, and left hold at FF at +3.7 ps with the
flow's margin.

In the flow, the stage clears ``HOLD_SLACK_MARGIN``, and at a margin of
zero the repair pads endpoints that meet hold narrowly: run 43 added
1,348 buffers for 78 failing endpoints, and run 44, with the global-route
estimate made ahead of the extraction, 1,346. Run 45 gives the margin
itself and added 87.

The clean run at 68a9397 (runs 46 and 47, section 5) then showed two
faults of that repair. It still read the flow's 10 ps of extra hold
uncertainty, which covers the change from global routes to routed wires
and has no work left once the wires are extracted, so it padded paths
that sign-off and flat timing found long enough; and the stage also
clears the flow's list of barred cells, so 80 of its 87 buffers were the
platform's barred HB1xp67 delay cell, which stopped the project's hold
class script. Its buffers took msk_ready to the mask's slot registers
down to the 5 ps setup margin of the flow's reading, which sign-off read
as +0.5 ps and flat timing as -10.5 ps: at SS the block's mean clock
arrival over the slices' registers, which flat timing takes as the
input's reference, lies 21.8 ps after the top's own. The repair now reads
3 ps of extra hold uncertainty, keeps the barred cells out and leaves
25 ps of setup in the flow's reading (run 50: 15 buffers).

Two other remedies were tried on the way and dropped. Run 48 timed the
core inputs' setup in the flow against a change 25 ps after the budget
(``FLOW_INPUT_LAG``); flat timing then passed (+12.0 ps), but the
changed placement gave a tree whose port registers reached +29.9 ps at
SS and five clock pins over 60 ps at TT. Run 49 added repeaters half way
to far sinks with many loads and to slice clock pins; the tree moved the
mask's registers and msk_ready to them missed setup by 27.6 ps in the
flow.

4 Trials
========

The following table gives the trials, each a top from floorplan or from
the tree step to the routed database on the slice of run 37, except run
42, which is a slice. Clock figures come from the project's clock check
(worst port register from the mean, in ps, and the clock pins over 60 ps
of slew at TT); hold is the worst at FF with the flow's 10 ps margin and
setup the worst core_clk slack at SS, both from the flow's report of the
routed database; flat is the project's flat timing, setup at SS.

===  =============================================  ==================  ================  ===========  =======  ========  ========
Run  Change                                         Port reg. (SS)      Slew over 60 ps   Hold FF      Setup    Flat      Hold buf.
===  =============================================  ==================  ================  ===========  =======  ========  ========
38   clean run at 7f0e1b1                           core +32.1 (fail)   2 pins            -7.2         -14.3    +6.7      4,247
39   forecast asked for, but not read by the flow   core +36.1 (fail)   1 pin, 80.9 ps    -13.6        +29.2    -         -
40   forecast read; repeaters join the fence        cube +26.1          1 pin, 143.8 ps   -7.2         +26.1    -         -
41   repeater joins the fence only inside it        cube +21.6          2 pins, 93.7 ps   -12.9        -        -         -
42   slice with the forecast                        slice -16.1         6 pins, 74.1 ps   +3.3 (5)     +19.4    -         747
43   far-sink passes, routed hold repair            cube +24.1          none              -0.1         +4.8     -         4,715
44   the above, global-route estimate first         cube +24.1          none              -0.1         -        -         -
45   the above, with the repair's hold margin       cube +24.1          none              -0.0         0.0      -         3,454
48   core inputs' setup 25 ps late in the flow      core +29.9          5 pins, 68.7 ps   -5.6         +4.6     +12.0     3,064
49   run 48, repeaters to far sinks of many loads   -                   -                 -4.7         -27.6    -         -
50   run 47, routed repair at 3 ps, barred cells    cube +24.1          none              -7.3         +25.9    +4.1      3,382
===  =============================================  ==================  ================  ===========  =======  ========  ========

Run 39 passed ``SET_RC_TCL``, which the flow does not read (it sources
the platform's file or ``LAYER_PARASITICS_FILE``), while the tree step
already left out its M5 clock estimate, so its tree was balanced on the
platform's default clock wire values. Runs 40 to 50 read the forecast.
Runs 43 to 45, 47 and 50 share one tree and pass the project's clock
check at every corner and mode: at SS the worst core port register
stands +22.7 ps from the mean and the worst cube one +24.1 ps, at TT
+19.1 and +23.8 ps, at FF +19.0 and +23.6 ps. The hold figures of the
table are read with the flow's 10 ps of extra hold uncertainty, so run
50's -7.3 ps is +2.7 ps against the 8 ps of the constraints.

Run 42 is the slice of run 37 with the forecast. It met setup by
+19.4 ps (+13.6 ps in run 37's flow report) with 747 hold buffers
(882), but six macro clock buffers of its tree read 63.3 to 74.1 ps of
slew at TT in the project's clock check, which its tree step had held
within limit on the platform's values. The slice keeps the platform's
values until its tree step is set to the forecast; that is a next step
for the slice's hold buffer count.

5 Clean runs
============

``make signoff NUM_CORES=6 SIGNOFF_JOBS=8 SIGNOFF_RECORD=--record`` ran
from a clean clone with an empty build folder at commit 68a9397 (runs 46
and 47) and at commit e31dce1 (runs 51 and 52). Both gave SIGNOFF PASS at
both levels. At 68a9397 the project's flat timing failed (setup -10.5 ps
at SS) and the hold class script stopped on the barred delay cells
(section 3); at e31dce1 every project script passed. The slice of both
runs is the slice of run 37, built again from the same sources. The
following table gives the figures of the top and of the project's
scripts.

=======================================  ==============  ==============  ==============
Figure                                   Run 38          Run 47          Run 52
=======================================  ==============  ==============  ==============
sign-off setup, SS (ps)                  +11.9           +0.5            +16.2
sign-off hold, FF (ps)                   +1.5            +9.2            +6.6
worst port register, SS (ps)             +32.1 (fail)    +24.1           +24.1
clock pins over 60 ps at TT              2               0               0
flat timing, setup SS / hold FF (ps)     +6.7 / +5.6     -10.5 / +7.8    +4.1 / +3.4
hold buffers at the top                  4,247           3,454           3,382
buffers of the routed hold repair        -               87              15
standard-cell area of the top (um2)      2,800.3         2,465.8         2,461.7
wire length of the top (um)              556,472         498,419         498,252
sign-off power of the top (mW)           312.9           310.2           310.2
top drop, VDD / VSS (%)                  1.32 / 1.52     1.32 / 1.52     1.32 / 1.52
=======================================  ==============  ==============  ==============

The worst sign-off setup path of run 52 runs from msk_ready to the
mask's slot registers, whose leaf arrives early; the worst hold is on
the pass-through's cube_in_data inputs at FF, which the specification
lets change 0 ps after the mean clock arrival. The following table gives
the time of each step of run 51 and 52, from
``build/signoff/stage_times.txt``.

===========================================  ========  ======
Step                                         Time (s)  Result
===========================================  ========  ======
slice synthesis to GDS and views             168       done
slice sign-off beside top synthesis to GDS   1,085     done
top sign-off                                 2,891     done
four-state, SRAM and gate checks             51        done
scan shift                                   65        done
clock trees                                  51        done
SLVT share                                   1         done
flat timing                                  61        done
power                                        543       done
hold buffers by class                        13        done
utilization, channels and drop sum           14        done
all                                          4,943
===========================================  ========  ======

By class, the top's 3,382 hold buffers of run 52 stand 2,415 on paths
from input ports, 645 on register paths between clock gate groups, 177
on paths to output ports, 66 on scan shift paths, 60 in front of the
macros and 19 at the slice pins (``make hold-classes``). The slice's 882
are unchanged from run 37.
