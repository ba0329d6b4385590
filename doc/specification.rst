.. ===========================================================================
.. specification.rst : Orthosie-IMC functional and physical specification
.. ===========================================================================

==========================================
Orthosie-IMC interference canceller
==========================================

Orthosie-IMC removes interference from the beat spectra of a 16-channel
automotive imaging radar. It sits between the range FFT and the radar-cube
writer, takes one 256-bit beat per cycle at 1.0 GHz, replaces bins that are
corrupted by interference with a prediction from the previous chirp, and
reports a per-chirp mask of the replaced bins, with an alarm for chirps in
which one channel had more replaced bins than a set limit. It is built in ASAP7 as four hardened slices
under one top level. This document is the specification of release 1.2.
Where release 1.1 behaves differently, the section says so, and section 15
lists the releases. The ports, registers and word formats are given in the
Orthosie-IMC interface description, which is part of it.

1 Data flow
===========

1.1 Beats and bins
------------------

A data beat carries one bin of eight channels, each as a 16-bit signed I
sample and a 16-bit signed Q sample. A bin of all 16 channels takes two
beats. The even beat of a bin carries channels 0 to 7 and the odd beat
carries channels 8 to 15. Channel ``j`` of a beat is in bits
``[32j+31:32j]``, with I in the lower half and Q in the upper half.

A chirp starts with the data beat that has ``fft_sof`` set. That beat is
the even beat of bin 0. The beats of a chirp then alternate between even
and odd, bin by bin, whatever gaps the stream holds. Beat parity is
therefore counted from the start of chirp and is never signalled.

1.2 Chirp end
-------------

The number of bins of a chirp is set by the register ``CHIRP_BINS``
(16 to 512, reset value 512). A chirp ends at the first of these events:

* the odd beat of bin ``CHIRP_BINS - 1`` is accepted (end by count);
* a data beat with ``fft_sof`` set is accepted (end by start of chirp).

A chirp that is shorter than ``CHIRP_BINS`` and is followed by a gap
therefore stays open until the next start of chirp. A chirp must hold at
least 16 bins. For a chirp of fewer bins, the predictions and flags of
bins 0 to 15, and of bin ``2k+1`` of the chirp before it where that
chirp's last pair held bin ``2k`` alone, are not specified until those
bins prime again. Framing, latency and the mask port still behave as
specified.

1.3 Discarded beats
-------------------

A data beat is discarded when it arrives after a core reset and before the
first start of chirp, when it lies beyond bin ``CHIRP_BINS - 1`` of the
open chirp, when it arrives after the chirp has ended by count and before
the next start of chirp, or when it is a lone even beat. A lone even beat
is the even beat of a bin whose next data beat, in the very next cycle,
has ``fft_sof`` set, also when that beat is itself discarded. A discarded
beat with ``fft_sof`` set neither ends nor starts a chirp. A lone even
beat is discarded because the lanes of slices 0 and 1 would need two
cycles for it while the new chirp's first beat already needs them in the
second cycle. A discarded beat produces no output, touches no state and
raises the discard count in the chirp's status word. An even beat followed
by at least one cycle without a data beat (an empty cycle or a
configuration beat) before the start of chirp is not lone and is not
discarded. Its bin then has channels 0 to 7 only. A configuration beat is
never discarded.

1.4 Distribution and slices
---------------------------

Slice ``s`` serves channels ``4s`` to ``4s+3``. Slices 0 and 1 take the
even beats (data bits ``[127:0]`` and ``[255:128]``), and slices 2 and 3
the odd beats. Each slice has ``LANES`` lanes (two as built). At two lanes
each lane owns two channels. A lane receives both of its bins in one cycle
and processes them in consecutive cycles, so it works at one bin per cycle
at full load. At one lane, a single lane serves all four channels of its
slice, and the block carries a half-rate stream of at most one beat in two
cycles. At one lane an ``fft_sof`` beat must also follow an even beat that
ends a chirp by at least four cycles. The block's behaviour when either rule is broken at
one lane is not specified.

The cleaned output carries every accepted data beat, in order, exactly 13
cycles after it entered (section 6). It has the same layout as the input,
with one replace flag for each of its eight channels.

2 Lane function
===============

2.1 Number formats
------------------

The following table gives the number formats that the reference model and
the RTL share. All arithmetic is two's complement.

