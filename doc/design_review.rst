.. ===========================================================================
.. design_review.rst : faults found in the plan and their cover
.. ===========================================================================

==========================
Orthosie-IMC plan review
==========================

The plan was reviewed before design work against the customer's
requirements, by working concrete cases through it. Findings 1 to 13 came
from the first review, and findings 14 to 19 from a second review of the
plan. Each of them held for the plan as first written, and its fix is now
part of the Orthosie-IMC specification. Findings 20 onwards come from a
review of the clock structure change of the specification, section 13.5,
in which concrete cases were worked through sections 13.2 to 13.5 and the
clock tree steps of both levels. Of that change, the top's port register
aims were withdrawn after runs 59 to 71 of the Orthosie-IMC run table, so
findings 22, 23 and 26 no longer arise. That review found no fault in the
slice's hold repair on the routed wires or in its estimates that foretell
extraction. The testbench runs are named by their ``+test`` argument, and
the project checks are those of the Orthosie-IMC testbench runs, section
6. For every serious finding of 1 to 19 but 10, a patch in
``tests/faults`` puts the plan's fault back into the RTL, and the sign-off
tool's fault check shows that the named run or check then fails (section
2). All 17 patches failed as expected in the whole sign-off run of the top
of run 20 of the Orthosie-IMC run table. The reset runs were regenerated
after that run, with power-up resets of the minimum 16 cycles.

Findings 43 onwards concern the clock levels built by script, a change
of the clock structure that is in trial and not yet released (record of
the clock levels built by script). Findings 43 to 47 come from one
reviewer's reading of the requirements and the plan of the change with
the built design's clock records, before the change was made. Findings
48 to 51 were found by the trials of the change (run 105 of the
Orthosie-IMC run table). Findings 52 to 59 come from a second reviewer,
with no part in the change, who worked concrete cases through the
scripts, their settings and the trials' clock tables and hold classes,
and from the trials' clock checks. Findings 60 to 67 were found by the
trials V to AT of run 107 and the sign-off runs 108 to 111 of the
scripted layouts. Finding 68 was found by reasoning on the lanes' write-back
after the specification was frozen.

Findings 30 to 42 concern the interference alarm of release 1.2
(specification, sections 5.2 and 5.3). Findings 30 to 33 were found in the
plan of the change before it was made. Findings 34 to 42 come from an
independent review of the changed specification against the customer's
requirements, held apart from the work on the change, and their fixes are
in the specification, sections 1.4, 5.1 to 5.3, and the interface
description, sections 3 to 5. The alarm runs are those of the patched
copy (``eco/alarm/README.rst``), and the ECO's figures are those of the
``orthosie-alarm`` sign-off configuration.

1 Findings
==========

The following table gives each finding with its failing case, its
severity, the fix and the test or run that covers it.

===  ===========================================  =========  ==============================================  ==============================================
No.  Failing case                                 Severity   Fix                                             Covered by
===  ===========================================  =========  ==============================================  ==============================================
1    A slice starts with its gate-enable flop     serious    Every clock gate is held open while its         Every run resets first from a random start
     at 0 and stale valid bits at 1. The                     domain's synchronized reset is asserted.        state in the sign-off gate-level runs.
     synchronous reset never reaches the                     Minimum reset length 16 cycles.                 reset_core, reset_cube and reset_both from
     gated flops, and a phantom write-back                                                                   power-up resets of 16 cycles. SRAM enable
     follows.                                                                                                count over every run. Gate rule check
                                                                                                             (open in reset) at every gate.
2    A 300-bin first chirp primes words 0 to      serious    A primed length per slice. Bins at or beyond    priming
     149 only, so a later 512-bin chirp uses                 it are priming bins. Beats before the first
     never-written state.                                    start of chirp after reset are discarded.
3    A bin at zero for about 21 clean chirps      serious    Every reference update is clamped to at least   floor
     drives R to 0 and is then flagged for                   the floor, which is at least 1.
     good.
4    An enable or parameter change while the      serious    Enables, parameters and the buffer select       config
     last beats of a chirp are in the pipeline               travel with the beats and switch as the
     merges wrong slices and misfiles the last               start-of-chirp beat passes each stage.
     mask word.
