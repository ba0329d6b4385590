.. ===========================================================================
.. signoff_excerpts.rst : short excerpts of the whole sign-off runs
.. ===========================================================================

=======================
Sign-off run excerpts
=======================

The lines below are copied from the summaries that the sign-off command
printed for the whole runs of both levels, with its notes left out. Both
runs are those of the clean ``make signoff`` at commit ``7f0e1b1`` (runs
37 and 38 of the run table), made from a clean clone with an empty build
folder and no ``-D`` setting.

1 Slice
=======

::

    signoff 1.6d: slice (block, asap7); logs in build/signoff/slice_full
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 30 s
    PASS  size         2 of 2 items passed, 40 s
    PASS  structure    6 of 6 items passed, 42 s
    PASS  grid         7 of 7 items passed, 43 s
    PASS  design       14 of 14 items passed, 50 s
    PASS  equiv        6 of 6 items passed, 131 s
    PASS  lvs          7 of 7 items passed, 156 s
    PASS  crossings    2 of 2 items passed, 158 s
    PASS  parasitics   3 of 3 items passed, 174 s
    PASS  electrical   13 of 13 items passed, 174 s
    PASS  corners      11 of 11 items passed, 175 s
    PASS  slack        36 of 36 items passed, 176 s
    PASS  routing      5 of 5 items passed, 429 s
    PASS  macros       11 of 11 items passed, 628 s
    PASS  exceptions   3 of 3 items passed, 684 s
    PASS  constrained  19 of 19 items passed, 684 s
    PASS  clocks       10 of 10 items passed, 685 s
    PASS  sdc          20 of 20 items passed, 685 s
    PASS  coverage     3 of 3 items passed, 715 s
    PASS  power        3 of 3 items passed, 732 s
    PASS  bench        15 of 15 items passed, 779 s
    PASS  ir           2 of 2 items passed, 834 s
    PASS  gatesim      24 of 24 items passed, 941 s
    PASS  rtl          7 of 7 items passed, 1004 s
    PASS  drc          3 of 3 items passed, 1104 s
    PASS  mutants      2 of 2 items passed, 1163 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

2 Top level
===========

::

    signoff 1.6d: orthosie (block, asap7); logs in build/signoff/top_full
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 41 s
    PASS  placement    4 of 4 items passed, 43 s
    PASS  structure    6 of 6 items passed, 43 s
    PASS  design       14 of 14 items passed, 53 s
    PASS  equiv        6 of 6 items passed, 116 s
    PASS  grid         7 of 7 items passed, 120 s
    PASS  parasitics   3 of 3 items passed, 136 s
    PASS  rtl          6 of 6 items passed, 136 s
    PASS  electrical   13 of 13 items passed, 137 s
    PASS  slack        39 of 39 items passed, 140 s
    PASS  corners      11 of 11 items passed, 142 s
    PASS  crossings    5 of 5 items passed, 183 s
    PASS  bench        16 of 16 items passed, 250 s
    PASS  exceptions   3 of 3 items passed, 416 s
    PASS  clocks       16 of 16 items passed, 420 s
    PASS  constrained  19 of 19 items passed, 421 s
    PASS  coverage     3 of 3 items passed, 424 s
    PASS  sdc          21 of 21 items passed, 426 s
    PASS  macros       15 of 15 items passed, 450 s
    PASS  gatesim      24 of 24 items passed, 453 s
    PASS  power        4 of 4 items passed, 520 s
    PASS  routing      5 of 5 items passed, 575 s
    PASS  lvs          7 of 7 items passed, 803 s
    PASS  ir           2 of 2 items passed, 892 s
    PASS  mutants      2 of 2 items passed, 1223 s
    PASS  drc          3 of 3 items passed, 2679 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       17 of 17 items passed, 197 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS orthosie: 30 passed; not applicable: frozen, antenna, rebuilt, record
