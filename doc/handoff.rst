Lempa-DPE hand-off views
========================

``dpe_top`` is handed to chip integration with its four ``dpe_path``
partitions as one package of views, built by ``make handoff`` from the
routed databases of both levels and the sign-off report of each. The
package is written to ``build/handoff`` and is never committed.

Contents
--------

``LEVEL`` is ``dpe_path`` or ``dpe_top``, and ``CORNER`` is one of
``slow``, ``fast`` and ``typical``, the sign-off corners SS, FF and TT.

=====================================  ==============================================================
file                                   contents
=====================================  ==============================================================
``dpe_path/dpe_path.lef``              abstract with the shapes as drawn and the top's M6 tracks open
``dpe_path/dpe_path.gds``              partition layout
``dpe_path/dpe_path_CORNER.lib``       timing view of the partition, as the top reads it
``dpe_top/dpe_top.gds``                top layout with the partitions' layouts in it
``dpe_top/dpe_top.lef``                abstract of the top, with its supply pins on the M9 straps
``dpe_top/dpe_top_CORNER.lib``         timing view of the top, latest clock-to-output
``dpe_top/dpe_top_CORNER_early.lib``   the same view with the earliest clock-to-output, for hold
``LEVEL/LEVEL.v``                      netlist without physical-only cells, for timing
``LEVEL/LEVEL_lvs.v``                  netlist with every cell and the supply connections, for LVS
``LEVEL/LEVEL_CORNER.spef``            parasitics at each RC corner
``LEVEL/LEVEL_MODE_CORNER.sdc``        constraints of each mode, resolved on the final layout
``LEVEL/LEVEL_trunk.rpt``              clock-trunk wire length by layer, with its verdict
``constraints/``                       the source constraints and the grade script
``manifest.json``                      every file's SHA-256, the commit, the inputs and the checks
``SHA256SUMS``                         the same digests for ``sha256sum -c``
=====================================  ==============================================================

The modes are those that the sign-off configurations name (``func``
and ``shift``). The kit has one set of extraction rules, so the SPEF of
every corner holds the same extraction.

The source constraints count each port budget from the register nearest
the mean clock arrival of the layout at each corner, through a helper of
the sign-off tool. The written constraints name that register as the
``-reference_pin`` of each port delay, with the grade derates and every
other setting as the final database resolves them, so they stand alone
and are given for each corner. They are in ps and fF, and are timed with
propagated clocks and with recovery, removal and gated-clock checks
enabled, as sign-off times them.

Abstract of the top
-------------------

``dpe_top.lef`` gives the outline (329.616 x 250.776 um), the 182
signal pins as placed on the south, north and west edges, and the
supply as two pins, ``VDD`` and ``VSS``, with one port for each of the
top's M9 straps (54 for ``VDD`` and 55 for ``VSS``). The chip connects
the supply there and nowhere else. The power grid also reaches the die
edge on M1, M2, M5, M6 and M8, but those ends are not pins: the flow
makes the M9 straps the supply pins in their place before its final
report, and the view script stops on any supply pin shape off M9.

The chip routes nothing over the block, so the obstructions close the
whole outline on M1 to M8 and on the implant layers that the layout
uses, and close M9 everywhere except on the straps (328 rectangles
between and beyond them). The cut layer V9 and the layers above it
stay open, so the chip can land on the straps from above. The signal
pins lie on the die edge inside the M4 and M5 obstructions and are
reached from outside the outline.

Timing views of the top
-----------------------

Each corner has two Liberty views of the cell ``dpe_top``, written by
OpenSTA's ``write_timing_model`` from the final database and its
parasitics, one corner in a session of its own. A chip's timer reads
them as the late and the early library of the corner:

.. code-block:: tcl

   read_liberty -max dpe_top_slow.lib
   read_liberty -min dpe_top_slow_early.lib

They are written in the functional mode, from the functional
constraints with two changes. The drivers are left out, because the
model would count the driving cell into every arc, so the chip's own
drivers apply. The reset inputs ``rst_n`` and ``presetn`` get no arc
(``constraints/dpe_top_views.sdc``), because a view would turn their
bound from pin to synchronizers, which the block meets inside itself,
into a recovery check against the clock at the block's pin with the
clock's latency in it. The port delays, loads and grade derates of the
constraints play no part in a view: the tool sets them aside.

An input's setup and hold checks are single values against the clock's
edge at the block's pin, taken at an ideal (0 ps) edge on the input.
An output's clock-to-output arcs are tables over the load on the
chip's side of the pin, on the load axis of the block's own output
driver: 1.44 to 92.16 fF or 2.88 to 184.32 fF in seven points, at the
driver's input slew in the block. The timer adds the pin's own
capacitance in the view (0.07 to 6.08 fF, the block's net up to the
pin) to the chip's load. ``write_timing_model`` writes each
clock-to-output arc with the latest arrival at the pin, which is late
for hold wherever an output also has a shorter path (``disp_valid``
changes 90.5 ps before its latest arrival at SS, on the database named
below). The early view therefore moves each arc's delays by the
earliest arrival less the latest, both measured in the same session
without derates at the constraints' load, and is otherwise the same
file.

