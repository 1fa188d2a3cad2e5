Integration notes
=================

These notes are for the SoC team that places ``dpe_top``. The ports and
registers are specified in the interface document and the algorithm in
the specification.

Clocks and resets
-----------------

``clk`` runs at 1.0 GHz and ``pclk`` at up to 100 MHz, with no phase
relation between them. Both must run while their resets are asserted,
because every register behind the reset synchronizers is reset
synchronously. Hold ``rst_n`` low for at least 8 ``clk`` cycles and
``presetn`` for at least 4 ``pclk`` cycles. A core reset alone needs
``pclk`` running afterwards, because the core waits for the register
block to send its configuration before it accepts a frame.

Bring-up sequence
-----------------

1. Release both resets.
2. Write FRAME and PENALTY, then write 1 to CTRL.APPLY.
3. Poll STATUS until CORE_READY is 1 and SEND_BUSY is 0.
4. Stream the frame in group, row, column, tile order. The engine
   counts positions: the stream carries no frame marker, so the source
   must send exactly ``GROUPS x ROWS x 512`` positions per frame.
5. FRAME_DONE in IRQ_STATUS (and ``irq`` if enabled) marks a frame whose
   last output has entered the output FIFO.

A new configuration takes effect at the next frame start. It can be
sent while a frame runs.

Port timing
-----------

The port budgets below count from the mean clock arrival at the block's
registers, as the constraints state them.

===================  =========  ===========================================
interface            budget     note
===================  =========  ===========================================
tile stream          400 ps     in and out; ``tile_ready`` from a flop
disparity stream     450 ps     in and out; ``disp_valid`` from a flop
APB                  5 ns       one wait state on every access
test                 5 ns       shift mode only, both clocks at 10 ns
===================  =========  ===========================================

Test
----

``test_mode`` must be 1 and ``scan_en`` drives the shift. Every clock
gate's test enable is wired straight to ``test_mode``, so all gated
sections clock during shift. The scan chains are inserted in layout:
``scan_in[n]`` to ``scan_out[n]`` for n from 0 to 15 run on ``clk``
through chain ``n mod 4`` of partition ``n / 4``, a lockup latch and
about 425 top flops, some 1,167 flops in all; chain 16 holds the 143
``pclk`` flops. The flow writes each level's chain list
(``scan_chains.txt``) with its netlist. Shift with both clocks at 10 ns;
a chain's output is its input inverted when the chain's length is odd.

Power
-----

The static IR budget of 2% per rail is split 0.5% inside a partition
and 1.5% at the top. The top expects its supply at its M9 straps, one
feed point per rail every 40 um.

Inside a partition, the M1 and M2 rails join M5 straps every 2.688 um,
and those join the minimum-width M6 straps that are its supply pins. At
the top, M7 straps every 10.8 um land on those pins, and an M8 and M9
mesh of 1.8 um straps every 6 um for each rail carries the whole die.
The partition's abstract gives each M6 supply strap in pieces of 5.4 um.
The drop analysis joins a block's load to the centre of each pin shape,
so with whole straps each partition's load would enter the top's grid
down one line through its middle. Run ir-probe shows the effect. On
the layouts of run c2-clean the drop reads 0.452% inside a partition
and 1.145% at the top, 1.60% stacked.
