.. ===========================================================================
.. alarm_eco.rst : record of the interference alarm ECO
.. ===========================================================================

==============================
Interference alarm ECO
==============================

Release 1.2 adds ``ALARM_LIMIT`` and status word bit 38 (specification,
sections 5.2 and 5.3) to the routed top of release 1.1 as a functional
ECO. The frozen RTL, constraints and layout scripts still rebuild release
1.1's top, and the change is a patch set on a copy of the sources
(``eco/alarm``) with a scripted ECO stage on that top (``flow/alarm``).
The slice is not touched. Runs 97 to 99 are the trials, runs 100 to 102
the clean ``make signoff`` of release 1.2 and runs 103 and 104 its
release runs (``runs/README.rst``). The ECO's start, the routed release
1.1 top that the clean run rebuilt from the frozen scripts (run 101),
equals run 94's routed DEF byte for byte, and the changed top of run 102
equals that of run 99.

1 Netlist difference
====================

The limit travels beside the merge's packed delay line in registers of
its own, so the line keeps its 171 flops and their names. Synthesis of
the patched top with the frozen script gave 8,893 cells against 8,366,
3,502 registers against 3,369. ``scripts/compare_netlists.py`` compares
both netlists register by register, by structure and by 8,192 random
patterns of each input cone's registers, ports and macro pins. Structure
alone flagged 1,001 registers, because synthesis rebuilt logic that the
patch does not reach. The following table gives the difference by
function, the ECO's list of work.

=============================  =====  ==========================================================
Item                           Count  Names
=============================  =====  ==========================================================
new registers                  133    ``u_input.staged_alarm_limit`` (10), ``u_input.beat_limit``
                                      (10), ``u_merge.limit_line`` (90), ``u_merge.chirp_limit``
                                      (10), ``u_merge.end_limit`` (10), ``u_mask.current_alarm``,
                                      ``u_mask.pending_alarm``, ``u_mask.alarm_to_pending``
changed registers              1      ``u_mask.msk_data[38]`` (D)
changed clock-gate enables     1      ``u_mask.u_record_gate`` (ENA)
removed registers, outputs     0
restructured, same function    871    859 registers and 12 clock-gate enables, left as they are
=============================  =====  ==========================================================

2 ECO steps
===========

Each step saves a database in the ECO's work folder (``alarm_1_logic`` to
``alarm_6_repair``, then ``6_final``), and make redoes the ECO when the
content of its start, patch, scripts or settings changes.

- Logic: the cones of the 133 new registers, of ``msk_data[38]`` and of
  the record gate's enable are copied from the patched netlist. A cone
  net joins a frozen net only where an exact check over all values of its
  inputs proves the same function; 195 did. 353 gates were added and four
  frozen gates that drove nothing were removed: ``_09687_`` (the record
  gate's old enable) and ``_10437_`` to ``_10439_`` (the old input of
  ``msk_data[38]``).
- Scan: the new flops became SDFHx1 scan flops, linked in six runs, each
  behind the nearest chain flop of the same clock gate, in chains 16 to 18.
- Clock: each new flop hangs on a leaf net of its gate's existing tree
  with a driver of x6 or more and fewer than four sinks per unit of
  drive (17 leaves for 133 flops).
- Placement: the 90,519 fillers were taken out and the 486 new cells
  legalized with every other cell locked (6.9 um from their first places
  at most, 0.5 um on average).
- Routing: only the 742 nets whose pins changed were routed again,
  incrementally, on M2 to M7.
- Repair: frozen cells were held and no buffer removed. Setup and hold
  were repaired at the 141 ends of the changed paths, with 25 ps of setup
  and 14 ps of hold in hand there. It added 89 cells (19 hold cells, 70
  buffers) and moved 14 frozen gates of the late path from
  ``u_merge.count_sof`` into the compare from the R to the L flavour in
  place.
- Finish: 89,796 fillers back in their places, 723 under new cells, the
  gaps filled anew, the final views written and the GDS merged with the
  slice's.

The result is proved equal to the patched RTL in two steps, both
EQUIVALENT: the routed netlist against the resynthesized one register by
register, with ``scan_en`` held at 0, then that netlist against the RTL
through the synthesis stages (``make alarm-equiv``).

3 Frozen figures
================

The following table gives the ECO's figures from the sign-off frozen
check against their goals, which were set from the synthesized size
before the first ECO run and kept as set.

==================  =======  =====  ============================================
Figure              Run 102  Goal   Note
==================  =======  =====  ============================================
cells_added         575      1,000  133 flops, 353 gates, 89 repair cells
cells_removed       4        20     the four gates of section 2
cells_resized       14       20     frozen gates moved to the L flavour in place
cells_moved         0        0
nets_rerouted       942      3,000  the router's own count was 355 frozen nets
==================  =======  =====  ============================================

