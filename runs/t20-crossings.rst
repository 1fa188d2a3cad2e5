t20-crossings: the first layout of the mended crossings
======================================================

The partition and the top built in the working checkout from commit
31b7255 (eight threads): the RTL whose configuration sender drives a
valid level and whose status receiver reloads STATUS from the second
transfer after an APB reset, laid out from ``rtl/`` with no ECO stage.
The partition's sign-off read SIGNOFF PASS with the figures of run
p15-route (29 checks, setup +95.0 ps, hold +7.9 ps), so its layout did
not change. The top's sign-off failed two checks::

   FAIL  clocks       14 of 16 items passed, 287 s
           fail port_skew/func/SS/clk: 0.060333 ns (at most 0.05), u_back.u_fifo.entry[2][6]$_DFFE_PP_/CLK at 0.5126, mean 0.4523; 2 of 170 port registers over
           fail port_skew/func/TT/clk: 0.050418 ns (at most 0.05), u_back.u_fifo.entry[2][6]$_DFFE_PP_/CLK at 0.382, mean 0.3315; 2 of 170 port registers over
   FAIL  record       16 of 17 items passed, 0 s
           fail excepted_endpoints: 269, recorded as 265 (within 0.02)
   SIGNOFF FAIL dpe_top (not signed off): 29 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt

The record's miss is the four new endpoints of the crossings, which the
record of release 1.1 does not hold. The port skew is a fault of the
tree step.

Cause of the port skew
----------------------

The late port registers are ``u_back.u_fifo.entry[2][6]`` and
``entry[3][6]``. Their clock path at the slow corner ends in the copy of
a leaf driver that the far-register step of ``clock_finish.tcl`` makes
(``clock_far_clknet_4_10__leaf_clock_free_driver``, BUFx8, 500.7 ps
late arrival) and then two repeaters, ``max_length17762`` and
``wire17760`` (BUFx4f, 23.8 and 29.5 ps), before the register pins at
561.7 ps. The leaf net's far registers were the two FIFO registers at
(144, 159) um and four lockup latches at (219, 92) um. The step put one
copy of the driver at the centroid of all six, 50 um from either group,
and ``repair_clock_nets -max_wire_length 60`` then buffered the long
branch to the FIFO registers; the net behind ``wire17760`` still read
88.5 ps of slew at the tree step (FLW-0855).

Fix (commit b3cf1dc): the far registers of a leaf net are split into
groups, each register within 20 um of another of its group, and each
group gets a copy of the driver at its own centroid. The top was built
again from the tree step (run t21-groups).

Figures
-------

=================================  ==============================
figure                             t20-crossings (top)
=================================  ==============================
setup, func, SS / TT / FF          +24.0 / +174.4 / +254.4 ps
hold, func, FF / TT / SS           +1.9 / +11.8 / +17.3 ps
clock skew / latency, SS           95.1 / 452.3 ps
port skew, SS / TT                 60.3 / 50.4 ps (limit 50)
IR drop                            1.031%
placed cells                       39,034 (26,250 synthesized, 6,969 registers)
wire length                        294,575 um
power, workload                    229.9 mW
=================================  ==============================

The own checks and the hand-off were not run on this layout.
