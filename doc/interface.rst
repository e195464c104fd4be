Antthrush-DPRX interface
========================

This document gives what can be seen at the ports and registers of ``dprx``, fully
enough to verify the block from it. It holds for ``dprx_p4`` too, which is the same
block at P = 4 (see Four pipes below). The link format and the units are in
``plan.rst``.

Ports
-----

P is ``NUM_PIPES``. Every port is on the north edge.

================================  ======  ========  ============================================
port                              dir     clock     function
================================  ======  ========  ============================================
``clk_core``                      in                core clock, 1.125 GHz
``clk_axi``                       in                register clock, ``clk_core`` / 2
``clk_pix``                       in                pixel clock, up to 600 MHz
``rst_core_n``                    in      async     core reset, active low
``rst_axi_n``                     in      async     register reset, active low
``rst_pix_n``                     in      async     pixel reset, active low
``lane_data[131:0]``              in      clk_core  lane L word in bits 33L+32 to 33L
``lane_valid[3:0]``               in      clk_core  lane L word valid
``pix_data[144P-1:0]``            out     clk_pix   pipe p in bits 144p+143 to 144p
``pix_valid[P-1:0]``              out     clk_pix   four pixels of pipe p this clock
``pix_sof[P-1:0]``                out     clk_pix   first four pixels of a frame
``pix_eol[P-1:0]``                out     clk_pix   last four pixels of a line
``axi_awaddr[11:0]``              in      clk_axi   write address
``axi_awvalid``, ``axi_awready``  in/out  clk_axi
``axi_wdata[31:0]``               in      clk_axi
``axi_wstrb[3:0]``                in      clk_axi   byte enables
``axi_wvalid``, ``axi_wready``    in/out  clk_axi
``axi_bresp[1:0]``                out     clk_axi   always OKAY (``2'b00``)
``axi_bvalid``, ``axi_bready``    out/in  clk_axi
``axi_araddr[11:0]``              in      clk_axi   read address
``axi_arvalid``, ``axi_arready``  in/out  clk_axi
``axi_rdata[31:0]``               out     clk_axi
``axi_rresp[1:0]``                out     clk_axi   always OKAY
``axi_rvalid``, ``axi_rready``    out/in  clk_axi
``irq``                           out     clk_axi   interrupt, active high, level
``scan_en``                       in                scan shift enable
``test_mode``                     in                test mode
``scan_in[7:0]``                  in      scan      chain inputs
``scan_out[7:0]``                 out     scan      chain outputs
================================  ======  ========  ============================================

``clk_axi`` must be ``clk_core`` divided by two with rising edges aligned at the
ports. The skew between the two clock pins must stay within 20 ps, since the block's
constraints allow exactly that much between the two domains, in both directions.

Pixel port
~~~~~~~~~~

Within a pipe's 144 bits, pixel k (k = 0 to 3, k = 0 first on the line) is bits
36k+35 to 36k, and component c (0 R, 1 G, 2 B) of it is bits 36k+12c+11 to 36k+12c.
A component of b bits is left-aligned in its 12-bit field and the low 12-b bits are
zero. While ``pix_valid`` is low, the pipe's ``pix_data``, ``pix_sof`` and ``pix_eol``
are zero. There is no back-pressure: the scaler takes every clock in which
``pix_valid`` is high.

The scaler must run ``clk_pix`` at no less than 9/32 of the pixel rate at 12 bits per
component, and 1/4 of it otherwise (plus the line padding), since a pipe reads at most
one 128-bit entry per pixel clock. At 600 MHz a pipe drains every 12-bit stream that
the link can carry, and up to 2.4 Gpixel/s at 6 to 10 bits.

Pin order
~~~~~~~~~

Every pin is on the north edge. From west to east:

1. ``lane_data`` and ``lane_valid`` of lane 0, then lanes 1, 2 and 3 (the PHY's lane
   order), each lane's word bits in ascending order followed by its valid;
2. ``clk_core``, ``clk_axi``, ``clk_pix``, ``rst_core_n``, ``rst_axi_n``,
   ``rst_pix_n``, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``;
3. the AXI port and ``irq``;
4. the pixel ports of pipe 0, then pipes 1 to P-1 (the scaler's port order), each
   pipe's ``pix_data`` in ascending bit order followed by ``pix_valid``, ``pix_sof``
   and ``pix_eol``.

AXI4-Lite port
--------------

The slave takes one write and one read at a time. ``axi_awready`` and ``axi_wready``
rise together one cycle after both the address and the data are valid and no write
response is waiting, so a write takes two cycles at best. The write takes effect in the cycle in which it is accepted, and
``axi_bvalid`` rises in the next cycle. ``axi_arready`` rises when no read response is
waiting, and ``axi_rvalid`` with the data follows one cycle after acceptance. Address
bits 1:0 are ignored. Reads of unmapped addresses return zero, writes to them and to
read-only registers are ignored, and every response is OKAY. ``axi_wstrb`` selects the
bytes written of a read-write register. A write-one-to-clear bit is cleared by a 1 in
an enabled byte.

During ``rst_axi_n`` the three ready outputs and both valid outputs are low. The port
counts as in reset from the fall of ``rst_axi_n`` (the ready outputs fall without a
clock edge) until the first rising edge of ``clk_axi`` after its synchroniser has
released; an access may be presented in the cycle that follows. The synchroniser
releases on the second rising edge of ``clk_axi`` after ``rst_axi_n`` rises (the third
if the pin rises close to an edge). An access presented earlier waits with its ready
output low.

An access to a core-domain register (marked *core* below) waits, with its ready or
valid output low, while the core is in reset, and completes once it is out. The
register unit sees the core reset through a two-flop synchroniser on ``clk_axi``. A read
accepted on the first two ``clk_axi`` edges after ``rst_core_n`` falls (three if the pin
falls close to an edge), or a write accepted on the first three (four), is answered at
once, with what the core registers hold at that edge, and a later one waits. A write
takes one edge more because its ready outputs are registered: they are decided on the
edge before the one that accepts the write. Waiting accesses complete from the second
``clk_axi`` edge after the core's own synchroniser has released. During ``rst_axi_n``,
and for two ``clk_axi`` cycles after it, the register unit counts the core as in reset.

Registers
---------

=======  =================  ======  ====  =====================================================
offset   name               access  dom.  fields
=======  =================  ======  ====  =====================================================
0x000    ``ID``             RO      axi   [7:0] P, [15:8] version (1, or 2 with ECO 1),
                                          [31:16] ``16'hD921``
0x004    ``LINK_STATUS``    RO      core  [3:0] lane L locked, [4] lanes aligned
0x008    ``IRQ_STATUS``     W1C     axi   [0] deskew overflow, [1] alignment lost,
                                          [2] uncorrectable codeword, [3] ACT taken,
                                          [7:4] overflow of pipe 0 to 3,
                                          [11:8] frame start of pipe 0 to 3 (ECO 1)
0x00C    ``IRQ_ENABLE``     RW      axi   same bits; ``irq`` = OR of status AND enable;
                                          bits 7:4 are stored at every P, and bits
                                          8+p of p at or above P read 0
0x010    ``FEC_CORRECTED``  RO/WC   core  [15:0] corrected codewords, saturating
0x014    ``FEC_FAILED``     RO/WC   core  [15:0] uncorrectable codewords, saturating
0x100    ``PIPE_CTRL``      RW      axi   [0] enable, [2:1] bits per component (0: 6,
         + 0x10 p                         1: 8, 2: 10, 3: 12)
0x104    ``PIPE_SIZE``      RW      axi   [12:0] width W in pixels (multiple of 4, 4 to
         + 0x10 p                         8,188), [28:16] height H in lines (1 to 8,191)
0x108    ``PIPE_STATUS``    RO      core  [0] running (enabled, out of flush), [1] has
         + 0x10 p                         slots in the active table, [31:16] frame starts
                                          written into the FIFO, wrapping, cleared only
                                          by ``rst_core_n``
0x200    ``VC_SHADOW``      RW      axi   slots 8k to 8k+7: bits 4j+2 to 4j hold slot
         + 4 k                            8k+j as {enable, stream[1:0]}, bit 4j+3 reads 0;
                                          slot 0's field reads 0
0x220    ``VC_ACTIVE``      RO      axi   the active table, same layout
         + 4 k
=======  =================  ======  ====  =====================================================

p runs from 0 to P-1 and k from 0 to 7. Pipe registers of p at or above P read zero.
Bits outside the listed fields read 0, and writes to them are ignored.
RO/WC counters are read-only, and any write to them clears them. The register reset
values are zero, but ``ID``. Registers marked *core* are cleared by ``rst_core_n``
and kept through ``rst_axi_n``. The others are cleared by ``rst_axi_n`` only.
``LINK_STATUS`` keeps the lanes locked and aligned while ``lane_valid`` is low.

``IRQ_STATUS`` bits are set by one-cycle core events that are held until the
``clk_axi`` side has taken them, so no event is lost. ``PIPE_SIZE`` and the
bits-per-component field may be changed only while the pipe is disabled. A change
while enabled has no defined result until the next disable. A disable of any length
will do, and the ``PIPE_CTRL`` write that enables the pipe may carry the new bits per
component. The pixel side takes the new values after the flush that the disable starts,
and before it reads the first entry of the next frame.

Frame-start interrupts
----------------------

Version 2 of the register unit, built by functional ECO 1 as the levels
``dprx_eco1`` and ``dprx_p4_eco1`` (release 1.2), adds one interrupt source per
pipe. ``dprx`` and ``dprx_p4`` keep version 1, where bits 15:8 of both registers
read 0 and ignore writes. Version 2 also repairs five faults of version 1, which the
README lists. Where the two differ, this document gives version 2's behaviour.

``IRQ_STATUS[8+p]`` is set when pipe p writes an entry that carries a frame start
into its FIFO, the event that ``PIPE_STATUS[31:16]`` of pipe p counts. Where the
repacker writes the entry in parts, the write that completes it and advances the FIFO's
write pointer is the one that counts. Like the
other bits it is held on the core side until a ``clk_axi`` edge takes it, and it is
cleared by writing 1. ``IRQ_ENABLE[8+p]`` lets it into ``irq``. Bits of p at or
above P read 0 in both registers. Byte 0 of ``axi_wstrb`` enables the write of
bits 7:0 of ``IRQ_STATUS`` and ``IRQ_ENABLE``, and byte 1 that of bits 15:8.

The entry is written into the FIFO macro at the core clock edge that ends the
cycle in which the repacker presents it. The bit reads 1 from the first
``clk_axi`` edge after that write edge, one or two core cycles later, and ``irq``
rises on the ``clk_axi`` edge after that. The frame's first pixel leaves on
``pix_sof`` only once the entries ahead of it in the FIFO have been output, so the
bit comes ahead of ``pix_sof`` by the FIFO fill, which can be up to 127 entries of
the frame before. The bit marks a frame arriving at the pipe (the stream's start
after an enable or an ACT, frame pacing, a frame-rate monitor). It gives no new way
to change a pipe's configuration at a frame boundary: a ``PIPE_SIZE`` or
bits-per-component change still needs a disable, which flushes the FIFO and so
drops the frame whose start has already been written.

Where requests meet
-------------------

======================================================  =================================================
case                                                    outcome
======================================================  =================================================
a write and a read of one register accepted in the      the read returns the value from before the write
same ``clk_axi`` cycle
a ``VC_SHADOW`` write in the cycle in which an ACT      the active table takes the old shadow value; the
copies the shadow table                                 new value waits for the next ACT
an ACT while the previous ACT is still held             the two are one copy
an ``IRQ_STATUS`` clear in the cycle in which an event  the bit stays set
sets the bit
an ``IRQ_STATUS`` clear of bit 8+p in the cycle in      the bit stays set; the frame start is not lost
which pipe p's frame start sets it (ECO 1)
an ``IRQ_STATUS`` or ``IRQ_ENABLE`` write with byte 1   bits 15:8 keep their value; byte 0 alone
of ``axi_wstrb`` low (ECO 1)                            acts on bits 7:0
a frame start while ``rst_axi_n`` holds the register    the event is not kept, and the bit reads 0 after
unit in reset (ECO 1)                                   the reset, as every bit that the reset clears
a frame start during a core reset (ECO 1)               none can occur, since the pipes are held in
                                                        reset too; the bits in the register unit keep
                                                        their value through ``rst_core_n``
``rst_core_n`` asserted while a frame start is held     the held event is lost; a bit already set in
on the core side, before a ``clk_axi`` edge has taken   ``IRQ_STATUS`` stays set
it (ECO 1)
a counter write in the cycle in which it counts         the counter reads 1 afterwards: the clear acts
                                                        first and the event is counted
a counter write and read accepted at the ``clk_axi``    the read returns the count from before that
edge at which the counter takes a count                 edge, and the count taken there stays in the
                                                        counter (ECO 1)
an ACT while ``rst_axi_n`` holds the register unit in   the framer holds it; after the reset the
reset                                                   register unit takes it, copies the reset shadow
                                                        table and sets ``IRQ_STATUS[3]``
an ACT in the MTP in which a stream loses all its       the pipe is not flushed; the slots of that MTP
slots                                                   are delivered and the FIFO drains
a disable of a pipe in mid-frame                        the pipe is flushed at once; the frame is cut
                                                        and ``pix_valid`` falls within 16 ``clk_pix``
                                                        cycles of the ``clk_axi`` edge that accepts the
                                                        write
a frame start on a slot while the residue holds bytes   the residue is dropped; the frame starts on a new
                                                        entry
an entry with the frame-start bit while a line is       the line and frame are abandoned without
being output                                            ``pix_eol``; the new frame starts with ``pix_sof``
======================================================  =================================================

Four pipes
----------

``dprx_p4`` has the ports and registers above, with P = 4. Its pixel ports are
``pix_data[575:0]``, ``pix_valid[3:0]``, ``pix_sof[3:0]`` and ``pix_eol[3:0]``, and
``ID`` reads ``32'hD921_0104``. Of the 855 signal pins, counted from the west, pins 1 to
136 are the lanes, 137 to 160 the clocks, resets and test ports, and 161 to 267 the AXI
port and ``irq``. The pixel ports follow in pipe order:

====  ===============  =======================================  ==========
pipe  ``pix_data``     ``pix_valid``, ``pix_sof``, ``pix_eol``  pins
====  ===============  =======================================  ==========
0     bits 143 to 0    bit 0                                    268 to 414
1     bits 287 to 144  bit 1                                    415 to 561
2     bits 431 to 288  bit 2                                    562 to 708
3     bits 575 to 432  bit 3                                    709 to 855
====  ===============  =======================================  ==========

Within each group the data bits come first in ascending order, then ``pix_valid``,
``pix_sof`` and ``pix_eol``. For example, pin 268 is ``pix_data[0]``, pin 411 is
``pix_data[143]`` and pin 414 is ``pix_eol[0]``.

The pipe registers and overflow bits at P = 4 are:

====  =============  =============  ===============  ====================================
pipe  ``PIPE_CTRL``  ``PIPE_SIZE``  ``PIPE_STATUS``  overflow bit of ``IRQ_STATUS`` and
                                                     ``IRQ_ENABLE``
====  =============  =============  ===============  ====================================
0     0x100          0x104          0x108            4
1     0x110          0x114          0x118            5
2     0x120          0x124          0x128            6
3     0x130          0x134          0x138            7
====  =============  =============  ===============  ====================================

The words at 0x10C, 0x11C, 0x12C and 0x13C read zero. In the VC tables every value of a
slot's stream field names a pipe, so an enabled slot with stream 2 or 3, which ``dprx``
does not steer, goes to pipe 2 or 3 here. The MTP header's valid byte counts and
frame-start flags of streams 2 and 3 are used in the same way as those of streams 0
and 1.
