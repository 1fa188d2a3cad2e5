p15-first: the reshaped partition, first pass
=============================================

The partition on the new outline of commit 6e55d77, 108.864 x 120.96 um
(1.11:1) in place of 114.048 x 112.32 um, built from synthesis to GDS
at eight threads in 32 minutes, then signed off and put through the
project's own checks. The clock scripts were those of run c2-clean.

Global route had no overflow (163,104 um). Detailed routing went from
5,111 violations after the first pass to 0 after the fifth. Sign-off
passed every layout, timing and drop check:

========================  ===============  ================
figure                    c2-clean         p15-first
========================  ===============  ================
outline                   114.048 x 112.32 108.864 x 120.96
die area (um²)            12,809.9         13,168 (goal 13,350)
setup, func SS (ps)       +119.8           +86.9
hold, func FF (ps)        +8.15            +7.4
drop VDD / VSS            . / 0.452%       0.365% / 0.448%
utilization (own check)   55.5%            54.1%
clock-pin slew            37.3 ps          48.3 ps
========================  ===============  ================

The bench, coverage, mutants and gate-level items failed on a check
that was being added to the bench in the same working tree at the time
(``tile_ready high 4.3 ns after the core reset ended``), not on the
layout; they are judged again in the record run.

The trunk report failed, for the first time at this level::

   below clock_delayed_output7937 M4 2.66 um at (80.745, 77.952)
   below clock_delayed_output7938 M4 1.36 um at (80.817, 78.144)
   below clock_delayed_output7938 M4 1.34 um at (82.176, 77.904)
   TRUNK FAIL dpe_path: 3 trunk segments below M5; 50.2 um on M5-M6, 5.4 um in 3 segments below outside pin access

The three delay buffers ahead of the ``output`` gate lay up to 3 um
apart, and the global router gave the net between two of them a guide
on M4 only, although it drives a buffer and carries the clock mark; the
cells had not moved since the tree step. The nets inside a delay chain
are too short for the router to lift, so the fix keeps them within pin
access instead: every chain is placed abutting, in signal order, against
its gate or tap, each gate on the hub gets a driver of its own so that
the hub net drives only buffers, and every clock driver is fixed once
the tree is final (commit 3b44365). The partition was built again from
the tree step in run p15-route.
