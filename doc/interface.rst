.. ===========================================================================
.. interface.rst : Orthosie-IMC ports, registers and word formats
.. ===========================================================================

=====================================
Orthosie-IMC interface description
=====================================

This description gives what is seen at the ports of Orthosie-IMC and its
slice. It is part of the Orthosie-IMC specification, whose section
numbers it cites. Every value is sampled at the rising edge of the clock
of its port.

1 Top-level ports
=================

The following table gives the ports of ``orthosie``.

=================  ===  =====  ==========  =====================================================
Port               Dir  Width  Clock       Function
=================  ===  =====  ==========  =====================================================
core_clk           in   1                  core clock, 1.0 GHz
core_rst_n         in   1      async       core reset, active low
cube_clk           in   1                  cube-fabric clock, 800 MHz
cube_rst_n         in   1      async       cube reset, active low
fft_valid          in   1      core_clk    beat valid; never stalled
fft_cfg            in   1      core_clk    beat is a configuration packet
fft_sof            in   1      core_clk    data beat is the even beat of bin 0
fft_data           in   256    core_clk    eight channels, or a packet
cln_valid          out  1      core_clk    cleaned beat valid
cln_sof            out  1      core_clk    cleaned beat is the even beat of bin 0
cln_data           out  256    core_clk    eight cleaned channels
cln_repl           out  8      core_clk    replace flag of each channel of the beat
msk_valid          out  1      core_clk    mask port word valid
msk_ready          in   1      core_clk    mask port word accepted when both are high
msk_last           out  1      core_clk    word is the status word of a chirp
msk_data           out  64     core_clk    mask, counter or status word
cube_in_valid      in   1      cube_clk    pass-through valid
cube_in_data       in   512    cube_clk    pass-through data
cube_out_valid     out  1      cube_clk    pass-through valid, two cycles later
cube_out_data      out  512    cube_clk    pass-through data, two cycles later
scan_en            in   1      both        scan shift enable; 0 in functional mode
scan_in            in   20     both        scan chain inputs; chain 19 is on cube_clk
scan_out           out  20     both        scan chain outputs
=================  ===  =====  ==========  =====================================================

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
section 3). A write to any other address has no effect.

=======  ==========  ======  ======  ==============================================================
Address  Name        Bits    Reset   Meaning
=======  ==========  ======  ======  ==============================================================
0x00     SLICE_EN    [3:0]   0xF     slice s is enabled when bit s is set
0x01     LMS_SHIFT   [3:0]   8       weight step shift k
0x02     REF_SHIFT   [3:0]   6       reference step shift r
0x03     REF_FLOOR   [15:0]  1       reference floor F; a write of 0 stores 1
0x04     CHIRP_BINS  [9:0]   512     bins of a chirp; a value below 16 stores 16, above 512 stores 512
=======  ==========  ======  ======  ==============================================================

A clear packet makes the next chirp start with a primed length of 0 in
every slice (specification, section 2.9). The threshold profile is not
reset.

4 Mask port words
=================

The port sends 133 words for each chirp: mask words 0 to 127, counter
words 0 to 3 and the status word, which alone has ``msk_last`` set. The
following table gives their layouts.

==============  ===========  ==================================================================
Word            Bits         Content
==============  ===========  ==================================================================
mask j          [16i+c]      replace flag of channel c (0 to 15) in bin 4j+i (i = 0 to 3)
counter i       [16q+15:16q] replaced bins of channel 4i+q in the chirp (q = 0 to 3)
status          [15:0]       sequence number: chirps ended since the core reset before this one
status          [25:16]      bins: bins of the chirp of which at least one beat was accepted
status          [35:32]      the SLICE_EN value that the chirp ran with
status          [36]         overrun: the chirp's read-out was cut short
status          [37]         dropped: at least one earlier chirp was dropped without any word
status          [63:48]      discards: data beats discarded after the previous chirp's end
                             (or the core reset) and before this chirp's end, saturating
==============  ===========  ==================================================================

