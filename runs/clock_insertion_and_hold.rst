.. ===========================================================================
.. clock_insertion_and_hold.rst : record of runs 55 to 96
.. ===========================================================================

=====================================
Clock insertion and hold buffers
=====================================

Release 1.0 (runs 51 and 52) carried 882 hold buffers in each slice and
3,382 at the top, against 6,230 and 3,375 registers. This record gives
where the clock insertion of those layouts goes, the trials that followed
(runs 55 to 61) and the clean run of ``make signoff`` that took the kept
changes (runs 62 and 63). The budget that the trees are held to is in the
Orthosie-IMC specification, section 13.5.

1 Where the insertion goes
==========================

``make clock-tables`` traces every clock pin back to its port and cuts
the path into segments. The following table gives the mean delay of each
segment on the routed layouts of runs 51 and 52, at SS and FF, in ps.

===================================  ======  =====  =====  ================================
Segment (run 51 slice, run 52 top)   Stages  SS     FF     Cells
===================================  ======  =====  =====  ================================
slice, pin to the wake gate          2.00    63.6   36.9   BUFx12f
slice, wake gate                     1       20.4   10.3   ICGx1
slice, wake gate to group gates      3.53    127.5  68.7   BUFx16f, BUFx8, BUFx24
slice, group gate                    1       30.5   15.8   ICGx1
slice, group gate to registers       2.57    104.4  54.6   BUFx10, BUFx12f, BUFx8
slice, insertion (6,222 registers)   -       346.9  187.5  334.0 to 364.6 at SS
top core_clk, pin to slice pins      3.68    184.7  101.0  BUFx12f, BUFx24, BUFx6f
top core_clk, insertion (27,229)     -       516.4  282.5  473.8 to 549.0 at SS
top cube_clk, pin to the stage gate  5.02    198.9  125.9  BUFx12f, BUFx16f, inverter pair
top cube_clk, stage gate             1       28.7   15.6   ICGx1
top cube_clk, gate to registers      7.07    228.7  123.4  BUFx12f, BUFx2, BUFx8
top cube_clk, insertion (1,028)      -       457.9  267.0  442.3 to 482.0 at SS
===================================  ======  =====  =====  ================================

A buffer stage with its wire costs 30 to 45 ps at SS. The slice spends
two stages reaching its wake gate, which the placer left 66 um from the
clock pin in the empty middle of the slice, and three to four more
reaching the 43 group gates, which stand in the same place, 30 to 60 um
from their registers. Of the cube_clk tree's seven stages below the gate,
three are BUFx2 delay cells (73 ps) that the port register balance put
in front of the stage-0 registers to bring them to the mean of all port
registers, which made those input registers later and their hold worse.
At the top, run 52 had the fft_data registers 30 ps after the mean of
all registers and the output registers 22 ps before it, the opposite of
what the input and output hold needs ask.

Between clock-gate groups the slice's group means spread over 22.1 ps at
SS (12.6 at FF), against 6.3 ps inside a group at the mean (15.4 at the
worst), and the top's over 58.3 ps.

2 Slice trials
==============

Runs 55 to 69 started from run 51's synthesis and placement, each slice
of runs 66 to 72 from the committed sources of its day with the settings
named. The following table gives each trial's change and the figures of
its routed slice: hold buffers and the worst setup from the flow's report
of the routed database, the clock check (make check-clocks, functional
mode) and the insertion at SS from the clock tree table.

===  ===============================================  =======  =========  ==========================  ===============
Run  Change                                           Hold     Setup      Clock check                 Insertion SS
                                                      buffers  (ps, SS)                               (ps)
===  ===============================================  =======  =========  ==========================  ===============
51   release 1.0 (setup from sign-off)                882      +27.6      passes                      334.0 to 364.6
55   hold on the routed wires; gates sized and        398      +27.0      fails, 69.7 ps TT slew at   324.8 to 364.1
     placed before the tree                                               three macro clock buffers
56   55 without the gate moves; estimates foretell    308      +19.0      fails, a port register      323.4 to 386.7
     extraction; macro feeds heed slew                                    +44.6 ps at SS
57   56 with macro feeds that may not delay the       427      +27.7      passes at SS, TT and FF     325.3 to 363.5
     tree; input registers aimed 12 ps early
58   57 without the input aim, 16 macro feeds tried   n/a      +11.5      not read                    not read
66   57 with short leads counted ten times            227      +21.6      fails, 72 ps TT slew at     not read
                                                                          macro feeds
