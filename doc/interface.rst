.. ===========================================================================
.. interface.rst : Orthosie-IMC ports, registers and word formats
.. ===========================================================================

=====================================
Orthosie-IMC interface description
=====================================

This description gives what is seen at the ports of Orthosie-IMC and its
slice. It is part of the Orthosie-IMC specification, whose section
numbers it cites. It describes release 1.2 and names release 1.1 where
that release differs. Every value is sampled at the rising edge of the
clock of its port.

1 Top-level ports
=================

1.1 Ports
---------

The following table gives the ports of ``orthosie``. An output takes its
reset value at the first rising edge of its clock after its domain's reset
port falls, and keeps it while the domain is in reset. A dash marks an
output that is not reset and has no defined value while its valid is low.
``cln_sof``, ``cln_repl`` and ``msk_last`` are 0 while their valid is low.

=================  ===  =====  ==========  =====  ===============================================
Port               Dir  Width  Clock       Reset  Function
=================  ===  =====  ==========  =====  ===============================================
core_clk           in   1                         core clock, 1.0 GHz
core_rst_n         in   1      async              core reset, active low
cube_clk           in   1                         cube-fabric clock, 800 MHz
cube_rst_n         in   1      async              cube reset, active low
fft_valid          in   1      core_clk           beat valid; never stalled
fft_cfg            in   1      core_clk           beat is a configuration packet
fft_sof            in   1      core_clk           data beat is the even beat of bin 0
fft_data           in   256    core_clk           eight channels, or a packet
cln_valid          out  1      core_clk    0      cleaned beat valid
cln_sof            out  1      core_clk    0      cleaned beat is the even beat of bin 0
cln_data           out  256    core_clk    \-     eight cleaned channels
cln_repl           out  8      core_clk    0      replace flag of each channel of the beat
msk_valid          out  1      core_clk    0      mask port word valid
msk_ready          in   1      core_clk           mask port word accepted when both are high
msk_last           out  1      core_clk    0      word is the status word of a chirp
msk_data           out  64     core_clk    \-     mask, counter or status word
cube_in_valid      in   1      cube_clk           pass-through valid
cube_in_data       in   512    cube_clk           pass-through data
cube_out_valid     out  1      cube_clk    0      pass-through valid, two cycles later
cube_out_data      out  512    cube_clk    \-     pass-through data, two cycles later
scan_en            in   1      both               scan shift enable, 0 in functional mode
scan_in            in   20     both               scan chain inputs, chain 19 on cube_clk
scan_out           out  20     both        \-     scan chain outputs, chain 19 on cube_clk
=================  ===  =====  ==========  =====  ===============================================

The stream, mask port and pass-through inputs are ignored while their
domain is in reset. A data or configuration beat, or a transfer, is
accepted from the third rising edge of the clock after the reset port
rises (specification, section 8.2).
``scan_out`` carries the last flop of each chain, which has no defined
value in functional mode. Chain ``n`` runs from ``scan_in[n]`` to
``scan_out[n]``, and chains 0 to 15 pass through the slices, four to a
slice (specification, section 8.4).

1.2 Timing
----------

The following table gives the budget of each port, the time that the
neighbour takes outside the block, counted from the mean clock arrival at
the block's registers (specification, section 13). An input may change
from 0 ps after that arrival. Every input is driven by a BUFx4 cell, and
every output drives 5 fF (``cube_out_*`` 10 fF).

==================================  ==========  ==============  ==============
Ports                               Clock       Input (ps)      Output (ps)
==================================  ==========  ==============  ==============
fft_*                               core_clk    400
cln_*                               core_clk                    450
msk_ready                           core_clk    550
msk_valid, msk_last, msk_data       core_clk                    550
cube_in_*                           cube_clk    625
cube_out_*                          cube_clk                    625
scan_in[0..18], scan_out[0..18]     core_clk    500             500
scan_in[19], scan_out[19]           cube_clk    500             500
every port in shift mode            both        3,000           3,000
==================================  ==========  ==============  ==============