The frozen check keeps ports, pins, pin order, outline, placement and
clock tree, and layers M8 and M9, with the 133 new flops (added clock
sinks) and the four removed gates as its exceptions.

4 Worst paths through the new logic
===================================

The worst setup path of the new logic runs from ``u_merge.count_sof``
through the frozen counters' next-state logic into the compare and on to
``u_mask.current_alarm``. The router read +15.2 ps on it at SS, and
sign-off puts it above its five worst core_clk paths, which all read
+20.6 ps or more and are frozen paths:

.. code-block:: text

   Startpoint: u_merge.count_sof$_DFF_P_
   Endpoint: u_mask.current_alarm$_DFFE_PP_
     1106.3 v _10748_/Y (AO32x1_ASAP7_75t_R)
     1154.8 v alarm_eco_11476/Y (AO32x1_ASAP7_75t_L)
     1458.3 v u_mask.current_alarm$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                       15.2   slack (MET)

The worst hold path of the new logic, ``u_merge.limit_line[50]`` to
``limit_line[67]`` at FF, read +17.3 ps. The worst setup path of the whole
top moved to the frozen ``msk_ready`` input into ``u_mask.u_pin_gate``:
the 133 new registers shifted the block's mean clock arrival by about
2 ps, and with it the port budgets that count from it.

5 Before and after
==================

The following table gives release 1.1's figures (runs 93 and 94) beside
those of the changed top (run 102 of the clean run, whose layout and
figures equal run 99's).

==========================================  ====================  ====================
Figure                                      Release 1.1 (93, 94)  Release 1.2 (102)
==========================================  ====================  ====================
Top sign-off setup core / cube (ps)         +24.5 / +74.0         +20.6 / +73.9
Top sign-off hold (ps)                      +11.7                 +11.8
Flat timing setup / hold (ps)               +11.2 / +10.2         +11.7 / +10.3
Clock check, worst port register (ps)       +26.2                 +25.8 (cube +20.3)
Clock slew at TT, worst register pin (ps)   under 60              50.4
Top hold cells (of registers)               1,537 of 3,375        1,556 of 3,508
                                            (45.5%)               (44.4%)
Top registers, SLVT share                   3,375, 0%             3,508, 0%
Instances, whole block                      113,001               113,572
Full load, core domain (mW)                 57.6                  57.8
Short range (mW, of full load)              31.2 (54.2%)          31.5 (54.4%)
Idle (mW, of full load)                     0.65 (1.1%)           0.65 (1.1%)
Clock-gated core flops                      27,207 of 27,229      27,340 of 27,362
Sign-off power, top (mW)                    309.0                 309.5
==========================================  ====================  ====================

The core_clk setup margin fell by 3.9 ps, within the 5 ps allowed, and
every other margin held or improved. The 19 new hold cells sit on the
new logic, and the hold cells' share of the top's registers fell.

6 Failed trials
===============

The following table gives the trials that failed and what changed after
each. Runs 97 and 98 are numbered sign-off runs. The others were judged
by the ECO's own timing report and by sign-off runs of a few checks, and
are not numbered.

==========  ===================================================  ==========================================
Trial       Failure                                              Change
==========  ===================================================  ==========================================
run 97      ``equiv`` and ``rtl`` failed on the ten              A cone net joins a frozen net only after
            ``u_input.staged_alarm_limit`` registers: a cone     an exact check of its function over all
            net had joined a frozen net that random patterns     input values.
            had taken for equal, a rare address-decode term
run 98      the clock check failed at TT with 94 ps of slew      A leaf takes new flops only with a driver
            at ``u_input.beat_limit[7]`` (four flops on a        of x6 or more and fewer than four sinks
            BUFx4 leaf); the frozen check failed for want of     per unit of drive. The exceptions were
            its exceptions                                       added to the configuration.
unnumbered  with 10 ps of hold in hand at the changed ends,      14 ps of hold in hand there.
            sign-off read +9.2 ps on the new ``beat_limit``
            flops where the router read +13.9 ps
unnumbered  a direct proof of the routed netlist against the     The proof goes in two steps through the
            RTL stayed undecided after 20 minutes                resynthesized netlist.
==========  ===================================================  ==========================================

Run 98's sign-off was stopped during its DRC once run 99 was made.

7 Not checked
=============

- The slice is not rebuilt for the change. Its sign-off run stands as
  release 1.1's, and make rebuilds it byte for byte.
- The bench of sign-off takes twelve runs, so five release 1.1 runs
  count there only for coverage and mutants; all 17 runs pass in both
  simulators and at one lane by make.