============================  ==========================================  ==========================
Quantity                      Format                                      Home
============================  ==========================================  ==========================
Input bin x                   signed 16-bit I and Q                       stream
Magnitude m                   unsigned 16-bit                             computed
Threshold T[b]                unsigned 16-bit, 12 fraction bits           top 256x32, two bins a word
Reference R[b]                unsigned 16-bit integer                     lane 256x32, two bins a word
Previous value P[b]           signed 16-bit I and Q                       lane 256x128
Weight W[b]                   signed 16-bit I and Q, 14 fraction bits     lane 256x128
LMS shift k                   unsigned 4-bit, 0 to 15                     register
Reference shift r             unsigned 4-bit, 0 to 15                     register
Reference floor F             unsigned 16-bit, 1 to 65535                 register
============================  ==========================================  ==========================

2.2 Magnitude
-------------

The magnitude uses alpha-max-plus-beta-min with alpha = 1 and beta = 3/8::

    a = max(|I|, |Q|)
    b = min(|I|, |Q|)
    m = a + ((3 * b) >> 3)

``|I|`` of -32768 is 32768. The largest m is 45056, so m fits 16 bits
unsigned with no saturation. The shift truncates.

2.3 Corruption test
-------------------

A bin is corrupted when ``m * 4096 > T[b] * R[b]``. Both sides are exact
unsigned integers of at most 32 bits, so the test has no rounding.

2.4 Prediction
--------------

The prediction is ``p = W[b] * P[b]``, a complex product::

    pi_full = Wi * Pi - Wq * Pq
    pq_full = Wi * Pq + Wq * Pi
    pi = sat16((pi_full + 8192) >>> 14)
    pq = sat16((pq_full + 8192) >>> 14)

``>>>`` is an arithmetic shift, so the rounding is half up. ``sat16``
limits to -32768 and 32767. The full sums need 33 bits.

2.5 Output and flags
--------------------

A corrupted bin that is not a priming bin leaves as ``p`` with its replace
flag set. Every other bin leaves as its input ``x`` with the flag clear.
The flag is also the bin's bit in the mask and the event that the
channel's counter counts.

2.6 Weight update
-----------------

A clean bin that is not a priming bin updates its weight by the complex
sign-error rule ``W += 2^-k csgn(x - p) conj(P)``, in the weight's own
units::

    ei = x.I - pi                       (17-bit signed)
    eq = x.Q - pq
    si = sgn(ei)                        (-1, 0 or +1)
    sq = sgn(eq)
    vi = si * Pi + sq * Pq              (18-bit signed)
    vq = sq * Pi - si * Pq
    di = (k == 0) ? vi : (vi + 2^(k-1)) >>> k
    dq = (k == 0) ? vq : (vq + 2^(k-1)) >>> k
    Wi' = sat16(Wi + di)
    Wq' = sat16(Wq + dq)

A corrupted bin leaves its weight unchanged.

2.7 Reference update
--------------------

A clean bin that is not a priming bin moves its reference towards its
magnitude::

    d  = m - R                          (17-bit signed)
    s  = d >>> r
    s  = (d > 0 and s == 0) ? 1 : s
    R' = max(R + s, F)

The step of at least one upwards lets a reference that is small against
``2^r`` rise again, and the clamp to the floor keeps a bin from locking
into the corrupted state through a zero reference. A corrupted bin leaves
its reference unchanged.

2.8 Previous value
------------------

``P[b]`` always takes the bin's output value: ``p`` for a replaced bin and
``x`` for every other bin.

2.9 Priming
-----------

State is invalid after a core reset, after a clear packet and after a slice
is enabled. Each slice therefore keeps a primed length ``L``, in bin pairs,
from 0 to 256. Bin ``b`` of a chirp is a priming bin when ``b >= 2L``,
with ``L`` as it stood when the chirp started in that slice. A priming bin
raises no flag, leaves as its input, reads no state, and writes ``P = x``,
``W = 1.0`` (Wi = 16384, Wq = 0) and ``R = max(m, F)``.

``L`` changes only at chirp boundaries:

* a core reset sets ``L`` to 0;
* a chirp that starts after a clear packet, or that is the first chirp
  after the slice was enabled, starts with ``L = 0``. A slice is enabled
  at a start of chirp when its ``SLICE_EN`` bit is set for that chirp and
  was clear for the chirp before;
* when a chirp ends, ``L`` becomes ``max(L, n)``, where ``n`` is the
  number of whole bin pairs (both bins, all four of the slice's
  channels) that the chirp wrote in that slice. A clear packet that
  arrives while the chirp is open cancels this raise, so a chirp never
  marks as primed a bin that was written before the packet.

A chirp whose last pair holds only bin ``2k`` (an odd ``CHIRP_BINS``, or an
early end) writes bin ``2k`` when the chirp ends. That pair is not whole and
does not raise ``L``.

3 Configuration
===============

