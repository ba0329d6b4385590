.. ===========================================================================
.. README.rst : table of Orthosie-IMC layout runs
.. ===========================================================================

=======================
Orthosie-IMC run table
=======================

Every layout run of the two levels is listed below, with the commit of
the sources it ran on. Timing is setup slack at the SS corner with 5% OCV
derates, the locked uncertainty, scan flops and clock gates, and ideal
clocks before the clock tree. Hold is the worst hold slack at SS. Area is
the standard-cell area without taps. A dash marks a figure that the run
did not reach. The records named in the last column give the cause and
the fix of each run that decided something.

1 Runs
======

The following table gives the runs in the order in which they were made.

===  =======  ============================  ===========  ============  ==========  ==========  ========  =====  ==========  =====================================
No.  Level    Sources                       Stage        WNS (ps)      TNS (ns)    Hold (ps)   Overflow  DRC    Area (um2)  Record
===  =======  ============================  ===========  ============  ==========  ==========  ========  =====  ==========  =====================================
1    slice    0bda924                       synthesis    0 (est.)      0           -           -         -      9,983       first cell count, LANES = 2
2    slice    c956e3a                       placement    +46.6         0           -7.7        -         -      3,980.8     ``slice_placement.rst``
3    top      0bda924, stand-in slice       placement    -357.7        -63.4       -           0         -      -           ``top_merge_and_scan_enable.rst``
4    top      0bda924, stand-in slice       placement    -144.3        -5.79       -           0         -      -           ``top_merge_and_scan_enable.rst``
5    top      0bda924, stand-in slice       placement    cube -524     -           -           -         -      -           ``top_pass_through.rst``
6    top      0bda924, stand-in slice       placement    cube met      -           -           0         -      -           ``top_pass_through.rst``
7    top      100f3f3, placed slice         placement    -474          -           -           -         -      -           ``top_on_slice_views.rst``
8    top      bc2e4d4, placed slice         placement    +124.8        0           +17.4       0         -      -           ``top_on_slice_views.rst``
9    slice    812ff1d                       routed       +33.0         0           +22.4       0         0      4,261.7     ``slice_route.rst``
10   top      7dd3cb7                       routed       +40.5         0           +1.2        36 edges  0      -           ``top_route.rst``
11   top      a183247, trial tree           routed       +53.6         0           -0.6        45 edges  0      -           ``top_supply_and_clock.rst``
12   top      a183247, trial tree           routed       +43.7         0           -5.4        26 edges  0      -           ``top_supply_and_clock.rst``
13   top      a183247, trial tree           routed       +72.8         0           +5.9        17 edges  0      -           ``top_supply_and_clock.rst``
14   top      baf480b, trial tree           routed       +47.9         0           +11.0       27 edges  0      -           ``top_supply_and_clock.rst``
15   top      baf480b, trial tree           routed       +33.3         0           +0.6        33 edges  0      -           ``top_supply_and_clock.rst``
16   top      baf480b, trial tree           routed       +37.4         0           -7.3        23 edges  0      -           ``top_supply_and_clock.rst``
17   top      baf480b, trial tree           routed       +50.0         0           +14.9       22 edges  0      -           ``top_supply_and_clock.rst``
18   top      baf480b, trial tree           routed       +40.6         0           +2.4        32 edges  0      -           ``top_supply_and_clock.rst``
19   top      baf480b, trial tree           routed       +30.4         0           +16.2       22 edges  0      -           ``top_supply_and_clock.rst``
20   top      5c3ed90                       routed       +40.6         0           +2.4        32 edges  0      -           ``top_supply_and_clock.rst``
21   slice    0f8991a, trial                routed       +26.7         0           +9.8        3 tracks  0      4,312.7     ``closure_supply_hold.rst``
22   top      0f8991a, trial, run 9 views   routed       -68.2         -0.63       -22.4       52 edges  0      -           ``closure_supply_hold.rst``
23   slice    0f8991a, trial                routed       +30.7         0           +4.5        1 track   0      4,212.3     ``closure_supply_hold.rst``
24   top      0f8991a, trial, run 9 views   routed       +23.8         0           -2.0        45 edges  0      -           ``closure_supply_hold.rst``
25   slice    0f8991a, trial                routed       +25.7         0           +3.6        4 tracks  0      4,104.3     ``closure_supply_hold.rst``
26   top      0f8991a, trial, run 9 views   routed       +21.9         0           +1.1        55 edges  0      -           ``closure_supply_hold.rst``
27   slice    0f8991a, trial                routed       +25.3         0           +2.9        -         -      -           ``closure_supply_hold.rst``
28   top      0f8991a, trial, run 27        routed       -11.8         -           -31.7       -         -      -           ``closure_supply_hold.rst``
29   slice    0f8991a, trial                routed       +32.8         0           +1.1        -         -      -           ``closure_supply_hold.rst``
30   top      0f8991a, trial, run 29        routed       +6.7          0           -23.0       -         -      -           ``closure_supply_hold.rst``
31   slice    0f8991a, trial                routed       +13.6         0           +5.3        -         -      -           ``closure_supply_hold.rst``
32   top      0f8991a, trial, run 29        routed       +7.5          0           +2.8        -         -      -           ``closure_supply_hold.rst``
33   top      0f8991a, trial, run 29        routed       +8.1          0           +2.9        -         -      -           ``closure_supply_hold.rst``
34   top      0f8991a, trial, run 29        routed       -23.6         -0.04       -19.9       -         -      -           ``closure_supply_hold.rst``
35   slice    82d90d3, clean run            routed       +27.6         0           +9.7        1 edge    0      4,029.2     ``closure_supply_hold.rst``
36   top      82d90d3, clean run            routed       +41.1         0           +5.0        68 edges  0      2,792.8     ``closure_supply_hold.rst``
37   slice    7f0e1b1, clean run            routed       +27.6         0           +9.7        1 edge    0      4,029.2     ``closure_supply_hold.rst``
38   top      7f0e1b1, clean run            routed       +11.9         0           +1.5        42 edges  0      2,800.3     ``closure_supply_hold.rst``
39   top      26c0435, trial                routed       +29.2         0           -13.6       -         -      -           ``clock_estimate_and_hold_eco.rst``
40   top      26c0435, trial                routed       +26.1         0           -7.2        -         -      -           ``clock_estimate_and_hold_eco.rst``
41   top      26c0435, trial                routed       -             -           -12.9       -         -      -           ``clock_estimate_and_hold_eco.rst``
42   slice    26c0435, trial                routed       +19.4         0           +3.3        -         -      -           ``clock_estimate_and_hold_eco.rst``
43   top      26c0435, trial, run 41        routed       +4.8          0           -0.1        -         0      -           ``clock_estimate_and_hold_eco.rst``
44   top      26c0435, trial, run 41        routed       -             -           -0.1        -         0      -           ``clock_estimate_and_hold_eco.rst``
45   top      26c0435, trial, run 41        routed       0.0           0           -0.0        -         0      -           ``clock_estimate_and_hold_eco.rst``
46   slice    68a9397, clean run            routed       +27.6         0           +9.7        1 edge    0      4,029.2     ``clock_estimate_and_hold_eco.rst``
47   top      68a9397, clean run            routed       +0.5          0           +9.2        1 edge    0      2,465.8     ``clock_estimate_and_hold_eco.rst``
48   top      68a9397, trial                routed       +4.6          0           -5.6        -         -      -           ``clock_estimate_and_hold_eco.rst``
49   top      68a9397, trial, run 48        routed       -27.6         -0.14       -4.7        -         -      -           ``clock_estimate_and_hold_eco.rst``
50   top      68a9397, trial, run 47        routed       +25.9         0           -7.3        -         0      -           ``clock_estimate_and_hold_eco.rst``
51   slice    e31dce1, clean run            routed       +27.6         0           +9.7        1 edge    0      4,029.2     ``clock_estimate_and_hold_eco.rst``
52   top      e31dce1, clean run            routed       +16.2         0           +6.6        1 edge    0      2,461.7     ``clock_estimate_and_hold_eco.rst``
53   slice    044bbb7, release run 51       release      +27.6         0           +9.7        -         -      4,029.2     ``signoff_excerpts.rst``
54   top      044bbb7, release run 52       release      +16.2         0           +6.6        -         -      2,461.7     ``signoff_excerpts.rst``
55   slice    3b1be98 trial                 routed       +27.0         -           +2.1        -         -      -           ``clock_insertion_and_hold.rst``
56   slice    3b1be98 trial                 routed       +19.0         -           +2.2        -         -      -           ``clock_insertion_and_hold.rst``
57   slice    3b1be98 trial                 routed       +27.7         -           +2.2        -         -      -           ``clock_insertion_and_hold.rst``
58   slice    3b1be98 trial                 routed       +11.5         -           -           -         -      -           ``clock_insertion_and_hold.rst``
59   top      3b1be98 trial, run 58         tree         -             -           -           -         -      -           ``clock_insertion_and_hold.rst``
60   top      3b1be98 trial, run 58         tree         -             -           -           -         -      -           ``clock_insertion_and_hold.rst``
61   top      3b1be98 trial, run 58         routed       -55.7 (sc.)   -           +0.1        -         -      -           ``clock_insertion_and_hold.rst``
62   slice    3b1be98, clean run, stopped   views        +27.7         -           +2.2        -         -      -           ``clock_insertion_and_hold.rst``
63   top      3b1be98, clean run, stopped   placement    -             -           -           -         -      -           ``clock_insertion_and_hold.rst``
64   top      3b1be98 trial, run 62         routed       -60.0 (sc.)   -           -0.2        -         -      -           ``clock_insertion_and_hold.rst``
65   top      3b1be98 trial, run 62         routed       -117.5 (sc.)  -           +0.3        -         -      -           ``clock_insertion_and_hold.rst``
66   slice    3b1be98 trial                 routed       +21.6         -           +2.3        -         -      -           ``clock_insertion_and_hold.rst``
67   top      3b1be98 trial, run 66         routed       -131.3 (sc.)  -           +5.6        -         -      -           ``clock_insertion_and_hold.rst``
68   slice    3b1be98 trial                 routed       +22.6         -           +2.4        -         -      -           ``clock_insertion_and_hold.rst``
69   slice    3b1be98 trial                 routed       +35.3         -           +2.3        -         -      -           ``clock_insertion_and_hold.rst``
70   top      3b1be98 trial                 routed       +19.5         -           -0.2        -         -      -           ``clock_insertion_and_hold.rst``
71   top      3b1be98 trial, run 69         routed       +39.7         -           +0.4        -         -      -           ``clock_insertion_and_hold.rst``
72   top      3b1be98 trial, run 69         routed       -92.2 (sc.)   -           +10.8       -         -      -           ``clock_insertion_and_hold.rst``
73   top      3b1be98 trial, run 69         routed       +18.2         -           +0.5        -         -      -           ``clock_insertion_and_hold.rst``
74   top      3b1be98 trial, run 69         routed       -0.2          -           +2.6        -         -      -           ``clock_insertion_and_hold.rst``
75   top      3b1be98 trial, run 69         routed       +2.2          -           +2.5        -         -      -           ``clock_insertion_and_hold.rst``
76   top      3b1be98 trial, run 69         routed       +27.9         -           +2.3        -         -      -           ``clock_insertion_and_hold.rst``
77   top      3b1be98 trial, run 69         routed       +28.9         -           +2.4        -         -      -           ``clock_insertion_and_hold.rst``
78   top      3b1be98 trial, run 69         routed       +29.2         -           +2.3        -         -      -           ``clock_insertion_and_hold.rst``
79   slice    1c86a29, clean run            routed       +47.7         0           +4.4        -         0      3,983.5     ``clock_insertion_and_hold.rst``
80   top      1c86a29, clean run, stopped   routed       +29.2         -           +2.3        -         -      -           ``clock_insertion_and_hold.rst``
81   top      a5f8c00 trial, run 69         tree         -             -           -           -         -      -           ``clock_insertion_and_hold.rst``
82   top      a5f8c00 trial, run 69         routed       +5.0          -           +2.0        -         -      -           ``clock_insertion_and_hold.rst``
83   slice    9985c79, clean run            routed       +47.7         0           +10.3       -         0      4,022.2     ``clock_insertion_and_hold.rst``
84   top      9985c79, clean run            routed       -             -           -           -         -      -           ``clock_insertion_and_hold.rst``
85   top      9985c79 trial, run 83         routed       -             -           -           -         -      -           ``clock_insertion_and_hold.rst``
86   top      7c50e73, clean run, stopped   routed       -             -           -132.9      -         -      -           ``clock_insertion_and_hold.rst``
87   top      1bb0677, clean run            routed       +20.9         0           +11.6       -         0      2,401.1     ``clock_insertion_and_hold.rst``
88   slice    b3425cd, clean run            routed       +47.7         0           +10.3       -         0      4,022.2     ``clock_insertion_and_hold.rst``
89   top      b3425cd, clean run, stopped   routed       -             -           -           -         -      2,401.1     ``clock_insertion_and_hold.rst``
90   slice    b3425cd trial, run 83         routed       -             -           -           -         -      -           ``clock_insertion_and_hold.rst``
91   top      b3425cd trial, run 90         routed       -             -           -           -         -      -           ``clock_insertion_and_hold.rst``
92   top      5c95e26 trial, run 83         routed       +24.5         0           +11.7       -         0      2,258.5     ``clock_insertion_and_hold.rst``
93   slice    5c95e26, clean run            routed       +47.7         0           +10.3       -         0      4,022.2     ``clock_insertion_and_hold.rst``
94   top      5c95e26, clean run            routed       +24.5         0           +11.7       -         0      2,258.5     ``clock_insertion_and_hold.rst``
95   slice    2b20e02, release run 93       release      +47.7         0           +10.3       -         -      4,022.2     ``signoff_excerpts.rst``
96   top      2b20e02, release run 94       release      +24.5         0           +11.7       -         -      2,258.5     ``signoff_excerpts.rst``
97   top      ECO trial on run 94           ECO          +20.1         0           +8.8        -         -      2,348.1     ``alarm_eco.rst``
98   top      ECO trial on run 94, stopped  ECO          -             -           -           -         -      -           ``alarm_eco.rst``
99   top      2a22420, ECO on run 94        ECO          +20.6         0           +11.8       -         0      2,349.4     ``alarm_eco.rst``
100  slice    23cbc1b, clean run            routed       +47.7         0           +10.3       -         0      4,022.2     ``alarm_eco.rst``
101  top      23cbc1b, clean run            routed       -             -           -           -         -      2,258.5     ``alarm_eco.rst``
102  top      23cbc1b, clean run, ECO       ECO          +20.6         0           +11.8       -         0      2,349.4     ``alarm_eco.rst``
103  slice    23cbc1b, release run 100      release      +47.7         0           +10.3       -         -      4,022.2     ``signoff_excerpts.rst``
104  top      23cbc1b, release run 102      release      +20.6         0           +11.8       -         -      2,349.4     ``signoff_excerpts.rst``
105  both     8e837db, scripted trials      routed       -             -           -           -         -      -           ``clock_levels_by_script.rst``
106  both     638a620, clean run, stopped   routed       -             -           -           -         -      -           ``clock_levels_by_script.rst``
107  both     e075dd3, scripted trials      routed       -             -           -           -         -      -           ``clock_levels_by_script.rst``
108  slice    e075dd3, trial AT             routed       +56.4         0           +10.4       -         0      4,130.3     ``clock_levels_by_script.rst``
109  top      e075dd3, trial AT             routed       +29.4         0           +4.8        -         -      2,372.9     ``clock_levels_by_script.rst``
110  top      e075dd3, ECO on run 109       ECO          +28.4         0           +4.9        -         0      2,463.2     ``clock_levels_by_script.rst``
111  top      b588676, trial AT, ECO        ECO          +34.0         -           +5.0        -         -      -           ``clock_levels_by_script.rst``
112  slice    a8536e8, size check           synthesis    -             -           -           -         -      -           size check, notes below
113  top      a8536e8, size check           synthesis    -             -           -           -         -      -           size check, notes below
114  top      a8536e8, size check, ECO      synthesis    -             -           -           -         -      -           size check, notes below
===  =======  ============================  ===========  ============  ==========  ==========  ========  =====  ==========  =====================================