The views carry none of the grade derates and neither the partitions'
extra clock-pin uncertainty nor the edge of a real driver. A chip that
times the block with its views applies the grade script's derates to
the views' arcs, which then give the outputs within about 2 ps of the
block's own figures, and adds the margins below as setup and hold
uncertainty on the block's ``clk`` and ``pclk`` pins, where the views'
input checks are made. The view read-back prints these margins on
every hand-off. Each is the largest over the ports of the gap between
the derated netlist and the derated view, for setup with the gap that
the budget's ``BUFx2_ASAP7_75t_R`` driver adds where it makes the view
optimistic. A stronger driver, which the budget allows, only shrinks
the setup term, and it moves hold the other way, so hold takes the
ideal edge.

========  ===================  ===================  ==============================
corner    input setup (ps)     input hold (ps)      output setup and hold (ps)
========  ===================  ===================  ==============================
slow      60.9                 61.7                 1.3 and none
fast      34.4                 42.2                 1.2 and none
typical   44.0                 49.4                 1.1 and none
========  ===================  ===================  ==============================

These margins, and the differences below, were measured on the top
database of run r20-release (release 1.2). The chip applies the slow corner's setup
margin and the slow and fast hold margins. The views give the scan
chains in the functional mode only (hold at ``scan_in``, clock-to-output
at ``scan_out``); scan shift is timed with the netlist and the shift
constraints. The clock-tree arcs of the clock pins are as the tool
writes them and are not read back. They are not the insertion delay of
the integration notes: the slow view's ``min_clock_tree_path`` arc for
``clk`` is 386.7 ps and its ``max_clock_tree_path`` arc 275.5 ps.

Building the package
--------------------

``make handoff`` takes the databases under ``build/dpe_path`` and
``build/dpe_top`` and the reports under ``build/signoff``. Each input
folder is a make variable:

=========================  ==================================  ===================================
variable                   default                             holds
=========================  ==================================  ===================================
``HANDOFF_PATH_WORK``      ``build/dpe_path``                  partition results and views
``HANDOFF_TOP_WORK``       ``build/dpe_top``                   top results and the views it read
``HANDOFF_TOP_VIEWS``      ``build/dpe_top/own_views``         the top's own abstract and views
``HANDOFF_PATH_SIGNOFF``   ``build/signoff/dpe_path``          partition sign-off report
``HANDOFF_TOP_SIGNOFF``    ``build/signoff/dpe_top``           top sign-off report
``HANDOFF_OUT``            ``build/handoff``                   the package, emptied first
``HANDOFF_RUN``            empty                               run name recorded in the manifest
``HANDOFF_JOBS``           4                                   tool sessions at once
=========================  ==================================  ===================================

The flow's own parasitics (``6_final.spef``) are taken where they exist,
and sign-off's extraction of each corner otherwise. The Liberty views
come from the top's folder and must equal the partition's own, so that
a top built from older views stops the hand-off.

The top's own views are written by ``make top-own-views``, one session
each for the abstract and for every corner, with
``flow/dpe_top/top_views.tcl``. It records the digests of the database,
the parasitics and the partition's views that it read, and the hand-off
stops when they are not the ones that it hands off. Every input is a
make variable:

=========================  ============================================  =====================================
variable                   default                                       holds
=========================  ============================================  =====================================
``TOP_FINAL_DIR``          ``build/dpe_top/results/asap7/dpe_top/base``  ``6_final.odb`` and ``.spef``
``TOP_VIEW_PARTITION``     ``build/dpe_top/views``                       the partition's Liberty views
``TOP_VIEW_SDC``           ``constraints/dpe_top_func.sdc``              functional constraints
``TOP_VIEW_EXCEPTIONS``    ``constraints/dpe_top_views.sdc``             the views' own exceptions
``TOP_OWN_VIEWS``          ``build/dpe_top/own_views``                   the views, their constraints and logs
=========================  ============================================  =====================================

Read-back checks
----------------

Every view is read back once by the tool that uses it, and the package
is only complete when all of them pass. ``make handoff`` stops on the
first failing step, and the manifest records the verdict of each.

======================  ============  ==============================================================
view                    tool          passes when
======================  ============  ==============================================================
netlist, SPEF, SDC      OpenSTA       the netlist links without a warning, every loaded net has
                                      parasitics, and the worst setup and hold of each mode and
                                      corner are within 1 ps of sign-off's report figures
LVS netlist             OpenROAD      it links against the kit's and the macros' LEF, no input or
                                      supply pin is left open, and each cell's count equals the
                                      database's
abstract, Liberty       OpenROAD,     the outline equals the GDS's die area, every LEF pin shape
                        KLayout       has its pin shape and label in the GDS and the reverse, and
                                      each Liberty view has exactly the LEF's pins; for the top,
                                      the supply pins lie on M9 alone, and obstructions and pins
                                      together cover the outline on M1 to M9
top timing views        OpenSTA       at each corner every port's setup and hold in the views
                                      equal the netlist's within the port's tolerance, below
