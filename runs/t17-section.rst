t17-section: scan chains stitched by clock section, measured at the tree step
=============================================================================

Issue item 3 asks where the top's hold buffers come from and what
removes them at their cause. Design review C3 found that most of them
serve shift paths between flops of different clock sections: the chains
are stitched by location alone, so a chain passes from one gated
section to another at almost every step, and the sections' trees are
balanced only in their means.

This run takes the top of run t17-comb again from global placement (the
floorplan and I/O placement of that build, eight rows a strip as
before, six threads) with ``SCAN_BY_SECTION=1``, which
``flow/common/scan_stitch.tcl`` of commit ec65d5e offers and leaves off
by default. Each clock's flops are then ordered section by section (the
sections by their flops' mean height, the serpentine inside each)
before they are cut into the same equal runs. It stops after the tree
step, with no routing and no sign-off run. A scratch copy of the
ordering, run first, gave the same tree-step database, byte for byte.

The top's clk flops fall into 19 sections (18 gated, 113 flops on the
port's net) and the pclk flops into one. The tree step of each build:

================================  =================  =================
figure at the tree step           t17-comb           t17-section
================================  =================  =================
hold buffers inserted             4,515              1,519
placed cells (no taps, macros)    37,435             34,487
standard-cell area (um2)          5,618.2            5,405.8
setup after repair (ps)           +0.5               +1.3
clock slew, placement estimate    52.6 ps            59.6 ps
================================  =================  =================

Two thirds of the hold buffers go, with 2,948 cells and 3.8% of the
area. The worst clock slew that the tree step estimates rose to 59.6 ps
(the own check's limit on the final layout is 50 ps; run t17-comb's
52.6 ps estimate came out at 47.3 ps there). Global placement differs
too, since the scan nets change, so the tree is not the same one; which
net carries the 59.6 ps was not looked into.

The same build was then routed to GDS (six threads, the flow of commit
014db3f) and read by four of the own checks, with no sign-off run:

==================================  =================  =================
figure on the final layout          t17-comb           t17-section
==================================  =================  =================
hold buffers (whole layout)         4,647              1,591
flat timing setup / hold (ps)       +19.3 / +3.5       +14.1 / +4.1
clock-pin slew (own check)          47.3 ps, pass      70.0 ps, FAIL
trunk below M6                      0.0 um, pass       0.19 um, FAIL
scan shift                          pass               pass
==================================  =================  =================

The own checks' lines::

   TRUNK FAIL dpe_top: 1 trunk segments below M6; 472.8 um on M6-M7, 0.2 um in 1 segments below outside pin access
   CLOCK_SLEW FAIL dpe_top: 8 pin slews over the limit in 4 mode-corner runs; worst 70.0 ps (func SS) at scan_lockup_6/CLK, limit 50 ps
   FLAT_TIMING PASS dpe_top: 4 copies of dpe_path; worst setup 14.1 ps (func SS), worst hold 4.1 ps (func FF)
   SCAN_SHIFT PASS dpe_top: 17 chains, 18810 flops, lengths 1166 1167 1166 1167 1166 1168 1166 1167 1166 1167 1167 1167 1166 1167 1166 1168 143

The clock slew misses at eight pins, the worst the clock pin of
``scan_lockup_6``, one of the lockup latches that start the top's part
of a chain behind a partition; why the new order raises it was not
looked into. The trunk's miss is a jog of 0.19 um on M5 on
``clock_path_up`` at (174.624, 126.528), beside the partition taps at
the end of the trunk comb, on a net that the trunk step had rewritten:
the trunk report's pass in run t17-comb holds for that layout, and a
different placement can still leave a short jog below M6.

The option is therefore not in the flow. It needs the lockup latches'
clocks mended and a full sign-off run, and then a clean run, which did
not fit beside the clean run of this round (run r17-clean). It is the
next step for issue item 3.
