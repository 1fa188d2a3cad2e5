Lempa-DPE specification
=======================

Lempa-DPE estimates depth from a sensor with 2x2 on-chip lenses. Every
position of a stored frame carries four 10-bit sub-aperture samples. The
engine matches the left pair of samples against the right pair and the top pair
against the bottom pair at 14 candidate disparities in half-position
steps, fuses the two costs per candidate, aggregates the fused cost along
four semi-global paths, and sends one 16-bit disparity and confidence
word per position. The engine runs at 1.0 GHz and accepts one position
every clock cycle.

The block is built as a top level (``dpe_top``) and four identical
hardened path partitions (``dpe_path``). This document is the plan of
record. Ports and registers are specified in the interface document,
and the findings of the plan reviews are kept in the design review
table.

Frame and stream order
----------------------

A frame is read as vertical tiles 128 positions wide that overlap by 16
positions, so the tile stride is 112 positions. The full sensor frame of
4,048 x 3,112 positions is 36 tiles, or nine groups of four adjacent
tiles. Tiles never share state: every tile is matched and aggregated on
its own, and the overlap is resolved by the consumer.

The four tiles of a group are interleaved position by position. The
stream order is group, row, column, tile::

  for group in 0 .. GROUPS-1
    for row in 0 .. ROWS-1
      for column in 0 .. 127
        for tile in 0 .. 3
          one position

One row of a group therefore takes 512 positions. ``GROUPS`` and
``ROWS`` are register fields (1 to 15 groups, 11 to 4,095 rows) and
default to the sensor frame, 9 and 3,112. The engine must accept a
position every cycle inside a frame, with no bubble at row or group
changes. The throughput budget is:

=================================  ==========================
full frame                         36 x 128 x 3,112 = 14.34 M positions
with the 15% memory stall margin   16.49 M cycles
available at 1.0 GHz and 60 fps    16.67 M cycles
=================================  ==========================

Throughout this document ``(R, X, t)`` is a position: row ``R`` (a group
spans the frame's full height, so this is both the frame row and the row
within the group), column ``X`` inside its tile and tile ``t`` inside its
group (0 to 3).

Algorithm
---------

Every quantity below is an unsigned integer unless it is called signed.
Division by a power of two truncates, ``min(255, v)`` saturates, and
``|v|`` is the absolute value.

Samples and pair sums
~~~~~~~~~~~~~~~~~~~~~

A position's samples are ``TL``, ``TR``, ``BL`` and ``BR`` (10 bits
each). The pair sums (11 bits) and the intensity (12 bits) are::

  Lft = TL + BL        Rgt = TR + BR
  Top = TL + TR        Bot = BL + BR
  I   = TL + TR + BL + BR

Candidates
~~~~~~~~~~

There are ``CANDIDATES`` = 14 candidates, index ``i`` = 0 to 13, at the
disparity ``d = i - 7`` half positions (-3.5 to +3.0 positions). In
general ``d = i - CANDIDATES / 2``; the sizing section explains the
choice of 14. For a
candidate, ``k = floor(d / 2)``. An even ``d`` picks the sample
``k`` positions away. An odd ``d`` picks the mean of the samples at
``k`` and ``k + 1``, truncated, so ``d = -7`` is the mean of -4 and -3.

Horizontal cost
~~~~~~~~~~~~~~~

The left pair at the centre is compared with the right pair shifted
along the centre row::

  Rh(d)  = Rgt(R, X + k)                              d even
         = (Rgt(R, X + k) + Rgt(R, X + k + 1)) / 2    d odd
  Ch(i)  = min(255, |Lft(R, X) - Rh(d)| / 4)

The horizontal window spans columns ``X - 4`` to ``X + 4``. It is
complete when ``4 <= X <= 123``.

Vertical cost
~~~~~~~~~~~~~

The vertical cost uses three-row sums along the column, which makes it
less noisy than a single row and uses all eleven rows of the column::

  T3(r)  = Top(r - 1, X) + Top(r, X) + Top(r + 1, X)    (13 bits)
  B3(r)  = Bot(r - 1, X) + Bot(r, X) + Bot(r + 1, X)
  Bv(d)  = B3(R + k)                                    d even
         = (B3(R + k) + B3(R + k + 1)) / 2              d odd
  Cv(i)  = min(255, |T3(R) - Bv(d)| / 8)

The vertical window spans rows ``R - 5`` to ``R + 5``. It is complete
when ``5 <= R <= ROWS - 6``.

Gradients
~~~~~~~~~

The gradients are taken from the centre intensity and are 8 bits::

  gx = min(255, |I(R, X + 1) - I(R, X - 1)| / 8)    if the horizontal window is complete, else 0
  gy = min(255, |I(R + 1, X) - I(R - 1, X)| / 8)    if the vertical window is complete, else 0

Fusion
~~~~~~

The weights ``w_h`` and ``w_v = 8 - w_h`` come from a comparison of
``a = gx`` and ``b = gy``, with shifts and no divider. Horizontal
matching works best across vertical edges, where ``gx`` is large:

==============================  =====
condition                       w_h
==============================  =====
a = b                           4
a > b and a >= 4b               7
a > b and 2b <= a < 4b          6
b < a < 2b                      5
b > a and b >= 4a               1
b > a and 2a <= b < 4a          2
a < b < 2a                      3
==============================  =====

Where one window is incomplete its weight is 0 and the other's is 8.
Where both are incomplete the fused cost is 0 for every candidate::

  C(i) = (w_h * Ch(i) + w_v * Cv(i)) / 8          (8 bits)

A weight of 0 must select 0, not multiply: the costs behind an
incomplete window come from stale line-buffer words, which hold unknown
values in simulation after reset.

Path aggregation
~~~~~~~~~~~~~~~~

Each partition is strapped by ``strap_dir`` to one path. The previous
position ``q`` along the path, the gradient ``g`` along it and the
restart condition are:

=====  =========  ===============  ====================  ==================================
strap  path       previous ``q``   gradient ``g``        restart when
=====  =========  ===============  ====================  ==================================
0      left       (R, X-1, t)      gx                    X = 0
1      up-left    (R-1, X-1, t)    (gx + gy) / 2         R = 0 or X = 0
2      up         (R-1, X, t)      gy                    R = 0
3      up-right   (R-1, X+1, t)    (gx + gy) / 2         R = 0 or X = 127
=====  =========  ===============  ====================  ==================================

The gradient is the one of the current position ``(R, X, t)``, not of
``q``. The penalties are the register fields ``P1``, ``P2`` and
``P2_SHIFT``.
The second penalty is lowered across edges and never falls below the
first::

  P2e = max(P1, P2 - min(P2, g >> P2_SHIFT))      (8 bits)

With ``Lp`` the path vector of ``q``, or all zeros at a restart, and
``m = min over i of Lp(i)``::

  t(i) = min(Lp(i), Lp(i-1) + P1, Lp(i+1) + P1, m + P2e)
  L(i) = C(i) + t(i) - m                          (12 bits)

The terms ``Lp(i-1)`` at ``i = 0`` and ``Lp(i+1)`` at ``i = 13`` are
left out. Since ``t(i) - m <= P2e``, ``L(i)`` never exceeds 510, so the
12-bit field never wraps. A restart gives ``L(i) = C(i)``.

Sum and winner
~~~~~~~~~~~~~~

The four path vectors are added per candidate, ``S(i)`` (14 bits, at
most 2,040). The winner ``w`` is the lowest index whose ``S(w)`` is
the minimum.

The sub-position offset is the vertex of the parabola through the
winner and its neighbours, in 1/32 position::

  a = S(w-1)   b = S(w)   c = S(w+1)
  den = a + c - 2b
  num = a - c                                     (signed)
  q   = floor(8 * |num| / den)                    (0 to 8)
  off = q if num >= 0, else -q

The confidence is the gap from the winner to the best candidate that
is not adjacent to it::

  m2   = min over j with |j - w| >= 2 of S(j)
  conf = min(63, (m2 - b) / 4)

Where ``w`` is 0 or 13, or ``den`` is 0 (a flat neighbourhood), the
offset and the confidence are both 0. The engine decides this before
the divider, so the divider never sees a zero divisor. Since ``b`` is
the minimum, ``|num| <= den`` and ``q`` never exceeds 8.