5    A presented mask word is withdrawn on        serious    A presented word is held until accepted. The    backpressure, with stability assertions on
     overrun, and two chirps run together                    cut chirp closes with its own status word.      msk_data and msk_last
     without msk_last.
6    The wake and the beat half reach the slice   serious    The wake is launched from the top input         wake
     on the same edge, so bin 0 of every frame               stage, one edge ahead of the beat half.
     is lost.
7    With reads first on the mask macro, the      serious    Writes have priority. The read-out pauses       workload, every mask word compared
     second write of chirp n+1 finds the write               while the words already read wait in its
     buffer full and mask words are lost.                    capture slots.
8    Counter words of chirp n are sent while      serious    Counts are cleared at each start of chirp at    workload, interference differs per chirp
     chirp n+1 counts, so they report the                    the merge and copied at chirp end into a
     wrong chirp.                                            read-out set.
9    The threshold word lags its beat half by     serious    The threshold of pair k reaches the slices      workload, threshold differs in every bin
     one cycle and is used for the wrong pair.               one cycle after the pair's first beat half,
                                                             and each lane latches it for bin 2k.
10   Separate VDD and VSS bump grids offset by    serious    One 50 um array with VDD and VSS in a           IR estimate at the floorplan on the bump
     25 um break the 50 um pitch, and a grid                 checkerboard, used as the only sources. All     sources, and the sign-off drop of each level
     sized on them reaches 5% drop.                          34 macros count at full load.                   against its own share (slice 0.8%, top 1.6%)
11   One lane cannot carry a full-rate stream.    minor      At one lane the block carries a half-rate       The testbench drives the rated rate of the
                                                             stream.                                         built setting and prints the lane count.
                                                                                                             Every run at half rate at one lane
                                                                                                             (``make bench-one-lane``).
12   Gates that close as soon as no beat          minor      Idle starts once the pipeline is empty and      idle
     arrives stop the last chirp's read-out.                 the last read-out has been accepted.
13   Two stacked 256x32 macros do not fit below   minor      Each lane's 256x32 macros form a facing pair    Floorplan check in CI. Hold buffer classes of
     the 256x128 band and narrow its pin                     in its southern corner. The slice macros'       the routed slice: none in front of a macro
     channels.                                               clock pins lead their registers by 100 ps at    (run 25).
                                                             SS.
14   A chirp ends on an even beat and the next    serious    A lone even beat directly followed by a start   gaps
     start of chirp follows in the next cycle,               of chirp is discarded and counted.
     so two bins need one lane in one cycle.
15   A clear packet between short chirps is       serious    Only a chirp that starts after the latest       config
     undone when the next start of chirp                     clear or enable raises the primed length. A
     raises the primed length again.                         clear cancels the raise of the open chirp.
16   With r = 6, T = 4.0 and R = 10, a clean      serious    A clean bin whose magnitude differs from R      floor
     bin of mean magnitude 50 can never raise                moves R by at least one towards it.
     R, so it is replaced for good.
17   The last short chirp of a frame stays open   serious    CHIRP_BINS ends a chirp after its last bin.     idle, priming
     through the gap, and its mask carries                   Mask words that the chirp did not write are
     words from an older chirp.                              sent as zero.
18   A mask stall over more than two chirps       serious    An older ended chirp whose read-out has not     backpressure
     mixes masks and counts of different                     started is dropped. The status word carries a
     chirps.                                                 sequence number and a dropped bit.
19   The gate-enable flop holds itself set, so    serious    The wake flop registers only the wake, and      idle power figure and the idle gate check of
     the slice root gate never closes again.                 the busy term excludes both enable flops.       the slice root gates
20   The slice's macro feed choice counts each    serious    The lead is a lower bound. Only feeds that      Hold buffer classes of run 69: none in front
     ps of feed slew over 60 ps, or of delay                 give at least 95 ps at SS, about 52 ps at FF,   of a macro (make hold-classes). Fixed as a
     over 2 ps on the feed's other loads, as 10              are weighed for slew and load delay. Where      shortfall counted ten times and a relay
     ps of lead, and sets no lower bound on the              none does, the macro's buffer is fed through a  buffer, not as a hard bound.
     lead. Run 57's leads came out at 52 to 111              second buffer from a net nearer the root. A
     ps at SS against the 100 ps of section                  macro still short stops the tree step with its
     13.4. A 52 ps lead is about 29 ps at FF,                name, and the report gives each lead at SS and
     under the 50 ps macro hold, and three                   FF.
     macros near 55 ps took 127 hold buffers at
     FF.
