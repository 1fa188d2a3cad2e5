r15-release: the release bars on the recorded build
===================================================

``signoff run --release`` on each level of the build of runs p15-route
and t15-route, in the working checkout at commit 92a507b, both levels
side by side. The record check compared each level with
runs/signoff.csv and passed::

   SIGNOFF PASS dpe_path: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dpe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

This is not release 1.0. It ran on the build that the record came from,
not on a fresh clone with an empty ``build/`` and HOME, and the
project's own trunk report still fails at the top (run t15-route), so
the block is not signed off as a whole. The full lines are in
``excerpts/r15-release.txt``.