The output word is::

  disparity = 16 * (w - 7) + off                  (10-bit two's complement, 1/32 position)
  disp_data = {conf[5:0], disparity[9:0]}

Worked example
~~~~~~~~~~~~~~

With ``S(6) = 120``, ``S(7) = 100``, ``S(8) = 110`` and every other sum
at least 140, the winner is 7, ``den = 30``, ``num = 10``,
``q = floor(80 / 30) = 2``, ``disparity = 16 * (7 - 7) + 2 = 2``
(0.0625 positions) and ``conf = min(63, (140 - 100) / 4) = 10``, so
``disp_data = 0x2802``.

Pipeline
--------

One advance
~~~~~~~~~~~

The engine has one advance signal, ``adv``. On each advance one position
enters, real or a dummy, and every pipeline stage of the top and of the
partitions moves by one place, so one position reaches the output FIFO.
``adv`` is computed from registered state only::

  adv = (skid buffer not empty and frame running, or flushing)
        and (FIFO count + pushes in flight < FIFO depth)

Each pipeline section has its own clock gate, enabled by its advance or
by the section's reset. The line-buffer write in the cycle after a read,
and the capture of every macro read, run whatever ``adv`` does.

Boundary registers
~~~~~~~~~~~~~~~~~~

Every partition port has a free-running register, so the partition sees
the advance one cycle late. Every stage behind such a register must run
on the advance delayed by as much. That holds for all stages of the
partition and for the top's return side: the path-vector capture, the
sum, the winner, the refinement, the tag pipeline that travels beside
the partitions and the FIFO push. A stage that ran on the undelayed
advance would lose one position and repeat the next after every stall.
The FIFO room term counts the push that the delayed advance is about to
make, so a position that has entered is always accepted by the FIFO.

Centre and tags
~~~~~~~~~~~~~~~

The input counters give the newest position. The matching window is
centred five rows and four columns behind it, 2,576 advances earlier in
stream order. The centre counters run 2,576 advances behind the input
counters. A ``real`` bit is set for a centre that lies inside the frame,
and only real positions are pushed into the output FIFO, so a frame
gives exactly one output for every input position, in input order.

The tile of the centre equals the tile of the newest position, since
2,576 is a multiple of four, and it changes on every advance, dummies
included. The partitions' previous-row stores rely on that alternation.

Top units, south to north
~~~~~~~~~~~~~~~~~~~~~~~~~

1. Input stage. A two-entry skid buffer on the tile stream with
   ``tile_ready`` from a flop, the input and centre counters, and the
   flush control.
2. Line buffer. Fourteen 256 x 64 macros in two banks of seven (448
   bits). Bank 0 holds tiles 0 and 2, bank 1 tiles 1 and 3. A word is
   the column of one (tile, column), ten stored rows of 40 bits at
   address ``{tile[1], column}``, with the newest row in bits 39:0.
   Every advance reads the newest position's word. In the next cycle
   the word is written back shifted by one row with the new sample in
   bits 39:0, and the oldest row drops out. Consecutive positions
   alternate banks, so each bank reads and writes on alternate cycles
   and never has two accesses in one cycle. The 400 bits read and the
   incoming 40 bits form an 11-row column.
3. Matching. Fourteen vertical lanes work on the column. Fourteen
   horizontal lanes work on a 36-entry shift register of the centre-row
   sample, in which tile ``t``'s columns ``X - 4`` to ``X + 4`` sit four
   entries apart. The vertical costs and ``gy`` are computed at the
   newest column and delayed 16 advances (four columns of the same tile)
   to meet the horizontal centre.
4. Gradient and fusion, as above.
5. Broadcast. The registered fused vector, ``gx``, ``gy`` and the centre
   tag ``{first_row, tile, column}`` go to all four partitions.
6. Path sum of the four registered path vectors.
7. Winner and refinement, with a small pipelined divider.
8. Output FIFO of four entries.
9. APB register block in the ``pclk`` domain, with the configuration
   carried to ``clk`` and the status back by handshakes.

Partition units
~~~~~~~~~~~~~~~

1. Free-running registers on every input.
2. Penalty stage, which forms ``P2e``.
3. Previous-row store. Six 256 x 64 macros in two banks (tile parity) of
   three (192 bits, of which the 168-bit path vector uses the low
   bits) hold one row of path vectors for the four tiles at
   address ``{tile[1], column}``. Each strap reads its own previous
   address (up-left ``X - 1``, up ``X``, up-right ``X + 1``). A
   position's store read and the write of its own ``L`` are an odd
   number of advances apart, and at least five. Every read therefore
   comes before the write of its address, and a read and a write never
   meet in one bank. The left strap leaves the store idle.
4. A 14-way minimum over the store word, which gives ``m``.
5. Recurrence ring. Four register stages, one for each interleaved
   tile: the add-compare-select in two stages and the 14-way minimum of
   ``L`` in two. For the left strap ``Lp`` and ``m`` are the ring's own
   result of four advances earlier. For the other straps they come from
   the store and its minimum. The loop cannot be pipelined further,
   because the next position of the same tile follows four advances
   later.
6. Output registers on the 168-bit path vector.

Every macro read is captured in the cycle after the read, whatever the
pipeline does, because the macro's output is not held after a cycle with
``ce_in`` low. The stage behind a macro takes ``rd_out`` when the cycle
after the read advances, and the capture register otherwise.

Flow control and frames
-----------------------

A frame starts when the engine is idle and has a configuration. Its
first accepted position is frame position 0. After the advance of the
frame's last input position the engine flushes: ``tile_ready`` is low
and the engine advances by itself with dummy positions, at the rate that
the output FIFO allows, until the frame's last output is in the FIFO.
The flush is 2,576 advances plus the pipeline depth of 28 advances (8 in
the front, 9 in a partition, 11 on the return side), rounded up to a
multiple of four so that the tile still alternates at the next frame's
first position: 2,604 advances.
The frame counter in the status register then counts the frame and the
next frame can start. A source may present the next frame's first
positions during the flush, and the skid buffer may hold up to two of
them.

At full rate, with ``disp_ready`` high throughout, the next frame's
first position is taken in the cycle after the last one, and its second
2,606 cycles after the last one, so ``tile_ready`` is low for the 2,604
cycles of the flush. Every position's output is offered 2,606 cycles
after the position is taken, except the next frame's first position,
which waits in the skid buffer through the flush and is offered 5,210
cycles after it is taken. After a full stall ``tile_ready`` rises at the
``clk`` edge after the first one at which ``disp_ready`` is high.

A dummy position carries zero samples. Dummies write the line buffer
and the previous-row stores, which is harmless, because every real
output depends only on real input positions of its own frame: the
window rules hide stale rows and columns, and every path restarts at
the first row of a group and at its tile border.

Configuration
-------------

The register block keeps ``ROWS``, ``GROUPS``, ``P1``, ``P2`` and
``P2_SHIFT``. It sends them to the core as one bundle, by a toggle
request and acknowledge, after each reset of either domain ends and
whenever software writes ``CTRL.APPLY``. The bundle is held stable from
the request until the acknowledge returns, and a send asked for during
a transfer follows once that transfer ends. The core keeps the last
bundle it received as pending and applies it at the next frame start,
so configuration never changes inside a frame. A frame never starts
before the core has received a bundle since its own reset.

Beside the request the register block drives a valid level, which is
high while the block is out of reset and sees the core out of reset.
The core loads a bundle only on a request edge that it sees while the
valid level is high, and only once it has seen the level low since its
own reset. The sending logic takes each reset through a flop of its
own before it acts on it, and a send starts only when the valid level
has been high for a ``pclk`` cycle, so the core sees the level rise
before the request toggles. An APB reset lowers the valid level one
``pclk`` edge before it returns the request to its reset level. The core
therefore never takes that edge as a send, and the bundle changes only
when a send starts. A send that starts at the edge at which the
register block first sees an APB reset completes with the values that
the registers held before it.

A request that is still open when the core resets is closed without a
load, and so is one that starts at the edge at which the register
block first sees the core reset. The register block sends again once
it sees the core out of reset and is out of reset itself. The first
frame after a core reset therefore always runs with the register values
of that fresh send, never with an older bundle. When an APB reset meets
a core reset, or comes before the fresh send, that send follows the APB
reset and carries the defaults.

The status (frames completed and the core's ready bit) is carried back
continuously by a second handshake, and trails the core by at most ten
``pclk`` cycles. Only a frame completion sets ``IRQ_STATUS.FRAME_DONE``.
The clearing of the frame count by a core reset does not set it. An APB
reset holds the register block's acknowledge at 0, so the status that
the core holds for its first transfer after the reset may date from the
start of the reset. The register block therefore acknowledges that
transfer without taking it, and reloads ``STATUS`` from the next one,
which the core takes after that acknowledge. Until the reload
``STATUS.CORE_READY`` and ``STATUS.FRAMES`` read 0, and the reload does
not set ``FRAME_DONE``. A frame that completes during an APB reset, or
before the reload, is therefore counted in ``STATUS.FRAMES`` but does
not set ``FRAME_DONE``.

The tag pipeline of the front loads in reset like every other stage. Its
reset fills the tile tags with the tiles of the positions before frame
position 0, so the tile alternates on every advance across a reset too.

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each is
asserted asynchronously and released through a two-stage synchronizer
in its own domain. The rest of the logic is reset synchronously, so
each clock must run while its reset is asserted.

=============================  ============================================================
event                          behaviour
=============================  ============================================================
``rst_n`` alone                ``tile_ready`` and ``disp_valid`` fall at once (no transfer
                               is accepted or offered in reset). The skid buffer, pipeline,
                               FIFO, counters, frame counter and the core's copy of the
                               configuration are cleared. After the release the register
                               block sends its configuration again, and ``tile_ready``
                               rises once it has arrived. The register block keeps its
                               values, and APB accesses complete normally throughout,
                               with ``STATUS.CORE_READY`` at 0.
``presetn`` alone              The registers return to their defaults, ``irq``,
                               ``apb_pready`` and ``apb_pslverr`` fall at once, and no
                               access completes. The core goes on with the configuration it
                               has. After the release the register block sends its
                               defaults, which the core applies at its next frame start.
                               ``STATUS.CORE_READY`` and ``STATUS.FRAMES`` read 0 until
                               the core's status is reloaded, which leaves ``FRAME_DONE``
                               clear.
both                           Both of the above.
=============================  ============================================================

The minimum reset lengths cover the synchronizer, the partition's port
register, the clock-gate latch and one clearing edge, with margin:

=========  ==============================================================
reset      minimum length
=========  ==============================================================
rst_n      8 ``clk`` cycles, and when both resets are asserted at once,
           as at power-up, at least 2 ``pclk`` cycles as well
presetn    4 ``pclk`` cycles
=========  ==============================================================

When both resets start together, as at power-up, the register block's
own flops take the reset only at its first two ``pclk`` edges. Until
then a valid level and a request left by the power-up state can reach
the core, so the core's reset must outlast those edges. The 2 ``pclk``
cycles are needed for that and are not margin.

A pipeline stage is clocked only through a gate opened by ``adv``. If
``rst_n`` came while the output was stalled, ``adv`` would stay 0 for
the whole reset and the gated stages would keep old ``real`` bits, which
the next frame would push ahead of its own outputs. Every pipeline clock
gate is therefore opened while its section's reset is active.

Clocks
------

=========  ==========  ================================================
clock      period      domain
=========  ==========  ================================================
clk        1.0 ns      the engine, the line buffer and the partitions
pclk       10 ns       the APB register block, asynchronous to ``clk``
=========  ==========  ================================================

Either clock may stop while its reset is not asserted, except that
``clk`` must run for 2 ``pclk`` periods after ``rst_n`` rises. The
transfers between the domains then wait for it.

In the ``shift`` mode (``scan_en`` = 1, ``test_mode`` = 1) both clocks
run at 10 ns. The clock-gate test enables come straight from the
``test_mode`` pin at both levels, never through a port register.

Scan
----

Every flop of both levels is a scan flop except the synchronizers and
the asynchronous-reset flops behind them. The flow swaps the flops for
``SDFH`` cells after floorplanning and stitches the chains by location
after global placement, one clock to a chain, in a serpentine order
over strips eight rows tall. ``SDFH`` has an inverted output only, so a
chain of odd length delivers its input inverted.

=========  ======  ===================================================
level      chains  content
=========  ======  ===================================================
dpe_path   4       ``clk`` flops, about 742 each
dpe_top    16      ``clk``: partition chain, lockup latch, top flops
dpe_top    1       ``pclk`` flops (chain 16)
=========  ======  ===================================================

Top chain ``n`` (0 to 15) enters partition ``n / 4`` (``u_path_left``,
``u_path_upleft``, ``u_path_up``, ``u_path_upright``) at its chain
``n mod 4``; the partition's scan output feeds a ``DLLx1`` lockup latch
(transparent while ``clk`` is low), which feeds the first top flop of
the chain. The latch holds the partition's last bit through the high
phase, so the top's first flop takes it half a period after it left the
partition, whatever the skew between the two trees. A top chain is
about 1,167 flops long. ``make check-scan_shift`` shifts every chain of
a level's netlist in Icarus with the kit's cell models.

Clock trees
-----------

Partition. A root buffer at the clock pin drives the trunk on M5 and M6
to a hub at the centroid of the clock sinks, where the section clock
gates, a tap for the free-running registers and a tap for the six store
macros stand. The tree builder grows a tree under each gate and under
the free-running tap; each store macro gets a buffer of its own beside
its clock pin. Each tree is delayed at the hub until its mean latency at
the slow corner is within half a buffer of the latest, and the store
macros are aimed 30 ps earlier, since their inputs need 50 ps of hold.

Top. The clock enters at the south edge of the spine. A root buffer at
the pin and a repeater halfway drive the trunk on M7 up the spine to
the hub at the centre of the four partition clock pins. There a split
driver feeds, on a short net, the hub driver and one tap per partition;
each tap drives the M6 wire across to a driver within about a micron of
its partition's clock pin, outside the partition's halo. The hub driver
feeds the section clock gates, a tap for the free-running registers and
lockup latches, and one tap per line-buffer channel, whose driver in
the channel feeds a buffer beside each macro's clock pin. ``pclk`` gets
a tree of its own from the tree builder. The top's sections are
balanced at the hub as in the partition. The partitions' registers see
their pin's arrival plus their own tree, which the partition's slow view
gives as its clock-tree path (157.6 to 232.6 ps); the top's registers
are aimed at the middle of that range by delay stages after the
partition taps or ahead of the hub driver, whichever side is earlier.

Sizing
------

``CANDIDATES`` sets the size. The plan is 20,000 cells a partition and
16,000 at the top, about 96,000 in all, with 38 macros, and the
requirements accept 12 to 16 candidates. The first synthesis at 16
candidates gave 17,012 cells a partition (19,495 placed) and 28,961 at
the top, about 109,000 placed in all. A generic synthesis of the whole
design gave 88,680 cells at 16 candidates and 78,122 at 14 (0.88 of
it), so 14 candidates come nearest 96,000. Throughput stays one
position a cycle. The top remains well above its planned 16,000 cells:
its vertical delay, matching lanes and return side are larger than the
plan assumed, and the figures of each run are in the run records.

RTL freeze
~~~~~~~~~~

The RTL is frozen at its state of commit 26abc3c (14 candidates), the
last change to ``rtl/``. The first full pass of both levels through
routing and sign-off (runs p14-signoff and t14-route) called for no
change to it: each level meets setup and hold in its own sign-off run,
and the top's tightest path, the ``u_front.u_input`` flow control,
closed by sizing at global route. The flat-timing miss of run
t14-route (66.3 ps of setup) was traced to the port budgets' reference
and the views' derates (see Partition port budgets), not to the RTL.
The gate-level runs of run t14-route from the all-ones start state
tripped the store's access assertion at the first clock edge, before the
partition's reset (one port register behind the top's) had acted; commit
4fc312b, the one change to ``rtl/`` since the freeze, arms the store's
access checks after the first cycle in reset. The flag that does so
loads nothing but the assertions, which synthesis ignores. Any later change to
``rtl/`` needs a reason from a report, a review or a failing test,
named in its commit. Figures at the freeze:

==========================  ======================  ======================
figure                      partition (each of 4)   top
==========================  ======================  ======================
synthesized cells           14,989                  25,858
placed cells (sign-off)     20,262                  38,831
registers                   2,966                   6,960
standard-cell area          2,861.7 um²             5,741.1 um²
macros                      6 (4,213.4 um²)         14 and 4 partitions
die                         114.048 x 112.32 um     345.168 x 233.496 um
==========================  ======================  ======================

The partition figures are those of run p14-signoff and the top's those
of run t14-route. The outlines were reshaped after the freeze (see
Floorplan), with the RTL unchanged.

Placed cells by class
~~~~~~~~~~~~~~~~~~~~~

``scripts/cell_classes.py`` sorts the cells of a final database into
classes by the names and cell types that synthesis and the flow give
them, and fails on any cell that fits no class. Placed cells are the
standard cells less taps, fill and decap, as in the sign-off figure
``placed_cells``, and macros are counted apart. The counts are those of
the final layouts of runs p15-route and t15-route.

=====================  ====================  ===========  ==========
class                  ``dpe_path`` (each)   ``dpe_top``  all levels
=====================  ====================  ===========  ==========
synthesized logic      14,170                25,012       81,692
tie cells              48                    113          305
clock tree             719                   1,973        4,849
hold buffers           2,068                 4,698        12,970
repeaters              3,081                 6,270        18,594
port buffers           331                   114          1,438
gate clones            0                     1            1
scan lockup latches    0                     16           16
placed cells           20,417                38,197       119,865
estimate               20,000                16,000       96,000
tap cells              1,924                 8,180        15,876
macros                 6                     14           38
=====================  ====================  ===========  ==========

The clock tree holds the trunk, tap, gate-driver and delay buffers of
the project's tree scripts, the tree builder's buffers and dummy loads,
and the repeaters that the tree step puts on clock nets. Repeaters are
the buffers of the placer's timing repair, of the slew and capacitance
repair and of the top's port nets, and port buffers are the flow's
input and output buffers. Hold buffers are the repair's ``BUFx2``
cells. At the top most of them sit on shift paths from one section's
flops to the next section's scan inputs (2,037 of the 2,302 chains that
the tree step inserted start at a register, and 1,675 of their loads
are scan inputs, run t15-route).

