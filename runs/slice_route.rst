.. ===========================================================================
.. slice_route.rst : record of the first routed slice
.. ===========================================================================

==========================
Slice clock tree and route
==========================

1 Clock tree
============

The placed slice of run 2 was taken through the clock tree, routing and
the GDS merge with no change to its outline, pins or M5 straps. The tree
is built from ``core_clk`` through the root gate ``u_root_gate`` and the
42 bank gates below it, with 386 buffers in up to ten levels. Setup is
repaired at the slow corner and hold at the slow and fast corners
together.

The macros' clock pins were first taken off the tree and hung straight
on the tree net of the right arrival. Every such net ends far from the
macro's pin at the north edge, so the pin's 25 fF saw a long wire. The
pins then arrived up to 170 ps after the registers that drive them, with
slews of up to 500 ps, and hold repair at the macro inputs stopped at its
buffer limit (5,271 buffers, worst hold -191 ps at ``wd_in`` of a state
macro).

The macros' clock pins are still taken off the tree before it is built.
After the tree, each macro now gets a BUFx10 of its own beside its pin,
fed from the tree net that brings the edge about 60 ps before the mean
arrival at the registers that drive the macro. The lead covers the
macros' 50 ps hold and 8 ps of uncertainty with any register-to-pin
path, and costs their input paths 60 ps of the 920 ps that remain after
setup and uncertainty. The read paths gain it. A BUFx4 in its place left
78 ps of slew at the pins. The following table gives the macros' clock
pins on the routed slice, at the slow corner.

======================  ==============  =========  ============
Macro                   Latency (ps)    Lead (ps)  Slew (ps)
======================  ==============  =========  ============
``u_ref_ram`` (four)    269.6 to 285.3  59 to 75   35.9 to 36.3
``u_state_ram`` (four)  257.6 to 263.0  81 to 87   36.3 to 36.7
======================  ==============  =========  ============

The lead is measured against the mean register latency of 344.3 ps. It
grew by about 20 ps from the placed estimate (54 to 72 ps) to the
routed slice, which still leaves the state macros' input paths about
830 ps.

2 Repair and hold buffers
=========================

Timing repair runs after the macros are hung and the port budgets have
been counted again from the built tree's mean arrival. The hold margin
is 10 ps and the setup margin 5 ps. The routed slice ended 7.6 ps above
zero at the fast corner by the router's extraction, so the margin lost
about 2.4 ps to routing.

The following table gives the 4,149 hold buffers by the pin that each
one protects, followed forward through further hold buffers.

=============================  =========
Pin                            Buffers
=============================  =========
Scan input (SI)                2,110
Register data (D)              1,250
Logic ahead of a register      758
Macro input                    31
=============================  =========

Of these, 3,214 were placed after the tree and 935 at global routing.
The scan inputs take half, because the chains run between neighbouring
flops with no logic. The data inputs are mostly the pipeline's plain
copy stages. Only 31 protect macro inputs. The buffers add about 300 um2
of cells, 1.5% of the core.

3 Results
=========

The following table gives the slice from placement to sign-off. Flow
figures use both corners in one session, sign-off one corner at a time.

==================  ============  ============  ============  ============  ============
Figure              Placed        Tree          Global route  Routed        Sign-off
==================  ============  ============  ============  ============  ============
Setup WNS (ps)      +46.6 (SS)    +19.7         +17.5         +21.2         +33.0 (SS)
Setup TNS           0             0             0             0             0
Hold WNS (ps)       -7.7 (SS)     +10.0         +11.4         +7.6          +7.2 (FF)
Hold buffers        0             3,214         4,149         4,149         -
Utilization         53.1%         54.5%         54.9%         54.9%         54.9%
Overflow            -             -             0             -             -
Router DRC          -             -             -             0             0
==================  ============  ============  ============  ============  ============

The tree builder reported 338.0 to 348.9 ps of latency at the slow
corner and 10.9 ps of skew. On the routed slice the register latency
runs from 325.3 to 366.5 ps (mean 344.3 ps) at the slow corner and from
143.8 to 159.1 ps at the fast corner, and the worst register clock slew
is 45.2 ps. Sign-off reads a mean arrival of 311 ps (SS), 218 ps (TT)
and 167 ps (FF), 36 ps of skew, 17 ps of port skew and 32 ps of clock
slew at the typical corner. The instance count is 27,104, of which 16%
are LVT and none SLVT. Antenna checks found nothing. One global-route
edge stayed one track over its adjusted capacity, with free tracks, and
detailed routing ended with no violation. The stages from the tree to
the final report took 70 s.

The first sign-off run of the routed slice passed every check but
``record``, because ``runs/signoff.csv`` held no row for the slice. A
second run wrote that row and passed. Full-load power is 71.5 mW, of
which 58.7 mW is the macros'. The static drop is 0.52% from the slice's
own M5 pins, within the 0.8% budget of the Orthosie-IMC specification,
section 12.