68   66 with slew over the bound counted a hundred    n/a      +22.6      not read                    not read
     times, 16 feeds tried
69   68 with a relay for short leads and setup        218      +35.3      passes at SS, TT and FF     334.6 to 373.2
     repaired to 35 ps after the tree
===  ===============================================  =======  =========  ==========================  ===============

Hold on the routed wires is the change that counts. Run 51's repair on
the global routes bought 606 buffers between clock-gate groups, 598 of
them on paths that met hold once routed. Repaired on the global routes
only where a path misses with no uncertainty at all, and on the
extracted routed wires with 3 ps of extra uncertainty, run 69 needed 41
such buffers and 218 in all, 3.5% of its registers.

Sizing the gates for their loads (ICGx4 above 100 registers, ICGx8DC for
the wake gate) and placing them at the centre of their loads moved the
tree builder's own latency figure between 58 ps lower and 13 ps higher in
17 trials of the tree step alone, but the builder moved the gates back
towards the middle, and the routed insertion of run 55 came out within
3 ps of run 51's. An ICGx4 took 36 ps where an ICGx1 had taken 30. The
change is not kept. With the gates held by ``set_dont_touch``, the wake
gate stayed at the pin but the trunk ran 47 um north and back, and the
latency stayed at 338 to 360 ps. Asking the tree for an early clock on
the input registers (a latency of -12 ps built as skew) reached the aim
but made every other register 27 ps later, and the macros' lead built the
same way cost 30 ps; neither is kept. The slice's insertion therefore
stays near run 51's, 100 to 130 ps above the budget of the Orthosie-IMC
specification, section 13.5.

Run 42 had broken the 60 ps TT clock slew on six macro clock buffers when
the slice's estimates foretold extraction, and run 55 did so on three
with the platform's values. The cause is the feed choice: each buffer
stands at its macro's edge and took the tree net whose arrival came
nearest its aim, however far away. From run 56 the choice counts the
slew at the feed's loads, from run 57 also the delay that the new load
puts on the feed's other loads (in run 56 three macro buffers on one
trunk net made a group gate late and its registers 63 ps wide), and from
run 66 a lead more than 5 ps short. Weighed equally, run 66 bought its
leads with 72 ps of slew, so from run 68 slew over the bound weighs ten
times more, and from run 69 a macro whose lead is still short gets a
relay buffer half way from an earlier feed. Run 69's leads are 66 to
121 ps at SS, no hold buffer stands in front of a macro, and the worst
clock pin reads 52.6 ps at TT.

The slice's worst setup, in the lanes' multipliers, moved between +11.5
and +27.7 ps with the tree and the hold buffers in runs 55 to 68, so from
run 69 setup is repaired to 35 ps after the tree. The slice's input
registers came 0.8 ps after the mean of all registers in run 57, not
12 ps before it, because the balance moves a group earlier only by
feeding it from a buffer nearer the root within its gate.

3 Top trials
============

Runs 59 to 71 tried to clock the top's registers on input paths alone
12 ps before the mean of all its registers and those on output paths
alone 8 ps after it, as run 52 had them the other way round (fft_data
registers +30 ps, output registers -22 ps from the reference register
at FF). Run 72 is the top of release 1.0 on run 69's slice. The
following table gives each run, its hold buffers and what decided it.

===  ============================================  =======  ==================================================
Run  Change                                        Hold     Result
                                                   buffers
===  ============================================  =======  ==================================================
59   aims in the balance, no move to leave a port  -        the cube_clk balance stalled at -65.1 to +51.6 ps
     register more than 24 ps from the port mean            from the mean, as every delay moved the mean too
60   aims in the balance, inputs delayed from      -        cube_clk input leaves left at -31.0 ps
     20 ps before their aim
61   inputs delayed from 8 ps before their aim     2,305    clock check fails at TT (65.5 to 75.3 ps slew at
                                                            leaves behind top gates)
64   aims asked of the tree as latencies built as  2,661    input registers 9.5 ps early at SS but only 6.0 ps
     skew; gates and fenced leaves far from their           at FF, against 5.2 in run 52; clock check fails
     drivers get a repeater                                 at FF (-31.9 ps) and TT (80.8 ps at a cube gate)
65   64 with a hold margin of 3 ps on the global   2,247    clock check passes; flat setup -6.1 ps, as two hold
     routes instead of 10                                   buffers stood on the msk_ready path to a gate
