.. ===========================================================================
.. design_review.rst : faults found in the plan and their cover
.. ===========================================================================

==========================
Orthosie-IMC plan review
==========================

The plan was reviewed before design work against the customer's
requirements, by working concrete cases through it. Findings 1 to 13 came
from the first review, and findings 14 to 19 from a second review of the
plan. Every finding below held for the plan as first written, and the
fix is now part of the Orthosie-IMC specification. The testbench runs are
named by their ``+test`` argument, and the project checks are those of
the Orthosie-IMC testbench runs, section 6. For every serious finding but
10, a patch in ``tests/faults`` puts the plan's fault back into the RTL,
and the sign-off tool's fault check shows that the named run or check
then fails (section 2). All 17 patches failed as expected in the whole
sign-off run of the top of run 20 of the Orthosie-IMC run table. The
reset runs were regenerated after that run, with power-up resets of the
minimum 16 cycles.

1 Findings
==========

The following table gives each finding with its failing case, its
severity, the fix and the test or run that covers it.

===  ===========================================  ========  ==============================================  ==============================================
No.  Failing case                                 Severity  Fix                                             Covered by
===  ===========================================  ========  ==============================================  ==============================================
1    A slice starts with its gate-enable flop     serious   Every clock gate is held open while its         Every run resets first from a random start
     at 0 and stale valid bits at 1. The                    domain's synchronized reset is asserted.        state in the sign-off gate-level runs.
     synchronous reset never reaches the                    Minimum reset length 16 cycles.                 reset_core, reset_cube and reset_both from
     gated flops, and a phantom write-back                                                                  power-up resets of 16 cycles. SRAM enable
     follows.                                                                                               count over every run. Gate rule check
                                                                                                            (open in reset) at every gate.
2    A 300-bin first chirp primes words 0 to      serious   A primed length per slice. Bins at or beyond    priming
     149 only, so a later 512-bin chirp uses                it are priming bins. Beats before the first
     never-written state.                                   start of chirp after reset are discarded.
3    A bin at zero for about 21 clean chirps      serious   Every reference update is clamped to at least   floor
     drives R to 0 and is then flagged for                  the floor, which is at least 1.
     good.
4    An enable or parameter change while the      serious   Enables, parameters and the buffer select       config
     last beats of a chirp are in the pipeline              travel with the beats and switch as the
     merges wrong slices and misfiles the last              start-of-chirp beat passes each stage.
     mask word.
5    A presented mask word is withdrawn on        serious   A presented word is held until accepted. The    backpressure, with stability assertions on
     overrun, and two chirps run together                   cut chirp closes with its own status word.      msk_data and msk_last
     without msk_last.
6    The wake and the beat half reach the slice   serious   The wake is launched from the top input         wake
     on the same edge, so bin 0 of every frame              stage, one edge ahead of the beat half.
     is lost.
7    With reads first on the mask macro, the      serious   Writes have priority. The read-out pauses       workload, every mask word compared
     second write of chirp n+1 finds the write              while the words already read wait in its
     buffer full and mask words are lost.                   capture slots.
8    Counter words of chirp n are sent while      serious   Counts are cleared at each start of chirp at    workload, interference differs per chirp
     chirp n+1 counts, so they report the                   the merge and copied at chirp end into a
     wrong chirp.                                           read-out set.
9    The threshold word lags its beat half by     serious   The threshold of pair k reaches the slices      workload, threshold differs in every bin
     one cycle and is used for the wrong pair.              one cycle after the pair's first beat half,
                                                            and each lane latches it for bin 2k.
10   Separate VDD and VSS bump grids offset by    serious   One 50 um array with VDD and VSS in a           IR estimate at the floorplan on the bump
     25 um break the 50 um pitch, and a grid                checkerboard, used as the only sources. All     sources, and the sign-off drop of each level
     sized on them reaches 5% drop.                         34 macros count at full load.                   against its own share (slice 0.8%, top 1.6%)
11   One lane cannot carry a full-rate stream.    minor     At one lane the block carries a half-rate       The testbench drives the rated rate of the
                                                            stream.                                         built setting and prints the lane count.
                                                                                                            Every run at half rate at one lane
                                                                                                            (``make bench-one-lane``).
12   Gates that close as soon as no beat          minor     Idle starts once the pipeline is empty and      idle
     arrives stop the last chirp's read-out.                the last read-out has been accepted.
13   Two stacked 256x32 macros do not fit below   minor     Each lane's 256x32 macros form a facing pair    Floorplan check in CI. Hold buffer classes of
     the 256x128 band and narrow its pin                    in its southern corner. The slice macros'       the routed slice: none in front of a macro
     channels.                                              clock pins lead their registers by 100 ps at    (run 25).
                                                            SS.
14   A chirp ends on an even beat and the next    serious   A lone even beat directly followed by a start   gaps
     start of chirp follows in the next cycle,              of chirp is discarded and counted.
     so two bins need one lane in one cycle.
15   A clear packet between short chirps is       serious   Only a chirp that starts after the latest       config
     undone when the next start of chirp                    clear or enable raises the primed length. A
     raises the primed length again.                        clear cancels the raise of the open chirp.
16   With r = 6, T = 4.0 and R = 10, a clean      serious   A clean bin whose magnitude differs from R      floor
     bin of mean magnitude 50 can never raise               moves R by at least one towards it.
     R, so it is replaced for good.
17   The last short chirp of a frame stays open   serious   CHIRP_BINS ends a chirp after its last bin.     idle, priming
     through the gap, and its mask carries                  Mask words that the chirp did not write are
     words from an older chirp.                             sent as zero.
18   A mask stall over more than two chirps       serious   An older ended chirp whose read-out has not     backpressure
     mixes masks and counts of different                    started is dropped. The status word carries a
     chirps.                                                sequence number and a dropped bit.
19   The gate-enable flop holds itself set, so    serious   The wake flop registers only the wake, and      idle power figure and the idle gate check of
     the slice root gate never closes again.                the busy term excludes both enable flops.       the slice root gates
===  ===========================================  ========  ==============================================  ==============================================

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
=======  =====================================  =======================================

Finding 10 has no patch, because its fault lies in the supply grid and
not in the RTL. Findings 11 to 13 are minor and have none.
