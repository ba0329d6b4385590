.. ===========================================================================
.. signoff_excerpts.rst : short excerpts of the whole sign-off runs
.. ===========================================================================
.. Written by scripts/signoff_excerpts.py from the runs' printed summaries.

=======================
Sign-off run excerpts
=======================

The lines below are copied from the summaries that the sign-off command
printed for the whole runs of both levels, with its notes left out.
Sections 1 and 2 are the slice and the changed top of the clean ``make
signoff`` of release 1.2 at commit ``23cbc1b`` (runs 100 and 102 of the
run table), made with ``--record`` from a clean clone with an empty build
folder and no ``-D`` setting. Sections 3 and 4 are release 1.2's release
runs (runs 103 and 104), made with ``--release`` on those layouts in the
same clone. Sections 5 and 6 are the slice and the top of the clean
``make signoff`` at commit ``5c95e26`` (runs 93 and 94), from which
release 1.1 is made, and sections 7 and 8 its release runs (runs 95 and
96) at the release commit ``2b20e02``. Sections 9 and 10 are the release
runs of release 1.0 (runs 53 and 54), made with ``--release`` on the
layouts of runs 51 and 52 at the release commit ``044bbb7``.

1 Slice
=======

::

    signoff 1.6d: slice (block, asap7); logs in build/signoff/slice_full
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 32 s
    PASS  size         2 of 2 items passed, 41 s
    PASS  grid         7 of 7 items passed, 41 s
    PASS  structure    6 of 6 items passed, 43 s
    PASS  design       14 of 14 items passed, 56 s
    PASS  parasitics   3 of 3 items passed, 163 s
    PASS  electrical   13 of 13 items passed, 164 s
    PASS  corners      11 of 11 items passed, 168 s
    PASS  slack        36 of 36 items passed, 170 s
    PASS  lvs          7 of 7 items passed, 201 s
    PASS  equiv        6 of 6 items passed, 243 s
    PASS  crossings    2 of 2 items passed, 257 s
    PASS  routing      5 of 5 items passed, 352 s
    PASS  macros       11 of 11 items passed, 534 s
    PASS  exceptions   3 of 3 items passed, 716 s
    PASS  constrained  19 of 19 items passed, 717 s
    PASS  clocks       10 of 10 items passed, 717 s
    PASS  sdc          20 of 20 items passed, 717 s
    PASS  bench        15 of 15 items passed, 760 s
    PASS  coverage     3 of 3 items passed, 866 s
    PASS  power        3 of 3 items passed, 926 s
    PASS  gatesim      24 of 24 items passed, 994 s
    PASS  ir           2 of 2 items passed, 1057 s
    PASS  rtl          7 of 7 items passed, 1129 s
    PASS  drc          3 of 3 items passed, 1201 s
    PASS  mutants      2 of 2 items passed, 1236 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

2 Changed top level
===================

::

    signoff 1.6d: orthosie-alarm (block, asap7); logs in build/signoff/alarm_full
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 51 s
    PASS  size         2 of 2 items passed, 53 s
    PASS  structure    6 of 6 items passed, 57 s
    PASS  frozen       9 of 9 items passed, 100 s
    PASS  design       14 of 14 items passed, 101 s
    PASS  crossings    5 of 5 items passed, 109 s
    PASS  equiv        6 of 6 items passed, 138 s
    PASS  grid         7 of 7 items passed, 337 s
    PASS  rtl          6 of 6 items passed, 604 s
    PASS  parasitics   3 of 3 items passed, 653 s
    PASS  electrical   13 of 13 items passed, 658 s
    PASS  corners      11 of 11 items passed, 660 s
    PASS  slack        39 of 39 items passed, 660 s
    PASS  power        4 of 4 items passed, 771 s
    PASS  coverage     3 of 3 items passed, 794 s
    PASS  bench        16 of 16 items passed, 803 s
    PASS  routing      5 of 5 items passed, 1024 s
    PASS  clocks       16 of 16 items passed, 1121 s
    PASS  exceptions   3 of 3 items passed, 1121 s
    PASS  constrained  19 of 19 items passed, 1121 s
    PASS  sdc          21 of 21 items passed, 1126 s
    PASS  lvs          7 of 7 items passed, 1181 s
    PASS  ir           2 of 2 items passed, 1351 s
    PASS  macros       15 of 15 items passed, 1355 s
    PASS  gatesim      24 of 24 items passed, 1502 s
    PASS  mutants      2 of 2 items passed, 3912 s
    PASS  drc          3 of 3 items passed, 5473 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       2 of 2 items passed, 63 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS orthosie-alarm: 31 passed; not applicable: antenna, rebuilt, record

