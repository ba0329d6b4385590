.. ===========================================================================
.. clock_levels_by_script.rst : record of the clock levels built by script
.. ===========================================================================

==================================
Clock levels built by script
==================================

The clock levels of both levels can be built by rule, in OpenROAD's
commands, with the tree builder left nothing to build. The slice's levels
are built by ``flow/slice/clock_structure.tcl``, the top's by
``flow/orthosie/clock_structure.tcl``, both from the procedures of
``flow/common/clock_trunk.tcl``, in the flow's tree step.
``SLICE_CLOCK_STRUCTURE`` and ``TOP_CLOCK_STRUCTURE`` choose the structure:
``builder``, the default, keeps the tree builder's trees of release 1.2,
and ``scripted`` builds the levels by rule. The RTL, constraints,
synthesis script, extraction rules, testbench and alarm patch set are
those of release 1.2. The scripted levels are in trial: they do not yet
pass the project's clock check (section 3), so no release is made from
them and release 1.2 stays the released design.

With the scripted slice, the top's synthesis and the alarm copy's read the
timing view of the slice laid out with the tree builder's tree, built
beside it (``Makefile``, ``SYNTH_VIEW_BUILD``), so that the top's netlist
stays release 1.2's: read against the views of the scripted slice,
synthesis gave another netlist (16,109 lines differ), whose gate names
the alarm ECO does not know. The builder slice rebuilds release 1.2's
routed slice DEF, LEF, timing views and GDS byte for byte (checked at the
start of run 105).

Run 105 is the series of trials below, on the frozen netlists, from the
placed databases of release 1.2. Figures marked "placement" are the tree
step's estimate at SS, which foretells extraction (``tools/rc_rules.tcl``);
the others are ``make clock-tables`` and ``make hold-classes`` on the
routed, extracted layout. Insertion is the mean register arrival after
the clock pin, midway between early and late.

1 Slice trials
==============

The following table gives each trial, what it changed, its figures and
the change that followed. Hold buffers are those of the whole slice at
FF (release 1.2: 749; 413 between groups, 306 on inputs, 21 in scan
shift, 9 into macros).

=====  ==============================================  ======================  ==================================================
Trial  Change                                          Figures                 Failure and what followed
=====  ==============================================  ======================  ==================================================
a      Trunk of two stages, every branch 52 um;        381 ps (placement)      The root gate took 72 ps on five long branches
       one-size BUFx12f; root gate ICGx3; the                                  and each trunk stage 50 to 70 ps; the tree
       tree builder on the nets below the gates                                builder built two or three stages below a gate.
b      Leaves by script, the tree builder given        -                       It put a buffer under every leaf net, a third
       the leaf nets                                                           stage.
c      First stage 4 um long beside the root gate,     no trunk found          The Manhattan points at one length from a first
       later stages of one length                                              buffer and from a gate near it fall outside the
                                                                               core or in a macro: no length up to 137 um served.
d      Stages of one length again, BUFx24 and          378 ps (placement)      The tree builder built 0 to 3 stages below the
       BUFx16f, root gate ICGx5, the tree builder                              first buffers, by group size.
       on the first buffers' nets
e      The tree builder given an empty list of nets    369 ps (placement)      It rebuilt the whole tree from the clock pin.
f      The tree builder with clusters of 100 um        374 ps (placement)      0 to 4 stages below the first buffers.
g      Leaves by script, the tree builder keeping      346 ps (placement)      Group means 245 to 361 ps: the small groups and
       the tree                                                                the ungated registers came early.
h      g with branches of any length (least wire)      330 ps (placement)      Only 16 ps earlier than g: the latest groups
                                                                               wait on their own leaves, not on the trunk.
i      g with the groups balanced by the size of       349.6 ps SS, 192.1 FF,  368 into macros (branch buffer for four macros,
       their first buffers                             1,596 hold buffers      49 ps of lead at FF) and 844 between groups
                                                                               (group means over 118 ps).
