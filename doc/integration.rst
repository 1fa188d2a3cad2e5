Integration notes
=================

Lempa-DPE is delivered as one hard block, ``dpe_top``, for the SoC team
that places it. Its layout contains the four copies of the path
partition ``dpe_path``, the 14 line-buffer macros and the top's own
logic, so the chip places, powers and clocks ``dpe_top`` only. The
partition's own views are handed over as well, for timing the block
through its hierarchy and for engineering changes. Ports and registers
are specified in the interface document, and the algorithm, the resets
and the clocking in the specification.

Every measured figure in these notes names the run that made it: run
r20-release, the run of release 1.2 from a fresh clone, for both
levels, the layouts of the outline below.

Outline
-------

The outline follows from the flow settings of the two levels. The
partition is fixed in its own settings, and the top is two partitions
and a channel tall, and a west strip, two partitions and the spine wide.

==========================  ==========================  =================================
item                        size                        derivation
==========================  ==========================  =================================
``dpe_top`` die             329.616 x 250.776 um        width 8.208 + 2 x 108.864 + 103.68,
                                                        height 2 x 120.96 + 8.856
aspect                      1.31:1                      329.616 / 250.776
``dpe_top`` area            82,659.8 um²                of which 29,987.0 um² outside the
                                                        partitions
``dpe_path`` outline        108.864 x 120.96 um         252 sites of 0.432 um,
                                                        448 rows of 0.27 um
``dpe_path`` core           1.08 to 107.784 um in x,    1.08 um in from every edge
                            1.08 to 119.88 um in y
spine                       103.68 um                   x = 117.072 to 220.752 um
channel between partitions  8.856 um                    y = 120.96 to 129.816 um
west strip                  8.208 um                    APB and test pin buffers
==========================  ==========================  =================================

The partition copies sit in the corners of the die, with their pins
toward the middle band of the spine:

===================  ==============================  ===========
instance             lower left corner (um)          orientation
===================  ==============================  ===========
``u_path_left``      (8.208, 0)                      R0
``u_path_upleft``    (8.208, 129.816)                MX
``u_path_up``        (220.752, 129.816)              R180
``u_path_upright``   (220.752, 0)                    MY
===================  ==============================  ===========

The north copies are flipped about X, so their origin plus their height
(250.776 um) must be 24 nm modulo 192 nm to keep the partition's M4 and
M6 tracks on the top's, and the origin must lie on the 27 nm fin grid.
The 8.856 um channel meets both: 129.816 um is 4,808 fin pitches.

The block's signal pins lie on the kit's M4 and M5 tracks (12 nm
offset, 48 nm pitch) and its rows on the 0.27 um grid. Placed in R0 at
an origin that is a multiple of 0.432 um in x and 2.16 um in y, the
block keeps its sites, rows and pin tracks on the chip's. Any other
orientation needs the pin tracks checked again, because the kit's
tracks have no mirror axis in common with the outline.

Pins and layers
---------------

All top-level signal pins are on three edges. The south and north pins
sit within the span of the empty macro slot of each line-buffer bank,
where the input stage and the output FIFO are placed, and the west pins
face the channel between the west partitions.

=======  =====  ======  ===================================  ==============================================
edge     layer  pins    span (um)                            ports
=======  =====  ======  ===================================  ==============================================
south    M5     44      x = 153.16 to 167.88                 ``clk``, ``rst_n``, ``tile_data``,
                                                             ``tile_valid``, ``tile_ready``
north    M5     18      x = 153.16 to 167.88                 ``disp_data``, ``disp_valid``, ``disp_ready``
west     M4     120     y = 116.96 to 133.816                ``pclk``, ``presetn``, APB, ``irq``,
                                                             ``test_mode``, ``scan_en``, ``scan_in``,
                                                             ``scan_out``
=======  =====  ======  ===================================  ==============================================

The spans are those of the flow's pin regions on this outline; the pin
placer sets each pin inside its region, and the exact places are those
of the layout in the hand-off.

The top routes signals on M2 to M7 and its clock trunk on M6 and M7.
Over the partitions it routes only on the free M6 tracks (12 nm plus a
multiple of 192 nm) and on M7. M8 and M9 carry the block's supply mesh
over the whole die. The chip therefore routes no signal over the
block, on any layer.

Each partition routes on M2 to M6 and leaves every third M6 track free,
which its abstract shows open. Its 340 signal pins are on its east edge
(as seen in R0) on M4, 0.192 x 0.024 um, on every third M4 track from
y = 118.956 um down to y = 70.140 um. Its supply pins are its M6
straps.

Power
-----

