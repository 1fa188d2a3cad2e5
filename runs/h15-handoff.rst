h15-handoff: hand-off views of the recorded build
=================================================

``make handoff HANDOFF_RUN=t15-route`` on the layouts and sign-off
reports of runs p15-route and t15-route, from a clean working tree at
commit af9654b, with four sessions at once. It took 2.6 minutes and
wrote 35 files into ``build/handoff`` with a manifest of their
checksums::

   HANDOFF_STAGE PASS: 17 files copied into /var/cache/lempa/build/handoff, 19 inputs recorded
   HANDOFF_WRITE PASS: 14 sessions
   HANDOFF_READBACK PASS: 14 sessions; every loaded net annotated; worst setup and hold at most 0.0005 ps from sign-off's
   HANDOFF_ABSTRACT PASS dpe_path: 342 pins, 428 pin shapes, outline 108.864 x 120.960 um; ... 3 Liberty views
   HANDOFF_MERGED PASS dpe_top: 4 placements of dpe_path, its own shapes and 228 cells below it as in .../dpe_path.gds; empty cells ['fakeram_256x64']
   TRUNK FAIL dpe_top: 6 trunk segments below M6; 455.5 um on M6-M7, 20.2 um in 6 segments below outside pin access
   HANDOFF_MANIFEST PASS: 35 files of commit af9654b1ce4d, run t15-route

Every written SDC, read back by sta with the level's netlist, SPEF and
Liberty, gave sign-off's worst setup and hold at SS, TT and FF in both
modes to within 0.0005 ps. The trunk reports go with the package with
their verdicts; the top's fails as in run t15-route. This was not the
release run: it ran in the working checkout on the build that the
record came from, not on a fresh clone, and ``signoff run --release``
was not run.