A configuration packet is a beat with ``fft_valid`` and ``fft_cfg`` set. It
carries no bin, produces no output and does not count as a beat of the
chirp for parity. ``fft_sof`` is ignored on it. Its opcodes are register
write, threshold write and clear, with the layouts that the interface
description gives.

A register write goes to a staged copy of the register. The staged values
become active for the first chirp that starts after the packet, also when
its start-of-chirp beat follows the packet in the very next cycle, and
each pipeline stage switches to them as that beat passes. Bins of the open
chirp keep the values that they started with. Of two writes to one
register before a start of chirp, the later one takes effect. A clear also
waits for the next start of chirp (section 2.9), and it changes no
register.

A threshold write changes the threshold word at once. It applies to every
bin pair whose first data beat is accepted after the packet, and never to
a pair whose first beat came before it.

4 Mask port
===========

4.1 Words of a chirp
--------------------

For each chirp the mask port sends 133 words: 128 mask words, four
counter words and one status word, in that order, with ``msk_last`` on
the status word. Mask word ``j`` holds the flags of bins ``4j`` to
``4j+3`` of all 16 channels. Mask words that cover no bin of the chirp are
sent as zero, and a bin of the chirp with only its even beat has zero
flags for channels 8 to 15. The counter words give, for each channel, the
number of replaced bins of the chirp. A disabled slice's channels report
zero. The status word gives the chirp's sequence number, bin count, slice
enables, discard count, the overrun and dropped bits and, from release
1.2, the alarm bit (section 5.2).

4.2 Read-out
------------

The read-out of a chirp starts in cycle T+1 (section 5.1), or in the
second cycle after the one in which the previous status word is accepted,
whichever is later. Its first word is presented four cycles after the
start, or five where a mask write takes the cycle of its read. The mask of
chirp ``n`` is read from one half of the mask memory while chirp ``n+1``
is written to the other. A word presented on the port is held, with
``msk_last``, until it is accepted. Mask writes have priority over
read-out reads. The read-out issues no read in a write cycle, while the
words that it has already read wait in three capture slots ahead of the
port. From its first word to the acceptance of its status word, a chirp's
133 words take at most 152 cycles while ``msk_ready`` stays high.

4.3 Overrun and dropped chirps
------------------------------

When chirp ``n+1`` ends at the merge (cycle T, section 5.1) in or after
the cycle in which chirp ``n``'s read-out starts (section 4.2), and chirp
``n``'s status word is not presented in that cycle, chirp ``n`` is cut
short, possibly before its first word. The word that is presented stays
presented until it is accepted, no further mask or counter word of chirp
``n`` is sent, and chirp ``n``'s status word follows with the overrun bit
set. The received words of a cut chirp are therefore a prefix of its 132
mask and counter words, followed by its status word. A cut read-out may
already have read up to three mask words ahead of the port, which are then
not sent.

The counter words and the status word that a cut chirp sends are its own.
A counter word takes its counts from the read-out set (section 5.1) when
it moves to the port register. The next chirp's end replaces that set in
the cycle after the cut, and from the cut on no counter word of the cut
chirp moves to the port. A counter word that is presented at the cut was
therefore taken before it. The status word of a cut chirp carries its own
alarm bit, also when none of its counter words was sent, and never that
of the chirp that cut it.

When a chirp ends at the merge before the read-out of an older ended chirp
has started, the older chirp is dropped without any word, and the newer
chirp's status word has the dropped bit set. The dropped chirp's alarm is
lost with its words. The sequence numbers in the status words show which
chirps were dropped. No stall of the mask port ever reaches the FFT stream
or the cleaned output.

5 Counters and alarm
====================

5.1 Counters
------------

There are 16 per-channel counters of replaced bins. They are cleared at
each start of chirp at the merge and copied at the chirp's end into a
read-out set, from which the counter words are sent. A chirp ends at the
merge in the cycle in which its last beat (end by count) or the next
chirp's start-of-chirp beat (end by start of chirp) leaves the last stage
of the delay line and is at the input of the merge register. This cycle
is called T below. The counters take the replace flags
from a register one cycle behind the merge, because the slice outputs
reach the top strip late. The read-out set is therefore written in cycle
T+1, and it then holds the final counts, the flags of the chirp's last
beat included, whichever way the chirp ended.

5.2 Interference alarm
----------------------

From release 1.2 the status word carries an alarm bit. It is set when
the count of at least one of the 16 channels, as the chirp's counter word
carries it, is greater than the ``ALARM_LIMIT`` that the chirp ran with.
``ALARM_LIMIT`` is staged like every register (section 3). A channel
counts at most 512 bins in a chirp, so the reset value 512 and any stored
value above it keep the bit clear. The register stores bits [9:0] of the
written value, so a write of 1024 stores 0. A limit of 0 sets it when any bin of the
chirp was replaced, and a count equal to the limit does not set it. A
disabled slice's channels count zero and never set it. In release 1.1 the
bit is always zero and there is no ``ALARM_LIMIT``.