The block has one supply, VDD and VSS, and no power switches or
retention. Inside a partition, the M1 and M2 rails join M5 straps every
2.688 um, which join minimum-width M6 straps, the partition's supply
pins. At the top, M7 straps every 10.8 um land on those pins, and an M8
and M9 mesh carries the whole die, with a 1.8 um strap of each rail
every 6 um on both layers.

The chip connects its supply to the block's M9 straps, which are the
top's supply pins: from release 1.1 the database, the GDS's pin shapes
and labels (layers 90/251 and 90/2) and the abstract give ``VDD`` and
``VSS`` as one pin each, with a port on each of the 109 straps (54 of
``VDD``, 55 of ``VSS``). The grid's ends at the die edge on M1, M2, M5,
M6 and M8 are no longer pins. The abstract closes M1 to M8 over the
whole outline and M9 outside the straps, and leaves V9 and the layers
above open, so the chip lands its supply on the straps from above and
routes nothing over the block. The sign-off
analysis feeds each rail at one point every 40 um on its M9 straps:
VDD on a 40 um lattice starting at (20, 20) um and VSS on the same
lattice moved by 20 um in x and y, each point moved in x onto the
nearest strap of its net. On this outline that is 48 points for each
rail, listed in the top's sign-off configuration as written by
``scripts/power_sources.py`` from the top's grid. The chip must deliver
its supply at least at those points.

The static drop limit of 2% per rail is shared out between the levels:

==================================  ==========  ============================
share                               limit       measured
==================================  ==========  ============================
inside a partition                  0.5%        0.460% (r20-release)
top, partitions as loads            1.5%        1.031% (r20-release)
stacked, at the M9 feed points      2.0%        1.49% (r20-release)
==================================  ==========  ============================

The block's levels take the whole 2%, measured from the feed points
with an ideal supply there. Any drop in the chip's grid ahead of the
feed points is therefore the chip's, outside the block's budget; the
headroom that the block leaves unused at the feed points is
0.51 points (run r20-release). The analysis runs at the
typical corner (0.7 V), with the activity of the bench's sustained
workload and 1.2 mW on every macro. The block draws 229.9 mW in that
workload (run r20-release), an estimate, because the macros' share rests
on their typical-only view.

Clocks and resets
-----------------

=========  =========  ====================  =============================================
port       period     place                 notes
=========  =========  ====================  =============================================
clk        1.0 ns     south edge, M5        core, line buffer and partitions; 10 ns in
                                            scan shift
pclk       10 ns      west edge, M4         APB register block, asynchronous to ``clk``;
                                            10 ns in scan shift
rst_n      .          south edge, M5        core reset, active low, asynchronous assertion
presetn    .          west edge, M4         APB reset, active low, asynchronous assertion
=========  =========  ====================  =============================================

The two clocks have no phase relation. The block builds its own trees
from each clock pin, with a limit of 50 ps on every clock slew at the
slow corner. The mean insertion delay from the ``clk`` pin to the top's
registers is 452.3 ps at the slow corner, and any two registers of
the block, partitions included, lie within 112.4 ps of each other
(sign-off, run r20-release).

Each reset is asserted asynchronously and released through a two-stage
synchronizer of its own clock (``u_core_reset_sync``,
``u_apb_reset_sync``). ``rst_n`` also clears a copy of its synchronizer
in the ``pclk`` domain at once, so the register block sees even the
shortest core reset. Every register behind the synchronizers is reset
synchronously, so each clock must run while its reset is asserted. The
specification's minimum lengths cover the synchronizer, the partition's
port register, the clock-gate latch and one clearing edge:

=========  ==============================================================
reset      minimum length
=========  ==============================================================
rst_n      8 ``clk`` cycles, and when both resets are asserted at once,
           as at power-up, at least 2 ``pclk`` cycles as well
presetn    4 ``pclk`` cycles
=========  ==============================================================

At power-up the core's reset must outlast the register block's first
two ``pclk`` edges, at which its flops take the reset. Until then a
configuration request and valid level left by the power-up state can
reach the core.

``tile_ready`` and ``disp_valid`` fall as soon as ``rst_n`` is
asserted. After a core reset ``pclk`` must run as well, because the
core accepts no frame before the register block has sent it its
configuration again, and ``clk`` must run for 2 ``pclk`` periods after
``rst_n`` rises. Otherwise either clock may stop while its reset is
not asserted, and the transfers between the domains then wait for it.
The release of either reset needs no timing against its clock. The
constraints bound each reset input to one core period from the pin to
its synchronizers, with no hold check, so the chip must deliver it free
of glitches.

Bring-up
~~~~~~~~

