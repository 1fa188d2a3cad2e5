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

![dpe_top overview](runs/dpe_top_overview.png)

The routed top of release 1.1 (run r19-release), 329.616 x 250.776 um:
the four partitions (blue) in their orientations, the 14 line-buffer
macros (orange) in a bank at each end of the spine, and the top's placed
cells as a density (green), most of them in the middle band level with
the channel.

**Release 1.1 is commit d64dfaf (run r19-release).** From a fresh
clone of that commit with an empty `build/` and HOME, `make signoff`
read SIGNOFF PASS at both levels (28 checks passed at the partition; 31
at the top, `[frozen]` against the base layout and equivalence
with the new RTL's synthesis among them), with the record compared at
both, and OWN CHECKS PASS; `make handoff` built and read back all 43
files; and `signoff run --release` read the same at both levels. The
ECO stage repeated exactly: its final database has the same checksum
as that of run r18-eco. The lock check is not applicable in a clone
outside the project's folder; it passed in the working checkout (run
r18-eco). Commits after d64dfaf change run records, documents and
comments only. Release 1.0 (commit 21ccf77, run r16-release) stays as
it was released.

Changed since release 1.0:

- only a frame completion sets IRQ_STATUS.FRAME_DONE; on release 1.0
  an APB reset alone set it (design review C6; bench run
  `apb_reset_status` is in the sign-off set and passes);