A partition comes within 2.1% of its estimate. The top has 2.4 times
its 16,000: its synthesized logic alone is 25,012 cells, because the
vertical delay, the matching lanes and the return side are larger than
the plan assumed, and the layout adds 13,185 cells, most of them
repeaters and hold buffers. In all the design places 119,865 cells,
24.9% over 96,000.

The count of 14 candidates was set at trial synthesis, the point at
which the requirements fix it, where a generic synthesis of the whole
design came nearest 96,000 (see Sizing). The final layouts say
otherwise. The RTL at 16 and at 14 candidates differs in
``CANDIDATES`` alone, so the two syntheses give the cells of one
candidate: 1,011.5 in a partition (17,012 to 14,989) and 1,551.5 at the
top (28,961 to 25,858). Scaled from the layouts above, 12 candidates
would place about 104,000 to 109,000 cells, the lower figure if the
cells that the layout adds shrink with the synthesized ones, the higher
if they stay, so 12 candidates would now come nearer 96,000 than 14.
The count stays 14 because the RTL is frozen at it and every level is
closed at it, and 12 candidates would narrow the disparity range from
-3.5 to +3.0 positions to -3.0 to +2.5. This is recorded as a finding
against the sizing rule, not a miss of a limit.

Timing plan
-----------

Constraints are in ps, one SDC set per level and mode, arranged by clock
and interface. Every mode sources the grade script, which applies the
Grade 2 profile to the installed kit and only tightens it:

===========================  ==========  =========
item                         late        early
===========================  ==========  =========
cell delay, data and clock   1.11        0.95
net delay                    1.05        0.95
macro delay                  1.76        0.65
macro setup check            1.76        .
===========================  ==========  =========

The cell figures are 5% OCV and 6% end-of-life aging. The macro has a
typical view only, so its delays are first scaled to the corners by the
kit's ratio for a flop's clock-to-output (1.59 slow to typical, 0.68
fast to typical) and then take the same aging and OCV. Figures that rest
on the macro view are estimates. The script also sets the 80 ps data
and 50 ps clock transition limits. Uncertainty is 30 ps for setup and
8 ps for hold, and port delays count from the mean clock arrival.

The crossings between ``clk`` and ``pclk`` are held to one core period
by ``set_max_delay -ignore_clock_latency``, with hold not checked; they
are all synchronizers or bundles qualified by a synchronized toggle.
The resets are asynchronous inputs and reach only their synchronizers.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition input is driven by a top flop through wire and buffers
and captured by a register at the pin, and every output comes from a
register at the pin and is captured by a top flop. The period is split
so that the longer wire is the top's:

=====================================================  ======
share of the 1,000 ps period                           ps
=====================================================  ======
setup uncertainty                                      30
top: launch, wire and buffers to the partition pin     600
partition: pin to its input register, with setup       370
partition: output register to the pin                  370
top: pin to the capturing flop, with setup             600
=====================================================  ======

