c2-clean: one clean make signoff, both levels signed off
========================================================

``make -k signoff NUM_CORES=8`` on a fresh clone of commit 4fc312b with
an empty HOME and an empty ``build/``: both levels from RTL to GDS, the
partition's views one corner a session, ``signoff run`` on each level,
then ``make check-own``. It took 153.6 minutes of wall time (partition
to GDS 28 minutes; top detailed routing 41 minutes, 0 violations after
the last iteration).

First verdicts inside that run: dpe_path FAIL, dpe_top FAIL. Every
failing item was configuration, not layout:

- pending rows under which nothing failed any more: ``dpe_path:ir``,
  ``dpe_path:record``, ``dpe_top:ir``, ``dpe_top:placement``,
  ``dpe_top:electrical``;
- ``crossings``: the chain inputs, untimed for setup in ``func`` since
  commit a58a790, counted as asynchronous inputs with no entry (listed
  as a static crossing in commit 40207e0, found on run t14-gridroute);
- ``levels``: the partition's report then read FAIL;
- ``record``: runs/signoff.csv had no top rows.

The rows were removed (commits 2f3aea3 and d0930a1), and
``signoff run --record`` was made
again on the same build in the same clone after pulling those
configuration commits: the partition with the configuration of commit
330fdd5, then the top with that of commit d0930a1. No layout, netlist,
view or constraint changed between the two sign-off runs.

Result: **SIGNOFF PASS dpe_path** (27 passed, 7 not applicable) and
**SIGNOFF PASS dpe_top** (29 passed, 5 not applicable).
runs/signoff.csv holds both levels' figures from these runs. The check
lines are in ``excerpts/c2-signoff.txt``; the pictures are
``dpe_path_final.png`` and ``dpe_top_final.png``.

==========================  ======================  ======================
figure                      dpe_path                dpe_top
==========================  ======================  ======================
setup, SS func              +119.8 ps               +22.9 ps
hold, FF                    +8.15 ps                +4.6 ps
static drop (share)         0.452% (0.5%)           1.145% (1.5%)
clock slew (sign-off, TT)   27.1 ps                 35.6 ps
clock skew                  23.0 ps                 95.8 ps
wire                        129,514 um              304,218 um
placed cells                20,007 (+6 macros)      38,834 (+14 macros, 4 partitions)
standard-cell area          2,835.6 um²             5,741.0 um²
power (TT)                  35.75 mW                228.63 mW
==========================  ======================  ======================

The top's tree step inserted 2,180 hold buffers; global route read
setup +4.4 ps and hold +10.0 ps (the repair margin), no overflow.

Own checks (in the same make run, on the same build):

- scan shift: pass at both levels (4 partition chains of 741 and 742;
  17 top chains, 18,810 flops through the partitions); the functional
  proof for the chain inputs holds on both netlists;
- clock-pin slew against 50 ps: pass, partition 37.3 ps, top 44.8 ps
  (func SS);
- flat timing, four copies with their SPEF: pass, setup +22.9 ps (func
  SS), hold +4.6 ps (func FF), shift met;
- floorplan figures: partition pass (55.5%, 1.02:1, SLVT 16.6%); top
  utilization 53.8%, SLVT 5.0%, channels 8.856 um and IR split 1.60%
  against 2% pass, aspect 1.48:1 against 1.3:1 missed;
- trunk report: partition pass (44.1 um on M5-M6, none below); top
  FAIL, 492.6 um on M6-M7 and 219.8 um in 75 segments below M6, mostly
  the partition tap nets near the hub (``clock_path_up`` 24.2 um on
  M4) and the short nets between the delay buffers there.

Both own misses stand in signoff/pending (``top_aspect``,
``trunk_report``).