21   The macro leads are set before the port      minor      At both levels a register that drives a macro   Hold buffer classes of run 69: none in front
     register balance, which then moves                      pin is aimed at the mean, as a register on      of a slice macro. The top aims were withdrawn
     registers that drive macro pins. In the                 both sides is. The leads are read again after   (runs 59 to 71).
     slice, req_ce, req_we and req_addr take                 the balance and given in its report.
     in_valid, in_sof and in_bin through logic
     and drive the state and reference macros.
     They are aimed 12 ps early, and where the
     aim is met their 100 ps lead falls to 88 ps
     at SS, about 48 ps at FF. At the top every
     register that drives the threshold macro
     takes an fft port, and its 60 ps lead falls
     to 48 ps, about 26 ps at FF.
22   On cube_clk every register is a port         serious    The cube_clk aims are taken once, from the      The top aims were withdrawn after runs 59 to
     register, so the mean that the aims count               mean before the balance, at 10 ps either side   71, so the case no longer arises.
     from moves with every move, and aims of -12             of it. The balance judges each port register
     and +8 ps for two stages of 513 registers               rather than each leaf, and the tree step stops
     can only settle near -10 and +10 ps. A leaf             with an error where one ends more than 24 ps
     is moved only when all its registers miss,              from the port register mean on the estimate,
     so single registers lie further out. Run 61             which leaves 6 ps for routing.
     left cube_clk at -22.8 to +27.3 ps from the
     mean at the tree step, 2.7 ps inside the 30
     ps band of section 13.3, against an
     estimate error of 2.3 ps (standard
     deviation), and the flow only warns beyond
     30 ps. Its routed stage 1 came 31 ps after
     stage 0. At TT and FF the offsets shrink
     with the tree, so SS is the corner at risk.
23   Section 13.5 says a register path between    minor      Section 13.5 states the 20 ps that the aims     The top aims were withdrawn after runs 59 to
     clock-gate groups sees the skew of one                  put on such paths. The scan stitch orders the   71, so the case no longer arises.
     group, but the aims add 20 ps at SS, about              gate groups of a chain so that no hop runs
     11 ps at FF, to every path from a register              from a group of input-only port registers into
     on inputs alone to one on outputs alone. On             one of output-only port registers where the
     the pass-through these are the 513 stage-0              reverse order is possible.
     to stage-1 links, whose data crosses about
     270 um through an inverter and a relay
     buffer and whose setup gains the 20 ps, so
     no fault was found there. Where a hop of
     chains 16 to 18 runs from a group of input
     registers into a group of output registers,
     it is a short wire into a scan input and
     takes the 20 ps as hold in shift.
24   The aims are set at SS, but input hold       minor      Section 13.5 gives the worth of the aims at FF  Runs 64 and 65 confirmed it (section 13.5).
     binds at FF, where a 12 ps aim is worth                 and the hold buffers that the inputs keep with  The top aims were withdrawn.
     about 6.5 ps. With run 52's medians at FF               them, in place of a ps of hold for each ps of
     (derates 20.9 ps, uncertainty 8 ps, hold                aim.
     time 7.6 ps, data 19.8 ps) each input still
     lacks about 10 ps. To lack none, an input
     register must lead by about 17 ps at FF, or
     31 ps at SS, more than twice the aim. Run
     61 still carried 2,041 hold buffers from
     input ports, against 2,415 in run 52.