Run 105 is the series of trials of the clock levels built by script,
slice trials a to s and top trials A to J, on the frozen netlists and the
placed databases of release 1.2, with the scripts as they stood at each
trial over the sources of ``8e837db``. Run 106 was a clean ``make
signoff`` of the scripted levels at ``638a620``, stopped after the
slice's layout once ``make check-clocks`` failed at TT on trial G, whose
layouts it reproduced byte for byte. Neither signed off; their figures
come from ``make clock-tables``, ``make hold-classes`` and ``make
check-clocks`` on the trial layouts.

Run 107 is the series of trials V to AT of the scripted levels, with the
top's port register band and clock slew repaired on the global routes;
trial AT's scripts are those of ``e075dd3``. Runs 108 to 110 are sign-off
runs of trial AT's slice, base top and changed top in the development
build, without ``--record``, so that each fails the record check against
release 1.2's figures, and the tops the level check, which wants a
passed run of the slice. The slice passed every other check. The base
top of run 109 was laid out on an earlier trial's typical and fast slice
views and merged an earlier slice's GDS, so its layout and design-rule
checks failed on the slice cell, and the changed top of run 110 failed
the clock check at TT on the ECO's new flops. Run 111 is the base top
laid out again at ``b588676`` on trial AT's own views, whose layout check
then passed, and the ECO on it with leaves of its own for the new flops,
judged by sign-off's clock and slack checks alone and by ``make
check-clocks``.

