.. ===========================================================================
.. signoff_excerpts.rst : short excerpts of the whole sign-off runs
.. ===========================================================================

=======================
Sign-off run excerpts
=======================

The lines below are copied from the summaries that the sign-off command
printed for the whole runs of both levels, with its notes left out. The
slice run is that of run 9 (commit ``812ff1d``). The top run is that of
run 20, made at commit ``5312995`` on the layout of commit ``5c3ed90`` with
``-D top_build`` and ``-D slice_views`` pointing at the build folders of
those runs.

1 Slice
=======

::

    signoff 1.6d: slice (block, asap7); logs in build/signoff/slice_full
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 38 s
    PASS  size         2 of 2 items passed, 48 s
    PASS  structure    6 of 6 items passed, 52 s
    PASS  design       14 of 14 items passed, 52 s
    PASS  grid         7 of 7 items passed, 181 s
    PASS  lvs          7 of 7 items passed, 187 s
    PASS  equiv        6 of 6 items passed, 207 s
    PASS  crossings    2 of 2 items passed, 273 s
    PASS  routing      5 of 5 items passed, 609 s
    PASS  coverage     3 of 3 items passed, 630 s
    PASS  parasitics   3 of 3 items passed, 722 s
    PASS  electrical   13 of 13 items passed, 722 s
    PASS  slack        36 of 36 items passed, 723 s
    PASS  corners      11 of 11 items passed, 723 s
    PASS  bench        15 of 15 items passed, 729 s
    PASS  power        3 of 3 items passed, 817 s
    PASS  rtl          7 of 7 items passed, 854 s
    PASS  macros       11 of 11 items passed, 933 s
    PASS  ir           2 of 2 items passed, 1048 s
    PASS  exceptions   3 of 3 items passed, 1050 s
    PASS  constrained  19 of 19 items passed, 1050 s
    PASS  clocks       10 of 10 items passed, 1050 s
    PASS  sdc          20 of 20 items passed, 1051 s
    PASS  gatesim      24 of 24 items passed, 1160 s
    PASS  drc          3 of 3 items passed, 1428 s
    PASS  mutants      2 of 2 items passed, 1484 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    figures: bench_chirp_cycles=1024 bench_lanes=2 bench_full_load_start_ns=1321.5 bench_full_load_end_ns=4392.5 bench_latency_cycles=13 bench_short_range_start_ns=1322.5 bench_short_range_end_ns=4393.5 bench_idle_start_ns=1984.5 bench_idle_end_ns=3942 synth_cells=21548 die_area_um2=20801 core_area_um2=20733 cell_area_um2=4261.7 wire_length_um=1.5259e+05 power_mw=71.543 period_ns=1 setup_slack_ns=0.033037 hold_slack_ns=0.007223 timed_endpoints=26687 exceptions=3 excepted_endpoints=0
    SIGNOFF PASS slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

2 Top
=====

::

    signoff 1.6d: orthosie (block, asap7); logs in build/signoff/top_pass
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 34 s
    PASS  placement    4 of 4 items passed, 36 s
    PASS  structure    6 of 6 items passed, 37 s
    PASS  design       14 of 14 items passed, 46 s
    PASS  grid         7 of 7 items passed, 101 s
    PASS  equiv        6 of 6 items passed, 101 s
    PASS  crossings    5 of 5 items passed, 106 s
    PASS  parasitics   3 of 3 items passed, 145 s
    PASS  electrical   13 of 13 items passed, 146 s
    PASS  slack        39 of 39 items passed, 146 s
    PASS  corners      11 of 11 items passed, 150 s
    PASS  bench        16 of 16 items passed, 322 s
    PASS  rtl          6 of 6 items passed, 371 s
    PASS  coverage     3 of 3 items passed, 373 s
    PASS  exceptions   3 of 3 items passed, 417 s
    PASS  clocks       16 of 16 items passed, 417 s
    PASS  constrained  19 of 19 items passed, 418 s
    PASS  macros       15 of 15 items passed, 432 s
    PASS  sdc          21 of 21 items passed, 433 s
    PASS  gatesim      24 of 24 items passed, 433 s
    PASS  power        4 of 4 items passed, 466 s
    PASS  routing      5 of 5 items passed, 610 s
    PASS  lvs          7 of 7 items passed, 763 s
    PASS  ir           2 of 2 items passed, 768 s
    PASS  mutants      2 of 2 items passed, 1882 s
    PASS  drc          3 of 3 items passed, 3213 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       17 of 17 items passed, 278 s
    PASS  record       25 of 25 items passed, 0 s
    figures: bench_chirp_cycles=1024 bench_lanes=2 bench_full_load_start_ns=1321.5 bench_full_load_end_ns=4392.5 bench_latency_cycles=13 bench_short_range_start_ns=1322.5 bench_short_range_end_ns=4393.5 bench_idle_start_ns=1984.5 bench_idle_end_ns=3942 synth_cells=8534 die_area_um2=1.1343e+05 core_area_um2=1.0815e+05 cell_area_um2=3047.3 wire_length_um=5.4742e+05 power_mw=313.45 period_ns=1 setup_slack_ns=0.033172 hold_slack_ns=0.011931 timed_endpoints=17110 exceptions=8 excepted_endpoints=8 max_delays_ns=2.25 chirp_cycles_times_lanes=2048
    SIGNOFF PASS orthosie: 31 passed; not applicable: frozen, antenna, rebuilt

The top run also noted that the deck ran on 238 of the die's 1,188
windows of 10 um, that paths touching the threshold and mask memories
are estimates because their views are typical only, and that the slice is
timed by its own Liberty views, not flat.