3 Slice, release run
====================

::

    signoff 1.6d: slice (block, asap7); logs in build/signoff/slice_release
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 46 s
    PASS  size         2 of 2 items passed, 60 s
    PASS  structure    6 of 6 items passed, 65 s
    PASS  design       14 of 14 items passed, 82 s
    PASS  equiv        6 of 6 items passed, 181 s
    PASS  grid         7 of 7 items passed, 222 s
    PASS  crossings    2 of 2 items passed, 236 s
    PASS  lvs          7 of 7 items passed, 266 s
    PASS  electrical   13 of 13 items passed, 339 s
    PASS  parasitics   3 of 3 items passed, 340 s
    PASS  slack        36 of 36 items passed, 342 s
    PASS  corners      11 of 11 items passed, 342 s
    PASS  exceptions   3 of 3 items passed, 790 s
    PASS  constrained  19 of 19 items passed, 790 s
    PASS  clocks       10 of 10 items passed, 790 s
    PASS  sdc          20 of 20 items passed, 791 s
    PASS  power        3 of 3 items passed, 816 s
    PASS  routing      5 of 5 items passed, 945 s
    PASS  bench        15 of 15 items passed, 946 s
    PASS  macros       11 of 11 items passed, 1001 s
    PASS  coverage     3 of 3 items passed, 1008 s
    PASS  ir           2 of 2 items passed, 1086 s
    PASS  gatesim      24 of 24 items passed, 1162 s
    PASS  rtl          7 of 7 items passed, 1186 s
    PASS  drc          3 of 3 items passed, 1410 s
    PASS  mutants      2 of 2 items passed, 1444 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

4 Changed top level, release run
================================

::

    signoff 1.6d: orthosie-alarm (block, asap7); logs in build/signoff/alarm_release
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 55 s
    PASS  structure    6 of 6 items passed, 61 s
    PASS  design       14 of 14 items passed, 64 s
    PASS  placement    4 of 4 items passed, 155 s
    PASS  crossings    5 of 5 items passed, 162 s
    PASS  parasitics   3 of 3 items passed, 182 s
    PASS  electrical   13 of 13 items passed, 182 s
    PASS  corners      11 of 11 items passed, 184 s
    PASS  slack        39 of 39 items passed, 185 s
    PASS  frozen       9 of 9 items passed, 191 s
    PASS  equiv        6 of 6 items passed, 192 s
    PASS  rtl          6 of 6 items passed, 208 s
    PASS  grid         7 of 7 items passed, 251 s
    PASS  bench        16 of 16 items passed, 613 s
    PASS  exceptions   3 of 3 items passed, 614 s
    PASS  clocks       16 of 16 items passed, 614 s
    PASS  constrained  19 of 19 items passed, 614 s
    PASS  sdc          21 of 21 items passed, 622 s
    PASS  coverage     3 of 3 items passed, 622 s
    PASS  power        4 of 4 items passed, 688 s
    PASS  macros       15 of 15 items passed, 764 s
    PASS  gatesim      24 of 24 items passed, 790 s
    PASS  routing      5 of 5 items passed, 860 s
    PASS  lvs          7 of 7 items passed, 1091 s
    PASS  ir           2 of 2 items passed, 1131 s
    PASS  mutants      2 of 2 items passed, 2150 s
    PASS  drc          3 of 3 items passed, 3799 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       2 of 2 items passed, 80 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS orthosie-alarm: 32 passed; not applicable: antenna, rebuilt

5 Slice of release 1.1
======================

::

    signoff 1.6d: slice (block, asap7); logs in build/signoff/slice_full
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 32 s
    PASS  size         2 of 2 items passed, 39 s
    PASS  structure    6 of 6 items passed, 41 s
    PASS  design       14 of 14 items passed, 55 s
    PASS  parasitics   3 of 3 items passed, 152 s
    PASS  electrical   13 of 13 items passed, 153 s
    PASS  slack        36 of 36 items passed, 155 s
    PASS  corners      11 of 11 items passed, 155 s
    PASS  crossings    2 of 2 items passed, 173 s
    PASS  grid         7 of 7 items passed, 173 s
    PASS  lvs          7 of 7 items passed, 183 s
    PASS  equiv        6 of 6 items passed, 194 s
    PASS  exceptions   3 of 3 items passed, 514 s
    PASS  constrained  19 of 19 items passed, 514 s
    PASS  clocks       10 of 10 items passed, 514 s
    PASS  sdc          20 of 20 items passed, 515 s
    PASS  routing      5 of 5 items passed, 528 s
    PASS  bench        15 of 15 items passed, 544 s
    PASS  macros       11 of 11 items passed, 569 s
    PASS  power        3 of 3 items passed, 774 s
    PASS  coverage     3 of 3 items passed, 829 s
    PASS  rtl          7 of 7 items passed, 852 s
    PASS  gatesim      24 of 24 items passed, 870 s
    PASS  ir           2 of 2 items passed, 942 s
    PASS  drc          3 of 3 items passed, 1003 s
    PASS  mutants      2 of 2 items passed, 1060 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