1. Release both resets.
2. Write FRAME and PENALTY, then write 1 to CTRL.APPLY.
3. Poll STATUS until CORE_READY is 1 and SEND_BUSY is 0.
4. Stream the frame in group, row, column, tile order. The stream
   carries no frame marker, so the source must send exactly
   ``GROUPS x ROWS x 512`` positions per frame.
5. IRQ_STATUS.FRAME_DONE (and ``irq``, if enabled) marks a frame whose
   last output has entered the output FIFO.

A new configuration takes effect at the next frame start and can be
sent while a frame runs.

Port timing
-----------

Every port budget counts from the mean clock arrival at the block's own
registers (the partitions and macros being blocks there), at each
corner. A maximum input delay is the share of the period that the chip
takes before the pin, and a maximum output delay is the share that the
chip takes after it. Every minimum delay is 0, so the chip's paths must
hold for at least that long after the same reference.

=====================  ==============================  =======  =========  =========
interface              ports                           mode     input      output
=====================  ==============================  =======  =========  =========
tile stream            ``tile_data``, ``tile_valid``,  both     400 ps     400 ps
                       ``tile_ready``
disparity stream       ``disp_data``, ``disp_valid``,  both     450 ps     450 ps
                       ``disp_ready``
APB and interrupt      ``apb_*``, ``irq``              both     5 ns       5 ns
scan chains 0 to 15    ``scan_in``, ``scan_out``       func     500 ps     500 ps
scan chain 16          ``scan_in[16]``,                func     5 ns       5 ns
                       ``scan_out[16]``
scan chains            ``scan_in``, ``scan_out``       shift    5 ns       5 ns
resets                 ``rst_n``, ``presetn``          both     1 ns       .
=====================  ==============================  =======  =========  =========

The APB ports, ``irq`` and chain 16 are timed on ``pclk``, the other
ports on ``clk``. A reset input is held to one core period from its pin
to its synchronizers. In the ``func`` mode the chain inputs have no setup check,
because ``scan_en`` is held at 0 and no chain input reaches a register's
next state, but they keep their hold check.

The constraints drive every input, the clocks included, with a
``BUFx2_ASAP7_75t_R`` and load every output with 6 fF. A stronger
driver or a lighter load is safe; a weaker driver or a heavier load
needs the block's ports timed again.

Test
----

``test_mode`` and ``scan_en`` must both be 0 in operation: the
functional constraints hold them there by case analysis, and nothing
else is timed for them. In scan shift both are 1, and both clocks run at
10 ns. Every clock gate takes its test enable straight from the
``test_mode`` pin, so every gated section is clocked during shift.

The chains are inserted in layout, one clock to a chain:

=========  ============================  ============================================
chains     clock                         content
=========  ============================  ============================================
0 to 15    ``clk``                       chain ``n mod 4`` of partition ``n / 4``
                                         (``u_path_left``, ``u_path_upleft``,
                                         ``u_path_up``, ``u_path_upright``), a
                                         ``DLLx*`` lockup latch, then top flops,
                                         about 1,167 flops in all
16         ``pclk``                      the 143 ``pclk`` flops
=========  ============================  ============================================

The lockup latch is transparent while ``clk`` is low, so the first top
flop of a chain takes the partition's last bit half a period after it
left, whatever the skew between the trees. The scan flops have an
inverted output only, so a chain of odd length delivers its input
inverted. The synchronizers and the asynchronous-reset flops behind
them are in no chain. The flow writes each level's chain list with its
netlist; the lengths of the delivered layout are those of run
r20-release (741 and 742 flops in the partition, 1,166 to 1,168 flops
through each partition chain, and 149 in the APB chain).

Constraints and the grade profile
---------------------------------

The constraints are one SDC per level and mode (``func`` and
``shift``) in ``constraints/``, arranged by clock and interface. Each
sources the grade script ``constraints/grade2.tcl`` after its clocks and
drivers. The script applies the Grade 2 mission profile to the installed
kit and only tightens it:

=================================  ==========  =========
item                               late        early
=================================  ==========  =========
cell delay, data and clock         1.11        0.95
net delay                          1.05        0.95
line-buffer and store macros       1.76        0.65
macro setup check                  1.76        .
=================================  ==========  =========

It also sets the 80 ps data and 50 ps clock transition limits. The
script sets its derates on the whole design of the session, so in a
chip-level session it derates the chip's own cells as well; it belongs
in the block's own sessions, or in a chip whose profile is the same.
Timing is checked with the SS libraries (0.63 V, 100 C) for setup and
hold and the FF libraries for hold, with 30 ps of setup and 8 ps of
hold uncertainty on both clocks.