67   65 with hold buffers on the global routes     1,349    sign-off: cube_in_data[125] hold -3.4 ps at SS,
     held to 25 ps of setup                                 133 scan_en pins over the slew limit; clock check
                                                            +32.4 ps at a slice's chain end
70   67 with the cube_clk aims taken out, scan_en  2,912    core_clk insertion 544 ps at SS, as delay buffers for
     setup off in the flow, slice clock pins fed            port leaves landed ahead of two slice clock pins
     straight from nets nearer the root
71   70 with the cube_clk aims back, 12 ps more    4,610    core_clk insertion 580 ps at SS; clock check fails
     hold on the cube inputs, no move of a leaf
     that feeds a slice pin
72   release 1.0's top on run 69's slice           2,912    clock check fails at FF (a slice chain end
                                                            -32.7 ps) and TT (eight pins at 61 to 80 ps)
73   72 with the repeater for far gates and        3,580    clock check fails at TT on one pin (70.3 ps, a
     fenced leaves, scan_en setup off in the flow           tree buffer behind a merge gate)
74   73 with a slew pass over 60 ps at SS          3,827    clock check fails at TT on the new repeater's
                                                            input (67.9 ps), flow setup -0.2 ps
75   74 with the repeater half way to the loads    3,752    clock check fails at TT on a cube_clk trunk pin
                                                            (66.5 ps); flow setup +2.2 ps on msk_ready
76   75 with the slew pass over 50 ps, hold on     3,937    no slew over 60 ps; flat timing +32.9 ps setup,
     the global routes held to 25 ps of setup               +5.2 ps hold; sign-off: one signal pin 445 ps
77   76 with repeaters on signal nets over 250 ps  3,937    the repeaters joined a fence and stood beside
                                                            the loads; sign-off slew still failed
78   77 with a repeater in a fence only where it   3,937    sign-off timing and electrical pass; the clock
     stands inside it                                       check reads a slice chain end -35.6 ps at FF and
                                                            -31.5 ps at TT
81   78 with BUFx2 and BUFx3 among the slice       -        slice 2's pin still 16 ps early at SS after one
     clock pin buffers                                      buffer
82   81 with a second buffer for a slice clock     3,962    every slice clock pin within 3 ps of its aim at
     pin still off its aim                                  SS, but the chain end still -34.4 ps at FF; flow
                                                            setup +5.0 ps
===  ============================================  =======  ==================================================

Each change moved the top's tree as a whole, not only the registers it
aimed at: the tree builder rebuilt the top on every run, and the registers
that the balance moved shifted the mean and the slices' aims with them.
The aims are worth only about half at FF, where the inputs' hold binds,
and on cube_clk, where all registers are port registers, they split the
registers into two groups and made the reference register of the input
budgets depend on the corners read, so that sign-off at SS alone found
cube_in_data 3.4 ps short of hold where the flow had left 3 ps. The aims
are withdrawn. Kept from these runs are the repeater for a clock gate or
fenced leaf far from its driver, which cleared the TT slew at such pins
in run 65, and the setup check of scan_en left out of the flow, which
sign-off never times: in run 67 its repair had left 399 ps of slew on
the cube_clk scan enables.

Runs 72 to 78 are the top of release 1.0 on the slice of run 69. The new
slice moved the top's draw so that release 1.0's top no longer met the
clock check (run 72), and each fix of a failing pin shifted another. In
run 78 the top's own port registers arrive 17 ps after the mean of all
registers at FF (run 52: 1.3 ps before it), the latest of them behind the
merge gates, whose long nets carry the slew pass's repeaters, while the
slice clock pins, aimed at SS, came early at FF. A slice chain end there,
7 ps before its slice's mean, then reads 35.6 ps from the port register
mean. Runs 81 and 82 put slice 2's clock pin on its aim at SS with two
buffers, and the chain end still read -34.4 ps at FF: the miss lies in
how the two levels' clock paths scale from SS to FF, and weak delay cells
such as the BUFx2 used to aim pins and leaves shrink more at FF than the
trunk buffers do. Runs 81 and 82 are not kept.
The class of buffers on paths out of the slice pins grew from 3 (run 52)
to 645: the slice's own repair no longer pads its output paths on its
estimate, and the top now pads them, once for each slice.


4 Clean run
===========

