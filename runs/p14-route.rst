p14-route: partition at 14 candidates through routing and sign-off
==================================================================

The partition at 14 candidates was placed in 114.048 x 112.32 um,
given a clock tree with its trunk on M5 and M6 from the clock pin to
the five clock gates, routed, filled and streamed, and the whole
``signoff`` run was made on that database (``build/dpe_path/signoff``).
``dpe_path_final.png`` showed this run's layout until run c2-clean
replaced it.

A first routed database (a93f0d6) failed ``electrical`` with 12 data
pins over 80 ps (worst 83.7 ps): the first slew repair's repeaters were
legalized off the macros and left long wires on small buffers, and the
extraction read slews 17 to 22% above the global-route estimate. A
second slew repair at global route with a 25% margin, then hold repair,
cleared them. The final database gives:

=========================  ====================  ===================
figure                     first route           final
=========================  ====================  ===================
setup, SS                  +113.5 ps             +108.8 ps
hold, FF                   +6.8 ps               +5.97 ps
data pins over 80 ps       12 (worst 83.7 ps)    0
clock-pin slew             21.1 ps               36.2 ps at most
clock skew                 30.2 ps               30.7 ps
IR drop (budget 0.5%)      0.492%                0.489%
router violations, DRC     0, 0                  0, 0
LVS                        pass                  pass
wire length                130,189 um            131,154 um
=========================  ====================  ===================

Every technical check of the final run passes; ``record`` waits for
``runs/signoff.csv``. The clock trunk is 46.8 um on M5 and M6 with
nothing below M5 but pin access, and the project's clock-slew check
passes. The store macros hang on a branch of their own that runs 30 ps
ahead of the registers. The extraction with the open M6 tracks filled
and M7 at half density above (``make path-filled-check``) gives setup
+109.2 ps, no slew miss and 36 to 45 ps of clock slew.

The IR drop (0.489% of 0.5%) and the fast-corner hold (+5.97 ps, where
flat timing was seen 4 to 6 ps worse than a block alone) are thin. The
Liberty views carry no derate, so the top applies the derates once to
delay arcs; the check arcs at the partition inputs are left underated,
about 15 ps optimistic for hold at the top. Flat timing is not run.
