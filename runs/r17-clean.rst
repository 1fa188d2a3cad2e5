r17-clean: one clean make signoff, every check passing
=======================================================

Commit ec65d5e, cloned afresh with an empty ``build/`` and HOME, at
eight threads: ``make -k signoff NUM_CORES=8``, then ``make handoff
HANDOFF_RUN=r17-clean``, and ``signoff run --release`` on each level,
the partition's beside the top's build and the top's beside the own
checks (10:07 UTC onward; ``make signoff`` took 9,465 s and ended at 12:45 UTC with exit 0). The record compared at both levels, against
the figures that run t17-comb (top) and run p15-route (partition)
wrote, which commit ec65d5e carries::

   SIGNOFF PASS dpe_path: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpe_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   OWN CHECKS PASS

``signoff run --release`` read the same at both levels (28 and 29
passed, record compared), and ``make handoff`` built and read back all
35 files (manifest of commit ec65d5ede30f, run r17-clean), its trunk
reports passing at both levels. The lock check is not applicable in a clone outside the project's
folder, where the locked files are not found; it passed in the working
checkout (run t17-comb). The full lines are in
``excerpts/r17-clean.txt``.

This is the clean run that issue item 6 asks for: in one ``make
signoff`` from a fresh clone, both levels read SIGNOFF PASS with their
goals and the record, and every own check passes at both levels, the
top's clock-trunk report among them. ``signoff/pending`` is empty.

Figures against the recorded builds
-----------------------------------

The top's tree-step and final databases have the same checksums as
those of run t17-comb's build, and the overview pictures of both levels
drawn from this run's databases are byte for byte those in ``runs/``.

=============================  ====================  ====================
figure                         recorded builds       r17-clean
=============================  ====================  ====================
partition setup / hold (ps)    +95.0 / +7.9          +95.0 / +7.9
top setup / hold (ps)          +19.3 / +3.5          +19.3 / +3.5
flat setup / hold (ps)         +19.3 / +3.5          +19.3 / +3.5
top wire length (um)           296,970               296,970
placed cells (part. / top)     20,417 / 38,157       20,417 / 38,157
drop (part. / top / stacked)   0.460% / 1.029% /     0.460% / 1.029% /
                               1.49%                 1.49%
clock-pin slew (part. / top)   47.9 / 47.3 ps        47.9 / 47.3 ps
worst data slew (top)          76.5 ps               76.5 ps
clock skew / latency (top)     109.5 / 448.3 ps      109.5 / 448.3 ps
trunk (partition / top)        43.2 / 469.1 um,      43.2 / 469.1 um,
                               none below            none below
=============================  ====================  ====================