Runs 79 and 80 are one ``make signoff`` from a clean checkout of
1c86a29, with 6 threads. The slice signed off (run 79, SIGNOFF PASS) with
setup +47.7 ps but hold +4.4 ps at FF, against +9.7 ps in release 1.0,
so the slice's routed repair was given 10 ps of margin (9985c79) and the
run was stopped during the top's sign-off. Runs 83 and 84 are the same
from a clean checkout of 9985c79. The slice signed off again (run 83),
and the top's sign-off failed two electrical items (run 84): a
synchronizer's reset pin on the core_rst_n port net beside its port
buffer, put there by the repair after the tree, and one signal pin at
338 ps of slew. Run 85 is a trial of stronger delay cells at the top, and
run 86 the top at 7c50e73, stopped once the flow read a scan input
132.9 ps short of hold because every port net had been held. Run 87 is
the top at 1bb0677, from the same checkout brought forward, with
``make signoff`` redoing the top from its tree step and keeping the
slice of run 83.

The following table gives the figures before and after, with the runs
that gave them. Hold buffers and their classes come from
``make hold-classes`` at FF, insertion and spread from
``make clock-tables``, the clock check from ``make check-clocks``, area,
clock power, drop and margins from the sign-off reports, and the power
figures from ``make power``.

=========================================  ===================  ===================  ===================
Figure                                     Runs 51 and 52       Runs 83 and 87       Runs 93 and 94
=========================================  ===================  ===================  ===================
Slice hold buffers (of 6,230 registers)    882                  749                  749
  between clock-gate groups                606                  413                  413
  from input ports                         248                  306                  306
  scan shift / into macros                 28 / 0               21 / 9               21 / 9
Top hold cells (of 3,375 registers)        3,382                3,315                1,537
  from input ports                         2,415                2,692                1,020
  between clock-gate groups                645                  312                  251
  to output ports                          177                  0                    0
  scan shift / into macros                 66 / 60              83 / 32              69 / 37
  into / out of slice pins                 16 / 3               11 / 185             9 / 151
  of them delay cells                      0                    0                    1,510
Slice insertion, SS (ps)                   334.0 to 364.6       334.6 to 373.2       334.6 to 373.2
Slice insertion, FF (ps)                   178.7 to 201.1       173.3 to 204.1       173.3 to 204.1
Slice group spread, SS (ps)                22.1                 22.4                 22.4
Top core_clk insertion, SS (ps)            473.8 to 549.0       484.4 to 567.9       485.2 to 568.0
Top core_clk insertion, FF (ps)            258.5 to 310.4       256.9 to 309.3       256.8 to 309.3
Top cube_clk insertion, SS (ps)            442.3 to 482.0       461.8 to 488.6       461.6 to 488.2
Top cube_clk insertion, FF (ps)            249.7 to 290.5       259.8 to 291.9       258.8 to 291.5
Top group spread, SS (ps)                  58.3                 48.4                 47.3
Slice standard-cell area (um2)             4,029.2              4,022.2              4,022.2
Top standard-cell area (um2)               2,461.7              2,401.1              2,258.5
Slice clock network power, sign-off (mW)   2.73                 2.69                 2.69
Top clock network power, sign-off (mW)     2.46                 2.39                 2.39
Full load, core domain (mW)                58.6                 58.2                 57.6
Short range (mW, of full load)             32.1 (54.7%)         31.8 (54.6%)         31.2 (54.2%)
Idle (mW, of full load)                    0.80 (1.4%)          0.65 (1.1%)          0.65 (1.1%)
Flat timing setup / hold (ps)              +4.1 / +3.4          +11.1 / +10.5        +11.2 / +10.2
Slice sign-off setup / hold (ps)           +27.6 / +9.7         +47.7 / +10.3        +47.7 / +10.3
Top sign-off setup core / cube (ps)        +16.2 / +49.4        +20.9 / +75.7        +24.5 / +74.0
Top sign-off hold (ps)                     +6.6                 +11.6                +11.7
Slice drop VDD / VSS                       0.44% / 0.52%        0.50% / 0.52%        0.50% / 0.52%
Top drop VDD / VSS                         1.32% / 1.52%        1.32% / 1.51%        1.32% / 1.51%
Clock check, worst port register (ps)      +24.1                +26.8                +26.2
=========================================  ===================  ===================  ===================

