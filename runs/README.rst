Runs
====

One row per run that reached a stage worth recording. Slack is at the
slow corner (SS, 0.63 V, 100 C, with the grade derates) in the ``func``
mode; hold is at the fast corner. Placement-stage slack uses ideal
clocks and estimated wires.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - area (um²)
     - record
   * - p16-place
     - 25a3fad
     - dpe_path
     - detailed placement
     - +183.9
     - 0
     - -1.0 (before CTS)
     - .
     - .
     - 19,495 (+6 macros)
     - 119.232 x 112.32
     - `p16-place <p16-place.rst>`_
   * - t14-place
     - d0d2f01
     - dpe_top
     - detailed placement
     - +4.2
     - 0
     - .
     - .
     - .
     - 30,929 (+14 macros, 4 partitions)
     - 345.168 x 233.496
     - `t14-place <t14-place.rst>`_
   * - p14-route
     - see record
     - dpe_path
     - routed, GDS, signoff run
     - +108.8
     - 0
     - +5.97
     - 0
     - 0
     - 19,934 (+6 macros)
     - 114.048 x 112.32
     - `p14-route <p14-route.rst>`_
   * - p14-signoff
     - a5e368b
     - dpe_path
     - SIGNOFF PASS
     - +108.8
     - 0
     - +5.97
     - 0
     - 0
     - 20,262 (+6 macros)
     - 114.048 x 112.32
     - `p14-signoff <p14-signoff.rst>`_
   * - t14-route
     - 7964420
     - dpe_top
     - routed, GDS, signoff run (FAIL: ir)
     - +6.3
     - 0
     - +3.4
     - 0
     - 0
     - 38,831 (+14 macros, 4 partitions)
     - 345.168 x 233.496
     - `t14-route <t14-route.rst>`_
   * - c1-clean
     - a72c419 and later top commits
     - both
     - clean make signoff; partition FAIL (ir, record)
     - +100.5 / +9.0
     - 0
     - +7.48 / +3.85
     - 0
     - 0
     - 20,104 / 38,695
     - as above
     - `c1-clean <c1-clean.rst>`_
   * - ir-probe
     - a7633dd
     - both
     - supply grid rebuilt on routed copies, drop analysis only
     - .
     - .
     - .
     - .
     - .
     - as t14-route and c1-clean
     - as above
     - `ir-probe <ir-probe.rst>`_
   * - t14-grid
     - 5f13049
     - dpe_top
     - global route (new grid, spread tree)
     - +0.5
     - 0
     - +10.0
     - 0
     - .
     - see record
     - 345.168 x 233.496
     - `t14-grid <t14-grid.rst>`_
   * - view-gap
     - a58a790
     - dpe_top
     - flat against view timing on the routed layout of t14-route
     - +6.3 (flat, new constraints)
     - 0
     - -2.6 (flat, layout not repaired)
     - .
     - .
     - as t14-route
     - as above
     - `view-gap <view-gap.rst>`_
   * - t14-gridroute
     - 435c579 (flow); sign-off at 2aedfb4
     - dpe_top
     - routed, GDS, signoff run (FAIL: see record)
     - +0.7
     - 0
     - -6.2
     - 0
     - 0
     - see record
     - 345.168 x 233.496
     - `t14-gridroute <t14-gridroute.rst>`_
   * - c2-clean
     - 4fc312b (build); sign-off configuration d0930a1
     - both
     - clean make signoff; SIGNOFF PASS at both levels
     - +119.8 / +22.9
     - 0
     - +8.15 / +4.6
     - 0
     - 0
     - 20,007 / 38,834
     - 114.048 x 112.32 / 345.168 x 233.496
     - `c2-clean <c2-clean.rst>`_
   * - p15-first
     - 6e55d77
     - dpe_path
     - routed, GDS, signoff run (trunk report FAIL: see record)
     - +86.9
     - 0
     - +7.4
     - 0
     - 0
     - see record
     - 108.864 x 120.96
     - `p15-first <p15-first.rst>`_
   * - p15-route
     - 3b44365 (flow); bench 7c3c90b
     - dpe_path
     - routed, GDS, signoff run (SIGNOFF PASS)
     - +95.0
     - 0
     - +7.9
     - 0
     - 0
     - 20,417 (+6 macros)
     - 108.864 x 120.96
     - `p15-route <p15-route.rst>`_
   * - t15-route
     - 3b44365 and 45c77d0 (flow)
     - dpe_top
     - routed, GDS, signoff run (SIGNOFF PASS; trunk report FAIL)
     - +17.1
     - 0
     - +2.3
     - 0
     - 0
     - 38,197 (+14 macros, 4 partitions)
     - 329.616 x 250.776
     - `t15-route <t15-route.rst>`_
   * - h15-handoff
     - af9654b
     - both
     - make handoff on the recorded build, every view read back
     - .
     - .
     - .
     - .
     - .
     - .
     - .
     - `h15-handoff <h15-handoff.rst>`_
   * - r15-release
     - 92a507b
     - both
     - signoff run --release on the recorded build (SIGNOFF PASS at both levels; not a fresh clone)
     - +95.0 / +17.1
     - 0
     - +7.9 / +2.3
     - 0
     - 0
     - 20,417 / 38,197
     - 108.864 x 120.96 / 329.616 x 250.776
     - `r15-release <r15-release.rst>`_
   * - t16-trunk
     - 21ccf77 (flow)
     - dpe_top
     - routed from run t15-route's global route, GDS, signoff run (SIGNOFF PASS; trunk report FAIL, 7.3 um below M6)
     - +16.6
     - 0
     - +1.6
     - 0
     - 0
     - 38,197 (+14 macros, 4 partitions)
     - 329.616 x 250.776
     - `t16-trunk <t16-trunk.rst>`_
   * - r16-release
     - 21ccf77 (release 1.0)
     - both
     - fresh clone: make signoff (SIGNOFF PASS at both levels, trunk report FAIL), make handoff, signoff run --release at both levels
     - +95.0 / +16.6
     - 0
     - +7.9 / +1.6
     - 0
     - 0
     - 20,417 / 38,197
     - 108.864 x 120.96 / 329.616 x 250.776
     - `r16-release <r16-release.rst>`_
   * - t17-comb
     - 3a88e3a (flow)
     - dpe_top
     - routed from the tree step, GDS, signoff run (SIGNOFF PASS; every own check passes, trunk 0.0 um below M6)
     - +19.3
     - 0
     - +3.5
     - 0
     - 0
     - 38,157 (+14 macros, 4 partitions)
     - 329.616 x 250.776
     - `t17-comb <t17-comb.rst>`_
   * - t17-section
     - ec65d5e (SCAN_BY_SECTION=1)
     - dpe_top
     - from global placement to GDS, scan chains by clock section (1,519 hold buffers at the tree step against 4,515; own checks: clock slew 70.0 ps FAIL, trunk 0.19 um below M6 FAIL; no sign-off run)
     - +14.1 (flat timing)
     - .
     - +4.1 (flat timing)
     - .
     - .
     - 34,487 (tree step, no taps)
     - 329.616 x 250.776
     - `t17-section <t17-section.rst>`_
   * - r17-clean
     - ec65d5e
     - both
     - fresh clone: make signoff (SIGNOFF PASS at both levels, OWN CHECKS PASS), make handoff, signoff run --release at both levels
     - +95.0 / +19.3
     - 0
     - +7.9 / +3.5
     - 0
     - 0
     - 20,417 / 38,157
     - 108.864 x 120.96 / 329.616 x 250.776
     - `r17-clean <r17-clean.rst>`_
   * - r18-eco
     - 7555b4f
     - dpe_top
     - functional ECO on the base of r17-clean (release 1.1's FRAME_DONE fix): 44 cells added, 24 removed, 627 + 4 nets routed again; SIGNOFF PASS with [frozen] and equivalence, own checks pass
     - +95.0 / +19.1
     - 0
     - +7.9 / +3.5
     - 0
     - 0
     - 20,417 / 38,177
     - 108.864 x 120.96 / 329.616 x 250.776
     - `r18-eco <r18-eco.rst>`_
   * - r19-release
     - d64dfaf
     - both
     - release 1.1, fresh clone: make signoff (SIGNOFF PASS at both levels, the top with [frozen] and equivalence; OWN CHECKS PASS), make handoff (43 files), signoff run --release at both levels; ECO databases identical to r18-eco's
     - +95.0 / +19.1
     - 0
     - +7.9 / +3.5
     - 0
     - 0
     - 20,417 / 38,177
     - 108.864 x 120.96 / 329.616 x 250.776
     - `r19-release <r19-release.rst>`_
   * - t20-crossings
     - 31b7255
     - both
     - the mended crossings laid out from ``rtl/`` (no ECO): partition SIGNOFF PASS unchanged; top SIGNOFF FAIL on port skew (60.3 ps at two FIFO registers behind a far-register copy with two repeaters) and on the record
     - +95.0 / +24.0
     - 0
     - +7.9 / +1.9
     - 0
     - 0
     - 20,417 / 39,034
     - 108.864 x 120.96 / 329.616 x 250.776
     - `t20-crossings <t20-crossings.rst>`_
   * - t21-groups
     - b3cf1dc
     - dpe_top
     - t20-crossings from the tree step, a leaf-driver copy for each group of far registers: port skew 33.8 ps, every check but the record passes; record renewed (signoff run --record, SIGNOFF PASS, 30 checks); OWN CHECKS PASS
     - +20.7
     - 0
     - +2.1
     - 0
     - 0
     - 39,012 (+14 macros, 4 partitions)
     - 329.616 x 250.776
     - `t21-groups <t21-groups.rst>`_
   * - r20-release
     - c2b9a7a
     - both
     - release 1.2, fresh clone (started at b3cf1dc, moved to c2b9a7a before the top's sign-off): make signoff (SIGNOFF PASS at both levels, record compared; OWN CHECKS PASS, the four-state run among them), make handoff (43 files); later signoff run --release on the clone's build (SIGNOFF PASS at both levels); top layout identical to t21-groups
     - +95.0 / +20.7
     - 0
     - +7.9 / +2.1
     - 0
     - 0
     - 20,417 / 39,012
     - 108.864 x 120.96 / 329.616 x 250.776
     - `r20-release <r20-release.rst>`_