The limit travels with each beat through the delay line, and the merge's
chirp limit register takes it from the start-of-chirp beat. During cycle T
that register still holds the ending chirp's limit. The edge that closes
cycle T copies it into the end limit register, together with the chirp's
other end fields (last bin, slice enables, discard count), and for an end
by start of chirp the same edge loads the next chirp's limit. In cycle T+1
the merge compares the final counts, the values that the read-out set
takes in that cycle, with the end limit. The next chirp's limit is never
used in the compare. The result is written in cycle T+1 into the status
record that holds the chirp, whether the chirp is then under read-out or
waiting for it, and the clock gate of the status records is also opened
in that cycle. The bit then stays with the chirp until its status word is
sent, through a cut (section 4.3) as well.

Chirp ends at the merge lie at least two cycles apart, because a
start of chirp in the very next cycle makes the beat before it a lone
even beat. They can be exactly two cycles apart, for a chirp of a single
even beat followed by one cycle without a data beat. The compare and the
record write must therefore both be made in cycle T+1, on the read-out
set's inputs, before the next chirp end can move or replace a record.

5.3 Alarm cases
---------------

The following table gives the alarm bit in the cases that can meet it.
Counts and limits are those of the chirp named in the case.

=========================================  =========================================================
Case                                       Alarm bit
=========================================  =========================================================
Chirp ended by count, the only replaced    Set with limit 0. The compare in cycle T+1 includes the
bin on its last beat                       last beat, as the counter word does.
Chirp ended by the next start of chirp,    Set with limit 0. The last beat is in the counters by
the only replaced bin on its last beat     the end of cycle T, and the compare uses the ending
                                           chirp's limit.
Limit written mid-chirp or directly        The open chirp keeps its limit. The chirp that the next
before the next start of chirp             start of chirp opens runs with the new one.
Two writes before one start of chirp       The later value counts.
Clear packet                               No effect on the limit.
Limit 0                                    Set when any bin of the chirp was replaced.
Limit equal to the highest count           Clear.
Limit 512 (reset) or 513 to 1023           Clear.
Write of 1024 or more                      Bits [9:0] are stored, so 1024 acts as limit 0.
Disabled slice                             Its channels never set the bit. The enabled slices'
                                           channels set it as usual.
Chirp cut short by an overrun              Its status word carries its own alarm. The chirp that
                                           cut it reports its own alarm in its own status word.
Chirp that ends as the previous status     The bit follows the chirp when its record moves to the
word is accepted                           read-out one cycle later.
Dropped chirp                              Lost with its words. The next status word that is sent
                                           has the dropped bit and its own alarm.
Chirp ends two cycles after the previous   Each chirp's bit goes to its own record, also when the
one                                        second end cuts, drops or promotes the first.
First chirp after a clear packet, a core   Its bins are priming bins in the slices concerned
reset or a slice enable                    (section 2.9), which raise no flag, so those channels
                                           never set the bit.
Chirp after a chirp of fewer than 16 bins  The flags of bins 0 to 15, and of bin 2k+1 where the
                                           chirp before the short one ended with bin 2k alone in
                                           its last pair, are not specified until those bins prime
                                           again (section 1.2), so neither are the counts and alarm
                                           bits of those chirps.
Core reset mid-chirp                       The open chirp sends no word. The limit returns to 512,
                                           and chirps after the reset run with it until a write.
Core reset mid-read-out                    The read-out stops without a status word, so the alarm
                                           of that chirp and of a waiting chirp is not sent.
One lane in each slice                     As at two lanes.
=========================================  =========================================================

6 Pipeline and latency
======================

The latency from the input port to the cleaned output port is 13 cycles
for every bin: a beat sampled at rising edge ``n`` of ``core_clk`` is
presented on ``cln_*`` after edge ``n+12`` and sampled by the receiver at
edge ``n+13``. The limit is 15. The following table gives the stages.
Edge e1 is the edge at which the top input register captures a beat.

==================  ======  ================================================================
Stage               Cycles  Content
==================  ======  ================================================================
Top input           1       e1: beat register, packet decode, wake, threshold read
Top distribution    1       e2: beat half to the slices, slice wake flop captures the wake
Slice input         1       e3: boundary register on the opened slice clock, state read
Slice datapath      7       magnitude, T times R, W times P, compare, select, updates
Slice output        1       boundary register, first channel of each lane held one cycle
Top merge           1       slice pair by beat parity, counters, mask packing
Top output          1       output register
==================  ======  ================================================================

