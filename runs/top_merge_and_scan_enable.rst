.. ===========================================================================
.. top_merge_and_scan_enable.rst : record of the first top placements
.. ===========================================================================

=====================================
Top placement: counters and scan_en
=====================================

The first placement of the top, on a stand-in slice abstract, missed the
core clock by 357.7 ps with 1,580 failing endpoints. Two causes were
found in the paths.

``scan_en`` had a 500 ps input budget in functional mode and a buffer
tree that had to reach about 3,300 scan and clock-gate test pins. With
its paths left out, the miss fell to 144.3 ps. The interface holds
``scan_en`` at 0 in functional mode, so the functional sign-off
constraints hold it by case analysis, and the flow times it from the
clock edge so that it still gets a tree and hold repair.

The remaining path ran from the slice outputs through the merge selection
and the 10-bit counter increment into the chirp-end copy of the counters
(20 cells, 15 of them logic). The counters now count from registered
flags one cycle behind the merge. The read-out sends the counter words at
least 128 cycles after the chirp end, so no word changes, and all twelve
testbench runs still pass.

=====================  ===========  ============
Figure                 Run 3        Run 8
=====================  ===========  ============
core_clk WNS           -357.7 ps    +124.8 ps
core_clk TNS           -63.4 ns     0
Failing endpoints      1,580        0
=====================  ===========  ============

Run 8 also carries the changes of the record on the slice views.
