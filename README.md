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

The routed top (run c2-clean): the four partitions with their routed
layouts, the spine with a line-buffer bank at each end, the channel
between the west partitions.

**Both levels read SIGNOFF PASS** (run c2-clean): one clean
`make signoff` of commit 4fc312b built both levels from RTL to GDS and
signed them off; the first verdicts failed on configuration alone
(pending rows that no longer failed, an unlisted crossing for the chain
inputs, the empty record), and `signoff run --record` on the same build
with the configuration of commit d0930a1 passed at both levels. Two of
the project's own checks miss at the top and stand in
`signoff/pending`: the outline aspect (1.48:1 against about 1.3:1) and
the clock trunk, which has 219.8 um in 75 segments below M6.

## Targets and measured results

| target | required | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 1.11 late derate | 1.0 GHz | partition setup +119.8 ps, hold +8.15 ps (FF); top setup +22.9 ps, hold +4.6 ps; flat across the levels setup +22.9 ps, hold +4.6 ps | c2-clean |
| throughput | 1 position a cycle | 1000 positions per 1000 cycles | bench `workload` |
| placed cells, all levels | about 96,000 | 118,862 (4 x 20,007 + 38,834) | c2-clean |
| macros | 38 | 38 | RTL |
| partition utilization | 53% | 55.5% final | own check, c2-clean |
| top utilization (own cells and macros over die less partitions) | 52% | 53.8% final | own check, c2-clean |
| top aspect | about 1.3:1 | 1.48:1, missed | own check, c2-clean |
| SLVT share | at most 35% a level | 16.6% partition, 5.0% top | own check, c2-clean |
| partition channel | at most 12 um | 8.856 um | own check, c2-clean |
| max transition 80 ps data | met | met at both levels | c2-clean |
| clock slew 50 ps | met | partition 37.3 ps, top 44.8 ps at most | own check, c2-clean |
| static IR drop | 0.5% partition, 1.5% top, 2% stacked | partition 0.452%, top 1.145%, 1.60% stacked | c2-clean |
| DRC, LVS | clean | clean at both levels (LVS as sign-off makes it on ASAP7: the GDS's metal and vias traced to the cells' pins, no device extraction) | c2-clean |
| clock trunk on M5-M6 / M6-M7 | no segment below | partition 44.1 um, none below; top 492.6 um on M6-M7 and 219.8 um below, missed | own check, c2-clean |
| scan shift | every chain | 4 partition chains; 17 top chains through the partitions, pass | own check, c2-clean |
| coverage, mutants | 90%; 26/30 and 14/20 | pass at both levels | c2-clean |

Timing of paths that touch the line-buffer and store macros, and the
macros' share of power and drop, rest on a typical-only macro view
scaled by the grade script, and are estimates.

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
