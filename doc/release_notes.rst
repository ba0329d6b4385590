.. ===========================================================================
.. release_notes.rst : Orthosie-IMC release notes
.. ===========================================================================

============================
Orthosie-IMC release notes
============================

1 Release 1.0
=============

Release 1.0 of Orthosie-IMC is commit ``044bbb7`` of the main branch,
made on 2026-12-26. It holds the RTL as frozen at ``100f3f3``, the
constraints, the layout flow of both levels, the testbench and the
project's checks, and the documents: the specification, the interface
description, the integration notes, the plan review table and the run
records. The hand-off views are built from it and are not committed
(section 5).

Runs are numbered as in the run table (``runs/README.rst``).

2 How it was made
=================

The following table gives the steps in the order in which they were
made.

===  ====================================================  ==================================
No.  Step                                                  Result
===  ====================================================  ==================================
1    ``make signoff`` with ``NUM_CORES=6``,                runs 51 (slice) and 52 (top):
     ``SIGNOFF_JOBS=8`` and ``SIGNOFF_RECORD=--record``,   SIGNOFF PASS at both levels, every
     in a clean clone of ``e31dce1`` with an empty build   project script passed, 82 minutes
     folder
2    commits ``b34e2c7``, ``30bf43a`` and ``044bbb7``:     no file that the build reads
     the records written by step 1                         changed
     (``runs/signoff.csv``), run records, a log excerpt,
     pictures, README, integration notes and the
     project's open row
3    the clone of step 1 brought to ``044bbb7`` with a     ``make handoff`` in 31 s,
     clean working tree; ``make handoff`` and              ``make check-handoff`` in 62 s:
     ``make check-handoff``                                13 rows over 3 ps, each with its
                                                           cause (integration notes, 8.5)
4    ``signoff run signoff/slice.toml --release`` and      SIGNOFF PASS at both levels:
     ``signoff run signoff/orthosie.toml --release``       slice 29 checks (run 53), top 31
     in the same checkout (runs 53 and 54)                 (run 54), the record check
                                                           among them
5    ``make signoff`` again in the same checkout           every step done; the layout and
                                                           sign-off steps up to date, the
                                                           project's scripts run again
6    CI (``.ci/run``, which calls ``make ci``) from a      11 of 11 steps passed in 17
     clean clone of ``044bbb7`` with an empty home         minutes
     folder
===  ====================================================  ==================================

Step 2 changed only records, documents and the project's own open row,
which no sign-off check reads, so the layouts and sign-off runs of step 1
are those of the release commit. Step 5 found every layout
and sign-off step up to date and ran the project's scripts again.

3 Sign-off status
=================

Release 1.0 is signed off: both release runs gave SIGNOFF PASS, with
nothing open at either level, and their figures agree with those
recorded by runs 51 and 52. The last lines of both runs are in
``runs/signoff_excerpts.rst``, sections 3 and 4. ``signoff/pending``
holds one row, the project's own (section 7), which no sign-off check
reads.

4 Figures
=========

The following table gives each target of the specification against the
figure of the release, with the run that gave it.

=================================  ==============================  ===============================================  ===================
Target                             Limit                           Measured                                         Run
=================================  ==============================  ===============================================  ===================
core clock, setup at SS            1.0 GHz, 5% OCV                 slice +27.6 ps, top +16.2 ps; flat +4.1 ps       51, 52, flat timing
cube clock, setup at SS            800 MHz, 5% OCV                 +49.4 ps                                         52
hold at SS and FF                  8 ps uncertainty                slice +9.7 ps, top +6.6 ps; flat +3.4 ps         51, 52, flat timing
port registers from their mean     30 ps, every corner and mode    +24.1 ps worst (cube, SS)                        51, 52, clock check
clock slew at TT                   60 ps                           no pin over                                      51, 52, clock check
static drop, slice                 0.8%                            VDD 0.44%, VSS 0.52%                             51
static drop, top                   1.6%                            VDD 1.32%, VSS 1.52%                             52
drop of both levels                3% at 1.25 times full load      2.54% (2.03% at full load)                       51, 52, drop sum
full-load power                    reference                       58.6 mW core-domain standard cells;              51, 52, power
                                                                   310.2 mW by sign-off with the macros
short-range power                  58% of full load                32.1 mW, 54.7%                                   51, 52, power
idle power                         15% of full load                0.80 mW, 1.4%                                    51, 52, power
clock-gated core flops             95%                             99.9% (27,207 of 27,229)                         51, 52, power
SLVT share                         32% of instances                0%                                               51, 52, SLVT share
slice utilization                  53%                             53.8% routed                                     51
channels between slices            12 um                           10.152 um                                        52, utilization
size                               about 114,000 instances         115,878 with taps, fill and hold buffers         51, 52, SLVT share
throughput, latency                1,024 cycles a chirp, 15        1,024 cycles, 13 cycles                          testbench
line and branch coverage           90%                             top 99.5% and 96.7%, slice 98.9% and 97.5%       51, 52
mutants caught                     85% of all, 70% of control      top 29/30, 16/20; slice 28/30, 17/20             51, 52
plan faults put back               each fails its run              17 of 17                                         52
=================================  ==============================  ===============================================  ===================

The power figures of the specification, each with its workload, the
window, the corner and what each counts, are in the integration notes,
section 9, and the README.

5 Hand-off views
================

``make handoff`` writes, for the slice and for the top, under
``build/handoff``: the GDS merged with the kit's cells and fill, the LEF
abstract, Liberty views at SS, TT and FF, the netlist with and without
physical cells, the SPEF and the SDC of both modes as signed off, and the
slice's port register insertion at each corner. The integration notes,
section 8, tell how to use each view and what each leaves out. The memory
macros stay empty cells in the GDS, because the kit ships them as
abstracts alone.

6 Closed
========

- Both levels signed off from one clean ``make signoff`` (runs 51 and
  52), with every project script passing: four-state, SRAM and gate
  checks, scan shift through all 20 chains, clock trees and port
  registers, SLVT share, flat timing, power, hold classes, utilization,
  channels and the drop sum.
- The specification's power figures, with 99.9% of core flops behind
  clock gates and the SRAM enable rule holding over the whole workload.
- Every finding of the plan review keeps its covering run, and each of
  the 17 fault patches fails it.
- The one-lane build passes all twelve testbench runs at half rate, and
  the reset runs cover each reset alone, both together, mid-traffic and
  the first cycle after release.

7 Open
======

- Hold buffers stay above a tenth of each level's flops: 882 for 6,230
  registers in a slice (14.2%) and 3,382 for 3,375 at the top (100%),
  2,415 of them on inputs that the specification lets change 0 ps after
  the mean clock arrival. This is the project's own open row in
  ``signoff/pending``.
- The top's input paths have thin margins: sign-off setup +16.2 ps on
  msk_ready, flat setup +4.1 ps and flat hold +3.4 ps. Two flow-only
  figures stand in for the block's mean clock arrival over the slices'
  registers, which the top's flow cannot see.
- Mutants 3, 98 and 108 survive the sign-off mutation check and are
  caught by the project's checks; mutants 101 and 103 change nothing at
  any port or enable.
- The figures of the slice views' own setup, hold and clock-to-output
  asks in the integration notes, section 8.3, were read on run 9 and not
  again.
- The memory macros have a typical timing view only, and their power in
  the drop analysis adds the limits' macro power to their Liberty power.