- the fix reaches the layout as a functional ECO on the top signed off
  in run r17-clean (commit ec65d5e, release 1.0's RTL): `make
  top-final` still builds that layout, the base, and `make
  top-eco-final` copies the changed registers' fan-in cones into it (44
  cells added, 24 removed, none moved or resized), puts the new cells
  where fill stood, routes only the nets around them again and writes
  the final database and GDS (integration notes, Functional ECO of
  release 1.1); the partitions are untouched;
- the top's GDS holds each cell's shapes once (release 1.0's held
  every shape of 225 cells twice), and the hand-off's layout check
  fails on a doubled shape;
- the top's supply pins are its 109 M9 straps, in the database, the
  GDS's labels and every view, in place of the grid's edge pins;
- the hand-off carries `dpe_top`'s own abstract and Liberty views at
  the slow, fast and typical corners, each read back by `make handoff`
  (hand-off document);
- the clock trunk on M6 and M7 alone (run r17-clean), and top setup
  +19.1 ps and hold +3.5 ps, against +16.6 ps and +1.6 ps in release
  1.0 (run r19-release, which compares the figures).

Open:

- the ECO routes 627 nets again, and 4 in a second pass, not only the
  106 that are new or whose pins changed: the router keeps no corner
  spacing to the wiring that it holds, so the nets within 2 um of a
  new cell and 15 nets named from sign-off's routing reports of
  earlier rounds are routed again as well (run r18-eco); those lists
  hold for this layout only;
- 20 clock nets are among the nets that the ECO routes again (`pclk`'s
  port, root and 8 leaf nets, and 10 branch nets of the core clock);
  the top's skew grew by 2.4 ps and one path lost 1.9 ps to a rerouted
  data net (run r18-eco); holding clock nets in the ECO was not tried;
- the ECO's two new registers are on no scan chain;
- the top's Liberty views need up to 62 ps of hold and 59 ps of setup
  margin on the block's clock pins, since they carry no grade derate
  (hand-off document);
- the top's hold buffers (4,647 final, run t17-comb) mostly serve shift
  paths across clock sections; stitching the chains by section
  (`SCAN_BY_SECTION=1`, off in the flow) took the tree step's 4,515 to
  1,519, but that layout missed the clock-pin slew at a lockup latch
  (70.0 ps) and is not in the flow (run t17-section); two branches of
  the tree spread by 56 and 77 ps inside themselves; the top's hold
  slack is +3.5 ps (run r19-release);
- the trunk report passes on the signed-off layout, but the other
  placement of run t17-section left a jog of 0.19 um on M5 beside a
  partition tap, so the trunk step does not yet rule out short jogs
  below M6;
- the partition's drop margin is thin (0.460% of 0.5%), the partition's
  clock-pin slew is 47.9 ps of 50, and 12 candidates would now come
  nearer the 96,000-cell estimate than 14 (specification, Placed cells
  by class).

## Targets and measured results

Figures of run r19-release (release 1.1, commit d64dfaf), unless the row names another; they equal those of run r18-eco, and the partition's those of run r17-clean.

| target | required | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 1.11 late derate | 1.0 GHz | partition setup +95.0 ps, hold +7.9 ps (FF); top setup +19.1 ps, hold +3.5 ps; flat across the levels setup +19.1 ps, hold +3.5 ps | r19-release |
| throughput | 1 position a cycle | 1000 positions per 1000 cycles | bench `workload` |
| placed cells, all levels | about 96,000 | 119,845 (4 x 20,417 + 38,177) | r19-release |
| macros | 38 | 38 | RTL |
| die area | at most 13,350 um² partition, 83,350 um² top | 13,168 um², 82,660 um² | r19-release |
| partition outline and utilization | near-square, 53% | 108.864 x 120.96 um (1.11:1), 54.2% final | own check, r19-release |
| top outline and utilization | about 1.3:1, 52% | 329.616 x 250.776 um (1.314:1), 52.6% final | own check, r19-release |
| SLVT share | at most 35% a level | 16.3% partition, 5.0% top | own check, r19-release |
| partition channel | at most 12 um | 8.856 um | own check, r19-release |
| max transition 80 ps data | met | met at both levels (76.5 ps worst, top) | r19-release |
| clock slew 50 ps | met | partition 47.9 ps, top 47.3 ps at most | own check, r19-release |
| static IR drop | 0.5% partition, 1.5% top, 2% stacked | partition 0.460%, top 1.029%, 1.49% stacked | r19-release |
| DRC, LVS | clean | clean at both levels (LVS as sign-off makes it on ASAP7: the GDS's metal and vias traced to the cells' pins, no device extraction) | r19-release |
| clock trunk on M5-M6 / M6-M7 | no segment below | partition 43.2 um, top 469.1 um, none below at either level | own check, r19-release |
| scan shift | every chain | 4 partition chains; 17 top chains through the partitions, pass | own check, r19-release |
| coverage, mutants | 90%; 85% and 70% | 100% lines and branches; partition 28/30 and 16/20, top 30/30 and 17/20 | r19-release |
| ECO on the signed-off top | only the fix's cones; ports, pins, outline, placement and clock tree frozen | 44 cells added, 24 removed, none moved or resized; [frozen] and equivalence pass | r19-release |

Timing of paths that touch the line-buffer and store macros, and the
macros' share of power and drop, rest on a typical-only macro view
scaled by the grade script, and are estimates.

## RTL freeze

The RTL is frozen at commit 26abc3c; a later change to `rtl/` needs a
reason from a report, a review or a failing test, named in its commit.
Two have been made since: commit 4fc312b arms the store's access
assertions after the first cycle in reset, for the gate-level runs from
the all-ones start state that failed in run t14-route, and commit
38907b5 lets only a frame completion set IRQ_STATUS.FRAME_DONE, for the
bench run `apb_reset_status` that failed on release 1.0 (design review
C6). The second reaches the layout as an ECO on the top of run r17-clean
(integration notes, Functional ECO of release 1.1). At the freeze a
partition has 14,989 synthesized and 20,262 placed cells (2,861.7 um²
of standard cells, six macros of 4,213.4 um²), and the top 25,858
synthesized and 38,831 placed cells (5,741.1 um², 14 macros and four
partitions). The outlines were reshaped after the freeze, with the RTL
unchanged. The specification's RTL freeze section has the table.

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
Liberty views, one corner a session, which the top reads; `top-final`
builds the base top (run r17-clean's layout), and `top-eco-final` the ECO on it that
sign-off reads; `top-own-views` writes the top's abstract and Liberty
views), and
`make signoff` rebuilds every level and runs `signoff` and the
project's own checks (`make check-own`). `make handoff` builds the
hand-off views of both levels from the routed databases into
`build/handoff/` and reads each one back (see `doc/handoff.rst` and the
integration notes). `make top-timing TOP_STAGE=5_1_grt` reports a
stage's setup under the functional constraints, `make top-clock-groups
TOP_STAGE=4_cts` the clock arrival by hub branch, and `make
top-overview` and `make path-overview` draw the pictures of partitions,
macros and placed cells.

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
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs and a record of each decisive run |
