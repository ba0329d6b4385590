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
``runs/signoff_excerpts.rst``, sections 9 and 10. ``signoff/pending``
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

8 Release 1.1
=============

Release 1.1 of Orthosie-IMC is commit ``2b20e02`` of the main branch,
made on 2026-12-27 and tagged ``release-1.1``. It is a clock and hold
release: the RTL is that of release 1.0 (frozen at ``100f3f3``), the
testbench is unchanged, and the layout flow of both levels, the project's
scripts and the documents have changed. Release 1.0 stays at its tag,
``release-1.0`` (``044bbb7``).

8.1 How it was made
-------------------

The following table gives the steps in the order in which they were
made.

===  ====================================================  ==================================
No.  Step                                                  Result
===  ====================================================  ==================================
1    ``make signoff NUM_CORES=6 SIGNOFF_RECORD=--record``  runs 93 (slice) and 94 (top):
     in a clean clone of ``5c95e26`` with an empty         SIGNOFF PASS at both levels, every
     build folder                                          project script passed, 108 minutes
2    commits ``9a21fad`` and ``2b20e02``: the records      no file that the build reads
     written by step 1 (``runs/signoff.csv``), run         changed
     records, excerpts, pictures, README, integration
     notes, tests/README.rst and the project's open row
3    the clone of step 1 brought to ``2b20e02``;           ``make handoff`` and
     ``make handoff`` and ``make check-handoff``           ``make check-handoff`` pass: 13
                                                           rows over 3 ps, each with its cause
                                                           (integration notes, 8.5)
4    ``signoff run signoff/slice.toml --release`` and      SIGNOFF PASS at both levels:
     ``signoff run signoff/orthosie.toml --release``       slice 29 checks (run 95, 28
     in the same checkout (runs 95 and 96)                 minutes), top 31 (run 96, 63
                                                           minutes), the record check
                                                           among them
5    CI (``.ci/run``, which calls ``make ci``) from a      11 of 11 steps passed in 17
     clean clone of ``2b20e02`` with an empty home         minutes
     folder
===  ====================================================  ==================================

Step 2 changed only records, documents, pictures and the project's own
open row, which no sign-off check reads, so the layouts and sign-off runs
of step 1 are those of the release commit. The structure pictures drawn
again in that checkout (``make images``) equal the committed ones byte
for byte.

8.2 Sign-off status
-------------------

Release 1.1 is signed off: both release runs gave SIGNOFF PASS, with
nothing open at either level, and their record checks found their
figures within the bars of those that runs 93 and 94 wrote to
``runs/signoff.csv``. The last lines of all four runs are in
``runs/signoff_excerpts.rst``, sections 5 to 8. ``signoff/pending``
holds one row, the project's own (section 8.6), which no sign-off check
reads.

8.3 Figures before and after
----------------------------

The following table gives the figures of release 1.0 and release 1.1,
with the runs that gave them. Hold cells come from ``make hold-classes``
at FF, the clock check from ``make check-clocks``, flat timing from
``make check-flat``, power from ``make power``, and the rest from the
sign-off runs. The run record ``runs/clock_insertion_and_hold.rst``
gives insertion and spread for each clock and level, and the trials.

==========================================  ====================  ====================
Figure                                      Release 1.0 (51, 52)  Release 1.1 (93, 94)
==========================================  ====================  ====================
Slice sign-off setup / hold (ps)            +27.6 / +9.7          +47.7 / +10.3
Top sign-off setup core / cube (ps)         +16.2 / +49.4         +24.5 / +74.0
Top sign-off hold (ps)                      +6.6                  +11.7
Flat timing setup / hold (ps)               +4.1 / +3.4           +11.2 / +10.2
Clock check, worst port register (ps)       +24.1                 +26.2
Slice hold buffers (of 6,230 registers)     882 (14.2%)           749 (12.0%)
Top hold cells (of 3,375 registers)         3,382 (100%)          1,537 (45.5%)
  from input ports                          2,415                 1,020
  between clock-gate groups                 645                   251
  to output ports                           177                   0
Slice standard-cell area (um2)              4,029.2               4,022.2
Top standard-cell area (um2)                2,461.7               2,258.5
Instances, whole block                      115,878               113,001
Full load, core domain (mW)                 58.6                  57.6
Short range (mW, of full load)              32.1 (54.7%)          31.2 (54.2%)
Idle (mW, of full load)                     0.80 (1.4%)           0.65 (1.1%)
Sign-off power, slice / top (mW)            71.2 / 310.2          71.1 / 309.0
Slice drop VDD / VSS                        0.44% / 0.52%         0.50% / 0.52%
Top drop VDD / VSS                          1.32% / 1.52%         1.32% / 1.51%
Drop sum at 1.25 times full load            2.54%                 2.54%
SLVT share                                  0%                    0%
==========================================  ====================  ====================

Every sign-off setup and hold margin of release 1.0 holds or improves,
each level stays within its drop share, and flat timing reaches the aim
of +10 ps in setup and hold. The slice's VDD drop rose from 0.44% to
0.50% of its 0.8% share.

8.4 What changed
----------------

