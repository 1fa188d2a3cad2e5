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

The routed top of release 1.2 (run r20-release), 329.616 x 250.776 um:
the four partitions (blue) in their orientations, the 14 line-buffer
macros (orange) in a bank at each end of the spine, and the top's placed
cells as a density (green), most of them in the middle band level with
the channel.

**Release 1.2 is commit c2b9a7a (run r20-release).** From a fresh
clone with an empty `build/` and HOME, `make signoff` read SIGNOFF PASS
at both levels (28 checks passed at the partition, 30 at the top) with
the record compared at both, and OWN CHECKS PASS, the four-state run
among them; `make handoff` built and read back all 43 files. The clone
was started at commit b3cf1dc and moved to c2b9a7a, which adds only the
top's record, before the top's sign-off read it (run record). The lock
check is not applicable in a clone outside the project's folder; it
passed in the working checkout (run t21-groups). `signoff run
--release` on the clone's build read SIGNOFF PASS at both levels (run
r20-release). Commits after c2b9a7a change run records and documents
only.
Releases 1.1 (commit d64dfaf, run r19-release) and 1.0 (commit 21ccf77,
run r16-release) stay as they were released.

Changed since release 1.1:

- an APB reset is never taken by the core as a configuration send: the
  register block drives a valid level beside the request and takes
  each reset through a flop of its own, so after a core reset the first
  frame runs with the register block's fresh send and never with an
  older bundle (design review C5);
- after an APB reset STATUS is reloaded from a count taken after the
  reset, so a frame that completes during the reset no longer brings
  back an older STATUS.FRAMES or sets FRAME_DONE (design review C6);
- `tile_ready` rises at least four and at most seven `pclk` periods
  after a core reset (two and a half before), and STATUS.CORE_READY
  and FRAMES are back within eight `pclk` cycles of an APB reset's
  release (interface, Registers);
- the bench run `apb_resets` (three parts: the APB reset alone, frames
  that complete during it, and APB resets around the end of a core
  reset) replaces `apb_reset_status` in the sign-off set, every core
  release checks the bounds on `tile_ready`, and four faults of the
  crossings are caught by the bench;
- the top is laid out from `rtl/` again, with no ECO: the mended RTL's
  new flops follow the scan rule and are on the chains, and the tree
  step gives each group of far registers its own copy of the leaf
  driver (run t20-crossings missed the port skew without it); the
  functional ECO stage of release 1.1 stays in the tree, outside the
  build and continuous integration, and runs at commit d64dfaf;
- `make signoff` runs the four-state simulation among the own checks,
  and its failure fails the verdict;
- the specification and the interface give the cycle counts around a
  frame, say that `irq`, `apb_pready` and `apb_pslverr` fall at once in
  an APB reset, and that either clock may stop outside its reset,
  except that `clk` must run for 2 `pclk` periods after `rst_n` rises.

Open:

- the top's hold slack is +2.1 ps at the fast corner (run r20-release), and
  its hold buffers mostly serve shift paths across clock sections;
  stitching the chains by section (`SCAN_BY_SECTION=1`, off in the
  flow) took the tree step's 4,515 to 1,519 on release 1.0's RTL, but
  that layout missed the clock-pin slew at a lockup latch (70.0 ps) and
  is not in the flow (run t17-section);
- a STATUS read in the `pclk` cycle in which a core reset is first seen
  can return a mix of the old and new frame count (interface, cases
  without a run); no run aims at that cycle, nor at an APB reset in
  the cycle in which a send starts;
- the top's Liberty views need up to 62 ps of hold and 61 ps of setup
  margin on the block's clock pins, since they carry no grade derate
  (hand-off document);
- the trunk report passes on the signed-off layout, but the other
  placement of run t17-section left a jog of 0.19 um on M5 beside a
  partition tap, so the trunk step does not yet rule out short jogs
  below M6;
- the partition's drop margin is thin (0.460% of 0.5%), the partition's
  clock-pin slew is 47.9 ps of 50, and 12 candidates would now come
  nearer the 96,000-cell estimate than 14 (specification, Placed cells
  by class);
- no crosstalk analysis is run at either level.

## Targets and measured results

Figures of run r20-release (release 1.2), unless the row names another; the top's equal those of run t21-groups, and the partition's those of run r19-release.

| target | required | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 1.11 late derate | 1.0 GHz | partition setup +95.0 ps, hold +7.9 ps (FF); top setup +20.7 ps, hold +2.1 ps; flat across the levels setup +20.7 ps, hold +2.1 ps | r20-release |
| throughput | 1 position a cycle | 1000 positions per 1000 cycles | bench `workload` |
| placed cells, all levels | about 96,000 | 120,680 (4 x 20,417 + 39,012) | r20-release |
| macros | 38 | 38 | RTL |
| die area | at most 13,350 um² partition, 83,350 um² top | 13,168 um², 82,660 um² | r20-release |
| partition outline and utilization | near-square, 53% | 108.864 x 120.96 um (1.11:1), 54.2% final | own check, r20-release |
| top outline and utilization | about 1.3:1, 52% | 329.616 x 250.776 um (1.314:1), 52.8% final | own check, r20-release |
| SLVT share | at most 35% a level | 16.3% partition, 7.6% top | own check, r20-release |
| partition channel | at most 12 um | 8.856 um | own check, r20-release |
| max transition 80 ps data | met | met at both levels (72.3 ps worst, top) | r20-release |
| clock slew 50 ps | met | partition 47.9 ps, top 45.5 ps at most | own check, r20-release |
| port skew 50 ps | met | top 33.8 ps (SS) | r20-release |
| static IR drop | 0.5% partition, 1.5% top, 2% stacked | partition 0.460%, top 1.031%, 1.49% stacked | r20-release |
| DRC, LVS | clean | clean at both levels (LVS as sign-off makes it on ASAP7: the GDS's metal and vias traced to the cells' pins, no device extraction) | r20-release |
| clock trunk on M5-M6 / M6-M7 | no segment below | partition 43.2 um, top 470.1 um, none below at either level | own check, r20-release |
| scan shift | every chain | 4 partition chains; 17 top chains through the partitions (149 flops on the `pclk` chain), pass | own check, r20-release |
| coverage, mutants | 90%; 85% and 70% | 100% lines and branches; partition 28/30 and 16/20, top 30/30 and 17/20 | r20-release |

Timing of paths that touch the line-buffer and store macros, and the
macros' share of power and drop, rest on a typical-only macro view
scaled by the grade script, and are estimates.

## RTL freeze

The RTL is frozen at commit 26abc3c; a later change to `rtl/` needs a
reason from a report, a review or a failing test, named in its commit.
Three have been made since: commit 4fc312b arms the store's access
assertions after the first cycle in reset, for the gate-level runs from
the all-ones start state that failed in run t14-route; commit 38907b5
lets only a frame completion set IRQ_STATUS.FRAME_DONE, for the bench
run `apb_reset_status` that failed on release 1.0 (design review C6);
and commit 2b8f67b keeps the APB reset from being taken as a
configuration send and reloads STATUS from a count taken after it, for
the bench run `apb_resets` that failed on release 1.1 (design review C5
and C6). At the freeze a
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
Liberty views, one corner a session, which the top reads;
`top-own-views` writes the top's abstract and Liberty views), and
`make signoff` rebuilds every level and runs `signoff` and the
project's own checks (`make check-own`, the four-state run among
them). The functional ECO stage of release 1.1 (`flow/dpe_top/eco.mk`
with its scripts and `tests/test_eco.py`) is kept in the tree but is
part of neither the build nor continuous integration; it runs at
commit d64dfaf. `make handoff` builds the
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