j      i with every scripted clock cell of the low     279.0 ps SS, 168.7 FF,  466 between groups, 368 into macros, 66 on
       threshold, pads ahead of the early groups'      943 hold buffers        inputs: the low threshold took 60 ps off the
       first buffers, leaves stepped both ways                                 insertion.
k      One buffer for each macro beside the root       1,969 hold buffers      Up to 280 ps of slew at the macro pins.
       gate, driving the macro pin
l      A BUFx12f beside the root gate and a BUFx10     299.6 ps SS, 180.3 FF,  None into macros, but eight BUFx12f inputs on the
       beside each macro                               1,005 hold buffers      root gate's net made every register 20 ps later:
                                                                               322 on inputs, 628 between groups.
m      l with BUFx6f beside the root gate              285.3 ps SS, 172.6 FF,  111 into macros: the far state macros led by
                                                       809 hold buffers        about 35 ps at FF.
n      The aim taken again each round at 0.85 of the   388.0 ps SS, 5,799      Each round moved the aim later: the pads ran away.
       way from the earliest group to the latest       hold buffers
o      The aim set in the first round and kept         285.6 ps SS, 171.1 FF,  455 between groups, 184 on inputs, 106 into
                                                       793 hold buffers        macros.
p      o with at most four leaves on a first buffer    288.4 ps SS, 919 hold   More between groups (569).
                                                       buffers
q      o balanced on the FF arrivals                   298.5 ps SS, 1,053      420 on inputs; the FF balance moved the SS
                                                       hold buffers            groups 56 ps apart.
r      o with BUFx12f beside the root gate for the     290.9 ps SS, 174.0 FF,  Kept. 489 between groups, 231 on inputs, 51 in
       macros more than 150 um away                    799 hold buffers        scan shift, 28 into macros.
=====  ==============================================  ======================  ==================================================

Trials j to r read at FF: group means over some 24 ps, against 18 ps in
release 1.2, and the functional class between groups stayed between 455
and 628 buffers. The slice's clock network power on trial q, read by the
router's report at SS with its default activity, was 2.42 mW against
2.43 mW for release 1.2's slice.

2 Top trials
============

