Interfaces of the convolution engine
=====================================

This page gives what is seen at the ports and registers of ``conv_engine``,
and at the ports of the partition ``strip_unit``, fully enough to verify
from. The arithmetic and the schedule are in doc/spec.rst.

Top ports
---------

===========================  ====  ======  ===========================================
Port                         Dir   Clock   Notes
===========================  ====  ======  ===========================================
``clk``                      in            core clock, 1.06 GHz
``rst_n``                    in    async   core reset and the AXI link's ARESETn
``pclk``                     in            APB clock, 200 MHz, asynchronous to ``clk``
``presetn``                  in    async   APB reset
``m_axi_*``                  both  clk     AXI4 master, table below
``s_apb_*``                  both  pclk    APB slave, table below
``irq``                      out   pclk    level interrupt, registered
``scan_en``, ``test_mode``   in            test controls, 0 in ``func``
``scan_in[20:0]``            in    clk     chain ``4p + q`` is partition ``p``'s chain ``q``;
                                           16 to 19 are the top's ``clk`` chains, 20 its ``pclk`` chain
``scan_out[20:0]``           out   clk     as ``scan_in``
===========================  ====  ======  ===========================================

AXI4 master
~~~~~~~~~~~

Data is 128 bits, addresses 40 bits. Every burst is INCR with 16-byte beats,
and no burst crosses a 4 KB boundary. Reads use ID 0 and writes ID 0, so
responses return in order. Write strobes are all ones.

=========================================  ====  ==============================
Signals                                    Dir   Notes
=========================================  ====  ==============================
``m_axi_awid[3:0]``, ``m_axi_arid[3:0]``   out   always 0
``m_axi_awaddr[39:0]``, ``m_axi_araddr``   out   16-byte aligned
``m_axi_awlen[7:0]``, ``m_axi_arlen``      out   beats less one
``m_axi_awsize[2:0]``, ``m_axi_arsize``    out   always 4 (16 bytes)
``m_axi_awburst[1:0]``, ``m_axi_arburst``  out   always 1 (INCR)
``m_axi_awvalid``, ``m_axi_awready``       out, in
``m_axi_wdata[127:0]``, ``m_axi_wstrb``    out   ``wstrb`` is 16 bits, all ones
``m_axi_wlast``, ``m_axi_wvalid``          out
``m_axi_wready``                           in
``m_axi_bid[3:0]``, ``m_axi_bresp[1:0]``   in
``m_axi_bvalid``, ``m_axi_bready``         in, out
``m_axi_arvalid``, ``m_axi_arready``       out, in
``m_axi_rid[3:0]``, ``m_axi_rdata[127:0]`` in
``m_axi_rresp[1:0]``, ``m_axi_rlast``      in
``m_axi_rvalid``, ``m_axi_rready``         in, out
=========================================  ====  ==============================

The engine never throttles R or B: ``m_axi_rready`` and ``m_axi_bready`` are
high whenever the core is out of reset. It holds at most four read bursts
and eight write bursts outstanding, and the input row bursts of at most one
row for each partition. W beats of a burst may go before, with
or after its AW.

APB slave
~~~~~~~~~

``s_apb_psel``, ``s_apb_penable``, ``s_apb_pwrite``, ``s_apb_paddr[11:0]``,
``s_apb_pwdata[31:0]`` in; ``s_apb_prdata[31:0]``, ``s_apb_pready``,
``s_apb_pslverr`` out. Transfers take no wait state: ``s_apb_pready`` is
high in every access phase outside reset. Only word accesses are decoded
(``paddr[1:0]`` is ignored).

Registers
---------

=======  ==============  ======  =========================================================
Offset   Name            Access  Contents
=======  ==============  ======  =========================================================
0x000    ``CTRL``        W       bit 0 ``START``: 1 queues the descriptor; reads as 0
0x004    ``STATUS``      R       bit 0 ``PENDING``, bit 1 ``BUSY``, bit 2 ``RESET``
0x008    ``IRQ_ENABLE``  RW      bit 0 done, bit 1 error
0x00C    ``IRQ_STATUS``  RW1C    bit 0 ``DONE``, bit 1 ``ERROR``
0x010    ``ERROR``       RW1C    bit 0 read response error, bit 1 write response error
0x020    ``IN_LO``       RW      input frame address bits 31:4 (bits 3:0 read 0)
0x024    ``IN_HI``       RW      input frame address bits 39:32 in bits 7:0
0x028    ``OUT_LO``      RW      output frame address bits 31:5 (bits 4:0 read 0)
0x02C    ``OUT_HI``      RW      output frame address bits 39:32
0x030    ``WGT_LO``      RW      weight block address bits 31:8 (bits 7:0 read 0)
0x034    ``WGT_HI``      RW      weight block address bits 39:32
0x038    ``WIDTH``       RW      frame width ``W``, bits 12:0
0x03C    ``HEIGHT``      RW      frame height ``H``, bits 12:0
0x040    ``LAYERS``      RW      layer count ``n``, bits 1:0
=======  ==============  ======  =========================================================

