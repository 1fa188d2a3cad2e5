Lempa-DPE interface
===================

This document gives what is seen at the ports and registers of
``dpe_top`` and ``dpe_path``. The algorithm that relates outputs to
inputs is in the specification.

Top-level ports
---------------

==================  =====  =====  =========  ==================================================
port                dir    bits   clock      function
==================  =====  =====  =========  ==================================================
clk                 in     1      .          core clock, 1.0 GHz
rst_n               in     1      async      core reset, active low
tile_data           in     40     clk        TL [9:0], TR [19:10], BL [29:20], BR [39:30]
tile_valid          in     1      clk        a position is offered
tile_ready          out    1      clk        the engine accepts, from a flop
disp_data           out    16     clk        disparity [9:0] (signed, 1/32 position), confidence [15:10]
disp_valid          out    1      clk        an output is offered, from a flop
disp_ready          in     1      clk        the sink accepts
pclk                in     1      .          APB clock, 100 MHz, asynchronous to ``clk``
presetn             in     1      async      APB reset, active low
apb_psel            in     1      pclk       APB select
apb_penable         in     1      pclk       APB enable
apb_pwrite          in     1      pclk       APB write
apb_paddr           in     12     pclk       byte address
apb_pwdata          in     32     pclk       write data
apb_prdata          out    32     pclk       read data, valid with ``apb_pready``
apb_pready          out    1      pclk       access complete
apb_pslverr         out    1      pclk       access error, valid with ``apb_pready``
irq                 out    1      pclk       level interrupt, from a flop
test_mode           in     1      .          1 in scan test, 0 in operation
scan_en             in     1      .          scan shift enable
scan_in             in     17     .          scan chain inputs
scan_out            out    17     .          scan chain outputs (0 until scan insertion)
==================  =====  =====  =========  ==================================================

Tile stream
~~~~~~~~~~~

A transfer happens on a rising ``clk`` edge with ``tile_valid`` and
``tile_ready`` both high. Positions arrive in stream order (group, row,
column, tile), and the engine counts them: the stream carries no frame
marker. The source may lower ``tile_valid`` at any time. Once
``tile_valid`` is high it need not be held until accepted, because a
position is only transferred with ``tile_ready``.

``tile_ready`` is low while ``rst_n`` is asserted, until the core has
received its configuration after a core reset, during the flush at the
end of every frame, and whenever the skid buffer is full. With
``tile_valid`` high and ``disp_ready`` high all the time, the engine
accepts one position in every cycle of a frame.

Disparity stream
~~~~~~~~~~~~~~~~

A transfer happens on a rising ``clk`` edge with ``disp_valid`` and
``disp_ready`` both high. Every frame gives exactly one output for each
of its input positions, in input order. Once ``disp_valid`` is high, it
and ``disp_data`` hold until the transfer, except that a core reset
drops them. The sink may lower ``disp_ready`` at any time; the engine
then stalls once its FIFO is full and ``tile_ready`` falls.

An output leaves the engine at the earliest five rows and four columns,
plus the pipeline, after its input, so the last outputs of a frame are
pushed during the flush.

APB
~~~

The register block is an APB slave in the ``pclk`` domain. Every access
takes one wait state: ``apb_pready`` is high in the second cycle of the
access phase, with ``apb_prdata`` and ``apb_pslverr``, and low
otherwise. Byte strobes and protection are not used; every access is a
32-bit word. Address bits 1:0 are ignored. A write takes effect at the
edge that completes it, so an access that follows it back to back
already sees the new value.

While ``presetn`` is low no access completes. The register block leaves
reset at the second ``pclk`` edge after ``presetn`` rises, and
``apb_pready`` is high at the earliest in the cycle after the third
edge. An access that is already in its access phase when the block
leaves reset, as one whose setup phase falls in the cycle of the rise
is, completes in that cycle and so takes two or more wait states. Later
accesses take their one wait state.

Registers
---------

=======  ============  ======  ===========  ========================================================
offset   name          access  reset        fields
=======  ============  ======  ===========  ========================================================
0x000    ID            RO      0x4450_4501  identification
0x004    CTRL          WO      .            bit 0 APPLY: write 1 to send the configuration; reads 0
0x008    FRAME         RW      0x0009_0C28  [11:0] ROWS (11 to 4,095), [19:16] GROUPS (1 to 15)
0x00C    PENALTY       RW      0x0002_6008  [7:0] P1, [15:8] P2, [18:16] P2_SHIFT
0x010    STATUS        RO      0x0000_0000  bit 0 CORE_READY, bit 1 SEND_BUSY, [31:16] FRAMES
0x014    IRQ_STATUS    W1C     0x0000_0000  bit 0 FRAME_DONE
0x018    IRQ_ENABLE    RW      0x0000_0000  bit 0 FRAME_DONE
=======  ============  ======  ===========  ========================================================

Fields not listed read 0 and ignore writes.

* A write to FRAME with ROWS below 11 or GROUPS of 0 completes with
  ``apb_pslverr`` high and changes nothing.