So the partition's input and output delays are 600 ps (maximum) and 0
(minimum), with a BUFx2 driver and a 6 fF load. The scan ports get
5 ns in the ``shift`` mode.

The top reads each partition copy through its timing views, whose check
arcs (setup and hold at a partition input) are written without the
grade derates. On the routed layout of run t14-route the views read
such a check 9.2 to 15.0 ps better for hold (96 inputs within 30 ps of
their limit) and 30.8 ps better for setup (the scan inputs) than the
flat analysis of both netlists and parasitics (run view-gap). The top's
constraints therefore give the copies' clock pins 62 ps of setup and
24 ps of hold uncertainty in place of the clock's 30 and 8. Flat, those
pins are hierarchical and the uncertainty does not apply; the flat
analysis carries the derates itself.

In the ``func`` mode ``scan_en`` is held at 0, so every scan flop takes
its D input and the chain inputs reach no register's next state. The
top's ``func`` constraints keep the chain inputs' half-period budget and
hold check but give them no setup check. ``make check-scan_shift``
shows the structure that this rests on, on both levels' final netlists:
each ``scan_in`` reaches, through buffers and inverters, only SI pins,
lockup latches whose output does the same, and partition scan inputs,
and every scan flop's SE and every copy's ``scan_en`` follows the
``scan_en`` port through buffers and an even number of inverters.