Registers reset to 0. Bits not listed read as 0 and ignore writes. An access
to an offset not in the table completes with ``s_apb_pslverr`` high, reads
0 and changes nothing. A write to ``STATUS`` completes without error and
changes nothing.

``PENDING`` is high from an accepted ``START`` until the core has copied the
descriptor and the handshake has returned to idle. ``BUSY`` is high while a
started group has not reported done. ``RESET`` is high while the APB side
has not finished its handshake with the core after either reset (below).

A write of 1 to ``START`` returns ``s_apb_pslverr`` and starts nothing when
``PENDING`` or ``RESET`` is high, or when the descriptor is not valid:
``WIDTH`` or ``HEIGHT`` odd, 0 or over 4096, or ``LAYERS`` 0. A write to a
descriptor register (0x020 to 0x040) while ``PENDING`` is high returns
``s_apb_pslverr`` and leaves the register unchanged. Descriptor writes while
a group runs are accepted and take effect at the next ``START``.

``irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero. ``DONE`` is
set when a group ends. If the group saw a read or write response other than
OKAY, the matching ``ERROR`` bits and ``IRQ_STATUS.ERROR`` are set at the
same time. ``IRQ_STATUS.ERROR`` and the ``ERROR`` bits are cleared
separately. A group with an error response still runs to its end with the
data as received.

Memory layout
-------------

A frame is ``W`` x ``H`` pixels, row-major, 16 bytes a pixel: pixel
``(y, x)`` is at ``base + 16(yW + x)``. The input base is 16-byte aligned and
the output base 32-byte aligned. The weight block at ``WGT`` (256-byte
aligned) holds layer ``l``'s weights at ``WGT + 4096(l - 1)``, word
``16k + c`` (16 bytes, byte ``p`` = ``U[k][c][p]``), and the parameters at
``WGT + 12288``, 8 words a layer in the order of the weight store (doc/spec.rst).
A group of ``n`` layers reads each word of its ``n`` weight blocks and ``8n``
parameter words once.

The engine reads only input pixels inside the frame, each once a round per
partition that needs it, and writes each output pixel of the frame exactly
once. It writes nothing outside the output frame.

Ordering and shared resources
-----------------------------

================================================================  ==================================================
Case                                                              Outcome
================================================================  ==================================================
``START`` while a group runs                                      accepted if no other start is pending; the group
                                                                  queues and its weights load into the free bank
``START`` while a group runs and another is queued                ``PENDING`` stays high until the running group
                                                                  ends and the queued one starts
``START`` or descriptor write while ``PENDING``                   ``s_apb_pslverr``, no effect
Group whose input is an earlier output                            safe for any addresses: a group's input reads
                                                                  begin after every write of the group before it
                                                                  has its B response
Weight bank refill                                                only after the last weight address of the group
                                                                  that used the bank
Line-buffer slot                                                  an input row is written only after its ring
                                                                  position was released; a layer row is
                                                                  overwritten only after its last read (schedule)
Line-buffer macro, same cycle                                     transform read first, then output write, then
                                                                  input beat
Write of 1 to a ``DONE`` or ``ERROR`` bit in the cycle it is set  the bit stays set
Output FIFO full                                                  no last-layer tile is issued until four
                                                                  unreserved entries exist in every partition
Error response on R or B                                          data used as received; reported with done
Two groups end before software reads                              ``DONE`` stays set; ``BUSY`` counts them down
================================================================  ==================================================

Resets
------

A reset of one domain alone does the following. No port accepts a transfer
while the logic behind it is in reset.