The top trials ran on the slice of trial r, with gates left open to
change (the alarm ECO rewires a gate's enable), which gave that slice 821
hold buffers. Hold cells are those of the top at FF (release 1.2's base
top: 1,537; 1,020 on inputs, 251 between groups).

=====  ==============================================  ======================  ==================================================
Trial  Change                                          Figures                 Failure and what followed
=====  ==============================================  ======================  ==================================================
A      The H of four stages, arms 67.6 um; the         -                       No balanced trunk up to 232 um in either half of
       strip's trunks with branches of one length                              the strip, 44 um tall.
       (8 um)
B      The strip's trunks at least wire                slice pins 182 ps late  The strip's registers arrived 392 ps late at SS,
                                                       at SS (placement)       some 90 ps before the slices' registers.
C      The strip's groups aimed by size and up to      core_clk 457.6 ps SS,   1,556 hold cells: 847 on inputs, 396 between
       eight pads each at the slices' registers        283.5 FF; cube_clk      groups, 96 behind memory outputs (the memories
       (late arrival at the slice pins plus the        301.6 SS, 201.6 FF      led by some 100 ps), 73 in scan shift. The pads
       slice's late insertion)                                                 and x4 leaves left no leaf that the alarm ECO
                                                                               could take.
D      C with the memories aimed 60 ps before the      1,873 hold cells        1,030 on inputs and 178 to outputs.
       strip and the late groups' leaves stepped up
E      D without the leaves stepped up                 1,599 hold cells        1,086 on inputs, 103 behind slice outputs.
F      Pads common to a half of the strip until its    core_clk 456.7 ps SS,   Between groups fell to 102, but the strip came
       median group meets the aim, then two pads a     282.5 FF; 1,678 hold    17 ps after the mean of all core_clk registers:
       group at most, leaves no smaller than x6;       cells                   1,164 on inputs, 343 behind slice outputs.
       input registers aimed up to 15 ps early
G      F with the strip aimed 15 ps before the         1,648 hold cells        Kept. 1,050 on inputs, 278 behind slice outputs,
       slices' port registers                                                  118 to outputs, 115 between groups. The alarm ECO
                                                                               added 567 cells, removed 4, resized 14 and moved
                                                                               none, rerouting 347 nets.
=====  ==============================================  ======================  ==================================================

The alarm ECO stopped on trials C and F because no leaf of a gate had
room for its new flops under the rule of four sinks per unit of drive,
and then six (``u_input.u_control_gate``, ``u_merge.u_line_gate``). It
now allows eight (``ALARM_LEAF_LOAD``). With the design's gates kept from
change as the scripted buffers are, it stopped on the rewired enable of
``u_mask.u_record_gate``; the gates are now fixed in place but open to
change.

3 Slew and port register band
=============================

``make check-clocks`` on trial G failed at TT: 807 clock pins of the
slice over the check's 60 ps of slew, nearly all register clock pins on
leaves that the balance had stepped down to x4, and the root gate's net at
70 to 81 ps; at the top, besides the slices' pins, the strip's trunk
inputs behind the x4 common pads, the memory relays and the wide groups'
leaves. Two port registers missed the band of the specification, section
13.3: ``u_input.thr_addr[3]`` at -42.5 ps and the cube's synchronizer at
-59.8 ps at SS. The trials that followed changed the sizing rules.

=====  ==============================================  ==================================================
Trial  Change                                          make check-clocks
=====  ==============================================  ==================================================
H      No first buffer or leaf steps below its first   slice: 350 pins over 60 ps at TT. Top: a strip
       size, early groups take up to eight pads; root  group 87 ps after the port register mean at SS
       gate ICGx8DC; common pads of x12f; a buffer     (first buffers at the centre of far leaves left
       for each of the cube's channels at the third    the gate's long wires late), 1,674 pins over
       stage; first buffers of the top at the centre   60 ps at TT.
       of their leaves
I      Leaves of at most 40 um in the slice and 60 um  slice: 30 pins at TT, one port register at
       at the top; a repeater half way on the slice's  -35.3 ps. Top: one port register at +42.8 ps,
       macro feeds over 130 um; first buffers beside   169 pins at TT: the gates that drive many first
       the gate again                                  buffers, the cube's third stage, placed 125 um
                                                       from its point by the legalizer in the full
                                                       strip.
J      At most four leaves on a slice first buffer     slice: 67 pins at TT (group gates driving two to
       (x16f); at most two on a top first buffer,      four first buffers at 63 to 65 ps, leaves of two
       half way to its leaves; top gates ICGx5; the    groups at 80 to 85 ps). Top: one port register
       cube's third-stage buffers 4 um apart           at +35.5 ps, 304 pins at TT, of them 268 inside
                                                       the slices; the gates of the widest groups at
                                                       96 to 114 ps, the cube's third stage again far
                                                       from its point.
K      The top's trunk cells held at their places      slice: 9 pins at TT (the root gate's far loads at
       through legalization, the cube's trunk kept     66 to 68 ps, leaves of three groups). Top: the
       out of the channels' fences (its third stage    cube's third stage in place; the top's ungated
       had joined a stage gate's fence and was moved   ``slice_wake`` registers at -46.2 ps at SS; 38
       281 um)                                         top pins at TT (a wide group's 16 first buffers
                                                       at up to 140 ps, the mask memory's feed at 91
                                                       ps).
L      Leaves of the top of at most 120 um, a          slice: 4 pins at TT (``slice_trunk_1_1`` at 63.5
       repeater on the far memory feed, the cube's     ps). Top: ``u_merge.merge_data[25]`` at +45.2 ps
       third stage of x16f; slice relays of x10, two   and the cube's synchronizer at +30.8 ps at SS,
       leaves a first buffer, group gates ICGx3        an input register at -32.9 ps at FF, 55 pins at
                                                       TT.
M      L with the trunks' nets given a clock layer     The same figures as L; not kept.
       range of M4 to M5 in the slice and M4 to M7 at
       the top
N      The cube's trunk of four stages (branches of    slice: 161 pins at TT. Top: 9 pins of its own at
       some 86 um); the slice's trunk of three first   TT; an input register at -44.8 ps at SS.
       buffers, one leaf a first buffer
