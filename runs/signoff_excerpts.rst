.. ===========================================================================
.. signoff_excerpts.rst : short excerpts of the whole sign-off runs
.. ===========================================================================
.. Written by scripts/signoff_excerpts.py from the runs' printed summaries.

=======================
Sign-off run excerpts
=======================

The lines below are copied from the summaries that the sign-off command
printed for the whole runs of both levels, with its notes left out.
Section 1 is the slice of the clean ``make signoff`` at commit
``9985c79`` (run 83 of the run table), made from a clean clone with an
empty build folder and no ``-D`` setting. Section 2 is the top of the
same checkout brought to commit ``1bb0677`` (run 87), with ``--record``,
which ``make signoff`` redid from its tree step. Sections 3 and 4 are the
release runs of release 1.0 (runs 53 and 54), made with ``--release`` on
the layouts of runs 51 and 52 at the release commit ``044bbb7``.

1 Slice
=======

::

    signoff 1.6d: slice (block, asap7); logs in build/signoff/slice_full
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 28 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    6 of 6 items passed, 40 s
    PASS  design       14 of 14 items passed, 49 s
    PASS  lvs          7 of 7 items passed, 184 s
    PASS  equiv        6 of 6 items passed, 195 s
    PASS  electrical   13 of 13 items passed, 301 s
    PASS  parasitics   3 of 3 items passed, 301 s
    PASS  corners      11 of 11 items passed, 302 s
    PASS  slack        36 of 36 items passed, 303 s
    PASS  crossings    2 of 2 items passed, 320 s
    PASS  grid         7 of 7 items passed, 340 s
    PASS  routing      5 of 5 items passed, 468 s
    PASS  power        3 of 3 items passed, 620 s
    PASS  exceptions   3 of 3 items passed, 643 s
    PASS  clocks       10 of 10 items passed, 643 s
    PASS  constrained  19 of 19 items passed, 643 s
    PASS  sdc          20 of 20 items passed, 644 s
    PASS  bench        15 of 15 items passed, 659 s
    PASS  macros       11 of 11 items passed, 716 s
    PASS  coverage     3 of 3 items passed, 730 s
    PASS  ir           2 of 2 items passed, 766 s
    PASS  rtl          7 of 7 items passed, 848 s
    PASS  gatesim      24 of 24 items passed, 929 s
    PASS  drc          3 of 3 items passed, 1142 s
    PASS  mutants      2 of 2 items passed, 1180 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

2 Top level
===========

::

    signoff 1.6d: orthosie (block, asap7); logs in build/signoff/top_full
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 36 s
    PASS  placement    4 of 4 items passed, 37 s
    PASS  structure    6 of 6 items passed, 38 s
    PASS  design       14 of 14 items passed, 47 s
    PASS  crossings    5 of 5 items passed, 160 s
    PASS  grid         7 of 7 items passed, 208 s
    PASS  equiv        6 of 6 items passed, 360 s
    PASS  parasitics   3 of 3 items passed, 366 s
    PASS  electrical   13 of 13 items passed, 397 s
    PASS  slack        39 of 39 items passed, 398 s
    PASS  corners      11 of 11 items passed, 402 s
    PASS  rtl          6 of 6 items passed, 592 s
    PASS  bench        16 of 16 items passed, 601 s
    PASS  power        4 of 4 items passed, 634 s
    PASS  routing      5 of 5 items passed, 672 s
    PASS  macros       15 of 15 items passed, 714 s
    PASS  lvs          7 of 7 items passed, 736 s
    PASS  constrained  19 of 19 items passed, 781 s
    PASS  clocks       16 of 16 items passed, 781 s
    PASS  exceptions   3 of 3 items passed, 781 s
    PASS  sdc          21 of 21 items passed, 783 s
    PASS  coverage     3 of 3 items passed, 795 s
    PASS  ir           2 of 2 items passed, 1064 s
    PASS  gatesim      24 of 24 items passed, 1226 s
    PASS  mutants      2 of 2 items passed, 3082 s
    PASS  drc          3 of 3 items passed, 4775 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       17 of 17 items passed, 344 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS orthosie: 30 passed; not applicable: frozen, antenna, rebuilt, record

3 Slice, release run
====================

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

4 Top level, release run
========================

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