``scan_en`` is held at 0 in functional mode and at 1 in shift mode, and
both reset ports are held high in shift mode. Each reset port is
asserted asynchronously. Its release is resampled by the two-flop
synchronizer of its domain, so it has no hold requirement, and it must
reach the synchronizer within one period of its clock, not counting clock
latency.

1.3 Edges
---------

The following table gives the edges of the outline on which the ports
stand.

==========================================  ======
Ports                                       Edge
==========================================  ======
fft_*, cln_*, scan_*, core_clk, core_rst_n  south
cube_in_*, cube_clk, cube_rst_n             west
cube_out_*, msk_*                           east
==========================================  ======

2 Data beats
============

In a data beat (``fft_valid`` = 1, ``fft_cfg`` = 0) and in a cleaned beat,
channel ``j`` of the beat, 0 to 7, is in bits ``[32j+31:32j]``, with I in
bits ``[32j+15:32j]`` and Q in bits ``[32j+31:32j+16]``. The even beat of a
bin carries channels ``j`` and the odd beat channels ``8+j``.
``cln_repl[j]`` is the replace flag of beat channel ``j``. The channels of a
disabled slice leave as zero with the flag clear.

3 Configuration packets
=======================

The following table gives the fields of a configuration packet
(``fft_valid`` = 1, ``fft_cfg`` = 1). Bits that it does not name are
ignored.

=========  ============  ==========================================================
Bits       Field         Meaning
=========  ============  ==========================================================
[7:0]      opcode        0x01 register write, 0x02 threshold write, 0x03 clear;
                         any other value has no effect
[15:8]     address       register address, or threshold word address k (0 to 255)
[63:32]    value         register value, or the threshold word {T[2k+1], T[2k]}
=========  ============  ==========================================================

The following table gives the registers. They are write-only. A write is
staged and takes effect at the next start of chirp (specification,
section 3). Only the bits that the table names are taken from the value,
and a write to any other address has no effect. A core reset returns
every register to its reset value.

=======  ===========  ======  ======  ==============================================================
Address  Name         Bits    Reset   Meaning
=======  ===========  ======  ======  ==============================================================
0x00     SLICE_EN     [3:0]   0xF     slice s is enabled when bit s is set
0x01     LMS_SHIFT    [3:0]   8       weight step shift k
0x02     REF_SHIFT    [3:0]   6       reference step shift r
0x03     REF_FLOOR    [15:0]  1       reference floor F; a write of 0 stores 1
0x04     CHIRP_BINS   [9:0]   512     bins of a chirp; below 16 stores 16, above 512 stores 512
0x05     ALARM_LIMIT  [9:0]   512     alarm limit of the status word (specification, section 5.2)
=======  ===========  ======  ======  ==============================================================

``ALARM_LIMIT`` is stored as written, without the limits of
``CHIRP_BINS``, so 513 to 1023 keep the alarm clear like the reset value.
Value bits above bit 9 are ignored, so a write of 1024 stores 0. Release
1.1 has no register at 0x05, and a write to that address has no effect
there, as a write to any other unnamed address.

A clear packet makes the next chirp start with a primed length of 0 in
every slice (specification, section 2.9). The threshold profile and the
registers are not changed by it.

4 Mask port words
=================

The port sends 133 words for each chirp: mask words 0 to 127, counter
words 0 to 3 and the status word, which alone has ``msk_last`` set. The
following table gives their layouts.

==============  =============  ==================================================================
Word            Bits           Content
==============  =============  ==================================================================
mask j          [16i+c]        replace flag of channel c (0 to 15) in bin 4j+i (i = 0 to 3)
counter i       [16q+15:16q]   replaced bins of channel 4i+q in the chirp (q = 0 to 3)
status          [15:0]         sequence number: chirps ended since the core reset before this
                               one, modulo 65,536
status          [25:16]        bins: one more than the last bin of the chirp of which a beat
                               was accepted