O      N with the slice as in L, and the top's input   slice: 4 pins at TT. Top: 39 pins of its own at
       registers aimed with the rest                   TT, ``merge_data[25]`` at +42.5 ps at SS.
P      Leaves one size larger at both levels, the      slice: 2 pins at TT. Top: every corner and mode
       top's gates ICGx8DC, the strip aimed 8 ps       passes at SS; at TT one first buffer at 79 ps and
       before the slices' port registers               ``u_input.slice_end[0]`` at -30.2 ps, at FF at
                                                       -31.2 ps.
Q      The top's first buffers a third of the way to   slice: 3 pins at TT (two groups' leaves at 61 to
       their leaves, the slice's first buffers x24     65 ps). Top: ``merge_data[15]`` at +32.5 ps at SS,
                                                       ``beat_end_before`` at -31.1 ps at TT; its own
                                                       pins pass the slew rule.
R      The slice's first buffers a third of the        slice: 5 pins at TT, at 60.1 to 60.9 ps. Top: its
       way to their leaves; the top's leaves of at     core_clk port registers within the band at every
       most 90 um                                      corner; the cube's synchronizer at +40.9 ps at SS.
S      The cube's synchronizer at most four pads; the  slice: 1 pin at TT (``slice_trunk_1_1`` at 61.8
       slice's group gates ICGx5 and macro relays      ps). Top: ``merge_data[15]`` at +34.8 ps at SS, two
       x6f                                             leaf inputs at 63 and 65 ps at TT.
T      The slice's first trunk stage of x12f; the      slice: 1 pin at TT (61.3 ps). Top: its own pins
       top's first buffers 0.42 of the way; the strip  pass the slew rule; ``u_input.slice_end[2]`` at
       aimed 4 ps before the slices' port registers    -31.7 ps at SS and -32.2 ps at FF, the cube's
                                                       synchronizer at -31.0 ps at SS.
U      T with each strip group judged by the mean of   The same figures as T; not kept.
       its port registers where it has any
=====  ==============================================  ==================================================

Trial L's scripts are those of commit ``0e9f8f1``, trial Q's those of
``35fba2e``, and trial T's those of the commit that adds this sentence.
On trial T the slice's clock check passes at SS and FF and fails at TT at
one pin by 1.3 ps, and its port registers lie within 23.5 ps of their
mean; the top's own clock pins pass the slew rule, but its port registers
still reach 31 to 32 ps from their mean at one end or the other from
trial to trial, because the strip's groups spread over some 60 ps and the
balance aims each group's mean, not its port registers.

3.1 Trials V to AT: the band and the slew on the global routes
-------------------------------------------------------------

From trial V on, each trial is the routed slice and top with the
scripted levels at 6 threads, read by ``make check-clocks``; the top
takes 3 to 4 minutes from its tree step, the slice 4 to 7. The top's
passes on the global routes are in ``flow/orthosie/clock_port_band.tcl``,
sourced by ``flow/orthosie/global_route_post.tcl``. Worst port register
figures are ps from the port register mean of their clock.

=====  ==============================================  ==================================================
Trial  Change                                          make check-clocks
=====  ==============================================  ==================================================
V      Slice: the macros' branch buffers hang from     Slice: passes at every corner and mode (its TT
       one buffer beside the root gate. Top: a pass    slew miss was the root gate's net). Top: the mean
       by leaf on the placement estimate pads early    drifted 40 ps later round by round; port
       leaves and feeds late ones nearer the root      registers at -56.5 and +41.5 ps at SS, 21 pins
                                                       over 60 ps at TT.
W      The pass moved to the global routes, with       The global-route estimate of the port registers
       fixed aims; late gates fed from the trunk       came within 5 ps of the extraction, but leaves
       stage ahead, late leaves stepped up a size      stepped up came later still (their first buffers
                                                       loaded) and ``u_merge.merge_data[25]`` stood at
                                                       +53.1 ps at SS.