* An access to an offset that is not listed, and a write to ID or
  STATUS, completes with ``apb_pslverr`` high, reads 0 and changes
  nothing.
* FRAME and PENALTY take effect in the core only once they have been
  sent and the core has reached a frame start. A write alone sends
  nothing: software writes CTRL.APPLY after the values.
* STATUS.CORE_READY is 1 while the core is out of reset and holds a
  configuration. STATUS.SEND_BUSY is 1 from a send request until its
  acknowledge returns, including a send that waits for the core to
  leave reset. STATUS.FRAMES counts completed frames modulo 65,536 and
  clears with the core reset. STATUS trails the core by at most ten
  ``pclk`` cycles. After an APB reset STATUS.CORE_READY and STATUS.FRAMES
  read 0 until the core's status is reloaded, within eight ``pclk``
  cycles of the release.
* IRQ_STATUS.FRAME_DONE is set only by a frame completion, when the core
  counts a frame, and cleared by writing 1. A set in the same cycle as
  the clearing write wins. The reload of STATUS after an APB reset does
  not set it.
  ``irq`` is ``FRAME_DONE and IRQ_ENABLE.FRAME_DONE``, registered.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one
register, port or resource, and the bench run that shows it. The runs
are listed in the Testbench section of the Lempa-DPE specification.
"Order free" means that either order can happen and the ports cannot
tell which.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - requests
     - outcome
     - bench
   * - A write and a read of one register, back to back
     - The read returns the written value. A read followed by a write
       returns the old value.
     - ``registers``
   * - A write with ``apb_pslverr``, then a read
     - The register keeps its value.
     - ``registers``
   * - A read of STATUS in the cycle in which the status changes
     - The read returns the value of one ``pclk`` cycle. STATUS.FRAMES
       never goes back except through a reset.
     - every run, on every STATUS read
   * - A frame completion and a clearing write to IRQ_STATUS in one cycle
     - The set wins and FRAME_DONE stays 1.
     - ``reset_sweep``
   * - A write to IRQ_ENABLE or IRQ_STATUS, and ``irq``
     - ``irq`` follows FRAME_DONE and IRQ_ENABLE one ``pclk`` edge after
       the edge at which either changes, in either order.
     - ``registers``
   * - A write to FRAME or PENALTY while a frame runs, without APPLY
     - Only the register changes. The running frame and the ones after
       it keep the configuration in the core until a send.
     - ``registers``
   * - APPLY during a transfer
     - The transfer in progress completes with the bundle it holds, and
       the values as they are when it ends are sent next. Several APPLY
       writes during one transfer give one further send.
     - ``registers``, ``crossing``
   * - A write to FRAME or PENALTY during a transfer
     - The register changes at once, and the bundle in transfer keeps
       the earlier values. A write that completes in the cycle in which
       a waiting send starts misses that send and goes with the next
       APPLY. The ports cannot show that cycle, so the order is free.
     - ``crossing``
   * - Two bundles that reach the core inside one frame
     - The later replaces the earlier, and only the later is applied at
       the next frame start.
     - ``frames``
   * - A send and the start of a frame
     - A frame runs wholly with the bundle that the core holds when its
       first position advances. A bundle that reaches the core in that
       cycle or later applies from the next frame. A send that is still
       busy when the first position is offered may apply to either:
       order free. Software that needs a frame to use new values waits
       for STATUS.SEND_BUSY to clear before offering its first position.
     - ``frames``
   * - A core reset during a transfer
     - The transfer is closed without a load in the core. Once the core
       has left reset the register block sends its values as they are
       then, and the first frame after the reset uses them.
     - ``reset_sweep``, ``registers``
   * - APPLY, or an access, while the core is in reset
     - Accesses complete as usual, with STATUS.CORE_READY at 0. A send
       waits for the core to leave reset, with STATUS.SEND_BUSY at 1.
     - ``registers``
   * - An APB reset during a transfer
     - The bundle holds, and the core loads it at most once. The reset
       returns the request to its reset level only after the valid
       level has fallen, and the core does not take that edge as a
       send. The core goes on with its configuration and applies the
       defaults that the register block sends after the release at its
       next frame start.
     - ``resets``, ``apb_resets``
   * - An APB reset that meets a core reset, or comes after it before
       the register block's fresh send
     - ``tile_ready`` stays low until the register block, out of its
       reset, has sent its defaults, and the first frame runs with them.
     - ``apb_resets``
   * - An access during an APB reset, or at its end
     - No access completes in reset, and ``apb_pready``, ``apb_pslverr``
       and ``irq`` fall at once. The first access completes as the APB
       section states.
     - ``resets``
   * - An APB reset alone while the core has counted frames
     - The registers return to their defaults. STATUS.CORE_READY and
       STATUS.FRAMES read 0 until the reload and then the core's status.
       That reload is no frame completion and leaves FRAME_DONE at 0.
     - ``apb_resets``
   * - A frame that completes during an APB reset, or before the reload
       after it
     - The frame is counted in STATUS.FRAMES, which never shows the
       count from before the completion once reloaded, and FRAME_DONE
       stays 0.
     - ``apb_resets``
   * - A core reset, and STATUS.FRAMES
     - The count clears to 0, which does not set FRAME_DONE.
     - ``registers``, ``resets``
   * - A frame completion and a core reset within about ten ``pclk``
       cycles of it
     - The completion may be lost from STATUS.FRAMES and FRAME_DONE:
       order free. A reset during the flush never sets FRAME_DONE, and a
       completion that STATUS has shown always has.
     - ``resets``
   * - A core reset during traffic, or with the output stalled
     - ``tile_ready`` and ``disp_valid`` fall at once. The positions and
       outputs of the frame cut short are lost, and the next frame
       starts from its position 0.
     - ``resets``
   * - The tile stream in the first cycles after a core reset
     - ``tile_ready`` stays low until the configuration has arrived,
       which takes at least four ``pclk`` periods after ``rst_n`` rises
       and, with the register block out of reset, at most seven.
     - every run, on every core reset
   * - ``tile_valid`` without ``tile_ready``
     - Nothing is transferred, and the source may change or withdraw the
       position.
     - ``stalls``
   * - The next frame's positions during the flush
     - The skid buffer accepts up to two of them, and the rest wait for
       ``tile_ready``.
     - ``frames``, ``stalls``
   * - ``disp_ready`` low with the output FIFO full
     - ``disp_valid`` and ``disp_data`` hold, the engine stops advancing,
       and ``tile_ready`` falls once the skid buffer is full. Nothing is
       lost.
     - ``stalls``, ``resets``
   * - ``test_mode`` at 1 during operation
     - Every clock gate of the core opens, so the stream and the frame
       count are undefined until a core reset, which alone restores the
       core. The register block is not affected.
     - ``registers``, during a full output stall
   * - ``scan_en`` at 1 during operation
     - In the delivered netlist every scan flop of both domains takes
       its chain input, so both resets must follow. The RTL has no
       chains and ignores ``scan_en``.
     - none
   * - Both resets together
     - Both of the outcomes above, as the specification's reset table
       gives.
     - ``resets``
   * - ``rst_n`` and ``adv`` at a partition
     - While ``rst_n`` is low the partition takes ``adv`` as 0 and every
       stage loads in each cycle, so a reset during a stall still clears
       the pipeline. ``path_cost`` carries positions again from the ninth
       advance after the reset.
     - ``resets``, with the output stalled

