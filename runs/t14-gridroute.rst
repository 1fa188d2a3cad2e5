t14-gridroute: the top with the new grid, routed and signed off
===============================================================

The top of run t14-grid (flow of commit 435c579: M8/M9 mesh of 1.8 um
every 6 um, partition supply pins in pieces, taps kept LOCKED, tree
spread, port repeaters), on the partition of run p14-signoff, taken from
the tree step through detailed routing and fill at six threads, then
signed off with the configuration and constraints of commit 2aedfb4
(the copies' clock-pin uncertainty and the chain inputs' setup false
path, which the layout was not repaired for).

Routing: 9,256 violations after the first pass, 0 after the fifth
iteration, as in run t14-route (9,734 to 0).

Sign-off, 23 checks passed; the changes of this pass all read as met:

- ir: 1.22% (8.53 mV) against the top's 1.5% (8.54% in t14-route);
- placement: no top cell over 30 um from a tap (174 in t14-route);
- electrical: no slew, capacitance or fanout miss (scan_out[8] at
  91.6 ps in t14-route);
- drc: clean on the new mesh (1,181 s); lvs, routing, grid pass;
- gatesim: 22 of 22 items with the store's assertions armed after
  reset (commit 4fc312b), the all-ones runs too.

Failed: slack, hold -6.2 ps at func and shift FF on 28 endpoints into
``u_path_up`` (the new 24 ps hold uncertainty at the copies' clock
pins, not repaired here), setup +0.7 ps; crossings, the chain inputs
taken for asynchronous inputs once untimed for setup (listed as a static
crossing since); levels, the partition's report older than the RTL
change; and the pending rows of ir, placement and electrical, which no
longer fail.

Own checks on this layout: clock-pin slew passes (worst 45.8 ps at
``scan_lockup_15/CLK``, func SS; 54.5 ps in t14-route). The trunk report
still fails: 705.0 um on M6-M7 and 138.5 um in 63 segments below M6,
the short nets between the delay buffers at the hub.