X      Late leaves lose a pad that the tree step put   ``merge_data[25]`` +54.9 ps at SS: a walk from the
       ahead of them instead of stepping up            ports through the logic, which stops at slice
                                                       pins, did not count it as a port register.
Y      Port registers found by timing paths, as the    ``merge_data[25]`` +31.0 ps at SS; the gates fed
       clock check finds them                          from the trunk stage ahead read 83 to 87 ps of
                                                       slew at TT on their clock pins.
Z      No gate moves; a few late port registers fed    The registers came 40 ps earlier; the cube's
       from their leaf's input net; the cube trunk's   last stage, moved, read 72.8 ps at TT; port
       last stage half way to the gates                register at -41.9 ps at SS.
AA     Z's cube change undone; pads of this pass no    ``u_input.slice_end[0]`` -41.6 ps at SS, moved a
       longer taken out again                          stage too far; a moved register 61.6 ps at TT.
AB     Such registers take a leaf buffer of their own  ``u_merge.line[31]`` 84.4 ps at TT: the repair
       beside them; a repeater ahead of each cube      after the tree had moved it 127 um from its
       stage gate                                      leaf; cube gates within the slew rule.
AC     The own leaf buffer beside the leaf's driver;   ``cln_data[7]`` +31.5 ps at SS; ``line[31]`` 83.6 ps.
       core_clk aim 10 ps after the strip's aim
AD     Registers held in place through the repairs     ``line[31]`` in place, TT passes; +31.1 ps at SS.
       and legalizations after the tree
       (``flow/common/sink_lock.tcl``)
AE     Aim 14 ps late                                  Every corner and mode passes at both levels
                                                       (worst +28.9 ps at SS).
AF     Slice sized for power (first buffers from x10   Slice passes. The top, placed again on the new
       down to x6f, pads x4f, leaves up to x16f)       slice views, grew its strip trunk from 71 to 123
                                                       um arms: gate pins at 76 to 83 ps at TT; x24
                                                       trunk buffers and common pads: 68 to 77 ps.
AG     The top's floorplan and placement read the      Trunk arms of 71 um again; +31.8 ps at SS, one
       builder slice's view, as its synthesis does     gate's net at 64.7 ps at TT.
AH     Three leaves a first buffer                     Band within 27.6 ps; leaf inputs at 61 to 72 ps.
AI     Two leaves a first buffer, first buffers 0.35   Band within 28.4 ps; three pins at 60.1 to 67.7
       of the way, aim 11 ps late                      ps at TT.
AJ     Twice the width and spacing on the 190 nets     Slews no lower (60.5 to 73.6 ps); not kept.
       above the leaves
AK     Clock nets over 70 ps of slew at SS on the      One pin at 61.3 ps at TT.
       global routes hand far sinks to a repeater
AL     The same at 65 ps, leaf nets included           A leaf split came a stage later: -30.6 ps at TT.
AM     The top's leaves one size larger                Three pins at 60 to 64 ps, +31.1 ps; not kept.
AN     Slew repeaters above the leaves only, at 62 ps  One pin at 60.9 ps at TT.
AO     The same at 56 ps                               60.5 ps at the same pin, the other leaf of a net
                                                       that an own leaf buffer, midway, had loaded.
