Design review
=============

The plan was reviewed twice against the requirements, each review made
from the requirements and the plan alone, apart from the writing of the
plan. Each finding below came with a failing case. The table keeps the
case, its severity, the fix and the test or run that covers it. Where
the cover is not built yet, the column says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At newest input (r, 20, tile 0) the horizontal centre is (r-5, 16),
       but a vertical delay of four advances gives the cost of column 19.
     - serious
     - Vertical costs and ``gy`` are delayed 16 advances, four columns of
       the same tile.
     - bench run ``straps``: textured frames against the model.
   * - R2
     - With three advances from a store read to the write, the up-left
       strap reads its own row's ``L(x-1)``.
     - medium
     - Read-to-write spacing is odd and at least five (seven in the RTL).
     - RTL assertion on the bank spacing; bench run ``straps`` with
       vertical structure against the model.
   * - R3
     - ``adv`` = 1,1,0,1,1 seen one cycle late in the partition makes the
       top's sum load p, p+1, p+3, p+3.
     - critical
     - Every stage behind a free-running boundary register runs on the
       advance delayed as much, the FIFO room counts the push in flight,
       and the stage behind a macro takes ``rd_out`` or its capture.
     - bench run ``stalls``: random input gaps and output back-pressure.
   * - R4
     - The first 2,576 advances of a frame have centres outside it, which
       gives 2,600 extra words.
     - serious
     - A ``real`` bit from the centre counters gates the FIFO push, and
       the flush runs until the last output is pushed.
     - bench run ``frames``: exact counts over frames back to back and
       after an idle gap.
   * - R5
     - At tile 1, centre (R, 0), the window holds row R-1's columns 124
       to 127.
     - medium
     - ``w_h`` = 0 in the first and last four columns of every tile,
       ``w_v`` = 0 in the first and last five rows of every group.
     - bench run ``borders``.
   * - R6
     - A scanned ``test_mode`` port register shifts chain data, so a
       clock gate with enable and test bit both 0 drops bits in shift.
     - major
     - Test ports bypass the port registers, and every gate's test enable
       comes from the ``test_mode`` pin.
     - scan shift simulation through every chain (not built yet).
   * - R7
     - A flat neighbourhood gives 0/0 in the refinement, and the fit is
       undefined at the first and last candidate.
     - major
     - ``C`` = 0 where both windows are incomplete; offset and confidence
       are 0 for a zero denominator or an end winner, decided before the
       divider.
     - bench run ``borders``: a flat frame and minima at both ends.
   * - R8
     - 5,500 scan flops alone take 2,005 um², so the top cannot reach 52%
       with the first die size.
     - serious
     - Plan with scan flops at 0.36 um² and other cells at 0.08 um²,
       which widens the spine; sizes recomputed from synthesis.
     - top placement, utilization from the floorplan check.
   * - R9
     - A copy flipped about X misses the top's M6 tracks by 48 nm and its
       M4 tracks by 36 nm.
     - serious
     - M6 tracks at a 12 nm offset at both levels, and each flipped copy
       placed with origin plus height at 24 nm modulo 192 nm.
     - top placement, grid rule in the floorplan check.
   * - R10
     - Abutted rows of 42 um macros put VDD and VSS stripes 48 nm apart
       on M4.
     - serious
     - The upper macro row is flipped about X at both levels.
     - macro orientation in the floorplan check; DRC (not run yet).
   * - R11
     - Clock cells at 1.05 late leave about 15 ps of aging uncounted.
     - minor
     - Late derate 1.11 on clock cells too.
     - the grade script, read back in the timing reports.
   * - R12
     - The kit's macro model ORs each write into the stored word.
     - serious
     - The project's own model of the macro, in which a write replaces
       the word.
     - every bench run on RTL.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A core reset while ``disp_ready`` is low and the FIFO full leaves
       ``adv`` at 0, so the gated stages keep old ``real`` bits and the
       next frame's outputs are displaced.
     - serious
     - Every pipeline clock gate is enabled by its advance or its
       section's reset; the minimum reset length covers the synchronizer,
       the port register and the gate.
     - bench run ``resets``, with a reset during a full stall.
   * - S2
     - The macro has typical timing only. A derate of 1.16 leaves 4.5%
       after OCV and aging for slow process, 100 C and a 10% lower
       supply, and keeps the setup times typical.
     - serious
     - The macro's delays and setup checks are scaled by the kit's
       slow-to-typical ratio of a flop (1.59) and its fast delays by the
       fast-to-typical ratio (0.68), then take aging and OCV: 1.76 late,
       0.65 early. Results on this view are estimates.
     - the grade script; run ``sram-scale``: the worst macro path keeps
       +198.6 ps at placement.
   * - S3
     - A channel of 8.664 um puts the north copies 24 nm into a 27 nm
       fin pitch.
     - serious
     - A channel of 8.856 um (328 fin pitches, still 24 nm modulo
       192 nm); the placement rule adds the 27 nm condition.
     - top placement, grid rule in the floorplan check.
   * - S4
     - Top wires on the open M6 tracks couple to partition nets that the
       partition's own extraction sees with empty neighbours.
     - medium
     - Partition setup and slew are closed on an extraction with the open
       tracks filled and metal above; hold on the empty one.
     - ``make path-filled-check`` on the routed partition (every open
       track filled, M7 at half density, both grounded): setup
       +109.2 ps, no slew miss; run ``p14-route``.

