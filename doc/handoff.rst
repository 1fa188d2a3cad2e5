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

================================  ==============================================================
file                              contents
================================  ==============================================================
``dpe_path/dpe_path.lef``         abstract with the shapes as drawn and the top's M6 tracks open
``dpe_path/dpe_path.gds``         partition layout
``dpe_path/dpe_path_CORNER.lib``  timing view of the partition, as the top reads it
``dpe_top/dpe_top.gds``           top layout with the partitions' layouts in it
``LEVEL/LEVEL.v``                 netlist without physical-only cells, for timing
``LEVEL/LEVEL_lvs.v``             netlist with every cell and the supply connections, for LVS
``LEVEL/LEVEL_CORNER.spef``       parasitics at each RC corner
``LEVEL/LEVEL_MODE_CORNER.sdc``   constraints of each mode, resolved on the final layout
``LEVEL/LEVEL_trunk.rpt``         clock-trunk wire length by layer, with its verdict
``constraints/``                  the source constraints and the grade script
``manifest.json``                 every file's SHA-256, the commit, the inputs and the checks
``SHA256SUMS``                    the same digests for ``sha256sum -c``
================================  ==============================================================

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
                                      each Liberty view has exactly the LEF's pins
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

The checks are tested on small cases in ``tests/test_handoff.py``,
which shows each of them pass and then fail on a bad copy.

Known weakness
--------------

The flow's GDS merge at the top adds the kit's cell layouts to those
already in the partition's GDS, so most standard cells below a partition
copy hold every shape twice. The geometry is the same, and the check on
the top's GDS reports the count as a note.
