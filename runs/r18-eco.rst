r18-eco: the FRAME_DONE fix as a functional ECO on the signed-off top
=====================================================================

The top of run r17-clean, rebuilt in the working checkout from commit
38907b5 on (eight threads), taken to the RTL of release 1.1 by the ECO
stage (``make top-eco-final``, ``flow/dpe_top/eco.mk``). The partition,
its views and the base layout did not change: the base's synthesis from
the release 1.0 status receiver in ``flow/dpe_top/base`` gives a
``1_synth.odb`` with the same checksum as run r17-clean's, and the
base's final database has the same checksum as that run's.

The patch
---------

``eco_patch.py`` compared the base's synthesis with the new RTL's
endpoint by endpoint. 2,010 of the 15,782 register inputs and outputs
differ in structure, since synthesis numbers and buffers the whole
netlist anew, and 5 in function under 4,096 random patterns:
``u_apb_regs.frame_done``'s D input and the D and clock inputs of the
two new registers ``u_status_receive.loaded`` and
``u_status_receive.primed``. Sign-off's equivalence check then proved
the final layout's netlist equal to the new synthesis (6 of 6 items).

=============================  ==========================================================
change                         figure
=============================  ==========================================================
cells added                    44: frame_done's new fan-in cone (42 cells: 17 XOR2x2, 5
                               INVx1, 5 buffers, 7 OR gates, 2 NOR2, 2 NAND2, AND4x1,
                               AO21x1, AO33x2) and the two registers (DFFHQNx1)
cells removed                  24: the old cone (16 XNOR2x2, AND4x1, AND5x1, AO21x1,
                               AOI21x1, INVx1), which drove nothing after the patch
cells resized or moved         0 and 0 (sign-off's figures cells_resized and cells_moved)
fill                           57 fill and decap cells cleared for the new cells, 98 placed
                               in the gaps after routing
new clock sinks                2, on the ``pclk`` leaf net ``clknet_4_6__leaf_pclk`` of
                               frame_done
nets routed again              627 in the first pass (4,447.0 um), 4 in the second (30.5 um);
                               of them 106 are new or had their pins changed
supply pins                    109 on the M9 straps (54 VDD, 55 VSS) in place of the grid's
                               edge pins
=============================  ==========================================================

Routing the touched nets
------------------------

The detailed router rips up and routes every net that it reads with
wiring. A first try routed the base database with the patch in it: the
router's first pass ran over the whole die (310 violations after 10
minutes) and was stopped, since that is a full routing; on the placed
database it also failed once while writing pin access (a crash in
``dbITerm::setAccessPoint``). The stage therefore writes a DEF in which
every other routed net is a special net of fixed shapes, routes the rest
from that DEF, and copies their wiring back, checked shape for shape.

* Round 1, nets over the new cells (0.1 um) and the patch's own: 214 nets,
  1,221 um, the router clean. Sign-off's routing check and DRC found 12
  corner-to-corner spacing errors (M2.S.6, M3.S.6, M4), each between a
  rerouted and a held net: the router keeps no corner spacing to the
  held shapes.
* Round 2, nets with M1 to M4 wiring within 2 um of a new cell: 612 nets,
  4,356 um, the router clean; sign-off again found 12 corner-spacing
  errors, each with a held net on one side.
* A try with every held M2 to M4 segment grown by 20 nm for the router
  did not converge (about 125 violations after 43 iterations) and was
  stopped.
* Rounds 3 to 5 add the held net of each error to
  ``flow/dpe_top/eco_free_nets.txt`` (11, then 14, then 15 nets). Each
  round's router solution inside the window is new, and sign-off found
  3, 1 and 2 corner-spacing errors, again each beside a held net.
* Round 6 keeps round 5's first pass, which came out the same (627
  nets, 4,447.0 um), and adds a second pass that routes only the four
  nets of round 5's two errors (``flow/dpe_top/eco_fix_nets.txt``),
  with every other net held: 30.5 um, and sign-off's routing check and
  DRC pass.

The lists name nets of this layout and hold for it alone; another patch
needs its own rounds. The routing check and DRC of each round ran with
``signoff run --only routing,drc`` on the round's GDS and database.

Sign-off and before and after
-----------------------------

``signoff run signoff/dpe_top.toml --record`` on the result read
SIGNOFF PASS with 31 checks passed, frozen (7 of 7 items, with the 24
removed cells and 2 added sinks excepted), equivalence with the new
RTL's synthesis, the routing check, DRC and LVS among them, and renewed
the top's record. The partition's sign-off, run again since its whole
run predates the RTL change, read SIGNOFF PASS with 29 checks passed.
Sign-off's own figures for the patch: cells_added 44, cells_removed 24,
cells_resized 0, cells_moved 0, nets_rerouted 568. ``make check-own``
read OWN CHECKS PASS at both levels (trunk, clock slew, floorplan
figures, scan shift, flat timing), and ``make handoff
HANDOFF_RUN=r18-eco`` built and read back all 43 files, the top's new
abstract and Liberty views among them, with the top's GDS matching its
sources shape for shape in 262 cells. The full lines are in
``excerpts/r18-eco.txt``.

=============================  ====================  ====================
figure                         r17-clean (base)      r18-eco
=============================  ====================  ====================
top setup / hold (ps)          +19.3 / +3.5          +19.1 / +3.5
flat setup / hold (ps)         +19.3 / +3.5          +19.1 / +3.5
top drop / stacked             1.029% / 1.49%        1.029% / 1.49%
partition drop                 0.460%                0.460%
clock-pin slew (top / part.)   47.3 / 47.9 ps        47.3 / 47.9 ps
clock skew / latency (top)     109.5 / 448.3 ps      111.9 / 448.3 ps
placed cells (top)             38,157                38,177
cell area (top)                5,693.8 um²           5,695.9 um²
wire length (top)              296,971 um            297,126 um
hold buffers (top)             4,647                 4,647
trunk (top)                    469.1 um, none below  469.1 um, none below
=============================  ====================  ====================

The findings that the issue carries along stand where they were: the
top's hold buffers (C3) are unchanged, since the patch touched none,
top hold stays +3.5 ps, the partition's drop 0.460% of 0.5% and its
clock-pin slew 47.9 of 50 ps; the partition was not rebuilt. The top's
setup lost 0.2 ps and its skew grew by 2.4 ps. Read afterwards from
this run's sign-off reports (slow corner, ``func``): the worst path is
now ``u_front.u_input.skid_count[0]`` to ``position_row[11]`` at
+19.1 ps (+20.8 ps on the base), where the net that ``place12122``
drives, routed again in the first pass, carries 13.83 fF in place of
12.53 fF and the path arrives 1.9 ps later; the base's worst path
(+19.3 ps, ``u_back.capture_upleft[50]`` to ``u_sum.sums[67]``) is
unchanged. Among the first pass's nets are 20 clock nets of the 1,303:
``pclk``'s port and root nets and 8 of its 16 leaf nets, and 10 nets
of the core clock's far, spread and section branches, all within 2 um of a new
cell or named in the free list. The skew change can come only from
these nets and the two new sinks on a ``pclk`` leaf net; which sinks'
arrivals moved was not read. Holding the clock nets in the ECO's
routing was not tried.