25   Three means serve core_clk. The slice clock  minor      The slice clock pins and the balance take one   The top aims were withdrawn. Flat timing (make
     pins are aimed at the mean of the top's                 reference, the block's mean as flat sign-off    check-flat) covers the rest.
     port registers as the tree left them,                   reads it, midway between early and late and
     before the balance. The aims count from the             without macros. The figures that the slice
     late SS mean of the top's own registers,                writes beside its timing views give the count
     which also takes in the two macros and four             and mean insertion of all its registers for
     slice clock pins that sign-off leaves out.              that. Section 13.2 names this mean for the
     Flat sign-off counts the core ports from                top's ports, and FLOW_INPUT_LEAD is set from
     the block's mean, set by the slices' 24,888             the difference that remains.
     registers, which the flow settings put 21.8
     ps after the top's own at SS (run 47) and
     the constraints 5.7 ps before it at FF. An
     input register aimed 12 ps early is then
     about 1 ps before the block mean at FF, and
     an output register aimed 8 ps late is 13.8
     ps before it at SS.
26   Section 13.2 takes each slice input to       minor      A top register that drives a slice pin is       The top aims were withdrawn after runs 59 to
     change no earlier than 40 ps after the                  aimed at the mean, as a register on both sides  71, so the case no longer arises.
     slice's mean because it comes from a top                is.
     register. The top's slice_wake register
     takes fft_valid, fft_cfg and fft_sof
     through logic and drives in_wake, so it is
     aimed 12 ps before the top's mean and may
     stay 20 ps before it. The wake can then
     change up to 20 ps earlier than section
     13.2 reckons, which would take the 65 ps
     that run 20 held at every slice input down
     to 45 ps.
27   The flow leaves scan_en free so that it      minor      In the flow, setup from scan_en is timed over   open. With the release tree the flow met these
     repairs hold on the shift paths, and so                 the 10 ns shift cycle, 10 core or 8 cube        paths, and in run 67 its setup repair left 399
     times scan_en from a 0 ps input delay                   cycles, and its hold as now. The flow reports   ps of slew on them, which sign-off failed.
     within one cycle of each clock, which                   the worst setup of the functional paths on a
     neither sign-off mode does. Run 61 read its             line of its own.
     core setup at -55.7 ps on these paths. The
     flow's worst setup, by which the trials are
     judged, then no longer shows the functional
     paths, and the setup repair can spend
     itself on paths that sign-off does not
     time.
28   The integration notes, sections 4.2 and      minor      The integration notes, sections 4.2 and 4.3,    Fixed in the integration notes, sections 4.2
     4.3, still give the balance against the                 and section 13.5 describe the aims, bands and   and 4.3.
     mean of the port registers, the 20 ps input             hold repair of both levels as the change sets
     band on core_clk alone, the slice's port                them.
     registers aimed at the mean and the slice's
     hold repair to a 5 ps margin on the global
     routes. Section 13.5 does not give the
     slice's input aim of 12 ps.
29   The budget table of section 13.5 does not    minor      Each row's stage count and SS figure agree      Fixed in section 13.5.
     follow from its own rule of 35 ps a buffer              with the rule, the top core_clk row then at
     stage and 20 to 35 ps a gate. The cube_clk              355 to 385 ps, or the row names the stage that
     row lists three stages, a gate and two                  the rule leaves out.
     stages, six in all, yet counts seven and
     250 ps, where the rule gives 195 to 210 ps.
     The slice row's five buffer stages and two
     gates give 215 to 245 ps, not 260 ps.
30   The counters run one cycle behind the        serious    The chirp's limit is latched with its end       alarm_last_beat, alarm_staging. The fault
     merge. With CHIRP_BINS = 16, ALARM_LIMIT =              fields at chirp end (T), and the compare is     patch a1_compare_at_chirp_end fails
     0 and the only replaced bin on channel 12               made at T+1 on the read-out set's inputs        alarm_last_beat, alarm_staging and
     in bin 15, a compare at chirp end reads 0               against that latched limit.                     alarm_limits.
     while counter word 3 sends 1. If chirp n
     runs with 512 and a write of 0 lands just
     before chirp n+1's start, a limit loaded
     at start of chirp holds 0 at T+1 and
     raises n's alarm.
