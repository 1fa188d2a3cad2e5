t14-route: top through the clock tree, routing and sign-off
===========================================================

The top at 14 candidates, with the routed partition's views (run
p14-route; one corner a session), was rebuilt from synthesis at the
commits of this run and taken through its clock tree, global and
detailed routing, fill and GDS, and the whole ``signoff`` run
(``build/signoff/dpe_top``). The database is that of the flow at
commit 7964420, except that its global route ran before that commit
gave the port repeaters plain names, which its final-report hook then
did; every stage ran with eight threads.

Scan. The first placement left the top's chains forking into the
partitions' scan inputs: the placer's timing-driven passes had put
repeaters on the wire from each ``scan_in`` port, and the stitch looked
for the partition pin on the port's own net only. It now follows the
repeaters, and chains 0 to 15 run port, partition chain, lockup latch,
top flops. The project's scan check traced and shifted all 17 chains on
the placed netlist (18,810 flops, chains of 1,166 to 1,168 and 143).

Clock tree. Four attempts at the tree step were needed:

- The first, with one buffer driving the whole 130 um trunk wire to the
  hub and five buffers on it, estimated 118 ps there, and one tap for
  all four line-buffer channels 120 ps; the nets drawn by the trunk
  script were signal nets, so the estimate took the signal wire model
  (32 ohm/um) and the router's clock range did not bind them. The
  trunk now ends on one split driver at the hub, each channel has its
  own tap, and the drawn nets carry the clock mark.
- The second stopped in legalization: the trunk cells, gates and taps
  were FIRM while being resized. They are PLACED once the tree is built.
- The third met hold but left setup at -126 ps, all at scan-enable pins:
  the flow gave ``scan_en`` half a period, and its 19,000-load tree took
  the whole repair. The flow now times the test pins from the mean clock
  arrival (sign-off gives them 5 ns in ``shift``). Gate outputs reached
  the root buffers of their trees over up to 150 um (85 ps); clock wires
  are now repeated every 60 um.
- The fourth: 132 delay buffers balance the sections at the hub (the
  latest, ``u_gate_active``, needs none); partitions reached their pins
  at 229.6 ps and were aimed at pin plus 195.1 ps, the middle of their
  own tree (157.6 to 232.6 ps), against the top's 542.9 ps, so six delay
  stages went behind each partition tap. Setup +0.5 ps and hold met with
  4,915 hold buffers (most on the shift paths, Q to SI between sections)
  on the placement estimate; worst clock-net slew 41.0 ps.

Global route. The abstract's M4 obstruction stood 60 nm from the first
pin of the column, where a wide shape wants 72 nm: no access point for
``fuse_cost[0]``; the clearance is now 120 nm. On the global-route
estimate setup fell to -67.1 ps at 12 endpoints (the ``u_front.u_input``
flow-control path, whose registers sit in sections up to 80 ps apart,
and enables reaching their gates at the hub) and seven scan outputs
stood at 110 to 123 ps of slew, 74 to 80 um from their drivers. A
setup repair with buffering broke a net (RSZ-2021, -800 ps) and stopped
the incremental router (GRT-0228); by sizing, Vt and pin swaps alone it
reached +0.04 ps. The ports got two BUFx4 each on the line to their
drivers, and the estimate then read no setup miss and no slew miss,
with no overflow (M2 to M7 at 5 to 27% use).

Route and sign-off. Detailed routing took 30 minutes and left no
violation; the final report's hook then gave the repeated ports' nets
their ports' names and plain inner names, since a bus index inside a
name (``scan_out[4]_driven``) read differently in the netlist and the
SPEF. The GDS holds the routed partition's layout. The whole
``signoff`` run (``build/signoff/dpe_top``, about 30 minutes on eight
cores, most of it DRC) read

    SIGNOFF FAIL dpe_top (not signed off): 25 passed; failed: ir;
    open: gatesim, placement, electrical, record

``ir`` was not yet on the pending list when the run started; it is now.
The check lines are in ``excerpts/t14-signoff.txt``;
``dpe_top_final.png`` showed this run's layout until run c2-clean
replaced it.

=================================  ==========================================
figure                             value
=================================  ==========================================
setup, func, SS / TT / FF          +6.3 / +131.5 / +200.2 ps
hold, func, FF / SS                +3.4 / +3.9 ps
shift setup, SS                    +636.6 ps
clock skew / latency, SS           81.2 ps / 463.3 ps (top registers)
port skew                          48.2 ps
DRC, LVS, routing                  pass (0 router violations)
IR drop (share 1.5%)               8.54% VDD, 7.69% VSS at u_path_upright
power, workload                    229.4 mW (200.8 mW in macros and partitions)
coverage, mutants                  100% lines and branches; 30 of 30, 17 of 20
placed cells                       38,831 (25,858 synthesized, 6,960 registers)
wire length                        301,706 um
=================================  ==========================================

Misses, each a row of ``signoff/pending``:

- ``ir``: 8.54% on VDD, read at the centre of each partition, which the
  analysis loads as one point (54 to 60 mV at the four copies); the
  top's own cells reach 2.46% (17.2 mV at a line-buffer clock driver,
  median 2.0%), still over the 1.5% share. The die draws 2.85 W/mm²;
  whether the single feed points every 40 um on the thin M9 straps or
  the partitions' M6 pins, which meet the top's M7 straps only, cause
  most of it has not been analysed.
- ``placement``: 174 cells over 30 um from a tap (37.4 um at most).
- ``electrical``: ``scan_out[8]`` at 91.6 ps, under the limit on the
  global-route estimate and so without repeaters.
- ``gatesim``: the runs from the all-ones start state trip the store's
  access assertion at the first edge, while the top's reset synchronizer
  output is still 1 in the gate model; the random start states pass.

The project's own checks on the final layouts:

- scan shift: pass, 17 chains, 18,810 flops (chains 0 to 15 through the
  partitions and lockup latches).
- clock-pin slew: 24 pins over 50 ps in four mode-corner runs, worst
  54.5 ps at a leaf buffer of ``u_front.u_line_buffer`` (func SS); the
  sign-off ``clocks`` check passes.
- clock trunk: 688.2 um on M6 and M7, and 139.5 um in 60 segments on M2
  to M5 outside pin access, mostly the short delay-buffer nets at the
  hub, which the router takes as leaf-level wire.
- floorplan figures: utilization 53.8% (52%), aspect 1.48:1 (missed),
  plain channels 8.856 um, SLVT 5.1%; IR split missed (9.03% stacked).
- flat timing with the four copies and their SPEF: func SS setup
  -66.3 ps (TNS -1,258.6 ps), func FF hold -2.6 ps; shift meets both.
