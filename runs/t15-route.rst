t15-route: the top on the reshaped outline, signed off
======================================================

The top of commit 3b44365's flow with the chain rule of the next commit
(chains clear of fixed cells), 329.616 x 250.776 um with a 103.68 um
spine, on the partition of run p15-route, at eight threads. The first
tree step stopped on DPL-0033: 11 packed chain cells lay over the top's
locked taps. With the chain rule mended the top was taken again from
the tree step: tree 20 minutes, global route 8, detailed routing 50
(9,398 violations after the first pass, 14 after the fourth, 0 after the
fifth), 75.6 minutes in all. ``signoff run --record``::

   SIGNOFF PASS dpe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================  ================  =================
figure                         c2-clean          t15-route
=============================  ================  =================
die                            345.168 x 233.496 329.616 x 250.776
aspect (own check)             1.48:1            1.314:1
utilization (own check)        53.8%             52.6%
die area (um²)                 80,595            82,660 (goal 83,350)
setup, func SS (ps)            +22.9             +17.1
hold, func FF (ps)             +4.6              +2.3
flat timing setup / hold (ps)  +22.9 / +4.6      +17.1 / +2.3
drop (top / stacked)           1.145% / 1.60%    1.029% / 1.49%
placed cells                   38,834            38,197
cell area (um²)                5,741.0           5,695.8
wire length (um)               304,218           296,641
clock-pin slew (own check)     44.8 ps           45.4 ps
clock skew (sign-off)          95.8 ps           109.6 ps
trunk below M6                 219.8 um in 75    20.2 um in 6
=============================  ================  =================

Clock trunk
-----------

Every gate on the hub now has a driver (18), the 29 delay chains sit
abutting against their gates and taps, and 1,301 clock cells are fixed
after the tree step. The trunk report::

   below net17717 M5 14.53 um at (214.560, 93.440)
   below clock_path_upleft M4 2.90 um at (169.248, 128.064)
   below clock_hub M4 1.74 um at (167.568, 124.272)
   below net17717 M5 0.77 um at (196.608, 108.096)
   below net17717 M5 0.13 um at (198.480, 107.968)
   below clock_path_upleft M5 0.13 um at (166.464, 128.064)
   TRUNK FAIL dpe_top: 6 trunk segments below M6; 455.5 um on M6-M7, 20.2 um in 6 segments below outside pin access

``net17717`` runs from a repeater of the clock-net repair to the pin
driver of ``u_path_upright``. Both cells were fixed before global
routing and never moved, and the net carries the clock mark and drives
a buffer, yet the global router gave it six guides on M5. The hub's
4.8 um are escapes from the taps' pins in the crowd of fixed clock
cells there. A global route of the tree step's database in a scratch session, with
the libraries and constraints loaded (1,303 clock nets found) and the
flow's layer settings, gave the same guides: six on M5 for
``net17717`` and none above M5 for ``clock_hub``. So the router's
clock layers are not binding on these nets from the first pass on, and
the repairs after global routing are not the cause here. Why the
router treats them so is not understood, so the item stays in
``signoff/pending``. Routing these few nets by hand on M6 and M7 in an
ECO stage is the next step.

Skew and hold buffers
---------------------

``make top-clock-groups TOP_STAGE=4_cts`` on this run and on run
t14-gridroute (slow corner, latest arrival, ps):

=====================================  =============  =============
branch                                 t14-gridroute  t15-route
=====================================  =============  =============
branch means, earliest to latest       490.2 - 546.3  506.4 - 527.3
``u_front.u_line_buffer.u_gate_stage``  487.1 - 601.5  489.3 - 545.3
``free_tap``                           471.8 - 543.8  498.4 - 575.4
partitions, pin plus own tree (mean)   554.5 - 558.9  550.4 - 553.2
=====================================  =============  =============

The branch means now lie within 21 ps, against 56 ps. Two branches
still spread inside themselves by 56 ps and 77 ps, because their
registers lie at both ends of the spine, and sign-off's skew (109.6 ps
between any two registers) comes from them and from the partitions'
own trees (182.4 to 254.0 ps from the pin).

``scripts/report_hold_buffers.py`` on the tree step's database:

==========================  =============  =========
figure                      t14-gridroute  t15-route
==========================  =============  =========
hold buffers                4,905          4,581
hold buffer area (um²)      357.6          334.0
chains                      2,553          2,302
chains from a register      2,182          2,037
loads on scan inputs (SI)   1,676          1,675
loads on partition inputs   1                16
==========================  =============  =========

Most hold buffers serve shift paths: the chains are stitched by
location, across the clock sections, and a flop's scan input behind a
later branch needs delay. The copies' 24 ps of clock-pin hold
uncertainty accounts for the 16 chains into partition inputs. The next
step is to stitch the chains inside each section, which the hold
figures above would measure; it was not run here.
