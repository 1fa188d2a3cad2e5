t14-grid: the top with the new grid, to global route
=====================================================

The top was built again from its floorplan with the flow of commit
5f13049 (M8/M9 mesh of 1.8 um straps every 6 um, the partition abstract's
supply pins in 5.4 um pieces, the tree's far buffers spread, outputs over
45 um repeated), on the partition of run p14-signoff and its views. The
run stopped at global route, as planned, since a routed run and its
sign-off would not end within the session.

Floorplan. The grid built with the same 33 notices as before (M5 to M6
cuts at one row of the spine), and the partition pins took 4,634 M6 to M7
cuts, as many as with whole straps.

Clock tree. The spread step moved clock buffers over 30 um from their
driver onto a copy of it on 30 nets, among them the three upper nets of
the line-buffer stage clock (4, 5 and 8 buffers), whose leaf inputs read
up to 54.5 ps in run t14-route. A first
attempt also split the trunk and tap nets, which are long by design; the
step now takes the tree builder's nets only. The hub balance aimed every
section at 511.6 ps (5 to 8 delay buffers each). Three nets stay over the
40 ps target on the placement estimate with their strongest driver
(``clknet_0_u_front.u_fusion.stage_clock`` 46.5 ps, ``clknet_0_pclk``
43.4 ps, ``u_back.refine_clk`` 41.8 ps), below the 50 ps limit.

Global route. No overflow (M2 to M7 at 5 to 27% use). On the
global-route estimate setup is +0.5 ps and hold +10.0 ps. All 16
``scan_out`` ports now get two repeaters each (74 to 80 um from their
drivers), ``scan_out[8]`` among them.

Taps. The early check on the tree step's database still read 133 cells
over 30 um from a tap. The cause was not the tree step: tapcell leaves
the taps LOCKED, and the placement step's last hook freed every LOCKED
cell after the repeater pass, so each later legalization slid taps along
their rows. The hook now leaves taps LOCKED (commit b64fe99); the
placement step run again with it kept all 7,796 taps LOCKED. The tree
step and global route have not been run with that fix.

============================  ===================  ===================
figure                        t14-route            t14-grid
============================  ===================  ===================
setup, global-route estimate  +0.04 ps (repaired)  +0.5 ps
hold, global-route estimate   met                  +10.0 ps
overflow                      0                    0
cells over 30 um from a tap   174 (final)          133 (tree step)
repeated output ports         7                    16
============================  ===================  ===================

Not run: detailed routing, the final report, the drop analysis and
sign-off. The drop figures for this grid come from run ir-probe, on the
layout of run t14-route.