status          [35:32]        the SLICE_EN value that the chirp ran with
status          [36]           overrun: the chirp's read-out was cut short
status          [37]           dropped: a chirp that ended between the chirp of the previous
                               status word sent and this one was dropped without any word
status          [38]           alarm: the chirp's final count of replaced bins of at least one
                               channel, which its counter words carry when they are sent,
                               exceeds the ALARM_LIMIT that the chirp ran with
status          [63:48]        discards: data beats discarded after the previous chirp's end
                               (or the core reset) and before this chirp's end, saturating at
                               65,535
==============  =============  ==================================================================

Bits that the table does not name are zero, and in release 1.1 bit 38 is
zero as well. A mask bit of a bin that the chirp does not hold, or of a
channel whose beat was not accepted, is zero. A lone even beat discarded
at a start of chirp counts in the status word of the chirp that it would
have ended.

The port is a valid/ready port. A word is transferred at an edge where
``msk_valid`` and ``msk_ready`` are both high. While ``msk_valid`` is high and
``msk_ready`` low, ``msk_data`` and ``msk_last`` stay unchanged. ``msk_ready``
is ignored while ``msk_valid`` is low, and ``msk_valid`` never waits for
``msk_ready``.

5 Requests that meet
====================

The following table gives the outcome wherever two requests can meet on
one address or resource.

========================================  ==========================================================
Case                                      Outcome
========================================  ==========================================================
Lane macro read and write-back in one     The read goes first and returns the word as it was. The
cycle                                     write waits one cycle in the write buffer. The two never
                                          address one word, because a word is read again only in
                                          the next chirp. A write also waits for an even bin that
                                          is not read (a priming bin).
Mask macro write and read-out read in     The write goes first. The read waits one cycle, and the
one cycle                                 port may be without a word for a cycle. No word is lost
                                          or repeated.
Threshold write against threshold read    A packet and a data beat never share a cycle. A written
                                          word applies to every pair whose first data beat is
                                          accepted after the packet.
Register write or clear mid-chirp         Staged. The open chirp keeps its values, and the next
                                          start of chirp takes the new ones.
Register write or clear directly before   The chirp that this start of chirp opens takes the new
a start of chirp                          values.
Configuration beat between two beats of   No effect on the bin. The packet takes a stream slot,
a bin                                     gives no output and does not count for beat parity.
fft_sof on a configuration beat           Ignored.
Chirp that ends on an odd beat            Normal. The next start of chirp may follow in the next
                                          cycle.
Chirp that ends on an even beat, next     The even beat is a lone even beat and is discarded
fft_sof in the next cycle                 (specification, section 1.3).
Chirp that ends on an even beat, next     The even beat is processed. Its bin has channels 0 to 7
fft_sof after at least one cycle without  only, and its odd-beat flags are zero in the mask.
a data beat
Two fft_sof beats in consecutive cycles   The first is a lone even beat and is discarded, and the
                                          second starts the chirp.
Chirp of fewer than 16 bins               Framing, latency and the mask port as specified. The
                                          predictions and flags of bins 0 to 15, and of bin 2k+1
                                          of the chirp before it where that chirp's last pair held
                                          bin 2k alone, are not specified until those bins prime
                                          again (specification, section 1.2).
Data beat beyond the chirp's last bin     Discarded and counted.
Chirp n+1 ends at the merge in or after   Chirp n is cut short, possibly before its first word. The
the cycle in which chirp n's read-out     word that is presented stays until it is accepted, and
starts, while chirp n's status word is    chirp n's status word follows with the overrun bit
not presented                             (specification, sections 4.2 and 4.3).
Chirp n+1 ends at the merge while chirp   Chirp n is not cut. Chirp n+1 waits and is read out
n's status word is presented              after chirp n's status word is accepted.
Chirp ends at the merge before the        The older chirp is dropped without any word. The newer
read-out of an older ended chirp has      chirp's status word has the dropped bit set.
started
Core reset during a mask read-out         The read-out stops at once with no status word, and
                                          msk_valid is low from the first edge of the reset.