Closure
-------

The last findings came from the closure of both levels after their
first sign-off (run c2-clean), each with the run that showed it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The top's clock trunk had 219.8 um in 75 segments below M6 (run
       c2-clean). The repairs after global route moved 43 cells at the
       hub and the router took their nets again below M6 (run
       t14-gridroute: ``clock_trunk`` guided on M1 to M5 only); nets into
       a gate's CLK pin are leaves for the router; and the short nets
       inside a delay chain got guides on M4 even where they drive a
       buffer (run p15-first, in the partition).
     - medium
     - Each gate on the hub gets a driver of its own, every delay chain
       is packed abutting against its gate or tap, clear of taps and
       fixed cells, and the clock network is fixed once the tree is
       final (run t15-route: 20.2 um in 6 segments left, on nets that the
       global router guided below M6). Before detailed routing, each trunk
       net guided below M6 away from its pins now gets guides of its own
       on M6-M7, three gcells wide (run t16-trunk: 7.3 um in 3 segments
       left, under the M7 straps over a load and between two hub pins).
       The delay chains on the hub's two nets now stand in a comb beside
       their driver, their input pins at most 1.35 um apart, and every
       trunk net with a pin over 2 um from its others gets guides of its
       own, each covering M6 and M7 (run t17-comb: nothing below M6
       outside pin access).
     - trunk report at both levels; runs p15-route, t15-route, t16-trunk
       and t17-comb.
   * - C2
     - The top was 1.48:1 against about 1.3:1, and the partition held
       55.5% against 53% (run c2-clean).
     - medium
     - The partition is 108.864 x 120.96 um and the spine 103.68 um,
       which makes the top 329.616 x 250.776 um (1.31:1), under both
       die-area goals.
     - floorplan figures (53% and 52% within 1.5 points, the top 1.25:1
       to 1.35:1); runs p15-route and t15-route.
   * - C3
     - The top's tree step inserted thousands of hold buffers, and its
       branches at the hub spread by 56 ps in mean latency, and the line-buffer
       stage branch by 114 ps inside itself (run t14-gridroute).
     - medium
     - Gate drivers and packed chains balance the branches' means to
       within 21 ps (the line-buffer stage branch still spreads by
       56 ps inside itself); the hold buffers mostly serve shift paths between flops of
       different sections, and 16 of 2,302 chains end on partition
       inputs, which the copies' clock-pin hold uncertainty governs.
       Stitching the chains by section (``SCAN_BY_SECTION=1``, off in the
       flow) took the tree step's hold buffers from 4,515 to 1,519; routed,
       that build missed the clock-pin slew (70.0 ps at a lockup latch)
       and left 0.19 um of trunk on M5 (run t17-section). It is not in
       the flow yet and stays open.
     - ``make top-clock-groups``, ``scripts/report_hold_buffers.py``; runs
       t15-route and t17-section.
   * - C4
     - Nine mutants survive at the two levels (valid bits behind the
       store's dummy positions, a limit bit that path costs never reach,
       the reset synchronizer's first stage, tile tags in reset).
     - low
     - No port behaviour fixed by the interface specification can tell
       them apart; the bench's notes give the reason for each.
     - mutant runs at both levels; the specification's bench notes.
   * - C5
     - The configuration request's return to its reset level in an APB
       reset, and a request left by the power-up state, reach the core
       as a request edge, so after a core reset the core could load a
       bundle sent before that reset and start a frame with it. The
       start of a send also took both asynchronous resets
       combinationally into the bundle's enable.
     - serious
     - The register block drives a valid level beside the request and
       takes each reset through a flop of its own before it acts on it.
       The core loads only while the level is high and once it has seen
       it low since its own reset, and an APB reset lowers the level one
       ``pclk`` edge before the request returns. When both resets start
       together, the core's reset also covers 2 ``pclk`` cycles, for the
       power-up state (specification, Configuration and Resets;
       integration notes).
     - bench run ``apb_resets`` and the top's faults
       ``config_valid_ignored`` and ``config_armed_ignored``; bench
       checks on ``tile_ready`` after every core release (at least four
       and at most seven ``pclk`` periods); gate-level runs from seeds
       and the all-ones state at both levels.
   * - C6
     - After an APB reset the first status transfer carries the count
       from the start of the reset. Taken as the reload of FRAMES, it
       brought back an older count when a frame completed during the
       reset, and the next transfer's change of FRAMES set
       IRQ_STATUS.FRAME_DONE although no frame had completed since the
       reload.
     - low
     - The status receiver acknowledges the first transfer after an APB
       reset without taking it and reloads STATUS from the next, which
       the core takes after that acknowledge. It sets ``loaded`` at that
       reload and ``primed`` one ``pclk`` cycle later, and
       ``frame_event`` requires ``primed``, so the reload is no
       completion.
     - bench run ``apb_resets``, and the top's faults ``frame_event_primed_inverted`` and
       ``status_first_transfer_taken``.