6 Top level of release 1.1
==========================

::

    signoff 1.6d: orthosie (block, asap7); logs in build/signoff/top_full
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 37 s
    PASS  structure    6 of 6 items passed, 39 s
    PASS  placement    4 of 4 items passed, 41 s
    PASS  design       14 of 14 items passed, 46 s
    PASS  equiv        6 of 6 items passed, 116 s
    PASS  grid         7 of 7 items passed, 132 s
    PASS  parasitics   3 of 3 items passed, 480 s
    PASS  electrical   13 of 13 items passed, 481 s
    PASS  slack        39 of 39 items passed, 483 s
    PASS  corners      11 of 11 items passed, 485 s
    PASS  rtl          6 of 6 items passed, 503 s
    PASS  crossings    5 of 5 items passed, 525 s
    PASS  power        4 of 4 items passed, 550 s
    PASS  clocks       16 of 16 items passed, 734 s
    PASS  constrained  19 of 19 items passed, 734 s
    PASS  exceptions   3 of 3 items passed, 734 s
    PASS  sdc          21 of 21 items passed, 736 s
    PASS  lvs          7 of 7 items passed, 763 s
    PASS  routing      5 of 5 items passed, 788 s
    PASS  bench        16 of 16 items passed, 793 s
    PASS  coverage     3 of 3 items passed, 813 s
    PASS  macros       15 of 15 items passed, 813 s
    PASS  ir           2 of 2 items passed, 947 s
    PASS  gatesim      24 of 24 items passed, 1076 s
    PASS  mutants      2 of 2 items passed, 2842 s
    PASS  drc          3 of 3 items passed, 4275 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       17 of 17 items passed, 268 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS orthosie: 30 passed; not applicable: frozen, antenna, rebuilt, record

7 Slice, release run of release 1.1
===================================

::

    signoff 1.6d: slice (block, asap7); logs in build/signoff/slice_release
    PASS  lock         3 of 3 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 32 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    6 of 6 items passed, 41 s
    PASS  design       14 of 14 items passed, 43 s
    PASS  grid         7 of 7 items passed, 49 s
    PASS  equiv        6 of 6 items passed, 125 s
    PASS  lvs          7 of 7 items passed, 191 s
    PASS  macros       11 of 11 items passed, 459 s
    PASS  electrical   13 of 13 items passed, 481 s
    PASS  parasitics   3 of 3 items passed, 482 s
    PASS  corners      11 of 11 items passed, 483 s
    PASS  slack        36 of 36 items passed, 484 s
    PASS  crossings    2 of 2 items passed, 493 s
    PASS  exceptions   3 of 3 items passed, 792 s
    PASS  constrained  19 of 19 items passed, 793 s
    PASS  clocks       10 of 10 items passed, 793 s
    PASS  sdc          20 of 20 items passed, 793 s
    PASS  routing      5 of 5 items passed, 807 s
    PASS  coverage     3 of 3 items passed, 816 s
    PASS  bench        15 of 15 items passed, 904 s
    PASS  power        3 of 3 items passed, 911 s
    PASS  rtl          7 of 7 items passed, 1024 s
    PASS  ir           2 of 2 items passed, 1081 s
    PASS  gatesim      24 of 24 items passed, 1338 s
    PASS  drc          3 of 3 items passed, 1616 s
    PASS  mutants      2 of 2 items passed, 1659 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

8 Top level, release run of release 1.1
=======================================