- The slice repairs hold on its extracted routed wires with 10 ps of
  margin, and only clear misses on the global routes; its estimates
  foretell the extraction; its macro clock feeds weigh slew, the delay
  they add to the tree and their lead, with a relay buffer where the lead
  comes out short; setup is repaired to 35 ps.
- The top adds a repeater for clock gates and fenced leaves far from
  their drivers, splits slow clock nets and long signal nets, holds a
  port net whose only load is its port buffer through the repairs, leaves
  25 ps of setup to its hold repairs, and takes the kit's delay cells
  HB1xp67 to HB4xp67 for its hold repairs alone.
- The flow times no setup from ``scan_en``, which sign-off holds
  constant in both modes.
- ``make clock-tables`` gives each level's clock insertion segment by
  segment; the specification, section 13.5, derives an insertion and skew
  budget; findings 20 to 29 of the plan review cover the clock change.
- ``make images`` draws the structure pictures of both routed levels.

8.5 Closed
----------

- Both levels signed off from one clean ``make signoff`` (runs 93 and
  94), with every project script passing.
- Every sign-off margin of release 1.0 held or improved, flat timing at
  +11.2 ps setup and +10.2 ps hold.
- The top's hold cells cut from 3,382 to 1,537, the class to output
  ports emptied, and the slice's TT clock slew break of run 42 fixed at
  its cause.
- The slice views' own asks (integration notes, 8.3, run 83, whose slice
  run 93 equals), the hand-off comparison (8.5) and the power tables
  (section 9) read again; the mutation figures of ``tests/README.rst``
  taken from runs 93 and 94.

8.6 Open
--------

- Hold cells stay above a tenth of each level's flops: 749 in a slice
  (12.0%) and 1,537 at the top (45.5%). The slice needs a routed margin
  of 10 ps to hold release 1.0's sign-off hold, and most of its chains
  already hold one buffer. At the top 1,020 mend inputs that may change
  0 ps after the mean clock arrival, on an insertion of 485 to 568 ps at
  SS. This is the project's own row in ``signoff/pending``, with the
  attempts that left it there.
- The clock insertion stays 100 to 130 ps over the budget of the
  specification, section 13.5, at both levels.
- The top's clock check passes with a narrow margin: each routed top of
  runs 72 to 82 failed it at one corner at least, and so did run 91,
  whose slice views had changed.
- Mutants 3, 98 and 108 survive the sign-off mutation check and are
  caught by the project's checks; mutants 101 and 103 change nothing at
  any port or enable.
- The memory macros have a typical timing view only, and their power in
  the drop analysis adds the limits' macro power to their Liberty power.

9 Release 1.2
=============

Release 1.2 of Orthosie-IMC is commit ``87a623b`` of the main branch,
made on 2026-12-27. It adds the interference alarm: register
``ALARM_LIMIT`` at address 0x05 and status word bit 38 (specification,
sections 5.2 and 5.3). It is made as a functional ECO on the routed top
of release 1.1 (commit ``2b20e02``), whose RTL, constraints, layout
scripts and testbench are frozen and locked, so that make still rebuilds
release 1.1's layouts byte for byte. The change is a patch set on a copy
of the sources (``eco/alarm``) and a scripted ECO stage on the routed top
(``flow/alarm``, ``runs/alarm_eco.rst``). The slice is that of release
1.1. A clone of the main branch carries no tags, so the releases are
named here by their commits: release 1.0 is ``044bbb7`` and release 1.1
``2b20e02``, and both still build from them.

9.1 How it was made
-------------------

The following table gives the steps in the order in which they were
made.

===  ====================================================  ==================================
No.  Step                                                  Result
===  ====================================================  ==================================
1    ``make signoff NUM_CORES=6 SIGNOFF_RECORD=--record``  runs 100 (slice), 101 (release 1.1
     in a clean clone of ``23cbc1b`` with an empty         top rebuilt) and 102 (changed top):
     build folder                                          SIGNOFF PASS of the slice (28
                                                           checks) and the changed top (31),
                                                           every project script passed, 131
                                                           minutes
2    the commits after ``23cbc1b``: records, run record,   no input of a layout stage or of a
     excerpts, pictures, documents, the picture target     sign-off check changed
     and the changed top's drop sum variable
3    ``make alarm-handoff`` in the clone of step 1         the changed top's views; 12 rows
                                                           over 3 ps, each of a known cause
                                                           (integration notes, 8.5)
4    ``signoff run signoff/slice.toml --release`` and      SIGNOFF PASS at both: slice 29
     ``signoff run signoff/orthosie_alarm.toml             checks (run 103, 24 minutes),
     --release`` in the same clone (runs 103 and 104)      changed top 32 (run 104, 65
                                                           minutes), the record check among
                                                           them
5    CI (``.ci/run``, which calls ``make ci``) from a      13 of 13 steps passed; the time is
     clean clone of the release commit with an empty       given in section 9.2
     home folder
===  ====================================================  ==================================

