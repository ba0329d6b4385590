.. ===========================================================================
.. top_route.rst : record of the first routed top level
.. ===========================================================================

==============================
Top clock tree and route
==============================

The top level was placed again on the routed slice's views and taken
through the clock tree, routing and the GDS merge with the slice's GDS.
The threshold and mask macros' clock pins come off the tree before it is
built, and each then gets its own buffer on the register tree, 46 ps and
65 ps ahead of the flops that drive it. The slices are balanced by the
latency that their views state: their clock pins arrive at 166 to 184 ps,
and the slice adds 329 to 376 ps at SS.

Two causes were found and mended on the way. The first tree left the
pass-through flops behind leaf buffers up to 350 ps of slew away, because
the leaf buffers stood outside the channels. Leaf buffers more than 20 um
from their registers are now moved to them and joined to the channel's
placement group. The flow's incremental repair at global routing buffered
about 6,300 nets over the slices and took ``cube_clk`` to -877 ps, so it
is off, and a hook runs timing repair alone after global routing, with a
hold margin of 20 ps.

The following table gives the stages. Setup is at SS, and hold at SS and
FF, in ps.

=====================  ===========  =============  ===========  =============
Stage                  core setup   core hold      cube setup   cube hold
=====================  ===========  =============  ===========  =============
Placed, ideal clocks   +125.3       -6.0           +153.6       -
After the tree         +3.3         +26.3 / +10.3  +107.5       +5.7 / +2.2
Global route           +40.3        +23.4 / +9.1   +93.3        +26.7 / +9.9
Routed, extracted      +40.5        +21.7 / +10.2  +125.7       +25.2 / +1.2
=====================  ===========  =============  ===========  =============

Hold repair added 5,180 buffers, most of them on scan inputs and behind
the pass-through's input ports. Flat timing of the top with the slice
netlists and both levels' parasitics gave +27.7 ps of setup at SS and
+7.7 ps of hold at FF, both inside a slice, and +120 to +142 ps of setup
on the paths that cross the slice boundary.

The whole sign-off run passed every check but two. The drop on VSS read
3.09% (21.7 mV) against 2.4%, with VDD at 1.89%. Its worst nodes are the
four slices' VSS terminals on M1 in the middle of each slice, where the
drop analysis places each slice's 71.5 mW, while the worst cell of the
strip sits at 7.6 mV. A trial that rebuilt the top on a slice abstract
with only its M5 strap pins (the abstract also carries 18 nm M1 and M2
pieces where the slice's rails end) gave the same 21.7 mV to the
microvolt, so those pieces are not the cause. The lumped VSS node of
each slice lies on no VSS M5 strap, about 15 mV above the grid around
it, where VDD's is about 5 mV above. The DRC deck had checked only part of its 238
windows when the run was stopped. Both stand in ``signoff/pending``. The
reset crossings first failed as unlisted synchronizer crossings and now
pass as resets.
