p15-route: the reshaped partition, signed off
=============================================

The partition of run p15-first, taken again from the tree step with the
clock-chain rules of commit 3b44365: each clock gate on the hub gets a
BUFx2 driver of its own (5 gates), the seven delay chains are packed
abutting against their gates and taps, and the clock network's 439
drivers are fixed once the tree is final. Eight threads; CTS to the
three views in 21 minutes. ``signoff run --record`` on it with the bench
of commit 7c3c90b::

   SIGNOFF PASS dpe_path: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

========================  ===============  ===============
figure                    p15-first        p15-route
========================  ===============  ===============
setup, func SS (ps)       +86.9            +95.0
hold, func FF (ps)        +7.4             +7.9
drop VDD / VSS            0.365% / 0.448%  0.378% / 0.460%
cell area (um²)           2,858.7          2,872.8
placed cells              .                20,417
hold buffers              .                2,068
worst data slew, SS       68.2 ps          71.2 ps
trunk below M5            5.4 um in 3      none
clock-pin slew            48.3 ps          47.9 ps
========================  ===============  ===============

The gate drivers put one more buffer on every gated branch: the
balanced mean latency at the hub rose from 277.2 ps (run c2-clean) to
298.9 ps, and the view's clock-tree path from the pin is 182.4 to
254.0 ps at the slow corner. Trunk report on the routed partition::

   TRUNK PASS dpe_path: 43.2 um on M5-M6, 0.0 um in 0 segments below outside pin access

The drop share stays thin (0.460% of 0.5% on VSS), and the clock-pin
slew is 47.9 ps against the 50 ps limit, at ``clkbuf_4_5_0_output_clk``
in the output section's tree. Scan shift passes through the four
chains (741 and 742 flops).
