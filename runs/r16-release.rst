r16-release: release 1.0
========================

Commit 21ccf77, cloned afresh with an empty ``build/`` and HOME, at
eight threads: ``make -k signoff NUM_CORES=8``, then ``make handoff
HANDOFF_RUN=r16-release``, and ``signoff run --release`` on each level,
the partition's beside the top's build and the top's beside the own
checks. 2 hours 31 minutes in all (04:26 to 06:57 UTC); ``make signoff``
took 8,872 s. The record compared at both levels, against the figures
that run t16-trunk (top) and run p15-route (partition) wrote::

   SIGNOFF PASS dpe_path: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpe_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   OWN CHECKS FAIL: trunk_report/dpe_top

``signoff run --release`` read the same at both levels (28 and 29
passed, record compared). The lock check is not applicable in a clone
outside the project's folder, where the locked files are not found; it
passed in the working checkout (run t16-trunk). ``make handoff`` built
and read back all 35 files (manifest of commit 21ccf7735602, run
r16-release); every SDC reproduces sign-off's worst setup and hold to
0.0005 ps. Of the own checks, only the top's trunk report fails. The
full lines are in ``excerpts/r16-release.txt``.

The block is therefore released as 1.0 but **not signed off as a
whole**: the trunk report stays in ``signoff/pending`` (run t16-trunk
gives its cause).

Figures against the README
--------------------------

The README's targets table is taken from this run. Each figure equals
that of the build it was recorded from, to the digits the reports give,
so the build repeats at eight threads. The tree step's database has the
same checksum in both; the global route's does not, and why was not
looked into:

=============================  ====================  ====================
figure                         recorded build        r16-release
=============================  ====================  ====================
partition setup / hold (ps)    +95.0 / +7.9          +95.0 / +7.9
top setup / hold (ps)          +16.6 / +1.6          +16.6 / +1.6
flat setup / hold (ps)         +16.6 / +1.6          +16.6 / +1.6
top wire length (um)           296,720               296,720
placed cells (part. / top)     20,417 / 38,197       20,417 / 38,197
drop (part. / top / stacked)   0.460% / 1.029% /     0.460% / 1.029% /
                               1.49%                 1.49%
clock-pin slew (part. / top)   47.9 / 44.9 ps        47.9 / 44.9 ps
worst data slew (top)          77.7 ps               77.7 ps
clock skew / latency (top)     111.7 / 462.2 ps      111.7 / 462.2 ps
top trunk below M6             7.3 um in 3           7.3 um in 3
=============================  ====================  ====================

The hand-off's layout check notes that 225 of the 228 cells below
``dpe_path`` carry every shape twice in the top's GDS (160 shapes
against 80 for ``AND2x2_ASAP7_75t_L``). Its cause was not looked into;
sign-off's DRC and LVS of the top passed on that GDS, and the integrator
should know of it.

The layout pictures, ``dpe_top_overview.png`` and
``dpe_path_overview.png``, were drawn from this run's databases and are
byte for byte those of runs t15-route and p15-route.
