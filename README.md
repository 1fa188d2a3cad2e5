# Lempa-DPE

Lempa-DPE is a quad-pixel, two-axis disparity engine for 2x2 on-chip-lens
sensors. It matches the left sub-aperture pair against the right pair and
the top pair against the bottom pair at 14 candidate disparities in
half-position steps, fuses the two costs by the local gradients,
aggregates them along four semi-global paths and sends a 16-bit
disparity and confidence word for every position, one position per
cycle at 1.0 GHz. It is built on ASAP7 for the automotive Grade 2
profile as a top level (`dpe_top`, 14 line-buffer macros) and four
identical hardened path partitions (`dpe_path`, six macros each).

![dpe_top routed](runs/dpe_top_final.png)

The routed top (run t14-route): the four partitions with their routed
layouts, the spine with a line-buffer bank at each end, the channel
between the west partitions.

**The design is not signed off.** Both levels are routed and streamed,
and `signoff run` has been made on each. The partition's database of
record reads SIGNOFF PASS (run p14-signoff), but a clean rebuild from
the committed flow misses its IR share (0.543% of 0.5%, run c1-clean).
The top meets setup, hold, DRC and LVS in its own run and misses its
IR share by far (run t14-route). A denser top mesh, the partition's
supply pins given in pieces and denser partition M5 straps bring both
within their shares in probes on those layouts (run ir-probe); the flow
builds them from commit a7633dd, and no routed run has read them yet.
Run t14-grid took the top with them to global route (setup +0.5 ps and
hold +10.0 ps on the estimate, no overflow).
`signoff/pending` lists every open item, a row each.

## Targets and measured results

| target | required | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 1.11 late derate | 1.0 GHz | partition setup +108.8 ps, hold +5.97 ps (FF); top setup +6.3 ps, hold +3.4 ps; flat across the levels setup -66.3 ps, hold -2.6 ps | p14-signoff, t14-route |
| throughput | 1 position a cycle | 1000 positions per 1000 cycles | bench `workload` |
| placed cells, all levels | about 96,000 | 119,879 (4 x 20,262 + 38,831); 81,692 logic cells | p14-signoff, t14-route |
| macros | 38 | 38 | RTL |
| partition utilization | 53% | 55.7% final | own check, p14-signoff |
| top utilization (own cells and macros over die less partitions) | 52% | 53.8% final | own check, t14-route |
| top aspect | about 1.3:1 | 1.48:1, missed | t14-route |
| SLVT share | at most 35% a level | 16.7% partition, 5.1% top | own check |
| partition channel | at most 12 um | 8.856 um | own check |
| max transition 80 ps data | met | partition met; top: `scan_out[8]` 91.6 ps | p14-signoff, t14-route |
| clock slew 50 ps | met | partition 36.2 ps at most; top 54.5 ps at most (24 pins over) | own check |
| static IR drop | 0.5% partition, 1.5% top | partition 0.489% (0.543% rebuilt); top 8.54%, missed; probes of the new grids 0.49% and 0.85% | p14-signoff, c1-clean, t14-route, ir-probe |
| DRC, LVS | clean | clean at both levels | p14-signoff, t14-route |
| clock trunk on M5-M6 / M6-M7 | no segment below | partition 46.8 um, pass; top 688.2 um on M6-M7 and 139.5 um below, missed | own check |
| scan shift | every chain | 4 partition chains; 17 top chains through the partitions, pass | own check |
| coverage, mutants | 90%; 26/30 and 14/20 | 100% lines and branches; 30/30 and 17/20 at the top | t14-route |

## RTL freeze

The RTL is frozen at commit 26abc3c; a later change to `rtl/` needs a
reason from a report, a review or a failing test, named in its commit.
One has been made since: commit 4fc312b arms the store's access
assertions after the first cycle in reset, for the gate-level runs from
the all-ones start state that failed in run t14-route. At the freeze a partition has 14,989 synthesized and
20,262 placed cells (2,861.7 um² of standard cells, six macros of
4,213.4 um², 114.048 x 112.32 um), and the top 25,858 synthesized and
38,831 placed cells (5,741.1 um², 14 macros and four partitions,
345.168 x 233.496 um). The specification's RTL freeze section has the
table.

## Using it

The project needs the tools of this machine: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus
Verilog 13, KLayout, Python 3 with pytest, and the `signoff` command,
which is the project's sign-off. Only SIGNOFF PASS counts as signed off.

The test command, which `.ci/run` calls, is

    make ci

It runs the reference-model tests, the tests of the project's own
checks, the bench with coverage and mutants at both levels, the
partition flow through global placement with its constraint and
layout checks, `signoff run --early` on both levels, the floorplan
check and the four-state check.

Other targets: `make path-final` and `make top-final` build the
layouts to GDS (`path-views` writes the partition's abstract and its
Liberty views, one corner a session, which the top reads), and
`make signoff` rebuilds every level and runs `signoff` and the
project's own checks (`make check-own`). `make top-timing TOP_STAGE=5_1_grt`
reports a stage's setup under the functional constraints.

The own checks stand beside `signoff`, which they do not repeat: scan
shift through every chain, a four-state run, flat timing across the
levels, clock-pin slew on the final layout, the clock-trunk report,
and the floorplan figures (utilization, aspect, channels, SLVT share,
IR split). Each is a script under `scripts/checks/`, tested in
`tests/test_own_checks.py`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | the project's model of `fakeram_256x64` |
| `model/` | the reference model and the case generator |
| `tb/`, `tests/` | the bench, the cases it reads, and pytest tests |
| `constraints/` | the grade script and one SDC per level and mode |
| `flow/` | flow settings and hook scripts by level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs and a record of each decisive run |
