r19-release: release 1.1
========================

Commit d64dfaf, cloned afresh with an empty ``build/`` and HOME, at
eight threads: ``make -k signoff NUM_CORES=8``, then ``make handoff
HANDOFF_RUN=r19-release``, and ``signoff run --release`` on each level,
the partition's beside the top's build and the top's beside the own
checks. 2 hours 7 minutes in all (21:44 to 23:51 UTC); ``make signoff``
took 7,373 s and ended with exit 0. The record compared at both levels,
against the figures that run p15-route (partition) and run r18-eco
(top) wrote::

   SIGNOFF PASS dpe_path: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpe_top: 31 passed; not applicable: lock, antenna, rebuilt
   OWN CHECKS PASS

``signoff run --release`` read the same at both levels (28 and 31
passed, record compared), the top's with ``[frozen]`` (7 of 7 items,
the 24 removed cells and 2 added clock sinks excepted) and equivalence
with the new RTL's synthesis (6 of 6). ``make handoff`` built and read
back all 43 files (manifest of commit d64dfaff9e94, run r19-release):
the netlists, SPEF and SDC reproduce sign-off's worst setup and hold to
0.0004 ps in 14 sessions, the top's abstract and Liberty views pass
their read-back (at most 3.290 ps for setup and 3.242 ps for hold,
against a tolerance of 8.125 ps), and the top's GDS matches its sources
shape for shape in 262 cells. The lock check is not applicable in a
clone outside the project's folder, where the locked files are not
found; it passed in the working checkout (run r18-eco). The full lines
are in ``excerpts/r19-release.txt``.

This is release 1.1's clean run that the issue asks for: the ECO stage
built from a fresh clone, both levels read SIGNOFF PASS with their
record, and every own check and hand-off check passes.
``signoff/pending`` is empty.

Repeatability
-------------

The ECO stage repeated exactly at eight threads: the patch report
(``eco_patch.json``) is byte for byte that of run r18-eco, both routing
passes routed the same nets to the same length (627 nets, 4,447.0 um,
then 4 nets, 30.5 um), and the top's base and ECO final databases have
the same checksums as those of run r18-eco's build. The overview
pictures of both levels drawn from this run's databases (``make
top-overview path-overview``, after the run) are byte for byte those in
``runs/``. The routing lists that the ECO needs for a clean sign-off
therefore hold for this run too; they were not tried at another thread
count.

Release 1.1 against release 1.0 and run r17-clean
-------------------------------------------------

=============================  ==============  ==============  ==============
figure                         r16-release     r17-clean       r19-release
                               (release 1.0)                   (release 1.1)
=============================  ==============  ==============  ==============
commit                         21ccf77         ec65d5e         d64dfaf
partition setup / hold (ps)    +95.0 / +7.9    +95.0 / +7.9    +95.0 / +7.9
top setup / hold (ps)          +16.6 / +1.6    +19.3 / +3.5    +19.1 / +3.5
flat setup / hold (ps)         +16.6 / +1.6    +19.3 / +3.5    +19.1 / +3.5
top wire length (um)           296,720         296,970         297,126
placed cells (part. / top)     20,417 /        20,417 /        20,417 /
                               38,197          38,157          38,177
drop (part. / top / stacked)   0.460% /        0.460% /        0.460% /
                               1.029% / 1.49%  1.029% / 1.49%  1.029% / 1.49%
clock-pin slew (part. / top)   47.9 / 44.9 ps  47.9 / 47.3 ps  47.9 / 47.3 ps
worst data slew (top)          77.7 ps         76.5 ps         76.5 ps
clock skew / latency (top)     111.7 /         109.5 /         111.9 /
                               462.2 ps        448.3 ps        448.3 ps
trunk below M6 (top)           7.3 um in 3     none            none
top sign-off checks passed     29              29              31 (frozen,
                                                               equiv)
hand-off files                 35              35              43
doubled shapes in top's GDS    225 cells       not checked     none (262
                                                               cells)
=============================  ==============  ==============  ==============

Release 1.0's hand-off check did not yet compare shapes, and its note
named 225 cells below ``dpe_path`` with every shape twice; run r17-clean
used the same stream-out. Release 1.1's top GDS comes from the project's
own stream-out and matches its sources shape for shape.

What release 1.1 changes: only a frame completion sets
IRQ_STATUS.FRAME_DONE (bench run ``apb_reset_status`` in the sign-off
set), brought to the layout as an ECO on the layout of run r17-clean
(44 cells added, 24 removed, none moved or resized, 627 nets routed
again in a first pass and 4 in a second; run r18-eco gives the patch); the top's supply pins
on its 109 M9 straps; the top's own abstract and Liberty views; and the
top's GDS without doubled shapes. The partition and its views are those
of release 1.0.

The findings that the issue carries along stand where they were in run
r17-clean, none worse: the top's hold buffers (4,647, C3), the top's
hold slack (+3.5 ps), the partition's drop (0.460% of 0.5%) and its
clock-pin slew (47.9 of 50 ps). The top's setup slack is 0.2 ps below
run r17-clean's, and its skew 2.4 ps above; run r18-eco gives the path
and the clock nets behind both.