Core reset (``rst_n`` low)
  The AXI outputs ``*valid`` and ``*ready`` go low as soon as ``rst_n`` falls,
  because they are gated by the asynchronously asserted reset. Every
  transaction on both ends of the link is abandoned: ``rst_n`` is the link's
  ARESETn, and the slave must be reset with it. The partitions, both weight
  banks, the queue and all FIFOs are emptied. The core, partitions included,
  leaves reset three ``clk`` edges after ``rst_n`` rises, however short the
  reset, and its AXI outputs may go valid from the fourth.

  The core raises a reset notice that stays high until the APB side has
  acknowledged it, however short the reset. The APB side sees the notice up
  to three ``pclk`` cycles late. It then clears ``PENDING`` and ``BUSY`` and
  sets ``RESET``, and ``RESET`` falls once the notice has fallen. While
  ``RESET`` is high a ``START`` returns ``s_apb_pslverr``. The core takes no
  start and reports no done until the notice has fallen. The done of a group
  that ended before ``rst_n`` fell is either set before ``RESET`` falls or
  dropped. ``IRQ_STATUS``, ``ERROR``, ``IRQ_ENABLE`` and the descriptor keep
  their values.

APB reset (``presetn`` low)
  ``s_apb_pready`` and ``irq`` go low at once. All registers clear. The APB
  side raises its own notice to the core, and ``RESET`` stays high until the
  core has acknowledged it. The core then drops any done it has not yet
  reported and marks the running and queued groups so that they finish
  without reporting done. A ``START`` still in its handshake when
  ``presetn`` falls either runs as a marked group or is dropped. The marked
  groups have stopped writing when a group started after the reset reports
  done. The APB port takes transfers from the first
  ``pclk`` edge after its reset synchronizer releases, two edges after
  ``presetn`` rises.

Either reset returns both ends of the start and done handshakes to idle.

Partition ports
---------------

All ports of ``strip_unit`` are synchronous to ``clk`` and registered at
the pin, except ``clk_en``, which ends on the root clock gate. The master
orientation has every port on the west edge.

=====================  ====  =========================================================
Port                   Dir   Meaning
=====================  ====  =========================================================
``clk``                in    core clock
``rst_n``              in    synchronous reset, active low
``clk_en``             in    root clock-gate enable; high in reset and four cycles after
``bc_valid``           in    a weight in this cycle
``bc_start``           in    first cycle of a tile
``bc_layer[1:0]``      in    layer of the tile, 1 to 3
``bc_round``           in    round start, alone between two tiles
``bc_weight[127:0]``   in    ``U[k][c][0..15]``
``bc_param[15:0]``     in    parameter record of ``k``, cycles ``c`` = 0 to 3
``in_valid``           in    an input pixel
``in_data[127:0]``     in    16 channels
``out_valid``          out   an output pixel
``out_data[127:0]``    out   16 channels
``st_ready``           out   the next tile is transformed and waiting
``st_row_free``        out   one input ring position released (a one-cycle pulse)
``st_idle``            out   every tile received has left the partition
``cfg_layers[1:0]``    in    ``n``; static while a group runs
``cfg_height[12:0]``   in    ``H``; static while a group runs
``cfg_load``           in    loads the round's input settings below
``cfg_first``          in    the round is the group's first (the input ring restarts)
``cfg_left``           in    the strip is strip 0
``cfg_cols[6:0]``      in    frame columns from the strip's first to the right edge,
                             saturated at 67; 0 for no strip
``scan_en``            in    scan shift enable
``scan_in[3:0]``       in    scan chains
``scan_out[3:0]``      out   scan chains; tied low in the RTL
=====================  ====  =========================================================

Sequence at the partition pins for one round:

1. ``cfg_load`` (with ``cfg_first`` on a group's first round), at least one
   cycle before the round's first input beat and before ``bc_round``.
   ``clk_en`` is high from at least four cycles before a group's first
   ``cfg_load`` until ``st_idle`` has been seen after its last tile.
2. Input rows on ``in_*``: each row's pixels in column order, only frame
   columns from ``max(-n, -x0)`` to ``min(63 + n, cols - 1)``. A partition
   with ``cols = 0`` receives none.
3. ``bc_round``, after the previous round's last tile.
4. Tiles in schedule order. A tile is 256 consecutive cycles of ``bc_valid``
   beginning with ``bc_start``. The top starts one only when ``st_ready`` is
   high at its partner register, sampled at least 16 cycles after the top
   issued the previous tile's first weight address or the ``bc_round``.
5. For a last-layer tile, four beats on ``out_*`` in the order ``(r, x)``,
   ``(r, x + 1)``, ``(r + 1, x)``, ``(r + 1, x + 1)``.

The top samples ``st_idle`` only once the last tile's 256 cycles have passed
the partition pins.