The threshold word of pair ``k`` reaches the slices one cycle after the
first beat half of that pair. Each lane latches it with ``P``, ``W`` and
``R`` at its state-data stage for bin ``2k`` and keeps it for bin
``2k+1``. The two spare cycles against the limit are the margin for later
pipeline changes.

7 Memories
==========

The design holds 34 single-port macros of the kit. Each word holds two
adjacent bins, so one read and one write serve a bin pair. The following
table gives them.

================  ===========  =====  =====================================  ======================================
Macro             Size (um)    Count  Word k                                 Accesses
================  ===========  =====  =====================================  ======================================
fakeram_256x128   16.72 x 84   16     P and W of bins 2k and 2k+1            one read, one write a pair
fakeram7_256x32   8.36 x 42    16     R of bins 2k and 2k+1                  one read, one write a pair
fakeram7_256x32   8.36 x 42    1      T of bins 2k and 2k+1                  one read a pair for all channels
fakeram_256x64    16.72 x 42   1      mask of 4 bins, buffer in address 7    one write a 4 bins, one read a word sent
================  ===========  =====  =====================================  ======================================

In a state word, bin ``2k`` is in bits ``[63:0]`` as ``{Wq, Wi, Pq, Pi}``
from high to low, and bin ``2k+1`` in bits ``[127:64]`` alike. In a
reference or threshold word, bin ``2k`` is in bits ``[15:0]`` and bin
``2k+1`` in bits ``[31:16]``.

A lane reads word ``k`` when bin ``2k`` arrives and writes it back after
bin ``2k+1``. On a lane macro reads have priority. A write that meets the
arrival of an even bin, read or not, waits in a one-word write buffer,
which is always empty before the next write, because even bins reach one
channel's macro at most once in four cycles. A priming pair is not read.
On the mask macro writes have priority. A macro is enabled only in a cycle
in which it is read or written, and no read is issued during priming or in
a disabled slice. The macros' contents are not initialized by reset. The
threshold profile must be written after power-up and is kept through a
core reset.

8 Clocks, resets and modes
==========================

8.1 Clocks
----------

The following table gives the clocks. They are asynchronous to each
other, and no data crosses between them, because the pass-through lies
wholly in the cube domain.

===========  ==========  ========  ========  ===============  ==========
Clock        Port        Function  Shift     Setup, hold      Reset port
===========  ==========  ========  ========  ===============  ==========
Core         core_clk    1.000 ns  10 ns     30 ps, 8 ps      core_rst_n
Cube fabric  cube_clk    1.250 ns  10 ns     38 ps, 8 ps      cube_rst_n
===========  ==========  ========  ========  ===============  ==========

Either clock may stop, low, while its domain has no work under way (the
core domain idle as in section 9, the pass-through empty) or its reset is
held, and the other domain runs on unchanged.


8.2 Resets
----------

Each reset is asserted asynchronously at its port, active low, and
released through a two-flop synchronizer of its own domain. All flops use
synchronous reset from that synchronizer, because the kit's scan flops
have no reset pin. Every clock gate, the slice root gates included, is
held open while its domain's synchronized reset is asserted, so that the
reset reaches every flop.

The minimum reset length is 16 cycles of the domain's clock. It covers the
two synchronizer stages, the reset register at each slice boundary, the
gate enable flops and the deepest pipeline. The minimum applies to the
power-up reset as well, and the clock must run for that minimum length
before the reset is released, because every flop but the synchronizers
takes its reset at a clock edge.

A core reset takes effect at the first rising edge of ``core_clk`` after
``core_rst_n`` falls. At that edge every register of the top's core domain
takes its reset value, and the slices' registers take theirs one edge
later, behind the reset register at each slice boundary. A cleaned beat or
mask word that was presented before that edge is still sampled at it. A
core reset empties the pipeline, stops the mask read-out without a closing
word, sets every primed length to 0 and the chirp sequence number to 0,
and returns the registers of section 3 to their reset values. While the
core domain is in reset, ``cln_valid`` and ``msk_valid`` are low and input
beats and ``msk_ready`` are ignored. A data or configuration beat is
accepted from the third rising edge of ``core_clk`` after ``core_rst_n``
rises, when the release does not fall within setup or hold of an edge.

A cube reset clears the pass-through's valid bits. While the cube domain is
in reset, ``cube_out_valid`` is low and ``cube_in_valid`` is ignored. A
transfer is accepted from the third rising edge of ``cube_clk`` after
``cube_rst_n`` rises.

