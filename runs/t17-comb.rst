t17-comb: the hub's delay chains in a comb, and the trunk on M6 and M7
======================================================================

The top of run t16-trunk built again from the tree step (commit
3a88e3a's flow, eight threads), on the partition of run p15-route, whose
views and databases did not change. Two changes, both at the causes that
run t16-trunk left open:

* ``pack_clock_chains`` (``flow/common/clock_chains.tcl``) puts the delay
  chains whose first buffer hangs on ``clock_trunk`` or ``clock_hub`` in
  a comb beside that net's driver: each chain on a row of its own,
  nearest rows first, its first buffer at the driver's right edge, its
  gate or tap at the far end. The chains' input pins then stand in one
  column beside the driver's output pin, at most 1.35 um apart, so that
  any wire between them lies within the trunk report's pin access. The
  log::

     [INFO FLW-0981] clock_trunk: comb of 4 delay chains at x 170.100 um, rows 126.090 to 126.900 um, widest step 0.27 um
     [INFO FLW-0981] clock_hub: comb of 25 delay chains at x 171.234 um, rows 121.230 to 128.790 um, widest step 1.35 um

  The step stops (FLW 982) when a comb's input pins would stand over
  1.8 um apart. That guard was seen to fail once on a bad input:
  ``tests/cases/comb_guard_bad.tcl`` blocks seven rows in eight beside
  the hub driver of this build's tree-step database, and the step ends
  with ``[ERROR FLW-0982] clock_trunk: the comb's input pins stand up to
  3.51 um apart, over 1.8 um``.

  The two drivers are fixed when the combs are drawn. In a first try on
  the tree step's database of run t16-trunk the legalizer gave the split
  driver's site to a cell that a comb had displaced, and moved the driver
  two rows away.

* ``flow/dpe_top/trunk_reroute.tcl`` now rewrites the guides of every
  trunk net off the ports that has a pin over 2 um (twice the pin
  access) from all the net's other pins, as well as of those with a
  guide below M6 away from their pins, and each guide it writes on the
  clock layers covers M6 and M7 both, with the column of M7 chosen
  clear of the M7 straps and the partitions.

Steps and what each showed
--------------------------

==========================================  ==========================================
step                                        trunk below M6 outside pin access
==========================================  ==========================================
guides on M6 and M7 both, strap-free        2.0 um in 1 segment: ``clock_hub`` on M2
column, only the nets guided below M6;      as in run t16-trunk; ``net17717`` and
run t16-trunk's global route, scratch,      ``clock_path_upleft`` have nothing below
six threads                                 M6 outside pin access any more
comb at the hub, as above (first route of   1.8 um in 3 segments, all on M5:
this build)                                 ``clock_path_upleft`` 1.46 um beside its
                                            load (whose M7 strap pair covers the
                                            pin), 0.13 um at its tap,
                                            ``clock_path_left`` 0.26 um; the global
                                            router had guided no trunk net below M6
                                            away from its pins, so none was
                                            rewritten
comb, and every trunk net with a pin over   0.0 um: TRUNK PASS (this run, recorded)
2 um from the others rewritten (12 nets)
==========================================  ==========================================

The last step's log::

   [INFO FLW-0975] 152 trunk nets, 0 with guides below M6 away from their pins, 12 with a pin over 2.0 um from the others; 12 get guides of their own

Detailed routing took 37 minutes (9,559 violations after the first
pass, 0 at the end). The tree step put 4,515 hold buffers in (4,581 in
run t16-trunk's build) and global routing 79.

Result
------

``signoff run --record`` (excerpt in ``excerpts/t17-signoff.txt``)::

   SIGNOFF PASS dpe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================  =================  =================
figure                         t16-trunk          t17-comb
=============================  =================  =================
setup, func SS (ps)            +16.6              +19.3
hold, func FF (ps)             +1.6               +3.5
flat timing setup / hold (ps)  +16.6 / +1.6       +19.3 / +3.5
wire length (um)               296,720            296,970
placed cells                   38,197             38,157
cell area (um2)                5,695.8            5,693.8
clock skew (sign-off, ps)      111.7              109.5
clock latency (sign-off, ps)   462.2              448.3
clock-pin slew (own check)     44.9 ps            47.3 ps
drop (top)                     1.029%             1.029%
trunk on M6-M7                 473.4 um           469.1 um
trunk below M6                 7.3 um in 3        0.0 um
=============================  =================  =================

``make check-own`` on this build passes every check at both levels (the
lines are in the excerpt). The clock-pin slew rose by 2.4 ps: its worst
pin is now the root buffer of ``u_front.u_tag``'s gated tree, whose
gate stands at the far end of the comb's longest chain (ten cells); how
far the gate moved from its tree was not measured. It is 2.7 ps under
the limit of 50 ps.

The trunk row leaves ``signoff/pending``, which is now empty.
