t21-groups: the top with a leaf-driver copy for each group of far registers
===========================================================================

The top of run t20-crossings built again in the working checkout from
its tree step (``4_1_cts`` on), with commit b3cf1dc's tree step: the far
registers of a leaf net are split into groups, each register within
20 um of another of its group, and each group gets a copy of the leaf
driver at its own centroid. Synthesis, floorplan and placement are
those of run t20-crossings, and the partition is unchanged.

Five leaf nets now get two copies in place of one
(``clknet_4_14``, ``4_10``, ``4_8``, ``4_7`` and ``4_2`` of the free
clock). The FIFO registers ``u_back.u_fifo.entry[2][6]`` and
``entry[3][6]`` sit on their own copy, 0.5 um away, and the nets that
the tree step's repeaters could not bring under 40 ps of slew fell from
nine (up to 88.5 ps) to three (up to 44.7 ps). Sign-off passed every
check but the record, whose figures the new RTL moves; the record was
then renewed with ``signoff run --record`` (``runs/signoff.csv``)::

   PASS  clocks       16 of 16 items passed, 255 s
   FAIL  record       16 of 17 items passed, 0 s
           fail excepted_endpoints: 269, recorded as 265 (within 0.02)
   figures: bench_positions_per_kcycle=1000 bench_cycles=13870 synth_cells=26250 die_area_um2=82660 core_area_um2=82411 cell_area_um2=5771.9 wire_length_um=2.9451e+05 power_mw=229.93 period_ns=1 setup_slack_ns=0.020684 hold_slack_ns=0.002097 timed_endpoints=31225 exceptions=17 excepted_endpoints=269 max_delays_ns=1
   SIGNOFF FAIL dpe_top (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, rebuilt

=================================  ==============  ==============  ==============
figure                             r19-release     t20-crossings   t21-groups
=================================  ==============  ==============  ==============
setup, func, SS (ps)               +19.1           +24.0           +20.7
hold, func, FF (ps)                +3.5            +1.9            +2.1
port skew, SS (ps, limit 50)       .               60.3            33.8
clock skew / latency, SS (ps)      111.9 / 448.3   95.1 / 452.3    112.4 / 452.3
placed cells                       38,177          39,034          39,012
wire length (um)                   297,126         294,575         294,507
IR drop                            1.029%          1.031%          1.031%
=================================  ==============  ==============  ==============

The own checks all passed on this layout (``make check-own``): the
four-state run, the trunk (470.1 um on M6-M7, none below), clock-pin
slew (45.5 ps at the slow corner), the floorplan figures (52.8%, SLVT
7.6%), scan shift through the 17 top chains (the ``pclk`` chain now has
149 flops, the new registers of both handshakes among them) and flat
timing. ``make handoff HANDOFF_RUN=t21-groups`` built and read back all
43 files, the top's views within 2.534 ps for setup and 2.522 ps for
hold of its netlist and parasitics.
