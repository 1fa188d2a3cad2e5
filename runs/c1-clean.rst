c1-clean: make signoff in a clean checkout
==========================================

``make -k signoff NUM_CORES=8`` ran in a fresh clone of commit a72c419
with an empty ``build/`` and an empty home folder (``-k`` so that every
level and the project's own checks run whatever one verdict is). While
it built the partition, the top's global-route hook changed twice
(commits d07fb4c and 052363e, top files only) and the clone was brought
to them before its top reached that stage; every other input is that of
a72c419.

Partition. The rebuilt partition is not the database of runs p14-route
and p14-signoff: the same scripts gave 128,417 um of wire against
131,154 um, 20,104 placed cells against 20,262, setup +100.5 ps, hold
+7.48 ps at FF. Its sign-off run read SIGNOFF FAIL on two checks:

- ``ir``: VSS drop 0.543% (3.8 mV at ``clock_store_bank0_word2_driver``,
  59.9, 42.7 um), over the partition's 0.5% share; VDD 0.443%.
- ``record``: the wire length lies outside the band of
  ``runs/signoff.csv``, which holds the figures of run p14-signoff.

So the committed flow does not rebuild the partition of record exactly.
The cause was not traced in this run: that database was built stage by
stage while its scripts changed (its global route was redone from the
tree step's database once the second slew repair was written), and the
thread count of its early stages is not on record. The 0.489% of run
p14-route was a thin pass, not a margin. The check lines are in
``excerpts/c1-path-signoff.txt``.

Top. The clean top was built from those partition views through the
same stages, but its final report and its sign-off run started before
the last top commits of run t14-route (port-net names, crossing
entries, unread-input list, new pending rows), so its verdict is not a
judgement of the committed state: it read SIGNOFF FAIL, mostly on
pending rows that nothing failed under. Of its technical checks, slack
(setup +9.0 ps, hold +3.85 ps), electrical (no slew miss), DRC, LVS
and routing passed; taps missed (136 cells over 30 um); ``power`` and
``ir`` could not run, since the SPEF named the port repeaters with a bus
index inside the name (the fault that run t14-route mended); the
gate-level runs from the all-ones start failed as in run t14-route.
The project's own checks on its partition passed (trunk 50.5 um on
M5-M6, clock-pin slew 44.5 ps at most, scan shift); on its top the
scan check shifted all 17 chains, the trunk check read 188.5 um below
M6, the clock-slew check could not read the repeaters' parasitics, and
flat timing read func SS setup -49.9 ps with hold met (+3.8 ps).

Open from this run: the partition's IR miss and its record; a clean
``make signoff`` of the committed state, end to end, in one run.