top GDS                 KLayout       each partition copy holds the partition's GDS shapes and
                                      placements, every cell below it has the same geometry, and
                                      only the line-buffer macro stands empty
======================  ============  ==============================================================

The timing comparison fails too when the sign-off report was made on
another database, other partition views or other constraints than the
ones handed off, as the report's input digests show. A clock-trunk
report that fails is handed off with its verdict, which the manifest
records. Only a report that stops before its table stops the hand-off.

OpenSTA passes no clock edge through an ICG cell whose enable or test
enable is held at 1 by case analysis, so in shift mode every gated
register would go untimed. The sessions therefore read run-time copies
of the kit's sequential libraries without that condition on the ICG's
clock arcs, as sign-off times them. An integrator's timer needs the same
treatment of those cells to reproduce the shift-mode figures.

The checks are tested on small cases in ``tests/test_handoff.py`` and
``tests/test_top_views.py``, which show each of them pass and then fail
on a bad copy.

Reading back the top's timing views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At each corner two OpenSTA sessions read the same constraints, those
that the views were written from: one with the netlist and its
parasitics, one with a netlist that wires each port straight to one
instance of the view, with the late and the early view as the corner's
libraries. Both take off the grade derates, which a view does not
carry, and the netlist session also the extra uncertainty on the
partitions' clock pins. For every port each session then gives its
worst setup and hold as times against its clock's edge at the pin: at
an input the latest and the earliest arrival that its checks allow, at
an output its latest and earliest arrival. These do not depend on the
port's own delay, which the constraints count from a register inside
the block in the netlist and from the clock pin in the view. A port
with a figure on one side only fails, as does a difference beyond the
port's tolerance.

An input's checks in a view are sums of the same arc and wire delays
that the netlist session adds up, at the same ideal edge, so they agree
to the written precision (five decimals of a picosecond). An output's
table holds the clock-to-output at the block's own output net and adds
the output driver's lumped-load delay for any load beyond it. It leaves
out the resistance ``R`` between the driver and the pin, through which
the chip's load ``C`` charges: to first order that adds ``R·C`` to the
delay at the pin, the load's share of the Elmore delay, which bounds
the 50% delay of an RC tree, and lets the driver see somewhat less
than the whole load, which the lumped table overstates. The early
tables keep the late path's dependence on load, a smaller second-order
difference. The tolerance of a port is therefore

    ``T = R·C + 0.01 ps``

with ``R`` summed along the net's resistors from the driver to the pin
in the hand-off's SPEF, ``C`` the load that the constraints put on the
pin (6 fF), and ``R = 0`` at an input. Linear interpolation between
load points adds nothing, because the view's tables are the driver's
own table at the driver's own load points, which the netlist session
interpolates in the same way. On the database named above ``R`` lies
between 66.2 and 929.5 ohms, so the tolerance runs from 0.407 to
5.587 ps.

The check compares at the constraints' own load and at an ideal input
edge, where the views were written. How far a real edge moves the
block's own first stages, with the budget's driver, is part of the
margins above and is not a tolerance.

========  ================  ===============  ==========================
corner    worst setup (ps)  worst hold (ps)  tolerance at the worst (ps)
========  ================  ===============  ==========================
slow      2.534             2.522            5.077
fast      2.196             2.265            5.587 and 5.077
typical   2.259             2.345            4.897 and 5.077
========  ================  ===============  ==========================

Each difference is the view's figure less the netlist's, largest in
size; the worst is at ``disp_data[0]`` (844.5 ohms, ``T`` = 5.077 ps)
but for the fast corner's setup, at ``disp_valid`` (929.5 ohms), and
the typical corner's setup, at ``disp_data[4]`` (814.5 ohms). All 180
ports with a figure (110 inputs, 70 outputs) were compared, on the top
database of run r20-release (``make handoff`` of that run).

The top's GDS
-------------

The top's GDS is written by the project's stream-out
(``flow/dpe_top/stream_out.py``), which reads the routed DEF with the
kit's layer map and then the kit's cell libraries and the partition's
GDS, and keeps the layout of a cell name that it has already read. The
partition's GDS holds the kit's cells and some of the top's via cells
again, and the flow's own stream-out, which adds such shapes to the
cell, held every shape of 225 cells twice in release 1.0. The supply
pins on the M9 straps are written as pin shapes (90/251) and labels
(90/2).

The layout check of the top compares every cell of the top's GDS with
the GDS it was read from, the partition's or one of the kit's cell
libraries: a cell must hold each shape exactly as often as its source,
and a shape held more often fails the check with the cell's name and
its counts. Some of the kit's cells hold a shape twice in the kit's own
GDS, so a repeated shape alone is no fault. A cell that no source holds
must not repeat any shape. The top cell comes from the routed DEF
alone, which writes some routing patches twice, and its repeats are
reported in a note. The check fails on release 1.0's GDS (225 of 278
cells) and in the tests on a GDS with a cell streamed twice.

Known weakness
--------------

The top's timing views hold the functional mode alone, carry no grade
derate, and give each input's checks at an ideal edge, so the chip must
add the margins of the views' section. The early views are the late
ones moved by one measured value for each arc, not written by the tool.
