r20-release: release 1.2
========================

A fresh clone of commit b3cf1dc (the mended crossings, the bench run
``apb_resets`` and the tree step's far-register groups) with an empty
``build/`` and HOME, at eight threads: ``make -k signoff NUM_CORES=8``,
then ``make handoff HANDOFF_RUN=r20-release``. The clone started at
12:52 UTC. At 15:01 UTC, while the top was in detailed routing and
before the top's sign-off read the record, the clone was moved to
commit c2b9a7a, whose only change is the top's record in
``runs/signoff.csv`` (written from run t21-groups); no input of the
build changed. ``make signoff`` took 10,749 s and ended with exit 0 at 15:51 UTC;
``make handoff`` took 373 s and ended with exit 0: all 43 files of
commit c2b9a7a built and read back, the views within 2.534 ps for setup
and 2.522 ps for hold, and the top's GDS shape for shape against its
sources in 264 cells. Both ran beside other work
(run t21-groups, continuous integration), which slows them but does not
change their results at a fixed thread count.

::

   SIGNOFF PASS dpe_path: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  clocks       16 of 16 items passed, 233 s
   PASS  faults       4 of 4 items passed, 75 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dpe_top: 30 passed; not applicable: lock, frozen, antenna, rebuilt
   XCHECK PASS: no unknown on tile_ready, disp_valid, apb_pready, apb_pslverr or irq, nor on valid data
   SCAN_SHIFT PASS dpe_top: 17 chains, 18817 flops, lengths 1166 1167 1166 1168 1166 1167 1166 1168 1166 1167 1166 1168 1166 1167 1166 1168 149
   FLAT_TIMING PASS dpe_top: 4 copies of dpe_path; worst setup 20.7 ps (func SS), worst hold 2.1 ps (func FF)
   OWN CHECKS PASS

The full lines are in ``excerpts/r20-release.txt``. The top's figures
equal those of run t21-groups, so the record compared within its
tolerance (setup +20.7 ps, hold +2.1 ps, 269 excepted endpoints).

Repeatability
-------------

The partition's final database has the same checksum as the working
checkout's (run t20-crossings), and the top's stage logs of the clone
and of run t21-groups match line for line but for run times, the
router's violation counts in every pass among them (10,165, 1,366, 952,
34, 4, 4, 0). The clone's route, fill and final databases have the same
checksums as run t21-groups', its final netlist is byte for byte the
same, and its final DEF differs only in the checkout's path. Only the
global route's database differs in checksum; its log matches as well.

Release 1.2 against release 1.1
-------------------------------

=============================  ==============  ==============
figure                         r19-release     r20-release
                               (release 1.1)   (release 1.2)
=============================  ==============  ==============
commit                         d64dfaf         c2b9a7a
top layout                     ECO on r17's    laid out from RTL
partition setup / hold (ps)    +95.0 / +7.9    +95.0 / +7.9
top setup / hold (ps)          +19.1 / +3.5    +20.7 / +2.1
flat setup / hold (ps)         +19.1 / +3.5    +20.7 / +2.1
top wire length (um)           297,126         294,507
placed cells (top)             38,177          39,012
drop (part. / top / stacked)   0.460% /        0.460% /
                               1.029% / 1.49%  1.031% / 1.49%
clock-pin slew (part. / top)   47.9 / 47.3 ps  47.9 / 45.5 ps
port skew (top, SS)            .               33.8 ps
clock skew / latency (top)     111.9 /         112.4 /
                               448.3 ps        452.3 ps
pclk scan chain                143 flops       149 flops
top sign-off checks passed     31 (frozen,     30 (no ECO)
                               equiv)
hand-off files                 43              43
=============================  ==============  ==============

``signoff/pending`` is empty. ``signoff run --release`` ran later on
the clone's build at commit c2b9a7a (signoff 1.6d, four threads each,
beside a continuous-integration run): SIGNOFF PASS at the partition
(28 passed, 891 s) and at the top (30 passed, 2,118 s), with the
figures of the sign-off above. The lock check is not applicable there,
as in the clone's own sign-off.