Runs 3 to 6 ran on a stand-in abstract of the slice (125 x 160 um) and on
the top's own quick constraints. Run 4 is run 3 with the paths from
``scan_en`` left out of the report. Runs 5 and 6 judge only the cube clock.
Run 9 is the first routed slice. Its figures come from its sign-off run,
with propagated clocks and extracted parasitics, and its hold at the fast
corner is +7.2 ps. Run 10 is the first routed top. Its setup figure is the core clock at
SS and its hold figure the cube clock at FF, both by the router's
extraction; its overflow is 26 to 36 global-route edges one track over
their adjusted capacity, all with free tracks.

Runs 11 to 20 are the top on the paired M6 straps, with the clock tree
changes named in ``top_supply_and_clock.rst``. Runs 11 to 19 ran on the
committed sources named with the trial clock tree scripts of the record
in the working tree, and run 20 on the committed scripts alone. Their
setup figure is the core clock at SS and their hold figure the worst of
both clocks at FF, by the router's extraction.

Runs 21 to 26 are trials of the closure of the drop limits and the hold
buffer count, on the committed sources named with the settings of the
record in the working tree. Their hold figure is read with the flow's
extra hold uncertainty (5 ps in the slice from run 23 on, 10 ps at the
top from run 24 on), so the margin against the locked 8 ps is that much
larger. Runs 21 and 22 also read the port register balance scripts while
those were being written, and run 22's setup miss is not taken as a
figure of the sources. The area column of runs 21 to 25 includes taps.