A reset of one domain alone leaves the other domain running unchanged.
No signal passes from one domain to the other (section 8.1). A reset
therefore cuts no transfer between the clocks, and the two resets may be
asserted and released in any order.

8.3 Pass-through
----------------

``cube_out_valid`` and ``cube_out_data`` repeat ``cube_in_valid`` and
``cube_in_data`` two cycles of ``cube_clk`` later. The data bits are not
reset and have no defined value while ``cube_out_valid`` is low.

8.4 Modes
---------

The modes are func and shift. In shift mode ``scan_en`` is 1, both clocks
run at 10 ns and the resets are held inactive. Scan flops are swapped in
after the floorplan and stitched after global placement. Each chain walks
its flops by location, and keeps the flops of one clock gate together, in
the order of their mean place along that walk, because a hop between two
gates' branches costs hold buffers. A chain never mixes clocks and never
ends on a synchronizer's first stage. The following table gives the
chains. Their lengths are given in the integration notes, section 6.

==========  ======  ==============================================
Chains      Domain  Where
==========  ======  ==============================================
0 to 15     core    four in each slice, 4s to 4s+3 in slice s
16 to 18    core    top
19          cube    top, pass-through
==========  ======  ==============================================

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. Each scan flop
passes its inverted output to the next, so ``scan_out[n]`` repeats
``scan_in[n]`` after as many shift cycles as the chain has flops, inverted
when the chain's flops and inverters are odd in number.

9 Clock gating and power modes
==============================

Clock gating has two levels. Each slice has one gate at its clock root.
Its enable is the OR of two ungated flops inside the slice and the slice's
reset. The wake flop registers only the top's look-ahead wake, which the
top input stage raises one cycle before it sends a beat half to that
slice. The busy flop registers whether any stage of the slice pipeline or
any write buffer still has work. A held word that waits for the end of its
chirp does not count, because the chirp end reaches the slice with a wake
of its own. The enable flops never feed back into their own inputs, so the
root gate closes once the last bin has left. Below the root gate, every
register bank that has a valid or write enable sits behind its own gate.
The kit's gate cell has its test enable tied to ``scan_en``. At least 95%
of core flops must be gated. The ungated flops are the synchronizers, the
wake and busy flops, the slice reset registers and the valid tracking of
the top input stage.

The block is idle between frames once the last beat has left the pipeline
and the last chirp's read-out has been accepted. Every slice gate and every
bank gate is then closed and no macro is enabled.

In short-range mode slices 0 and 1 are enabled. A disabled slice receives
no wake and no beat. Its channels leave as zero with the replace flag
clear, and its mask bits and counts are zero. Slice enables change only at
a start of chirp.

The following table gives the power workloads. Power is core-domain
standard-cell power with the pass-through excluded, at the typical corner,
on the routed netlists of both levels. Section 9 of the integration notes
states what this and the sign-off power figure include.

===========  =================================================  =======================
Workload     Stimulus                                           Target
===========  =================================================  =======================
Full load    back-to-back chirps on all 16 channels, with       reference
             interference
Short range  the same stream, slices 0 and 1 enabled            at most 58% of full load
Idle         a gap between frames, clocks running, no beats     at most 15% of full load
===========  =================================================  =======================

10 Hierarchy
============

The top is ``orthosie``. Its four instances ``u_slice0`` to ``u_slice3``
of ``orthosie_slice`` are hardened as one block. The parameter ``LANES``
(one or two, default two) changes neither ports nor macros. All slice
inputs and outputs are registered at the slice boundary. Some inputs also
drive the enable of the clock gate of the register bank that they
validate: ``in_valid`` and ``in_end`` (primed length), ``in_valid`` (beat
register), ``in_valid`` with ``in_sof`` (chirp parameters) and
``in_valid`` with ``in_bin[0]`` (state macro requests). They are therefore
timed against the gate's clock, which arrives ahead of the registers'
clock. The slice ports are listed in the interface description.

11 Floorplan
============

The die is a rectangle of 2.5:1. The four slices sit in a row along the
north edge in the order ``u_slice0``, ``u_slice2``, ``u_slice1``,
``u_slice3`` from west to east, so that each half of the beat runs only as
far as its own pair of slices. The channels between slices must be at most
12 um wide. The top logic and its two macros sit in a strip along the
south edge. The threshold macro stands at the centre of the strip, the
mask macro and the mask port logic at its east end.

A slice's four 256x128 macros stand along its north edge as two facing
pairs, one pair for each lane. The outer macros are flush with the west
and east edges, and the inner two stand back to back at the centre. Each
pair's pin edges face a channel that leads south to that lane's logic.
Each lane's two 256x32 macros form a facing pair in that lane's southern
corner. All slice signal pins are on the south edge.

