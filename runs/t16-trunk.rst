t16-trunk: the top's trunk nets on guides of their own
=====================================================

The top of run t15-route taken again from its global route (commit
21ccf77's flow, eight threads), on the partition of run p15-route. A new
step, ``flow/dpe_top/trunk_reroute.tcl`` (``PRE_DETAIL_ROUTE_TCL``), finds
the trunk nets that the global router took below M6 away from their pins
and gives them guides of its own before detailed routing. Its log on this
database::

   [INFO FLW-0975] 152 trunk nets, 3 with guides below M6 away from their pins
   [INFO FLW-0976] net17717: guides below M6 17.10 um M5 17.10, now 19 guides on M6-M7 and pin stacks
   [INFO FLW-0976] clock_path_upleft: guides below M6 3.99 um M4 3.99, now 19 guides on M6-M7 and pin stacks
   [INFO FLW-0976] clock_hub: guides below M6 4.56 um M4 4.56, now 235 guides on M6-M7 and pin stacks

Ways tried
----------

==========================================  ==========================================
try                                         result
==========================================  ==========================================
ECO after detailed routing: remove the      stopped: ``detailed_route`` on the routed
wires of the low nets, new guides, one      database assigned tracks to all 260,531
more ``detailed_route`` (before fillers)    wires again and took as long as the first
                                            routing, 40 minutes more in every build
guides before detailed routing, one gcell   trunk 15.4 um in 3 segments below M6:
wide, M7 on the load's column               ``clock_path_upleft``'s M7 column lay under
                                            a VDD strap, and 13.0 um went on M5
as above, M6 and M7 guides three gcells     trunk 7.3 um in 3 segments below M6
wide (this run, recorded)                   (below); SIGNOFF PASS
as above, M7 on the nearest column that     trunk 2.2 um in 2 segments below M6:
the M7 straps and the partitions leave      ``clock_hub`` 2.02 um on M2 as here,
clear, M6 jogs to it (a scratch build at    ``clock_path_upleft`` 0.19 um on M5 at its
eight threads, not in the flow)             tap; no sign-off run
==========================================  ==========================================

The third try came after the clean run of commit 21ccf77 had started,
and it does not close the trunk either, so it is not in the flow; the
record below is that of the second. Its routed database was read by the
trunk report only.

Detailed routing took 37 minutes in this run (9,346 violations after the
first pass, 0 at the end), against 41 in the first attempt and 50 in run
t15-route.

Result
------

``signoff run --record`` (excerpt in ``excerpts/t16-signoff.txt``)::

   SIGNOFF PASS dpe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================  =================  =================
figure                         t15-route          t16-trunk
=============================  =================  =================
setup, func SS (ps)            +17.1              +16.6
hold, func FF (ps)             +2.3               +1.6
flat timing setup / hold (ps)  +17.1 / +2.3       +16.6 / +1.6
wire length (um)               296,641            296,720
clock skew (sign-off, ps)      109.6              111.7
clock latency (sign-off, ps)   462.7              462.2
clock-pin slew (own check)     45.4 ps            44.9 ps
drop (top)                     1.029%             1.029%
trunk on M6-M7                 455.5 um           473.4 um
trunk below M6                 20.2 um in 6       7.3 um in 3
=============================  =================  =================

The trunk report::

   below net17717 M5 3.90 um at (218.400, 95.808)
   below clock_hub M2 2.02 um at (163.440, 127.080)
   below net17717 M5 1.41 um at (218.400, 103.744)
   TRUNK FAIL dpe_top: 3 trunk segments below M6; 473.4 um on M6-M7, 7.3 um in 3 segments below outside pin access

``clock_path_upleft`` now runs on M6 and M7 from its tap to its
repeater. ``net17717``'s load, the pin driver of ``u_path_upright``,
sits under the VSS and VDD straps on M7 (217.728 to 219.296 um), so its
M7 guide, centred on the load's column, had 0.48 um between the straps,
and detailed routing took two pieces of the leg on M5 there.
``clock_hub`` got 2.0 um of M2 between the pins of two of its 25
packed loads, outside the guides. The trunk report stays in
``signoff/pending`` with these figures.

What is left points at placement rather than at the guides: the pin
driver of ``u_path_upright`` is placed under the M7 strap pair, and the
hub's 25 loads are packed so close that one of them climbs 2 um away
from its pin. Placing the pin drivers clear of the M7 straps and
spreading the hub's loads by a site or two are the next steps; neither
was run.