Port budgets count from the register nearest the mean clock arrival at
the top's own registers, the partitions and macros being blocks there.
The flat analysis (``make check-flat_timing``) first reads the top with
the views to find that register for each clock, mode and corner, and
then holds the flat session's budgets to it; flat, the partitions'
registers would join the mean and move every budget (46 ps on run
t14-route).

The top routes its crossing wires on the open M6 tracks over the
partitions, next to partition wires that the partition's own extraction
sees with empty neighbours. The partition must therefore close setup
and slew on an extraction with the open tracks filled and
representative M7 metal above, and hold on the extraction with them
empty. The top's metal is modelled as a 32 nm wire on every open M6
track (12 nm plus a multiple of 192 nm) and on every other M7 track
(half density, 128 nm pitch), all tied to VSS, so that the extraction
counts them as grounded neighbours over the whole partition
(``make path-filled-check``). Grounded neighbours give the coupling
capacitance but no crosstalk delay from switching aggressors, and the
project's flow runs no crosstalk analysis. On the routed partition of run p14-route this read setup
+109.2 ps and no slew miss at the slow corner.

Floorplan
---------

Planning figures take scan flops at 0.36 um² and other cells at
0.08 um². They are recomputed from every synthesis, and the figures of
record are in the run records.

Partition
~~~~~~~~~

The partition is 108.864 x 120.96 um (252 x 0.432 um wide, 448 rows of
0.27 um tall), 1.11:1, and holds the final cells and macros at 53.5% of
its outline with the cell area of run c2-clean. Its height is a multiple
of 8.64 um, so rows and the 192 nm M4 and M6 grid repeat in copies
flipped about X, and its width is a multiple of 1.728 um, so the site
and the vertical layers' tracks repeat in copies mirrored about Y. The
earlier 114.048 x 112.32 um outline held 55.5% and made the top 1.48:1.
All signal pins are on the
east edge, toward its north end, which faces the spine in the ``R0``
copy. The six macros sit in the south-west corner, away from the pins,
in three columns of two: column A mirrored with its pins east, a 6 um
channel, column B unmirrored with its pins west, and column C mirrored
with its pins east toward the logic. The upper macro of each column is
flipped about X, because two abutting rows in one orientation put a VDD
and a VSS stripe 48 nm apart on M4. The recurrence ring sits between
the macros and the pins.

The partition routes on M1 to M6. Every third M6 track is kept free of
partition wires and straps, so the top can cross the partition on M6,
and the abstract shows those tracks open.

Top
~~~

The die is 329.616 x 250.776 um (1.31:1). The west partitions start
after an 8.208 um strip along the west edge for the APB and test pin
buffers. The two partitions on a side are stacked with a plain channel
of 8.856 um, and the spine between the sides is 103.68 um wide. The
plan had an 88 um spine, but the top synthesized at about 26,000 cells
against the planned 16,000, and the spine holds them at 52% only at
about 104 um. With the earlier, wider partition the die was 1.48:1
(run c2-clean); the taller partition brings the top to about 1.3:1 at
both utilizations. The
copies are oriented so that all partition pins cluster around the
middle band:

===================  ==========  ===========
instance             place       orientation
===================  ==========  ===========
``u_path_left``      south-west  R0
``u_path_upleft``    north-west  MX
``u_path_up``        north-east  R180
``u_path_upright``   south-east  MY
===================  ==========  ===========

The line-buffer bank 0 sits at the south end of the spine and bank 1 at
the north end, each in two rows of four slots in facing pairs, with the
upper row flipped about X. The matching, fusion, broadcast, sum, winner
and APB logic sit in the middle band, level with the channel. The tile
stream, ``clk`` and ``rst_n`` are on the south edge at the spine, the
disparity stream on the north edge at the spine, and APB and test on
the west edge.

Top utilization counts the top's own cells and macros over the die less
the partition outlines, and its target is 52%.

Track alignment
~~~~~~~~~~~~~~~

A copy flipped about X keeps its pin and crossing tracks on the top's
only if both layers share a mirror axis. The kit's M4 (12 nm offset,
48 nm pitch) and M6 (16 nm, 64 nm) have none, so both levels use the
project's own track script with M6 at a 12 nm offset. A flipped copy
then sits where its origin plus its height is 24 nm modulo 192 nm.
Its origin must also lie on the 27 nm fin grid. The partition height,
120.96 um, is 4,480 fin pitches, so the channel decides the north
copies' fin offset. A channel of 8.856 um is 328 fin pitches and is
24 nm modulo 192 nm, so both conditions hold: the north copies sit at
y = 129.816 um, which is 4,808 fin pitches, and 129.816 + 120.96 =
250.776 um is 24 nm modulo 192 nm.

Testbench
---------