::

    signoff 1.6d: orthosie (block, asap7); logs in build/signoff/top_release
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 34 s
    PASS  structure    6 of 6 items passed, 36 s
    PASS  design       14 of 14 items passed, 43 s
    PASS  equiv        6 of 6 items passed, 57 s
    PASS  grid         7 of 7 items passed, 212 s
    PASS  crossings    5 of 5 items passed, 496 s
    PASS  placement    4 of 4 items passed, 502 s
    PASS  coverage     3 of 3 items passed, 511 s
    PASS  rtl          6 of 6 items passed, 542 s
    PASS  parasitics   3 of 3 items passed, 551 s
    PASS  electrical   13 of 13 items passed, 552 s
    PASS  corners      11 of 11 items passed, 553 s
    PASS  slack        39 of 39 items passed, 553 s
    PASS  bench        16 of 16 items passed, 583 s
    PASS  power        4 of 4 items passed, 594 s
    PASS  routing      5 of 5 items passed, 646 s
    PASS  macros       15 of 15 items passed, 648 s
    PASS  gatesim      24 of 24 items passed, 648 s
    PASS  exceptions   3 of 3 items passed, 849 s
    PASS  clocks       16 of 16 items passed, 850 s
    PASS  constrained  19 of 19 items passed, 850 s
    PASS  sdc          21 of 21 items passed, 856 s
    PASS  lvs          7 of 7 items passed, 875 s
    PASS  ir           2 of 2 items passed, 1018 s
    PASS  mutants      2 of 2 items passed, 1973 s
    PASS  drc          3 of 3 items passed, 3493 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       17 of 17 items passed, 286 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS orthosie: 31 passed; not applicable: frozen, antenna, rebuilt

9 Slice, release run of release 1.0
===================================

::

    signoff 1.6d: slice (block, asap7); logs in build/signoff/slice_release
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 34 s
    PASS  size         2 of 2 items passed, 43 s
    PASS  structure    6 of 6 items passed, 48 s
    PASS  design       14 of 14 items passed, 49 s
    PASS  grid         7 of 7 items passed, 51 s
    PASS  lvs          7 of 7 items passed, 218 s
    PASS  equiv        6 of 6 items passed, 232 s
    PASS  crossings    2 of 2 items passed, 651 s
    PASS  routing      5 of 5 items passed, 723 s
    PASS  macros       11 of 11 items passed, 724 s
    PASS  rtl          7 of 7 items passed, 811 s
    PASS  electrical   13 of 13 items passed, 872 s
    PASS  parasitics   3 of 3 items passed, 875 s
    PASS  corners      11 of 11 items passed, 876 s
    PASS  slack        36 of 36 items passed, 877 s
    PASS  power        3 of 3 items passed, 972 s
    PASS  coverage     3 of 3 items passed, 1269 s
    PASS  exceptions   3 of 3 items passed, 1308 s
    PASS  constrained  19 of 19 items passed, 1308 s
    PASS  clocks       10 of 10 items passed, 1308 s
    PASS  sdc          20 of 20 items passed, 1309 s
    PASS  bench        15 of 15 items passed, 1330 s
    PASS  ir           2 of 2 items passed, 1331 s
    PASS  gatesim      24 of 24 items passed, 1546 s
    PASS  drc          3 of 3 items passed, 1771 s
    PASS  mutants      2 of 2 items passed, 1842 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

10 Top level, release run of release 1.0
========================================

::

    signoff 1.6d: orthosie (block, asap7); logs in build/signoff/top_release
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 40 s
    PASS  placement    4 of 4 items passed, 44 s
    PASS  structure    6 of 6 items passed, 45 s
    PASS  design       14 of 14 items passed, 52 s
    PASS  parasitics   3 of 3 items passed, 105 s
    PASS  electrical   13 of 13 items passed, 106 s
    PASS  corners      11 of 11 items passed, 106 s
    PASS  slack        39 of 39 items passed, 107 s
    PASS  crossings    5 of 5 items passed, 145 s
    PASS  grid         7 of 7 items passed, 160 s
    PASS  equiv        6 of 6 items passed, 174 s
    PASS  rtl          6 of 6 items passed, 450 s
    PASS  exceptions   3 of 3 items passed, 502 s
    PASS  clocks       16 of 16 items passed, 502 s
    PASS  constrained  19 of 19 items passed, 535 s
    PASS  bench        16 of 16 items passed, 536 s
    PASS  gatesim      24 of 24 items passed, 544 s
    PASS  sdc          21 of 21 items passed, 544 s
    PASS  coverage     3 of 3 items passed, 544 s
    PASS  macros       15 of 15 items passed, 567 s
    PASS  power        4 of 4 items passed, 599 s
    PASS  routing      5 of 5 items passed, 736 s
    PASS  lvs          7 of 7 items passed, 1023 s
    PASS  ir           2 of 2 items passed, 1073 s
    PASS  mutants      2 of 2 items passed, 1298 s
    PASS  drc          3 of 3 items passed, 2782 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       17 of 17 items passed, 159 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS orthosie: 31 passed; not applicable: frozen, antenna, rebuilt