Run 87 and run 83 pass the clock check at every corner and mode, and
flat timing reaches +11.1 ps of setup and +10.5 ps of hold, against
+4.1 and +3.4 ps in release 1.0. The slice's hold buffers fell from 882
to 749 and its setup rose by 20 ps, but the share stays above a tenth,
because the 10 ps routed margin that holds release 1.0's sign-off hold
pads paths that 3 ps would leave alone (218 buffers in run 69). At the
top, the buffers between clock-gate groups fell from 645 to 312 and
those to output ports from 177 to 0, while those from input ports rose
from 2,415 to 2,692 and those out of slice pins from 3 to 185, as the
slice no longer pads its own output paths. The insertion of both levels
stays where it was. Runs 93 and 94 (section 5) keep the slice and the
top's tree of runs 83 and 87, and the top's hold repairs take delay
cells: its hold cells fall to 1,537, of which 1,020 on input paths, and
its standard-cell area by 142.6 um2.

5 Delay cells for hold repair
=============================

Runs 88 and 89 are one ``make signoff`` from a clean checkout of
``b3425cd``, with 6 threads. Both layouts equal those of runs 83 and 87
(the routed DEF files are the same byte for byte). Run 88 signed off
again (SIGNOFF PASS, 28 checks); run 89's sign-off was stopped once the
change below was kept, and the run was not used for the release.

With buffers alone, run 87's hold repair strung 2,692 buffers in 744
chains on the top's inputs, up to seven in a chain, since those inputs
need a median of 70.4 ps of padding at FF. The platform bars every cell
named ``*xp*``, and with them the kit's delay cells HB1xp67 to HB4xp67.
At FF and light load a BUFx2 gives about 15 ps and an HB4xp67 about
36 ps, for 1.4 times its area. ``flow/common/hold_delay_cells.tcl`` frees
the cells named in ``HOLD_DELAY_CELLS`` for the hold repairs alone and
bars them again before any other repair.

=====  =====================================================  ==============================================
Run    Change                                                 Result
=====  =====================================================  ==============================================
90     delay cells freed for the slice's repair on the        567 HB1xp67 in place of 567 BUFx2, one for
       routed wires, from run 83's tree                       one: 512 of the slice's 628 chains hold one
                                                              buffer, so no chain grew shorter
91     the top on run 90's slice, delay cells freed at        1,848 hold cells; the changed slice views gave
       the top too                                            a new top netlist and tree, and the clock
                                                              check failed at SS (a slice register +38.8 ps
                                                              from the mean, a cube_clk stage register
                                                              +32.3 ps) and at TT (+30.2 ps)
92     delay cells freed at the top alone, run 83's slice     1,537 hold cells (run 87: 3,315): inputs 1,020
       and run 87's tree                                      in 744 chains, between gate groups 251, out of
                                                              slice pins 151; sign-off setup +24.5 ps core
                                                              and +74.0 ps cube at SS, hold +11.7 ps at FF;
                                                              clock check passes at every corner and mode;
                                                              flat timing +11.2 / +10.2 ps; standard-cell
                                                              area 2,258.5 um2 (run 87: 2,401.1)
=====  =====================================================  ==============================================

Runs 90 and 91 ran with 4 threads and again with 6: the layouts were the
same. The slice keeps its buffers (``flow/slice/route.mk``), since the
delay cells bought it no fewer cells and its changed views moved the
top's tree out of the port register band. Run 92's figures come from
``signoff run signoff/orthosie.toml --only`` with the layout, timing,
power and drop groups, and from ``make check-clocks``, ``make check-flat``,
``make check-vt`` and ``make hold-classes``; its bench and goal checks
were not run. The change was kept (``5c95e26``).

Runs 93 and 94 are one ``make signoff`` from a clean checkout of
``5c95e26`` with an empty build folder, 6 threads and ``--record``. Both
levels gave SIGNOFF PASS (28 and 30 checks, faults 17 of 17) and every
project script passed. The slice equals run 83 and the top run 92, byte
for byte in their routed DEF files. Their figures stand in the last
column of the table of section 4, and release 1.1 is made from them:
its release runs 95 and 96 at ``2b20e02`` gave SIGNOFF PASS at both
levels (``doc/release_notes.rst``, section 8).

6 Open
======

- Hold cells above a tenth at both levels (``signoff/pending``): the
  slice at 12.0% for release 1.0's hold margin, the top at 45.5%, its
  inputs at 0 ps after the mean on an insertion some 130 ps over the
  budget, one or two delay cells on each of 744 chains.
- The insertion budget of the specification, section 13.5, is not met at
  either level; the tree builder overrode gate placement and sizing.
- The top's clock check passed in runs 87 and 94 but failed at one corner
  or more in each of runs 72 to 82 and in run 91, from how the two
  levels' clock paths scale between SS and FF and from any change of the
  slice's views.