The testbench drives ``dpe_top`` at its ports only. It compares every
disparity word with the reference model's word for its case in
``tests/cases``, checks both stream handshakes and the APB timing in
every cycle, counts the outputs of each frame, and reads STATUS and
IRQ_STATUS. The four partition copies are tested where they stand.
Every run of the table is a sign-off run of ``dpe_top``, and every run
but ``apb_resets`` is one of ``dpe_path`` as well.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - content
   * - ``workload``
     - one frame of two groups at full rate, which gives the throughput
       figure and the activity for power
   * - ``stalls`` (seeds 1 and 2)
     - two frames with random input gaps and output back-pressure
   * - ``frames``
     - frames back to back with two bundles inside one, an idle gap, and
       a send that meets a frame's start, found by bisection over the
       delay from the APPLY write to the first position
   * - ``borders``
     - tile borders, group changes, a flat frame and winners at both end
       candidates
   * - ``straps``
     - textured frames in which every path shows
   * - ``resets`` (seeds 1 and 2)
     - each reset alone and both together, in mid-traffic, in a full
       output stall, in configuration transfers and as a frame ends, and
       APB accesses that meet the end of an APB reset
   * - ``reset_sweep``
     - a core reset in each ``clk`` cycle of a configuration transfer,
       and clearing writes to IRQ_STATUS around each frame's completion
   * - ``registers``
     - fields, errors, back-to-back accesses, the interrupt and its
       latency, a long core reset, requests that meet a transfer, and
       ``test_mode`` during a full output stall
   * - ``crossing``
     - with a 100 ns core clock, writes and APPLY writes during a
       configuration transfer
   * - ``apb_resets``
     - three parts, each begun with both resets at once: an APB reset
       alone after a counted frame, with IRQ_STATUS read from the first
       access after the release while the reload brings STATUS.FRAMES
       back to the core's count; frames that complete at four points
       inside a 40-cycle APB reset, with STATUS read back to back from
       the release; and an APB reset at seven offsets from -6 to +18 ns
       around the end of an 8-cycle core reset, after P1 = 33 was sent,
       at both levels of the configuration handshake

Mutants that the ports cannot show
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant runs simulate the RTL as Yosys reads it, without its assertions.
The survivors below change no behaviour that the interface document
fixes at the ports, so no run can catch them, and each row says which
port would have to differ and why it does not. The mutants of the first
and last rows break the previous-row store's access rules (the write
seven advances after the read, never a read and a write in one bank in
one cycle). Applied to the RTL with its assertions, they stop each bench
run that was tried with them on the store's assertion.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - mutant
     - level
     - port that would differ, and why it does not
   * - Valid bits of S0 to R2 set early after a reset
       (``u_input.s0_valid``, ``u_previous.s1_valid``, the reset of
       ``u_previous.s2_valid`` and ``u_ring.r2_valid``, each stuck at 1)
     - ``dpe_path``
     - ``disp_data`` of a real position, through ``path_cost``. The valid
       bits gate the store write only in the first seven advances after
       a reset, and the extra writes carry what the stages loaded in
       reset. After every core reset a frame begins with 2,576 dummy
       advances at column 0 of the first row, where every path restarts,
       so the reads that these writes meet are never used, and the
       frame's first row rewrites every store address before its second
       row reads one.
   * - Bit 11 of the ring's m + P2e - P1 taken from candidates 12 and 13
       while they do not hold the minimum
       (``u_ring.u_limits.u_minimum.winner[3]`` inverted)
     - ``dpe_path``
     - ``disp_data``, through ``path_cost``. The term that the mutant adds
       is that pair's minimum plus P2e - P1, at most 510 + 255, whose
       bit 11 is always 0, so the limit never changes.
   * - The core's reset synchronizer without the reset of its first stage
       (``u_core_reset_sync.stage1``)
     - ``dpe_top``
     - ``tile_ready``, ``disp_valid`` or STATUS after a core reset. The
       core leaves reset one ``clk`` edge early and stays idle until its
       configuration arrives. The register block sends it only after its
       own copy of the core reset has released through two ``pclk``
       stages and two further flops, and the request then crosses two
       ``clk`` stages, so
       ``tile_ready`` rises in the same cycle either way. STATUS may
       change one status transfer earlier, within the ten ``pclk``
       cycles by which it may trail the core.
   * - The up-left store written in every stall cycle
       (``u_path_upleft.adv_p`` stuck at 1 in the store's write enable)
     - ``dpe_top``
     - ``disp_data``, through ``path_cost``. No store read happens in a
       stall, and the word written is the one that the next advance
       writes to the same address. Every previous-row word is read at
       least two advances before the position that overwrites its
       address reaches the write stage, so no read sees the early write.
   * - Tile tags not loaded in reset (``u_core_reset_sync.stage2`` stuck
       at 1 in ``u_front.u_tag.tile``)
     - ``dpe_top``
     - ``disp_data``. The first seven tags broadcast after a reset then
       carry tile 3 instead of the tiles before frame position 0, so
       their store reads and writes go to tile 3's words at column 0 and
       meet in one bank. They are dummies at column 0 of the first row,
       where every path restarts, so their reads are never used, and the
       frame's first row rewrites those words before its second row
       reads them.