Bits that the table does not name are zero. A mask bit of a bin that the
chirp does not hold, or of a channel whose beat was not accepted, is zero.
A lone even beat discarded at a start of chirp counts in the status word
of the chirp that it would have ended.

The port is a valid/ready port. A word is transferred at an edge where
``msk_valid`` and ``msk_ready`` are both high. While ``msk_valid`` is high and
``msk_ready`` low, ``msk_data`` and ``msk_last`` stay unchanged.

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
                                          the next chirp.
Mask macro write and read-out read in     The write goes first. The read-out waits one cycle behind
one cycle                                 its two-word buffer. No word is lost or repeated.
Threshold write against threshold read    A packet and a data beat never share a cycle. A written
                                          word applies to every pair whose first data beat is
                                          accepted after the packet.
Register write or clear mid-chirp         Staged. The open chirp keeps its values, and the next
                                          start of chirp takes the new ones.
Configuration beat between two beats of   No effect on the bin. The packet takes a stream slot,
a bin                                     gives no output and does not count for beat parity.
fft_sof on a configuration beat           Ignored.
Chirp that ends on an odd beat            Normal. The next start of chirp may follow in the next
                                          cycle.
Chirp that ends on an even beat, next     The even beat is a lone even beat and is discarded
fft_sof in the next cycle                 (specification, section 1.3).
Chirp that ends on an even beat, next     The even beat is processed. Its bin has channels 0 to 7
fft_sof after at least one empty cycle    only, and its odd-beat flags are zero in the mask.
Chirp of fewer than 16 bins               Framing, latency and the mask port as specified. The
                                          predictions and flags of the next chirp's first 16 bins
                                          are not specified.
Data beat beyond the chirp's last bin     Discarded and counted.
Chirp n+1 ends during chirp n's read-out  Chirp n is cut short after the word that is presented,
                                          and its status word follows with the overrun bit.
Chirp ends while an older ended chirp     The older chirp is dropped without any word. The newer
has not started its read-out              chirp's status word has the dropped bit set.
Core reset during a mask read-out         The read-out stops at once with no status word, and
                                          msk_valid is low from the first edge of the reset.
Slice enabled at a start of chirp         The slice starts that chirp with a primed length of 0.
========================================  ==========================================================

6 Slice ports
=============

The following table gives the ports of ``orthosie_slice``. Every input and
output is registered at the slice boundary. All are on ``core_clk``.

==============  ===  =====  ===================================================================
Port            Dir  Width  Function
==============  ===  =====  ===================================================================
core_clk        in   1      core clock
rst_n           in   1      synchronous reset, active low, from the top's synchronizer
in_wake         in   1      high in the cycle before in_valid or in_end is high
in_valid        in   1      beat half valid
in_sof          in   1      beat half is bin 0 of a chirp
in_bin          in   9      bin index of the beat half
in_data         in   128    four channels, channel 4s+q in bits [32q+31:32q]
in_thr          in   32     threshold word of the current pair (see below)
in_end          in   1      the open chirp has ended; ordered after its last beat half and
                            before a beat half with in_sof in the same cycle
cfg_clear       in   1      with in_sof: start the chirp with a primed length of 0
cfg_lms_shift   in   4      with in_sof: k for the chirp
cfg_ref_shift   in   4      with in_sof: r for the chirp
cfg_ref_floor   in   16     with in_sof: F for the chirp
out_valid       out  1      cleaned beat half valid, nine cycles after in_valid
out_data        out  128    four cleaned channels
out_repl        out  4      replace flags
scan_en         in   1      scan shift enable
scan_in         in   4      scan chain inputs
scan_out        out  4      scan chain outputs
==============  ===  =====  ===================================================================

``in_thr`` holds the threshold word of pair ``k`` from the cycle after the
even beat half of bin ``2k`` is on the ports of slices 0 and 1 until the
cycle after the even beat half of bin ``2k+2`` is there. ``in_end`` goes to
every slice that was enabled in the ending chirp.
