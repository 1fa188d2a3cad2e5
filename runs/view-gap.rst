view-gap: flat timing against the partition views
=================================================

Run t14-route met setup (+6.3 ps) and hold (+3.4 ps) in the top's
sign-off, which reads each partition copy through its timing views, but
the flat analysis of both levels' netlists and parasitics
(``make check-flat_timing``) read func SS setup -66.3 ps (TNS
-1,258.6 ps) and func FF hold -2.6 ps. This run traced the difference
on that routed layout: its database, the sign-off run's SS and FF
parasitics, and the partition of run p14-signoff, in sta and openroad
sessions of one corner each. No layout was changed.

Setup. All 67 failing endpoints started at input ports: 50 at
``disp_ready``, 15 at ``scan_in``, 2 at ``tile_valid``. The worst::

   Startpoint: scan_in[12] (input port clocked by clk)
   Endpoint: u_path_upright/u_store.capture_word[35]$_DFF_P_
   ...
   556.0  ^ u_path_upright/u_store.u_bank0_word0/u_macro/clk (fakeram_256x64)
   500.0  1056.0 v input external delay
   ...
   -66.3   slack (VIOLATED)

The port budgets count from the register nearest the mean clock arrival
(``at_mean_arrival``). Flat, the partitions' registers and macros join
that mean, and the reference became a store macro's clock pin at
556.0 ps; the top's sign-off took ``u_back.capture_upright[12]`` at
510.2 ps. With the flat session held to the sign-off's reference, only
seven ``scan_in`` paths into the partitions failed, the worst at
-20.5 ps, where the top read +10.3 ps at the partition pin: 30.8 ps
between view and flat.

Hold. The failing paths run from top flops in ``u_front.u_fusion`` to
the partitions' ``cost_p`` registers. For the 96 partition inputs within
30 ps of their hold limit in the top's analysis, flat hold was 9.2 to
15.0 ps worse (median 11.8 ps).

Cause. ``write_timing_model`` writes the partition's check arcs without
the session's derates, and the top's derates scale delay arcs only. A
setup arc is the internal data delay less the internal clock latency, so
the flat analysis, which derates both (1.11 late, 0.95 early), reads it
later; a hold arc likewise.

Fix (commit a58a790):

- the copies' clock pins get 62 ps of setup and 24 ps of hold
  uncertainty at the top (30 and 8 for the clock, plus the largest gap
  rounded up); flat, the pins are hierarchical and keep the clock's;
- in the ``func`` mode the chain inputs get no setup check, since
  ``scan_en`` is held at 0; ``scan_shift`` proves the structure on both
  netlists (partition: 4 inputs to 4 SI pins, 2,966 enables; top: 17
  inputs to 1 SI pin and 16 partition scan inputs, 6,950 enables);
- the flat check finds the top's reference registers in a first session
  with the views, as the top's sign-off reads the layout, and holds its
  budgets to them.

After, on the same layout: flat func SS setup +6.3 ps (a path inside the
top, equal to the top's own figure), shift SS and FF met; func FF hold
still -2.6 ps, since the layout was repaired without the new hold
uncertainty. In the top's own analysis with the new constraints, the
worst of those inputs reads -7.1 ps, which the flow's hold repair now
sees. Not run here: a layout built with the new constraints.