The sign-off configurations in ``signoff/`` name, for each level, the
modes with their SDC files and the views that sign-off reads. Each
includes the level's locked limits (``signoff/dpe_path.limits.toml``,
``signoff/dpe_top.limits.toml``): the drop share, the clock slew
limit, the transition limit, the clocks and their uncertainties, the
port budgets with their driver and load, and the outline goal. The
top's configuration also lists the supply feed points, the crossings
between ``clk`` and ``pclk`` with their reasons, and the lockup latches.

At the top, each partition copy is timed through its Liberty views,
whose check arcs carry no grade derate. The top's constraints therefore
give the copies' clock pins 62 ps of setup and 24 ps of hold
uncertainty in place of 30 and 8 ps. A flat analysis of the top with the
partition's netlist and parasitics needs no such margin and reads the
derates itself (``make check-flat_timing``).

Hand-off views
--------------

``make handoff`` writes the views below into ``build/handoff``.

=================================  ===========  ==========================================================
view                               level        use
=================================  ===========  ==========================================================
LEF abstract, open M6 tracks       dpe_path     placing and routing the top over the copies; shows every
                                                third M6 track free for crossing routes
GDS                                dpe_path     the partition's layout, also contained in the top's GDS
netlist                            dpe_path     gate-level simulation and flat timing of the top
Liberty, slow, fast, typical       dpe_path     timing of the copies at the top (slow for setup, fast
                                                for hold, typical for power)
SPEF, one for each RC corner       dpe_path     flat timing of the top with the partition's parasitics
GDS with the partitions            dpe_top      the layout that the chip places, each cell's shapes once
LEF abstract, supply on M9         dpe_top      placing the block in the chip: outline, signal pins, the
                                                M9 straps as supply pins, M1 to M9 closed outside them
Liberty, slow, fast, typical,      dpe_top      timing the block in the chip without its netlist, with
late and early                                  the margins that the hand-off document gives
netlist with physical cells        dpe_top      layout-versus-schematic (taps, fill, decap and ties
                                                included)
netlist without physical cells     dpe_top      simulation, equivalence and timing
SPEF, one for each RC corner       dpe_top      timing of the block in the chip
SDC, one for each level and mode   both         the constraints above in one file each, readable
                                                without the repository
trunk reports                      both         clock-trunk wire length by layer; the report passes only
                                                when no trunk segment, pin access and vias aside, lies
                                                below its assigned layers
manifest                           both         every file of the hand-off with its checksum
=================================  ===========  ==========================================================

Estimates
---------

The line-buffer and store macros have a typical timing view only. The
grade script scales it to the corners by the kit's own ratio for a
flop's clock-to-output and then applies aging and OCV. Every figure that
rests on that view is an estimate: the slack of every path that starts
or ends at a macro, the macros' share of the power, and the macros'
share of the static drop, which assumes 1.2 mW on every active macro.

Open items
----------

* Release 1.2 is commit c2b9a7a. Its run from a fresh clone (run
  r20-release) read SIGNOFF PASS at both levels and OWN CHECKS PASS,
  and ``make handoff`` read back all 43 files. The sign-off list has no
  open row.
* The top's hold slack is +2.1 ps at the fast corner, alone and in flat
  timing across the levels (run r20-release), and its 5,152 hold
  buffers mostly serve shift paths from one clock section to the next.
* In release 1.0 an APB reset alone sets IRQ_STATUS.FRAME_DONE
  although no frame completed. In releases 1.0 and 1.1 a frame that
  completes during an APB reset brings back an older STATUS.FRAMES
  and sets FRAME_DONE, and an APB reset that meets the end of a core
  reset can start the next frame with the bundle sent before the core
  reset. On those releases software should clear FRAME_DONE after an
  APB reset, and an APB reset should start only once ``tile_ready`` has
  risen after a core reset, unless both resets are asserted together.
  Release 1.2 fixes all three (design review C5 and C6).
* A STATUS read in the ``pclk`` cycle in which the register block
  first sees a core reset can return a mix of the old and the new frame
  count, since the core reset's asynchronous assertion reaches the
  status transfer's enable; it reads 0 from the next cycle.
* The top's Liberty views carry no grade derates and give the inputs'
  checks at an ideal edge, so the chip adds up to 62 ps of hold and
  61 ps of setup margin on the block's clock pins (hand-off document).
  The early views are the tool's views with each clock-to-output arc
  moved to the earliest arrival, a step of the project's own, and all
  views cover the functional mode only.
* No crosstalk analysis is run at either level. The partition closes
  setup and slew with its free M6 tracks filled by grounded wires, which
  gives the coupling capacitance of the top's crossing routes but no
  delay from switching neighbours.
* Layout-versus-schematic on ASAP7 traces the GDS's metal and vias to
  the cells' pins; there is no device extraction. DRC allows no class of
  error beyond those that a stock block of the kit shows.