Core and cube resets                      Independent. Either may be asserted or released at any
                                          time against the other, because no signal passes
                                          between the clocks.
Slice enabled at a start of chirp         The slice starts that chirp with a primed length of 0.
Alarm write against a promote, cut or     From release 1.2, the alarm goes to the record that holds
drop of a status record                   the chirp in cycle T+1 (specification, sections 5.2 and
                                          5.3).
========================================  ==========================================================

6 Slice ports
=============

6.1 Ports
---------

The slice and its ports are the same in releases 1.1 and 1.2. The
following table gives the ports of ``orthosie_slice``. All are on
``core_clk``, and every input and output is registered at the slice
boundary. An output's reset value holds from the second rising edge of
``core_clk`` after ``rst_n`` falls, because the slice registers ``rst_n``
once before use. A dash marks an output that is not reset.

==============  ===  =====  =====  ===============================================================
Port            Dir  Width  Reset  Function
==============  ===  =====  =====  ===============================================================
core_clk        in   1             core clock
rst_n           in   1             synchronous reset, active low, from the top's synchronizer
in_wake         in   1             high in the cycle before in_valid or in_end is high, and may be
                                   high in other cycles
in_valid        in   1             beat half valid
in_sof          in   1             beat half is bin 0 of a chirp
in_bin          in   9             bin index of the beat half
in_data         in   128           four channels, channel 4s+q in bits [32q+31:32q]
in_thr          in   32            threshold word of the current pair (see below)
in_end          in   1             the open chirp has ended; ordered after its last beat half and
                                   before a beat half with in_sof in the same cycle
cfg_clear       in   1             with in_sof: start the chirp with a primed length of 0
cfg_lms_shift   in   4             with in_sof: k for the chirp
cfg_ref_shift   in   4             with in_sof: r for the chirp
cfg_ref_floor   in   16            with in_sof: F for the chirp
out_valid       out  1      0      cleaned beat half valid, nine cycles after in_valid
out_data        out  128    \-     four cleaned channels
out_repl        out  4      \-     replace flags
scan_en         in   1             scan shift enable
scan_in         in   4             scan chain inputs, chains 4s to 4s+3 of the top
scan_out        out  4      \-     scan chain outputs
==============  ===  =====  =====  ===============================================================

The ``cfg_*`` inputs are sampled with a beat half that has ``in_valid``
and ``in_sof`` set. The slice samples ``in_thr`` one edge after it has
sampled a beat half of an even bin ``2k``, and ``in_thr`` must then hold
the threshold word of pair ``k``. The top sends it so: ``in_thr`` holds the
word of pair ``k`` from the cycle after the even beat half of bin ``2k``
is on the ports of slices 0 and 1 until the cycle after the even beat
half of bin ``2k+2`` is there. ``in_end`` goes to every slice that was
enabled in the ending chirp. The inputs ``in_valid``, ``in_sof``,
``in_bin[0]`` and ``in_end`` also drive clock-gate enables inside the
slice (specification, section 10).

6.2 Timing
----------

The following table gives the budget of each slice port, counted from
the mean clock arrival at the slice's registers, with the earliest change
of each input after that arrival (specification, section 13.2). Every
input is driven by a BUFx4 cell, and every output drives 5 fF.

==========================  ==========  ==========  ==========  ==========
Ports                       Mode        Input max   Input min   Output max
                                        (ps)        (ps)        (ps)
==========================  ==========  ==========  ==========  ==========
rst_n, in_*, cfg_*          func        350         40
out_*                       func                                350
scan_in                     func        650         20
scan_out                    func                                650
in_*, cfg_*                 shift       3,000       40
scan_in                     shift       3,000       20
out_*, scan_out             shift                               3,000
==========================  ==========  ==========  ==========  ==========

``scan_en`` is held at 0 in functional mode and at 1 in shift mode, and
``rst_n`` is held high in shift mode.