31   The status records' clock gate is closed     serious    The record gate's enable also opens at T+1,     alarm_overrun: a cut chirp with the alarm
     at T+1. With the bit behind the read-out                and the bit is kept in the chirp's own status   before one without, and the reverse. The fault
     set's gate instead, chirp n+1 ends at T'                record. The ECO rebuilds clock gate enable      patch a2_alarm_behind_readout_gate fails
     and cuts n, whose status word leaves no                 cones as well as register cones.                alarm_last_beat, alarm_staging and
     earlier than T'+4, after n+1's counts                                                                   alarm_overrun.
     overwrote the copy at T'+1, so n reports
     n+1's alarm.
32   Widening the packed 19-bit by 9-stage        minor      The limit travels in registers of its own       The netlist comparison before the first ECO
     delay line of the merge to carry the                    beside the line, and the register names and     run: 133 new registers, none renamed or
     limit moves every bit index, so 152 placed              cones of the frozen and patched netlists are    removed. The ECO's frozen figures against
     flops change names or inputs.                           compared before the ECO.                        goals set before it.
33   Stock repair removes buffers, which fails    minor      Repairs hold the frozen cells and keep every    The frozen check and the goals of
     the frozen placement. Resizing has no                   buffer. Goals bound cells_resized, and          cells_added, cells_removed, cells_resized,
     goal, and hold cells are missing from a                 cells_added leaves room for hold cells.         cells_moved and nets_rerouted.
     cells_added taken from the synthesized
     size (the release 1.1 top has about 517
     hold cells off the input paths for 3,375
     flops).
34   No run writes ALARM_LIMIT, so bit 38 is      serious    The reference model stages the limit and sets   The five alarm runs, in which 9, 10, 20, 32
     always 0 and matches by chance. Every                   bit 38, and alarm runs cover the cases of       and 3 status words carry the alarm, as
     mutant of the compare, the latch or the                 the specification, section 5.3.                 expected.
     records would survive.
35   Chirp ends at the merge can lie exactly      minor      The specification, section 5.2, states the      alarm_overrun, a chirp of one even beat in
     two cycles apart (chirp A, then B of one                spacing, and that the compare and the record    each of the four port states, with the alarm
     even beat and one idle cycle, then C). A                write are both made in T+1.                     on A and on B. At one lane the ends lie four
     compare one cycle later than T+1 would meet                                                             cycles apart.
     B's end as it moves or replaces A's
     record.
36   ALARM_LIMIT stores bits [9:0], so a write    minor      The specification, section 5.2, speaks of the   alarm_staging (a value with bits above 9 set)
     of 1024 stores 0 and raises the alarm on                stored value, and a row of section 5.3 gives    and alarm_limits (513 and 1023).
     any replaced bin, against "any value above              a write of 1024 or more.
     512 keeps the bit clear".
37   A limit register loaded as the start-of-     minor      Section 5.1 defines T at the input of the       alarm_staging: 0 or 512 written just before
     chirp beat enters the merge register holds              merge register, and section 5.2 the edge that   the start of chirp that ends a chirp running
     the next chirp's limit during T, so an                  latches the limit.                              with the other value, both ways.
     implementation that latches "in cycle T"
     gives the ending chirp the wrong limit.