The 512-bit pass-through enters on the west edge and leaves on the east
edge at the height of the slice row, on M6 over the slices. Its first
register stage is placed in the channel between the first and second
slice and its second stage in the channel between the third and fourth.

The following table gives the main sizes, which are fixed since the RTL
freeze. They follow from the cell area of the first slice placement and
the 53% slice utilization, and section 1 of the integration notes derives
them.

===================  ======================  ==================================================
Size                 Value                   Derivation
===================  ======================  ==================================================
Slice outline        125.064 x 166.32 um     width from the macro columns and pin channels,
                                             height from 53% utilization, rounded up to rows
Slice utilization    53%                     cells of 3,987 um2 and macros of 7,022 um2 need
                                             20,773 um2
Channel width        10.152 um               slice pitch 135.216 um (313 x 0.432 um, on the
                                             site and M5 track grids) less the slice width
Die                  532.44 x 213.03 um      four slices and three channels wide, 2.5:1,
                                             with the strip of top logic below the slices
===================  ======================  ==================================================

12 Power grid and IR drop
=========================

Slices route signals on M1 to M5, and the top on M1 to M7. M8 and M9
carry only supply. A slice has M1 and M2 rails and vertical M5 straps,
which cross its macros' M4 supply stripes and are its supply pins. Over
the slices the top owns M6 and M7. Its horizontal M6 straps land on the
slice's M5 pins, and its M7, M8 and M9 straps carry the current up to the
bumps. The M6 straps run in VDD and VSS pairs, with one pair at the
slices' mid-height, one pair just inside their south edge and a VDD strap
just inside their north edge, because the drop analysis feeds part of a
slice's current into the ends of its strap pins. The strap pitch on M6
leaves at least 1,500 free M6 tracks in the slice row for the 1,024 wires
of the pass-through and the streams.

The bumps lie on one 50 um array over the whole block, VDD and VSS
alternating in a checkerboard. The sign-off power sources are the M9 strap
points under each bump of that rail.

The limit is 3% static drop per rail at 1.25 times full-load power, which
is 2.4% at full-load power, because static drop is linear in current. The
drops of the two levels add, so each level is held to its own share. The
slice takes 0.8%, measured at the slice level from its own pins, and the
top grid 1.6%, down to the slice pins. The top takes two thirds because
its grid carries the current of all four slices and both top macros from
the bumps down to the slice pins, while a slice carries only its own
current from its M5 pins into its rails. For the drop analysis each
enabled 256x128 takes 6 mW and each enabled 256x32 or 256x64 takes 3 mW.
Every macro is in use at full load, so all 34 count, 150 mW in all.

13 Timing
=========

13.1 Corners and uncertainty
----------------------------

Every path is closed at SS, 0.63 V and 100 C, with 5% OCV derates on cells
and nets and a 10% derate on the macros, which have typical views only.
Hold is closed at SS and FF. Setup uncertainty is 30 ps on ``core_clk``
and 38 ps on ``cube_clk``, and hold uncertainty is 8 ps on both.

13.2 Port budgets
-----------------

Every port budget is counted from the mean clock arrival at the registers
of its level, and is given with the ports in the interface description
(sections 1 and 6). Every top port meets its flop within one register
stage, and a top input may change at the mean arrival itself (0 ps).

The slice boundary is a single core cycle from a top register to a slice
register, or back. The slice leaves 350 ps of it to the top each way,
which covers a top register, up to about 180 um of wire between the strip
and the slice's south edge, and the skew between the two levels at SS.
The slice's own side is a pin, its wire and one register, which needs far
less than the 650 ps that remain. The scan ports pass through the top
straight to its scan pins, which have 500 ps, and the top's wire between
the two takes up to 150 ps more, so they have 650 ps. Each slice input
comes from a top register through at least 40 um of wire, so it changes
no earlier than 40 ps after the slice's mean arrival (``scan_in`` 20 ps),
in both modes, and the slice needs no hold buffers for that time. Section
5 of the integration notes compares these figures with the routed top.

13.3 Port registers
-------------------

The clock arrival at every port register stays within the smaller of 5%
of the period and 30 ps of the mean arrival at the port registers of the
same clock, at every corner and in both modes. A port register is one at
the end of a path from an input port or at the start of a path to an
output port, and its arrival is taken midway between its early and late
values. Because the budgets are counted from the mean, the limit bounds
the error that any one port register makes in its port's budget. At the
top, the registers at the ends of the slices' scan chains count among
the port registers, because each drives a top scan output with no top
register between. The integration notes, section 4, describe how both
clock trees meet the limit.

13.4 Macros
-----------