AP     The own leaf buffer of x16f beside the driver   Every corner and mode passes (worst -29.3 ps).
AQ     Slice: a buffer on each scan input that meets   -30.1 ps at TT, on the top of trial AP: its tree
       none (sign-off's port buffer rule)              step did not run again (below).
AR     Slice: output registers aimed 6 ps late         Passes, again on the top of trial AP.
AS     The top's tree step now runs again when the     ``u_input.slice_sof[0]`` +31.4 ps at SS, behind a
       slice's views change                            slew repeater and a leaf of one register.
AT     A late leaf of one register gives way to its    Every corner and mode passes at both levels:
       input net                                       worst +28.9 ps at SS, -27.5 ps at TT, -27.3 ps at
                                                       FF on the top; -22.6 ps on the slice.
=====  ==============================================  ==================================================

Trials AQ and AR were read on a top that had not been laid out again on
their slices' views: once the top's floorplan and placement read the
builder slice's view (trial AG), the tree step's inputs no longer named
the slice's own views, so a changed slice left the top's tree as it was.
The stamp now names them (trial AS). The tops of trials AQ to AT were
also laid out on the typical and fast views of trial AF's slice, since
``make gds-top`` made only the slow view of the slice; it now waits for
all three. Laid out again on trial AT's own views (run 111), the top
passes the clock check at every corner and mode too: worst +28.9 ps at
SS, -28.5 ps at TT and -28.1 ps at FF. Trial AT's scripts are those of
commit ``e075dd3``; the builder defaults of commit ``c17c4a3``
rebuild release 1.2's routed slice and top DEF, top netlist, slice LEF
and timing views byte for byte (a fresh clone, compared with runs 100 to
102), and with the scripted structure a fresh clone of that commit
rebuilt run 111's routed slice and top, their DEF, netlist and timing
views, byte for byte in 8.5 minutes at 6 threads.

The band holds with little to spare: the slices' earliest port registers
and the merge's output registers stand some 56 ps apart at each corner,
and the limit is 30 ps either side of the mean. Each change of the slice
moved the top's worst register by 1 to 3 ps (trials AQ to AT).

The following pictures show trial AT's clock structure, drawn from its
routed DEF files by ``scripts/clock_image.py`` (``make images`` with the
scripted structure): the scripted buffers, gates, first buffers, leaves,
pads, the repeaters and own leaf buffers of the global-route passes, and
the routed clock wires, by level. The slice took 192 pad buffers and 270
leaves; the top 83 pads, 90 leaves and 4 slew repeaters.

.. image:: ../doc/images/slice_clock_trial.png

.. image:: ../doc/images/orthosie_clock_trial.png

4 Status
========

On trial AT (commit ``e075dd3``, run 107) the scripted levels pass the
project's clock check at every corner and mode on both levels. The
following table compares them with release 1.2, whose figures come from
runs 93, 94 and 100 to 102; the scripted figures come from ``make
clock-tables``, ``make hold-classes`` and the sign-off runs 108 to 111
on trial AT's layouts (the changed top's from run 111, the base top's
from run 109).

==========================================  ===============  ===============  ==========
Figure                                      Release 1.2      Trial AT         Target
==========================================  ===============  ===============  ==========
Slice insertion at SS, mean                 349.2 ps         256.5 ps         245 ps
Top core_clk insertion at SS, mean          511.6 ps         425.6 ps         385 ps
Top cube_clk insertion at SS, mean          474.4 ps         324.8 ps         250 ps
Worst port register from its mean           25.8 ps          28.9 ps          22 ps
Slice clock cells at sign-off (power)       2.70 mW          4.60 mW          lower
Slice power at sign-off                     71.1 mW          73.1 mW          lower
Slice standard-cell area                    4,022.2 um2      4,130.3 um2      -
Slice setup and hold at sign-off            +47.7, +10.3 ps  +56.4, +10.4 ps  within 5 ps
Base top setup and hold at sign-off         +24.5, +11.7 ps  +29.4, +4.8 ps   within 5 ps
Changed top setup and hold at sign-off      +20.6, +11.8 ps  +34.0, +5.0 ps   within 5 ps
Slice hold buffers                          749              825              623
Base top hold cells                         1,537            1,815            1,000
==========================================  ===============  ===============  ==========