38   The interface defined bit 38 on the          editorial  The interface description, section 4, defines   alarm_overrun (cut chirps carry their own
     counter words, which a cut chirp may never              it on the chirp's final counts.                 alarm).
     send.
39   The flags, and so the counts and alarm, of   minor      A row of the specification, section 5.3,        The bench judges such chirps as the model
     a chirp after one of fewer than 16 bins                 leaves them unspecified.                        gives them (alarm_last_beat, alarm_overrun),
     are not specified.                                                                                      where they are clean. Open: the bench has no
                                                                                                             mark for words not judged.
40   A dropped chirp loses its alarm with no      minor      The specification says "the next status word    alarm_overrun (msk_ready low over three chirp
     sign, and "the next status word" is                     that is sent". A sticky lost-alarm bit is not   ends). Open: no bit tells the host that an
     unclear when two chirps are dropped in                  part of the change.                             alarm was lost.
     turn.
41   At one lane, the rule that a start of        editorial  Section 1.4 names an even beat that ends a      alarm-one-lane, all 17 runs.
     chirp follows a lone even beat by four                  chirp.
     cycles contradicts the definition of a
     lone even beat.
42   The introduction spoke of many replaced      editorial  The introduction, rows of section 5.3 and a     alarm_limits (spikes after a slice is enabled
     bins, not of one channel's count. The                   row of the interface description, section 5.    again), alarm_reset.
     first chirp after a clear, reset or
     enable holds priming bins only and never
     alarms. The requests that meet had no
     alarm row.
43   The strip's registers, clocked from taps of  serious    The strip's gates take their clock from the     make clock-tables (strip groups against the
     the top's H, arrive 110 ps before the                   fourth stage of the H through the stages a      slices' registers), make check-clocks,
     slices' registers at SS, outside the port               slice has above its group gates, then their     make check-flat at FF.
     register band, and every slice input                    own gates and two leaf stages, and their
     breaks the slice's 40 ps assumption.                    groups are aimed at the slices' registers.
44   cube_clk cannot meet 210 ps, and a spine     serious    Each spine is fed at the middle of its          make clock-tables (cube_clk at SS and FF),
     fed from the south end of its channel                   register column. The budget row counts the      make check-clocks (band and TT slew).
     spreads its taps over 47 ps with 100 ps                 trunk's wire of about 400 um: 250 ps at SS.
     of slew at the far end.
45   With one leaf stage below the group gates,   serious    Two buffer stages below each group gate, and    make hold-classes (into a macro input),
     the slice's macros lead their registers                 the macros on a branch of their own off the     make clock-tables (macro clock pins).
     by 55 to 85 ps, and 771 hold buffers                    root gate's net, outside the trunk's balance.
     stand in front of them.
46   The slice's ungated registers, one buffer    minor      A branch of their own from the pin, of the      make check-clocks (slice port registers),
     from the pin, arrive about 150 ps early,                same stages as a group, balanced with the       make hold-classes (scan shift).
     and their scan links need 80 ps of hold                 groups.
     padding at FF.
47   The plan's "before" column quoted release    editorial  Corrected to release 1.1's trees, which         The before-and-after table of the record of
     1.0's insertion.                                        release 1.2 keeps.                              the scripted clock levels, from committed
                                                                                                             clock tables.
48   The budget takes a buffer stage and its      serious    None in the plan. The slice's scripted          Open: make clock-tables on the clean run
     wire at 35 ps at SS. The balanced trunk's               levels use low-threshold clock cells and        (record of the scripted clock levels). The
     branches of some 50 um take 45 to 60 ps a               aim the groups by size, which brings its        insertion rows stay open.
     stage, and its root gate 50 ps, so the                  registers to 285 to 300 ps; the top's
     slice's registers sit near 290 ps, not                  core_clk registers follow at some 460 ps.
     215 to 245.
49   The tree builder, given the nets below the   minor      The first buffer beside each gate and the       Trials of run 105; the structure table of
     gates, builds 0 to 4 stages there by group              leaves are built by rule, and the tree          the tree step's log.
     size, and given the leaf nets it adds a                 builder keeps the tree.
     third stage.
50   In the top's strip, 44 um tall, two          minor      The strip's trunks stand at the least wire,     Trials of run 105; make clock-tables.
     branches of one length from one point                   and its groups are aimed by size.
     reach a target only where it stands level
     with that point: no balanced trunk up to
     232 um serves a half of the strip.
51   One branch buffer for four macros led the    minor      One buffer for each macro beside the root       make hold-classes (into a macro input).
     slice's macros by about 49 ps at FF: 368                gate, and one beside the macro.
     hold buffers stood in front of them. Fed
     from the root gate's net with no second
     buffer, their pins saw up to 280 ps of
     slew.
52   The strip's groups spread over 69 ps at SS   serious    Late port-register groups need a way to come    Closed on trial AT (run 107): make
     on the scripted top (trial F): its core_clk             earlier (more first buffers), the common pads   check-clocks passes at every corner and mode,
     port registers ran from -38.6 to +36.1 ps               must stop at the latest port group, and the     worst +28.9 ps at SS, by a band pass on the
     of their mean, outside the band of section              tree step must fail beyond 24 ps on the         global routes (findings 60 and 61); the margin
     13.3.                                                   estimate.                                       is thin (finding 66).
53   The cube's two ungated registers, the reset  serious    A branch of the stage gate's and spine's        Closed on trial AT: the synchronizer within
     synchronizer, came 60 ps before the                     stages, or pads enough to reach the channels'   12.3 ps of the cube_clk mean at every corner
     channels' registers at SS (trial F).                    mean.                                           (make check-clocks).
54   The scripted slice's groups spread over 28   serious    Measure the groups again after legalization     Open: 302 hold buffers between groups on trial
     ps at SS against 9 ps inside a group, so                and the port register pass, and fail the tree   AT (make hold-classes), 825 in all against
     the hold buffers between groups rose to 455             step beyond a set spread.                       749.
     to 628.
55   The top's input registers sat a median of    serious    Aim the strip at the mean of all core_clk       Open: 1,100 hold cells on inputs of the base
     17 ps after the reference that their                    registers, midway between early and late, not   top on trial AT, whose port registers are
     budgets count from (trial G, 1,050 hold                 at the slices' port registers.                  aimed 11 ps after the strip's aim to hold the
     cells on inputs).                                                                                       band (make hold-classes).
56   The scripted trees left clock pins over 60   serious    Drivers sized to their wire and load: no first  Closed on trial AT: no clock pin over 60 ps at
     ps of slew at TT: leaves and first buffers              buffer or leaf steps down, a leaf spans at      TT on either level (make check-clocks), with a
     stepped down by the balance, long macro                 most 40 um, repeaters on the long macro feeds,  repeater ahead of each cube stage gate and
     relays, gates driving several first                     gates sized to their first buffers.             slew repeaters on the global routes.
     buffers, and the cube's third stage
     legalized 125 um from its place.
57   The H's second stage stands on the points    minor      Place the second stage clear of the fourth.     Open: make clock-tables.
     of the inner slices' fourth stage; the four
     slices' groups read 10 ps apart.
58   The alarm ECO may hang up to eight sinks     minor      With the scripted levels the ECO's new flops    Closed: on the existing leaves the changed top
     per unit of drive on the scripted tree's                take leaf buffers of their own, fed from the    failed sign-off's clock check at TT (run 110:
     leaves, beyond what the balance sized.                  input net of their gate's nearest leaf.         52 pins up to 68.2 ps); with leaves of their
                                                                                                             own, sign-off's clock check and make
                                                                                                             check-clocks pass (run 111).
59   The slice macros' lead is only reported on   minor      Restore the bound of finding 20 as an error in  Open: 231 hold buffers into macro inputs on
     the scripted slice, and the far macros lead             the scripted branch.                            trial AT (9 in release 1.2), since the buffer
     by about 36 ps at FF.                                                                                   that now feeds the macros' branch makes their
                                                                                                             clock later (make hold-classes).
60   The tree step balances the top's groups on   serious    Balance the port register band on the global    Closed: trials W to AT; make check-clocks.
     the placement estimate, which misjudged                 routes, whose estimate came within 5 ps of the
     single leaves by up to 50 ps against the                extraction, with fixed aims: pad early leaves,
     routed wires; a pass by leaf on it drove                take out pads ahead of late ones, give a few
     the port register mean 40 ps later (trial               late port registers a leaf of their own.
     V).
61   A walk from the ports through the logic      serious    Find the port registers by timing paths from    Closed: trial Y; make check-clocks.
     stops at slice pins, so it missed port                  the inputs and to the outputs, as the clock
     registers that the clock check counts, such             check does.
     as one reached through a slice (+54.9 ps,
     trial X).
62   The repair after the top's tree moved a      serious    Hold every register whose width the repair      Closed: trial AD; make check-clocks. The
     register 127 um from its leaf, which then               keeps in place through the repairs and          slice's flow does not hold its registers.
     read 84 ps of slew at TT (trial AB).                    legalizations after the tree.
63   The slice's scan inputs have no port         serious    Where the levels are built by script, a buffer  Closed: sign-off of trial AT's slice (run 108)
     buffer, so that hold repair can pad them;               on each scan input that meets none.             passes its electrical check.
     with the scripted tree no hold cell was
     needed on scan_in[1], and sign-off's port
     buffer rule failed (trial AF).
64   Placed on the scripted slice's own views,    serious    The top's floorplan and placement read the      Closed: trials AG and AS.
     the top's strip gates moved apart and its               builder slice's view, and the tree step's
     trunk's arms grew from 71 to 123 um; once               stamp names the slice's views and its
     the top was placed on the builder slice's               insertion file.
     view, its tree step no longer named the
     slice's views, so trials AQ and AR were
     read on a stale top.
65   The scripted trees cost power and hold       serious    Fewer stages below the gates, leaves and first  Open: run 108 (sign-off power, make
     cells: the slice's clock cells draw 4.6 mW              buffers sized to their load, pads of small      hold-classes).
     at sign-off against 2.7 mW (6.2 mW with x24             cells or none, and a trunk that shares more of
     pads and first buffers), and the hold cells             the path between groups.
     rose at both levels.
66   The top's port register band holds with 1.1  serious    Bring the merge's output gate, whose 266        Open: make check-clocks.
     ps to spare: the slices' earliest port                  registers come last, earlier, or the slices'
     registers and the merge's output registers              early port registers later.
     stand some 56 ps apart at every corner, and
     each change of the slice moved the worst
     register by 1 to 3 ps (trials AQ to AT).
67   The scripted trees cost the tops' sign-off   serious    Repair hold at the top with the margin that     Open: runs 109 and 111.
     hold: +4.8 ps at the base top and +5.0 ps               release 1.2 kept, on the scripted tree's own
     at the changed top against +11.7 and +11.8              insertion, and read it again at sign-off.
     ps, more than the 5 ps that the change may
     give up.
68   A chirp of fewer than 16 bins after a        minor      The specification, section 1.2, and the         Open, not tested: forbidden input, which no
     chirp whose last pair held bin 2k alone                 interface description, section 5, leave bin     requirement covers; a clear packet after
     reloads the lane's keep register before                 2k+1 unspecified with bins 0 to 15 until they   such a chirp primes those bins again. No
     that chirp's write-back, which then puts                prime again. The RTL is kept.                   bench run holds the case.
     bin 1's state into bin 2k+1. Found by
     reasoning on the lane's write-back.
===  ===========================================  =========  ==============================================  ==============================================

2 Fault patches
===============

The following table gives the patch of each finding and what the
sign-off configuration requires of it. A patch fails the bench when one
of the twelve testbench runs fails. Two further patches break what a
project check watches rather than a finding: ``sram_idle_enable`` (SRAM
enable count) and ``four_state_mask_valid`` (four-state check).

=======  =====================================  =======================================
Finding  Patch                                  Must fail
=======  =====================================  =======================================
1        finding01_gates_closed_in_reset        SRAM enable count
2        finding02_priming_by_chirp             bench
3        finding03_no_floor_clamp               bench
4        finding04_enables_switch_at_once       bench
5        finding05_word_withdrawn_on_overrun    bench
6        finding06_wake_with_beat               bench
7        finding07_mask_reads_first             bench
8        finding08_counters_not_copied          bench
9        finding09_threshold_with_beat          bench
14       finding14_lone_beat_kept               bench
15       finding15_clear_kept_raise             bench
16       finding16_no_minimum_step              bench
17       finding17_no_chirp_bins_end            bench
18       finding18_no_chirp_dropped             bench
19       finding19_wake_holds_itself            idle gate check
30       a1_compare_at_chirp_end                bench of the alarm copy
31       a2_alarm_behind_readout_gate           bench of the alarm copy
=======  =====================================  =======================================

Findings 43 to 59 lie in the clock steps and the specification, not in
the RTL, so they have no patch. Finding 10 has no patch, because its fault lies in the supply grid and
not in the RTL. Findings 11 to 13 are minor and have none. Findings 20
to 29 lie in the clock tree steps and the specification, not in the
RTL, so they have no patch either. The patches of findings 30 and 31 lie
in ``eco/alarm/faults`` and are applied to the alarm copy by the
``orthosie-alarm`` configuration. Findings 32 and 33 concern the ECO, and
34 to 42 the specification and the bench, so they have none. Finding 68
is met by the specification's text, with the RTL kept, so it has none.
