ir-probe: supply grid changes tried on routed layouts
====================================================

Run t14-route failed sign-off on static drop alone: 8.54% on VDD against
the top's 1.5% share. The worst nodes were the centres of the four
partitions, and the top's own cells reached 2.46%. The rebuilt partition
of run c1-clean read 0.54% on VSS against its 0.5% share.

The analysis builds its network as follows. A hardened block's whole
load goes to one node, joined to the centre of each of its supply pin
shapes. The partition's pins are its minimum-width M6 straps (32 nm,
about 12 ohm/um), whole across the block, so each partition's load
entered the top's grid down one vertical line through the middle of the
partition, and crossed up to 5.4 um of thin M6 to the nearest M7 strap.
The top's own cells, in turn, saw the M8/M9 mesh: 1.6 um straps every
10 um at 0.4 ohm a square, fed every 40 um.

The probes rebuilt the grid in place on copies of the routed databases
(``pdngen -ripup``, then the changed grid script), and ran the drop
analysis in OpenROAD with the per-instance power and the feed points of
the sign-off runs (feed points moved to the new straps). These are
design probes, not sign-off, and they keep the old placement and
routing. Worst drop as a share of 0.7 V:

===========================================  =============  ==============
top grid (t14-route layout)                  top's cells    partition pins
===========================================  =============  ==============
as routed: M8/M9 1.6 um every 10 um          2.46% / 1.71%  8.54% / 7.69%
M8/M9 1.8 um every 5.6 um                    0.78% / 1.15%  6.46% / 6.63%
the same, M6 supply pins in 5.4 um pieces    0.81% / 1.18%  0.65% / 0.67%
M8/M9 1.8 um every 6 um, pins in pieces      0.85% / 1.18%  0.69% / 0.78%
===========================================  =============  ==============

Figures are VDD / VSS. The last row is what the flow now builds (commit
a7633dd). Straps of 1.8 um stay under the deck's 2 um width limit, and
1.2 um between them clears its 1 um spacing for wide metal. The pin
pieces describe the same metal, so the router, the grid's M6 to M7 cuts
(4,634 in both versions at floorplan) and LVS see no change.

==================================================  ==============
partition grid (c1-clean layout)                    VDD / VSS
==================================================  ==============
as routed: M5 straps every 5.376 um                 0.44% / 0.54%
extra M5 straps over the store macros only          0.50% / 0.54%
M5 straps every 2.688 um                            0.39% / 0.49%
==================================================  ==============

The partition now has M5 straps every 2.688 um. M5 carried under 10% of
the partition's signal routing at global route, so the extra straps cost
little. The margin stays thin: the worst node, 3.4 mV on VSS, sits where
the store's clock drivers share the first microns of a row beside a
macro's halo, 2 um from the nearest strap. That spot did not move with
the denser straps and is listed as a weakness.

Not run: neither change has been through routing and sign-off yet. The
pending rows for ``dpe_top:ir``, ``ir_split`` and ``dpe_path:ir`` stand
until a routed run reads them.
