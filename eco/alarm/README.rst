.. ===========================================================================
.. README.rst : patch set of the release 1.2 interference alarm
.. ===========================================================================

===========================================
Orthosie-IMC release 1.2 interference alarm
===========================================

1 Patch set
===========

Release 1.1 stays as it is. The alarm change is kept as patches, which
``make alarm-copy`` applies in the order of the following table to a copy
of ``rtl/``, ``tb/``, ``model/``, ``tests/`` and the check scripts in
``build/alarm/src/``. A hunk that does not apply without fuzz stops the
copy.

=================  ==========================================  ===================================================
Patch              Files                                       Change
=================  ==========================================  ===================================================
``rtl.patch``      ``orthosie.v``, ``orthosie_input.v``,       ``ALARM_LIMIT`` at address 0x05 and status word
                   ``orthosie_merge.v``, ``orthosie_mask.v``   bit 38
``model.patch``    ``model/orthosie_model.py``                 the chirp's limit, staged like every register, and
                                                               the alarm of each ended chirp in its status word
``vectors.patch``  ``model/gen_vectors.py``,                   five new runs, which the one-lane build runs too
                   ``model/gen_one_lane.py``
``bench.patch``    ``tb/orthosie_tb.sv``                       bit 38 of every status word against the vectors
=================  ==========================================  ===================================================

The copy is rebuilt only when the content of one of its inputs changes.

2 Vectors
=========

The copy holds no committed vector file. After the patches, the copy's own
``gen_vectors.py`` and ``gen_one_lane.py`` write every case into
``build/alarm/src/tests/cases/``, the twelve runs of release 1.1 included,
and each file names its generator and case in its first line. Both run from
fixed seeds in about 6 s. No run of release 1.1 writes ``ALARM_LIMIT``, so
their files come out byte for byte as committed in ``tests/cases/``.

Every new run lists the alarm that each of its ended chirps must carry, and
the generator stops when the model disagrees with that list. The runs use a
quiet spectrum whose noise stays far below a reference floor of 256, so
exactly the bins given a strong spike are replaced once their slice is
primed.

3 New runs
==========

The following table gives the new runs. Chirps hold 16 bins unless stated.
The cases follow the Orthosie-IMC specification, section 5.3.

===================  ==========================================================================
Run                  Cases
===================  ==========================================================================
``alarm_last_beat``  limit 0 with the only replaced bin on the last beat of a chirp ended by
                     count, by the next start of chirp (with no gap, after two idle edges and
                     after a configuration beat) and on an even last beat, and a limit equal
                     to the count
``alarm_staging``    a write of 0 or 512 just before the start of chirp that ends the chirp
                     running with the other value, by start of chirp and by count, two writes
                     before one chirp in both orders, writes inside a chirp, other writes and
                     packets to address 0x05, a value with bits above 9 set, and a clear
``alarm_limits``     one channel replaced in all 512 bins against 512, 511 and 1023, limit 0
                     on each of the 16 channels, limit 4 against counts 4 and 5, 513 against
                     every bin replaced, and spikes in a disabled slice and after it is enabled
                     again
``alarm_overrun``    back-to-back chirps where the cut chirp has the alarm and the next has
                     not and the reverse, ``msk_ready`` low over three ends so that the middle
                     chirp is dropped, and chirp ends swept over the cycle in which the
                     previous status word is taken, so that the waiting record is promoted
                     in the cycle of its alarm; chirp ends two cycles apart (a chirp of one
                     even beat and an empty cycle between two starts of chirp, limit 0, the
                     alarm on either chirp) with the port idle, so that the second end cuts
                     the first, with the previous status word held, so that it drops the
                     first, with that word taken one cycle after the first end, so that the
                     second chirp is read out at once with the dropped bit, and with it taken
                     in the cycle of the first end, so that the first is promoted with its
                     alarm and then cut
``alarm_reset``      core reset in mid-chirp and in mid-read-out after chirps with the alarm,
                     then chirps that run with the reset limit of 512 until a new write
===================  ==========================================================================

4 Testbench
===========

Bit 38 of every status word is compared with the expected status word of the
chirp that the word names, so a cut chirp is held to its own alarm. Bits 47
to 39 are compared with zero as before.

The overrun bit is now also expected on a chirp that sent all 132 mask and
counter words, when the next chirp ended at the merge before the status word
was presented. The specification, section 4.3, allows this cut, and the
sweep in ``alarm_overrun`` reaches it. The merge sees a chirp end 11 edges
after the input edge that the vectors give as its end (``END_TO_MERGE``).

5 Faults
========

Two patches in ``faults/`` put back the faults that the design review of the
alarm timing named. Each is applied to the copy, after the patch set, by
``make alarm-bench ALARM_FAULT=eco/alarm/faults/NAME.patch``. Their paths
start at the project root (``build/alarm/src/rtl/``), and the copy takes
them with ``patch -p4`` from inside, because patch does not follow the link
that ``build/`` may be.

The following table gives the runs that fail with each fault.

========================================  ========================================================
Patch                                     Failing runs
========================================  ========================================================
``a1_compare_at_chirp_end.patch``         ``alarm_last_beat``, ``alarm_staging``, ``alarm_limits``
``a2_alarm_behind_readout_gate.patch``    ``alarm_last_beat``, ``alarm_staging``, ``alarm_overrun``
========================================  ========================================================

6 Make targets
==============

The targets are defined in ``tests/alarm.mk``, and the simulator command
lines of the four-state runs in ``tools/alarm_bench.mk``.

==========================  ===============================================================
Target                      Work
==========================  ===============================================================
``alarm-copy``              the patched copy and its vectors in ``build/alarm/src/``
``alarm-bench``             all 17 runs in Verilator
``alarm-bench-four-state``  all 17 runs in the four-state simulator with the macro and gate
                            monitors, then the SRAM enable, gate rule and idle gate checks
                            on their logs, and the unknown-value check on ``reset_both``
                            and ``alarm_reset``
``alarm-one-lane``          all 17 runs of the one-lane build on the copy
==========================  ===============================================================

Sign-off takes at most twelve runs in a design description.
``designs/orthosie_alarm.json`` therefore lists the five new runs with
``workload``, ``short_range``, ``gaps``, ``config``, ``backpressure``,
``reset_core`` and ``reset_both``, and the other five runs go into an extra
bench of the sign-off configuration.