These cases have no bench run or assertion, or only part of one:

* ``scan_en`` at 1 during operation has none. The RTL has no chains, and
  the gate-level runs hold ``scan_en`` at 0. The scan shift check shows
  that the chains shift, not what operation meets afterwards.
* An APB reset that arrives in the ``pclk`` cycle in which a send starts
  lets that send complete with the values from before the reset
  (specification, Configuration). No run aims at that cycle.
* A core reset asserted close to the ``pclk`` edge at which the register
  block takes a status transfer can leave STATUS.FRAMES with a mix of
  the old and the new count for one ``pclk`` cycle, before it clears to
  0, since the register block takes the core reset's asynchronous
  assertion into that transfer's enable. No run aims at that edge.
* A write that completes in the very cycle in which a waiting send
  starts is order free. The run ``crossing`` makes writes during a
  transfer but does not aim at that cycle.
* ``test_mode`` is raised only while the output is stalled and the
  engine does not advance. With advancing traffic the pipeline's extra
  steps trip the previous-row store's access assertion in the RTL, which
  stops the run.
* A frame completion that meets a core reset is run once in ``resets``,
  where either outcome passes.

``dpe_path`` ports
------------------

All signal pins are on the edge that faces the spine. Every input has
a register at the pin, and every output comes from a register, except
the test ports, which bypass the port registers.

=============  =====  =====  ===============================================
port           dir    bits   function
=============  =====  =====  ===============================================
clk            in     1      core clock
rst_n          in     1      synchronized core reset, active low
strap_dir      in     2      path: 0 left, 1 up-left, 2 up, 3 up-right
adv            in     1      advance of the top
fuse_cost      in     112    C(i) at bits 8i+7:8i
fuse_grad_h    in     8      gx
fuse_grad_v    in     8      gy
fuse_tag       in     10     [9] first row, [8:7] tile, [6:0] column
cfg_p1         in     8      P1
cfg_p2         in     8      P2
cfg_p2_shift   in     3      P2_SHIFT
path_cost      out    168    L(i) at bits 12i+11:12i
test_mode      in     1      scan test
scan_en        in     1      scan shift enable
scan_in        in     4      scan chain inputs
scan_out       out    4      scan chain outputs (0 until scan insertion)
=============  =====  =====  ===============================================

The broadcast ports are sampled in every cycle. The partition moves its
pipeline on ``adv`` as seen through its port register, one cycle after
the top, and its ``path_cost`` changes one cycle after each such
advance. ``strap_dir`` and the configuration ports must be static while
a frame runs; the top ties ``strap_dir`` per instance.