Runs 27 to 34 are trials of the port register balance, on the committed
sources named with the settings of the record in the working tree. Runs
27 and 28 are the sources before the balance, runs 29 and 30 the
balance, and runs 31 to 34 add the setup-only repair after the tree and
the trials of the record's section 3. Eleven further trials of the
balance step were made between runs 28 and 30, on layouts that were
overwritten; their settings are not kept. The hold figure of runs 28 to
34 is the worse of both clocks at FF with the flow's extra uncertainty.


Runs 35 to 38 are the two clean runs of ``make signoff`` (section 4 of
``closure_supply_hold.rst``). Their timing figures are the sign-off
timing's worst setup and hold over both modes and every corner, their
overflow the global route's, their DRC the router's own count, and their
area the sign-off figure of the standard cells. Runs 35 and 37 are the
same layout, built twice from the same slice sources.

Runs 39 to 52 are the trials and clean runs of
``clock_estimate_and_hold_eco.rst``: the top's estimates foretelling the
routed extraction, the far clock sink passes and the hold repair on the
routed wires. The trials ran on the committed sources named with the
settings of the record in the working tree; runs 43 to 45 and 50 started
from the placement of the run named, 43 to 45 also from its tree. Their
timing figures come from the flow's report of the routed database
(setup the core clock at SS, hold the worse of both clocks at FF with
the flow's 10 ps of extra hold uncertainty), and run 42's hold from the
slice's with its 5 ps. Runs 46, 47, 51 and 52 are the two clean runs of
``make signoff``, with figures as for runs 35 to 38.

Runs 55 to 78, 81 and 82 are the trials of ``clock_insertion_and_hold.rst``: the
slice's hold repair on the routed wires, its macro clock feeds and
setup margin, and the top's port register aims, clock slew and long
wires. They ran on commit 3b1be98 with the settings of the record in the
working tree, the top on the slice of the run named. Their timing
figures come from the flow's report of the routed database (setup at SS,
hold at FF with the flow's extra uncertainty of 3 ps); "sc." marks a
worst setup on the scan_en paths that the flow timed and sign-off does
not. Runs 62 and 63 were a clean run stopped during the top's placement
once the top had changed. Runs 79, 80, 83, 84, 86 and 87 are the clean
runs of ``make signoff`` of that record, section 4, with figures as for
runs 35 to 38 where their sign-off ran; run 80's and run 86's are the
flow's, as their sign-off was stopped.

Runs 88 and 89 are a clean run of ``make signoff`` at ``b3425cd``, whose
layouts equal those of runs 83 and 87; run 88 signed off, and run 89's
sign-off was stopped once run 92's change was kept. Runs 93 and 94 are
the clean run of ``make signoff`` at ``5c95e26`` from which release 1.1
is made, with ``--record``. Runs 90 to 92 are the trials of
delay cells for hold repair (``clock_insertion_and_hold.rst``, section
5): runs 90 and 91 with the flow's own report only, run 92 with the
layout, timing, power and drop checks of sign-off.

Runs 53 and 54 are the release runs of release 1.0 (``signoff run ...
--release``) on the layouts of runs 51 and 52, from the same checkout
brought to the release commit ``044bbb7``, which changed no file that
the build reads (``doc/release_notes.rst``). Their figures equal those of
runs 51 and 52, and their record check compared them with
``runs/signoff.csv``. Runs 95 and 96 are the release runs of release 1.1
on the layouts of runs 93 and 94, in the same way, at the release commit
``2b20e02``.

Runs 97 to 104 belong to release 1.2, the interference alarm, made as an
ECO on the routed top of run 94 (``alarm_eco.rst``). Runs 97 and 98 were
trials of the ECO scripts before they were committed, judged by sign-off
runs of some checks (97) and of all but the DRC (98). Run 99 is the ECO
at ``2a22420`` in a build folder that held copies of the layouts of runs
93 and 94, with a whole sign-off run. Runs 100 to 102 are the clean run
of ``make signoff`` at ``23cbc1b`` with ``--record``: the slice (100),
whose routed DEF equals run 93's, the release 1.1 top rebuilt as the
ECO's start (101), whose routed DEF equals run 94's and which is not
signed off again, and the changed top (102), whose routed DEF equals run
99's. Runs 103 and 104 are release 1.2's release runs on the layouts of
runs 100 and 102, in the same checkout.

Runs 112 to 114 are sign-off runs of the size and lock checks alone
(``signoff run ... --only size,lock``) at ``a8536e8``, which sets the
planned sizes of 25,000 cells for the slice and 14,000 for the top, so
that the size check bars a synthesized slice above 37,500 cells and a
top above 21,000. They read the synthesized netlists of the slice (112),
the top (113) and the changed top of release 1.2 (114), rebuilt in an
empty build folder, and pass with 21,544, 8,355 and 8,882 cells, buffers
and ties aside (21,548, 8,360 and 8,887 synthesized cells, as in
``runs/signoff.csv``). Sign-off runs before run 112 judged the size
against bars of 75,000 cells for the slice and 42,000 for the top.
