.. ===========================================================================
.. top_pass_through.rst : record of the pass-through placement
.. ===========================================================================

=========================
Top pass-through stages
=========================

The two 512-bit register stages of the pass-through belong in the
channels between the first and second slice and between the third and
fourth. Fences over those channels, exclusive and then inclusive, missed
the cube clock by 524 ps and 629 ps. The ports stand over the slice row,
and the legalizer scattered the repeaters of each bit away from its
flop, so each bit crossed the die more than once.

The stages are now placed by script: bit k of each stage goes to channel
row k, with one repeater per bit in the middle channel. The cube clock
then met with no slew violation. Each 10.152 um channel has 616 rows for
513 bits, and a bit uses about 2.5 um of the 7.99 um between the row
halos, so the channels need not widen beyond the 12 um limit.

=====================  ===========  ============
Figure                 Fences       Rows
=====================  ===========  ============
cube_clk WNS           -524 ps      met
Max slew violations    yes          0
=====================  ===========  ============