The slice's clock cells were summed from the sign-off power run's
instance table (``power/instances.tsv``), every buffer, inverter and
clock gate of the clock tree, by name. The insertion falls by 86 to 150
ps at every level, but stays over the specification's budget: the
balanced trunk's branches of some 50 um take 45 to 60 ps a stage at SS,
and the latest groups wait on their own two leaf stages (finding 48 of
the plan review). The price is power and hold: the slice's clock cells
draw 1.7 times the tree builder's, its 150 first buffers and 192 pads
standing where the tree builder had none, and the hold cells rose at
both levels (findings 54, 55, 59 and 65). The slice's hold buffers by
class at FF are 89 in scan shift, 302 between groups, 231 into macro
inputs and 203 from input ports (release 1.2: 21, 413, 9 and 306); the
buffer that now feeds the macros' branch makes their clock later, so
their 50 ps hold takes buffers again. The base top's are 85, 309, 88,
1,100 from input ports, 11 to output ports and 222 out of slice pins.

The port register band holds by 1.1 ps at SS, against the change's
target of 22 ps with 8 to spare (finding 66), and the tops' sign-off hold
fell by 6.8 to 6.9 ps, more than the 5 ps that the change may give up
(finding 67). The changed top's 584 ECO cells (4 removed, 12 resized,
none moved, 383 nets rerouted) stay within the ECO's goals; its new
flops take nine leaf buffers of their own (finding 58). The scripted structure is
therefore not the default, and no release is made from it: the next
steps are those of findings 65 and 66, a leaner structure below the
gates and the merge's output gate brought earlier.

4.1 Sign-off verdicts
---------------------

The following excerpts are the failing checks and verdict lines of the
sign-off runs on trial AT's layouts, as the sign-off command printed them.

Run 108, slice::

    FAIL  record       20 of 23 items passed, 0 s
            fail cell_area_um2: 4130.3, recorded as 4022.2 (within 80.4)
            fail power_mw: 73.104, recorded as 71.138 (within 1.42)
            fail wire_length_um: 1.6854e+05, recorded as 1.6362e+05 (within 3.27e+03)
    SIGNOFF FAIL slice (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Run 109, base top::

    FAIL  lvs          1 of 3 items passed, 270 s
            fail gds/cells: 1 cells differ between the GDS and the database: orthosie_slice is not drawn as in its library
    FAIL  drc          2 of 3 items passed, 4429 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail orthosie_slice: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       22 of 25 items passed, 0 s
    SIGNOFF FAIL orthosie (not signed off): 27 passed; failed: drc, lvs, levels, record; not applicable: frozen, antenna, rebuilt

Run 110, changed top::

    FAIL  clocks       14 of 16 items passed, 799 s
            fail slew/func/TT: 68.169 ps (at most 60), u_merge.limit_line[63]$_DFF_P_/CLK; 52 of 3502 pins over
    FAIL  levels       0 of 1 items passed, 0 s
    FAIL  record       20 of 23 items passed, 0 s
    SIGNOFF FAIL orthosie-alarm (not signed off): 29 passed; failed: clocks, levels, record; not applicable: antenna, rebuilt

Run 111, base top laid out again (``--only lvs``) and the ECO with leaves
of its own (``--only clocks,slack``)::

    PASS  lvs          7 of 7 items passed, 450 s
    PASS  slack        39 of 39 items passed, 73 s
    PASS  clocks       16 of 16 items passed, 264 s
    figures: period_ns=1 setup_slack_ns=0.034047 hold_slack_ns=0.005027

5 Not checked
=============

The sign-off runs 108 to 111 ran in the development build on trial AT's
layouts, without ``--record``: the record check compares them with
release 1.2's recorded figures and fails on the slice's area, power and
wire length, and the tops' level check, which wants a passed run of the
slice, fails with it. ``make signoff`` was not run from a clean clone
with the scripted structure. The base top of run 109 was laid out on an
earlier trial's typical and fast slice views and merged an earlier
slice's GDS (``make gds-top`` did not wait for them; it now does), so
its layout and design-rule checks failed on the slice cell; laid out
again on trial AT's own views (run 111), its layout check passed, and
its design-rule check was not run again. The changed top of run 110
failed sign-off's clock check at TT (52 clock pins up to 68.2 ps); the
ECO with leaves of its own was judged by sign-off's clock and slack
checks and ``make check-clocks`` alone (run 111). Flat timing, the scan
shift check, the project's power figures, the drop sum and the ECO's
equivalence proof were not run on the scripted layouts.
