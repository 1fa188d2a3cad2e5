p14-signoff: partition signed off
=================================

The routed partition of run p14-route, unchanged, was run through the
whole ``signoff`` command twice at commit a5e368b. The first run, with
``--record``, wrote the partition's figures to ``runs/signoff.csv``; it
read SIGNOFF FAIL only because ``signoff/pending`` still held the row
for the missing record when it started. The second run, without
``--record``, compared its figures with that file and read

    SIGNOFF PASS dpe_path: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults

in about ten minutes on six cores (``build/signoff/dpe_path``). The
check lines are in ``excerpts/p14-signoff.txt``.

=========================  ===================
figure                     value
=========================  ===================
setup, func, SS            +108.8 ps
hold, func, FF             +5.97 ps
hold, func, SS / TT        +22.98 / +13.49 ps
shift setup, SS            +4,747 ps
clock skew                 30.7 ps
port skew                  20.0 ps
IR drop (budget 0.5%)      0.489% (3.42 mV)
power, workload            36.0 mW (24.4 mW macros)
coverage, lines/branches   100% / 100%
mutants                    28 of 30
registers                  2,966
placed cells               20,262
=========================  ===================

The top's ``levels`` check reads this run. The thin margins of run
p14-route stand: fast-corner hold +5.97 ps and IR drop 0.489% of 0.5%.