The routed DEF of the release 1.1 top that step 1 rebuilt, the ECO's
start, equals run 94's byte for byte, and so does the slice's routed DEF
run 93's. The changed top's routed DEF equals that of run 99, the ECO at
``2a22420`` on copies of those layouts. The release runs were started
once the slice's and the changed top's runs of step 1 had passed, the
changed top's while the project scripts of step 1 still ran; its record
check read the figures that step 1 had written. The commits of step 2
changed records, documents, pictures, the picture target and the
variable by which the changed top's drop sum is found, none of them an
input of a layout stage or a sign-off check.

9.2 Sign-off status
-------------------

Release 1.2 is signed off: the release runs of the slice (run 103) and
of the changed top under ``orthosie-alarm`` (run 104) gave SIGNOFF PASS
with nothing open, their frozen check and goals included, and their
record checks found their figures within the bars of those that runs 100
and 102 wrote to ``runs/signoff.csv``. Release 1.1's own top
configuration (``orthosie``) still signs off release 1.1's layout, which
make rebuilds unchanged; it was not run again. The last lines of the
four runs are in ``runs/signoff_excerpts.rst``, sections 1 to 4. CI
passed 13 of 13 steps in 16 minutes on the release commit ``87a623b``,
from a clean clone with an empty home folder.

9.3 Figures before and after
----------------------------

The following table gives the figures of the changed top against release
1.1, with the runs that gave them. Hold cells come from ``make
hold-classes`` at FF, the clock check from ``make check-clocks``, flat
timing from ``make check-flat``, power from ``make power``, all run on the
changed top by ``make signoff``, and the rest from the sign-off runs.

==========================================  ====================  ====================
Figure                                      Release 1.1 (93, 94)  Release 1.2 (100, 102)
==========================================  ====================  ====================
Slice sign-off setup / hold (ps)            +47.7 / +10.3         +47.7 / +10.3
Top sign-off setup core / cube (ps)         +24.5 / +74.0         +20.6 / +73.9
Top sign-off hold (ps)                      +11.7                 +11.8
Flat timing setup / hold (ps)               +11.2 / +10.2         +11.7 / +10.3
Clock check, worst port register (ps)       +26.2                 +25.8
Top hold cells (of registers)               1,537 of 3,375        1,556 of 3,508
                                            (45.5%)               (44.4%)
Instances, whole block                      113,001               113,572
Full load, core domain (mW)                 57.6                  57.8
Short range (mW, of full load)              31.2 (54.2%)          31.5 (54.4%)
Idle (mW, of full load)                     0.65 (1.1%)           0.65 (1.1%)
Clock-gated core flops                      27,207 of 27,229      27,340 of 27,362
Sign-off power, top (mW)                    309.0                 309.5
Top drop VDD / VSS                          1.32% / 1.51%         1.32% / 1.51%
Drop sum at 1.25 times full load            2.54%                 2.54%
SLVT share                                  0%                    0%
==========================================  ====================  ====================

Every margin of release 1.1 holds within 5 ps: the core_clk setup fell
by 3.9 ps, on the frozen msk_ready input, whose budget counts from the
block's mean clock arrival that the new registers moved. The other
margins held or improved.

9.4 What changed
----------------

- ``ALARM_LIMIT`` and status word bit 38, in the specification, the
  interface description and, as patches, in the RTL, the reference model,
  the vector generator and the testbench. Five new bench runs cover the
  cases of the specification, section 5.3, and the findings 30 to 42 of
  the design review, with a fault patch for each serious one.
- The ECO: the netlist comparison (133 new registers, one changed
  register, one changed clock-gate enable), the copied cones, scan, clock,
  placement, incremental routing, repair with frozen cells held, fill and
  GDS, proved equal to the patched RTL. Its frozen figures: 575 cells
  added, 4 removed, 14 resized, none moved and 942 nets rerouted, against
  goals of 1,000, 20, 20, 0 and 3,000 set before the first ECO run.
- ``signoff/orthosie_alarm.toml`` (``orthosie-alarm``), ``make signoff``
  and CI for the changed top, and the project's scripts run on it.

9.5 Closed
----------

- The changed top signed off from one clean ``make signoff`` with its
  frozen check passing against the rebuilt release 1.1 top, every project
  script passing on it, and every margin of release 1.1 held within 5 ps.
- The slice's sign-off stands: run 100 equals run 93.
- The change's review (findings 30 to 42) with each finding's test, and
  the A1 and A2 faults failing the copy's bench.

9.6 Open
--------

- The open rows of release 1.1 stand (section 8.6). The change did not
  widen them: the top's hold cells rose by the 19 on the new logic to
  1,556, a smaller share of its registers (44.4% against 45.5%); the
  clock check's worst port register stands at +25.8 ps against +26.2 ps;
  the insertion did not change.
- The sign-off bench takes twelve runs, so five release 1.1 runs of the
  copy count in the sign-off only for coverage and mutants, and not at a
  release. All 17 runs pass by make in both simulators and at one lane.
- The bench has no mark for a word that the specification leaves open,
  so the chirp after one of fewer than 16 bins is judged as the model
  gives it (finding 39). No status bit tells the host that a dropped
  chirp's alarm was lost (finding 40).