The kit's macros present 218 ps clock-to-output and 50 ps setup and hold,
so macro pins connect to flops with no logic between. Each macro's clock
pin hangs on the register tree ahead of the registers that drive its
inputs, so that the lead covers its hold without hold buffers. The lead
is set at SS and shrinks to about 55% of it at FF, while the 50 ps hold
comes from the typical view and does not shrink. In the slice the lead is
100 ps at SS, about 55 ps at FF. A lead of 60 ps left a slice with 771
hold buffers in front of its macros, and the paths into the macros keep
over 500 ps of setup slack at SS with the longer lead. At the top the
threshold and mask macros keep a lead of 60 ps, because their few inputs
need few hold buffers (73 in run 20 of the Orthosie-IMC run table).

13.5 Clock insertion and skew budget
------------------------------------

Every ps of insertion costs hold on the inputs twice over: the 5% derates
make the capture clock of an input port register late by 5% of its
insertion and the mean arrival that the input's budget counts from early
by 5%, so an input that may change at that mean needs about a tenth of
the insertion in data delay, on top of the uncertainty and the register's
own hold time. The budget below derives each level's insertion from the
structure of its tree, with a buffer stage and its wire taken at 35 ps at
SS (30 to 45 ps in the clock tree tables of runs 51 and 52, make
clock-tables) and a clock gate at 20 to 35 ps. FF takes about 0.54 times
the SS figure.

The following table gives the budget of each level and clock at SS, with
the insertion of runs 51 and 52 beside it.

==============  ============================================  =============  ==========  ==========
Level, clock    Structure                                     Stages         Budget      Runs 51/52
                                                                             (ps, SS)    (ps, SS)
==============  ============================================  =============  ==========  ==========
slice           pin to the wake gate, one buffer; wake gate   5 buffers,     215 to 245  334 to 365
                to 44 group gates over 125 x 166 um, two      2 gates
                stages; group gate; 427 registers at most in
                a group and 64 on a leaf buffer, one stage
                below the gate and the leaf
top core_clk    pin to the four slice clock pins across       4 buffers,     355 to 385  474 to 549
                532 um, four stages; then the slice's tree    then slice
top cube_clk    pin to the two stage gates in three channels  5 buffers,     195 to 210  442 to 482
                150 um long, three stages; gate; spine and    1 gate
                leaf, two stages
==============  ============================================  =============  ==========  ==========

The skew budget follows from the port register band (section 13.3): the
port registers stay within 30 ps of their mean, and the branches behind
different clock-gate groups are balanced to within the spread inside one
group (6 to 7 ps at the mean, 15 to 18 ps at the worst, in the same
tables), so that a register path between groups sees the skew of one
group. Inside that band a register on input paths alone would best be
clocked early and one on output paths alone late, because each ps there
is a ps of hold on a port whose minimum delay is 0 ps. The slice aims its
registers on input paths alone 12 ps early, which its balance reaches
only in part, because it never moves a register across a clock gate. A
register that drives a slice pin must stay at the mean, because the
slice takes its inputs to change no earlier than 40 ps after its own mean
(section 13.2).

The shares of the input hold need at the top come from the hold buffer
classes of run 52 at FF (make hold-classes, medians of the paths from
input ports): the capture register's offset from the reference register
18.6 ps, the derates on the two clock paths 20.9 ps, the uncertainty
8 ps and the register's hold time 7.6 ps, against 19.8 ps of data delay
from the pin to the register without hold buffers. A lead set at SS is
worth only about 0.54 times as much at FF, where hold binds, so the
inputs keep most of their hold buffers until the insertion itself comes
down.

The runs that build the trees to this budget, and how far they reach it,
are given in the record of the clock insertion and hold buffer work
(runs 55 onwards of the Orthosie-IMC run table).

14 Size
=======

The following table gives the planned size, as placed.

=======================  ===========  ======
Level                    Instances    Macros
=======================  ===========  ======
Slice, two lanes         25,000 each  8 each
Top, with pass-through   14,000       2
Whole block              114,000      34
=======================  ===========  ======

The placed and routed sizes are given in the integration notes, section 7.

15 Release history
==================

The following table gives the releases and their function. How each
release was made is given in the Orthosie-IMC release notes.

=======  =======  ==================================================================
Release  Commit   Function
=======  =======  ==================================================================
1.0      044bbb7  as specified, without the interference alarm
1.1      2b20e02  as release 1.0, with the clock trees and hold repairs of both
                  levels changed
1.2      87a623b  interference alarm (``ALARM_LIMIT`` and status word bit 38),
                  made as a functional change of the routed top of release 1.1,
                  with the slice of release 1.1
=======  =======  ==================================================================
