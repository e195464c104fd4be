Antthrush-DPRX specification
============================

Antthrush-DPRX is the four-lane DisplayPort 2.1 128b/132b sink link receiver of the
monitor SoC. It takes four lanes of 33-bit PHY words on the core clock, finds the
132-bit blocks, descrambles them, aligns the lanes, corrects the data with the
RS(198,194) FEC, splits the MTP time slots into streams and hands each stream to the
scaler as four pixels per pixel clock. It is one flat block (level and top module
``dprx``) on ASAP7 at 1.125 GHz, with every pin on the north edge.

The parameter ``NUM_PIPES`` (written P below) sets the number of stream pipes, and so
the number of concurrent streams. It may be 2 to 4. Its RTL default is chosen from the
cell count of the first full synthesis (see ``runs/``). The same RTL is also built at
four pipes as a second level, ``dprx_p4``, which is described at the end of this
document.

This document is the reference for the RTL, the reference model (``model/``) and the
testbench. Port, register and conflict rules are in ``interface.rst``, the long buses
in ``bus_plan.rst`` and the review findings in ``design_review.rst``.

Link format
-----------

The field codes in this section are this receiver's own definition. They follow the
structure of the DisplayPort 2.1 128b/132b link layer (VESA DisplayPort Standard 2.1,
the 128b/132b channel coding and FEC sections), but nothing here claims bit-exactness
with that text.

Lane bit stream
~~~~~~~~~~~~~~~

Each lane L delivers a 33-bit word on ``lane_data[33L+32:33L]`` in every core cycle in
which ``lane_valid[L]`` is 1. Bit 0 of a word is the earliest bit on the wire. The
lane's bit stream is the concatenation of its valid words in order.

Blocks
~~~~~~

A block is 132 consecutive bits of a lane's bit stream. Its first four bits are the
sync header h0 to h3 (h0 first) and the other 128 bits are the payload p0 to p127 (p0
first). Blocks follow one another with no gap, but a block may start at any bit of a
word. Writing the header as the value {h3,h2,h1,h0}:

============  ===========  ==========================================
block type    header       payload
============  ===========  ==========================================
data          ``4'b0101``  scrambled
control       ``4'b1010``  not scrambled, not read by the receiver
============  ===========  ==========================================

The two codes differ in all four bits. A header at Hamming distance 1 from a code is
decoded as that code and counted as a bad header. A header at distance 2 from both is
invalid.

Every control block is an LL-CP (link-layer control packet). Transmitters send
``32'hC3C3_C3C3`` in each of its four symbols. The receiver ignores the payload of a
control block.

Symbols and beats
~~~~~~~~~~~~~~~~~

Symbol k (k = 0 to 3) of a block is payload bits p(32k) to p(32k+31), with p(32k) as
bit 0. After deskew a beat is symbol k of every lane at the same position of the
link, 128 bits: lane 0's symbol in bits 31:0, lane 1's in 63:32, lane 2's in 95:64 and
lane 3's in 127:96. Byte n of a beat is bits 8n+7 to 8n. One beat carries one MTP time
slot.

Scrambler
~~~~~~~~~

Each lane has a 23-bit LFSR s with the polynomial x^23 + x^21 + x^16 + x^8 + x^5 +
x^2 + 1. For each payload bit of a data block, in order, the descrambled bit is the
received bit XOR s[22], and then s is shifted left by one with the new bit 0 equal to
s[22] ^ s[20] ^ s[15] ^ s[7] ^ s[4] ^ s[1]. Control blocks do not advance s. Each
LL-CP loads s with its lane's seed, so the first data block after an LL-CP is
descrambled from the seed.

=====  =============
lane   seed
=====  =============
0      ``23'h1DBFBC``
1      ``23'h0607BB``
2      ``23'h1EC760``
3      ``23'h18C0DB``
=====  =============

Link-layer frame
~~~~~~~~~~~~~~~~

A link-layer frame starts with one LL-CP block on every lane, at the same position of
all lanes, so the LL-CP gives four control beats. Data blocks follow. The data beats
after an LL-CP form FEC frames of 31 beats, and the FEC frames' data beats form MTPs of
64 beats. A transmitter sends 2,048 FEC frames (960 MTPs) before the next LL-CP. The
receiver does not count them: every LL-CP restarts the FEC frame and MTP counts, and an
FEC frame cut short by an LL-CP is dropped.

FEC frame
~~~~~~~~~

An FEC frame is 31 beats, 3,968 bits, numbered in beat order (bit 128b+i is bit i of
beat b). Beats 0 to 29 are data. Beat 30 is the parity beat:

==========  ==========================================================
bits        content
==========  ==========================================================
39:0        frame tag, bits 10:0 the frame index after the LL-CP (0 to
            2,047), the rest zero; the receiver does not read it
119:40      80 parity bits
127:120     reserved, outside the codewords, not read
==========  ==========================================================

The first 3,960 bits form 396 symbols of 10 bits over GF(2^10) with the primitive
polynomial x^10 + x^3 + 1 (alpha = x). Symbol s is frame bits 10s+9 to 10s, with bit
10s as its least significant bit. Even symbols form codeword A and odd symbols
codeword B. Symbol s is symbol i = s/2 (rounded down) of its codeword. In each
codeword, symbols 0 to 191 are data, 192 and 193 hold the frame tag and 194 to 197 are
parity.

Each codeword is RS(198,194): symbol i is the coefficient of x^(197-i), and the code's
generator is (x + 1)(x + alpha)(x + alpha^2)(x + alpha^3). The transmitter computes the
parity as the remainder of the 194 message symbols times x^4, divided by the generator.

The decoder computes the syndromes S_j = c(alpha^j) for j = 0 to 3 and decides as
follows. The reference model implements exactly these rules, so the RTL and the model
agree also on codewords with three or more errors.

1. All four syndromes zero: no error.
2. D = S0 S2 + S1^2 is zero: a single error is accepted when S0, S1 are non-zero,
   S2 = S1 X and S3 = S2 X with X = S1 / S0, and X is a valid locator. The error value
   is S0.
3. D is non-zero: L1 = (S0 S3 + S1 S2) / D and L2 = (S1 S3 + S2^2) / D. The locators
   are the roots of X^2 + L1 X + L2. With L1 zero the codeword is uncorrectable.
   Otherwise X = L1 z, where z^2 + z = L2 / L1^2. When that equation has no solution,
   or either root is not a valid locator, the codeword is uncorrectable. The error
   values are Y1 = (S1 + S0 X2) / L1 and Y2 = S0 + Y1.
4. Every other case is uncorrectable.

A valid locator is alpha^(197-i) for a symbol position i from 0 to 197. An
uncorrectable codeword is passed on unchanged and counted. A corrected codeword
counts once, whether it had one or two errors, and whether they fell on data, tag or
parity symbols. Only data symbols are passed on.

MTP
~~~

An MTP is 64 consecutive data beats, slot 0 to 63. The first data beat after an LL-CP
is slot 0 of an MTP. Slot 0 is the MTP header:

==============  =======================================================
header bits     content
==============  =======================================================
16s+9:16s       valid byte count of stream s in this MTP (s = 0 to 3)
16s+10          frame start of stream s
16s+15:16s+11   reserved, zero
64              ACT, switch the VC payload table
127:65          reserved, zero
==============  =======================================================

Slots 1 to 63 carry the streams that the active VC payload table assigns. A stream's
slots in one MTP, in slot order, carry its bytes in byte order. Only the first
``count`` bytes of them are valid, where ``count`` is the stream's valid byte count,
and the rest is padding. The valid byte count is the fractional allocation: a stream
with six slots and a count of 90 has 16 valid bytes in each of its first five slots
and 10 in the sixth. A count larger than 16 times the stream's slot count is taken as
that maximum.

The frame-start flag says that the first valid byte of the stream in this MTP is the
first byte of a video frame. Frames start at an MTP boundary of their stream. A
frame-start flag in an MTP in which the stream's count is zero has no byte to mark and
is ignored, and slots that carry no valid byte are not passed to the pipe.

ACT in the header of MTP n makes the shadow VC payload table active, and the new table
steers slots from MTP n+1 on. MTP n itself, header to slot 63, is steered by the table
that was active when it began.

Video in a stream
~~~~~~~~~~~~~~~~~

A stream carries lines of W pixels (W a multiple of 4) at b bits per component
(6, 8, 10 or 12) and three components per pixel, in the order R, G, B. A line is a bit
string in which component c of pixel k occupies b bits from bit (3k + c) b, least
significant bit first, and bit n of the string is bit n mod 8 of byte n / 8. Each line
starts on a 16-byte boundary of the stream's byte sequence: the line is padded with
zero bits to a multiple of 128 bits. A frame is H lines.

For example, at W = 64 and b = 10 a line is 1,920 bits, exactly 15 entries of
16 bytes. At W = 60 and b = 8 it is 1,440 bits, padded to 1,536 (12 entries).

Units and pipeline
------------------

All units but the register unit and the pixel half of each pipe run on ``clk_core``.

Lane front end
~~~~~~~~~~~~~~

One copy per lane. The input register takes ``lane_data`` and ``lane_valid``. A word
window of five words and a word phase counter feed a 132-bit gearbox, a six-stage log
shifter that picks the block at the current bit offset. The offset has 132 values.

The lock machine starts in hunt, at the first valid bit after reset. In hunt, a block whose header is not exactly one of
the two codes slips the offset by one bit later, so the next candidate block starts
133 bits on, and clears the good count; 16 blocks in a
row with exact headers lock the lane. In lock, a header that is not exact is a bad
header, and 4 bad headers in a row return the lane to hunt. The block that carries
the fourth bad header still leaves the front end, and hunting starts with the next
block. Whether the deskew starts on an LL-CP whose block carries a lane's fourth bad
header is free. While locked, the block
type follows the nearest code, and an invalid header is taken as data. Blocks leave
the front end only while it is locked.

The descrambler is a 128-bit parallel form of the scrambler. The front end then passes
the block's four symbols, one per cycle, to the deskew with two flags: block start (on
symbol 0) and control. It keeps up with one valid word in every cycle.

Deskew
~~~~~~

Each lane has a FIFO of 512 entries of 34 bits (symbol, block start, control) held in
two single-port ``fakeram7_256x34`` macros, even entries in one and odd entries in the
other. A lane writes one entry and the deskew reads one entry per cycle at most. A
write that meets a read in the same macro is held in a one-entry holding register for
one cycle and written next cycle into the macro that the read has left. That makes
every lane run at odd macro fill, and each macro takes one access per cycle. A read of
the held entry is served from the holding register.

Alignment:

1. Out of alignment, each lane drops entries until it writes the first symbol of an
   LL-CP, and keeps every entry from there on.
2. Reading starts in the cycle after the one in which every lane holds at least one
   entry. From then on all lanes are read together, in every cycle in which every lane
   holds at least one entry. Each read gives one beat.
3. While aligned, a beat whose lanes disagree on the block-start or control flags
   loses alignment: the FIFOs are emptied and step 1 begins again. So does a lane
   that leaves lock. A lane that leaves lock before reading starts empties nothing.
   The lanes then stay misaligned, with undefined output, until a flag mismatch or an
   overflow restarts step 1.
4. The fill of a lane is the number of entries written, the holding register
   included, less the number read. A write in a cycle whose fill, after that cycle's
   read, is already 511 is an overflow. The writes of every lane in that cycle are
   dropped, the FIFOs are emptied and step 1 begins again. An overflow is reported as
   a deskew overflow only, not as a loss of alignment.

At full valid duty with equal bit offsets, a lane that is S symbols ahead of the
latest reaches a fill of S + 1, so skews up to 510 symbols are absorbed and a skew of
511 overflows. Lanes that start on different LL-CPs (after a loss of alignment just
before an LL-CP, a missed LL-CP, or a core reset with lanes locking on both sides of
one) fill the earlier ones to 511, which is reported as a deskew overflow, and they
align on the LL-CP after. The output register holds the beat with its control and
block-start flags.

FEC decoder
~~~~~~~~~~~

The decoder counts beats from each LL-CP, drops the four control beats and takes
frames of 31 beats. For each frame it accumulates the syndromes of both codewords
with XOR trees (the symbol phase repeats every five beats), closes them on the parity
beat, and solves the error locators and values in closed form in a pipeline of
six cycles. The 30 data beats are written into two ``fakeregfile_64x64`` macros (low
and high 64 bits of the beat), which hold two frames. Once a frame is solved, its data
beats are read back one per cycle, and the correction mask (the error values at the
symbol positions that the locators give) is XORed into them. One frame is read while
the next one is written. The decoder marks the first data beat after each LL-CP,
which the framer takes as slot 0. It reports corrected and uncorrectable codewords as
core-domain events.

MTP framer
~~~~~~~~~~

The framer counts slots from the first data beat after each LL-CP. At slot 0 it
decodes the header and takes a snapshot of the active VC payload table (64 entries of
an enable bit and a 2-bit stream number; slot 0's entry is not used). ACT in a header
is sent to the register unit as a request that stays high until the register unit's
``clk_axi`` side has taken it. For each slot from 1 to 63 whose snapshot entry is
enabled and names a stream below P, the framer sends the beat to that pipe with its
valid byte count (16 or less, from the stream's count remaining in this MTP) and the
frame-start flag on the stream's first slot of the MTP. A station register sits on
the bus to the pipes.

Stream pipe
~~~~~~~~~~~

Each pipe has a write half on ``clk_core`` and a read half on ``clk_pix``.

The repacker keeps a residue of up to 15 bytes in a register. A slot's valid bytes are
rotated to follow the residue, and each cycle writes one FIFO entry at most. When the
residue and the slot fill an entry, that entry is written and the write pointer
advances. When bytes remain in the residue and no slot follows in the next cycle, the
residue is written as a partial entry at the write pointer, which does not advance.
The entry is written again once it fills. A partial write needs a free entry, as a
complete one does.

On a slot with the frame-start flag, the repacker drops its residue and starts a new
entry, and that entry carries the frame-start bit. The frame-start bits (one per FIFO
entry) are held in flip-flops beside the macros and addressed by the FIFO pointers.

The FIFO is 128 entries of 128 bits in two ``fakeregfile_128x64`` two-clock macros,
with Gray-coded pointers crossing through two-flop synchronisers.

Overflow: a write, complete or partial, when all 128 entries hold unread data is an
overflow. The write is dropped, a sticky overflow status bit is set, the pipe is
flushed, and after the flush the write side drops data until the next frame start.

The unpacker reads entries at up to one per pixel clock and outputs four pixels in a
clock when it has their bits. An entry with the frame-start bit starts a frame at line
0 and abandons any unfinished line or frame. Entries before the first frame start, and
after the last line of a frame until the next frame start, are read and dropped. The
padding at the end of each line is dropped. ``pix_sof`` marks the first four pixels
of a frame, and ``pix_eol`` the last four of each line. At 12 bits per component four
pixels need 144 bits, more than one entry, so ``pix_valid`` is then high on at most 8
clocks in 9.

Register unit
~~~~~~~~~~~~~

The register unit runs on ``clk_axi``. It holds the AXI4-Lite slave, the pipe
configuration, the interrupt registers and both VC payload tables, and reads the
core-domain status and counters over the synchronous path. It takes the framer's ACT
request and copies the shadow table into the active table in one ``clk_axi`` cycle.

Size
----

The planned size of the block is the size that the flow's synthesis gives for the RTL at
two pipes: 66,646 cells, of which 14 are SRAM macros (``make synth`` on commit
``053be6a``, run r06). This replaces the 50,000 cells planned before the RTL was written.
The first estimates of the units add up to 47,100 cells at two pipes (61,100 at four),
and most units came out larger. The outline in ``floorplan.rst`` was already sized from
a synthesis at two pipes, so it does not change.

``make unit-size`` shows where the cells are. It runs the same synthesis (Yosys script,
Liberty files, dont-use list and ABC settings) with every module boundary kept, and
``scripts/unit_size.py`` adds up the standard cells and flip-flops of each unit. Macros
are not counted as cells in these tables.

=====================  ==============  ======  =====
unit                   first estimate  cells   flops
=====================  ==============  ======  =====
lane front ends (4)    10,000          23,425  3,060
deskew                 3,800           3,469   582
FEC decoder            14,000          14,239  1,080
MTP framer             1,500           2,375   495
register unit          3,500           4,252   584
stream pipes (2)       14,000          18,437  2,430
clock, reset and test  300             33      6
total                  47,100          66,230  8,237
=====================  ==============  ======  =====

Inside lane front end 0 and stream pipe 0 (the other copies differ by less than 3%):

===============================================  ======  =====
part                                             cells   flops
===============================================  ======  =====
gearbox                                          3,182   355
descrambler                                      1,674   253
lock machine, waiting symbols, output register   978     157
lane front end                                   5,834   765
repacker                                         3,320   430
FIFO (frame-start bits, pointer synchronisers)   977     161
unpacker                                         4,707   581
flush                                            59      15
configuration capture, clock gates               176     28
stream pipe                                      9,239   1,215
===============================================  ======  =====

The deskew and the FEC decoder are within 10% of their estimates. The others differ for
the following reasons.

The lane front end is more than twice its estimate, mostly because of the gearbox. To
keep the block cycle short, the gearbox does not shift the whole five-word window when a
block is taken. It keeps a pre-shifted copy of the four older words instead, a second
132-bit register loaded a cycle ahead through a full six-stage, 132-bit log shifter, so
that in the block cycle only the newest word passes a shifter (66 bits wide). With the
history's own load select that is about 1,320 two-input selections. The word valid and
the 6-bit offset that steer them are held in eight copies each (56 flops), so that none
needs a buffer tree. The descrambler computes all 128 keystream bits of a block in
parallel, each an XOR over the 23-bit LFSR state, from five copies of that state, and
holds them in a 128-bit register.

In the framer, 445 of the 495 flops are the 189-bit snapshot of the VC table, which
shifts down one entry every slot, and the two 128-bit data registers of the lookup stage
and of the station to the pipes.

The register unit keeps both VC tables in flops (2 x 189), each entry with its own write
decode, and the core-domain status that it reads (651 cells: the FEC counters, the frame
counters and the held events) is counted with it.

In a stream pipe the unpacker alone is two thirds of the estimate for the whole pipe,
because of its width conversion. In every pixel clock it takes a group of 9, 12, 15 or 18
bytes at any of 16 byte positions across the two head entries of a three-entry queue
(384 flops), moves each of the 12 components into its 12-bit field with a four-way select
on all 144 output bits, and registers the result. The repacker holds three 128-bit
registers (landing register, residue and write register) around a four-stage byte rotate
and a byte merge. The FIFO's logic is mostly its 128 frame-start flops with their write
decode and 128-way read select.

Clock, reset and test is far below its estimate because the clock gates are counted in
the pipes and scan flops are swapped in after the floorplan. Only the three reset
synchronisers remain at the top.

The hierarchical run gives 66,244 cells with the macros, 402 (0.6%) fewer than the
flow's 66,646. The flow's synthesis is not fully flat either. It keeps modules above
1,000 gate equivalents (``SYNTH_MINIMUM_KEEP_SIZE`` in ``flow/config.mk``) and flattens
the smaller ones into their parents, so the two runs differ only where a lane front end,
the FEC decoder, a deskew lane, a FIFO or a flush unit now has a boundary of its own. Both
have the same 8,237 flops, so the difference is all in the combinational mapping:

==================================================  ======  ============  ==========
cells                                               flow    hierarchical  difference
==================================================  ======  ============  ==========
both unpackers                                      10,280  9,459         -821
top, with the front ends' and FEC decoder's logic   4,490   4,791         +301
deskew, both pipes' FIFO, flush and other logic     5,756   5,893         +137
FEC solvers                                         10,144  10,125        -19
everything else                                     35,976  35,976        0
total                                               66,646  66,244        -402
==================================================  ======  ============  ==========

A kept boundary stops synthesis from merging logic across it, which costs the +301 and
+137. The unpackers show that ABC's result for identical logic also varies by a few
percent with the names and order of its netlist. The two copies, the same in RTL, came
out at 5,219 and 5,061 cells in the flow's run and at 4,707 and 4,752 here.

Pipeline and latency
--------------------

The cap is 56 core cycles from a lane word at the pins to its payload being written
into a stream FIFO, at full valid duty and minimum deskew fill. The worst word is the
first of an FEC frame, which waits for the whole frame to arrive.

===================================================  ======
step                                                 cycles
===================================================  ======
input register                                       1
block assembly (a block that starts inside a word
spans five words)                                    4
header check and descramble                          1
deskew write, read at minimum fill, output register  3
station, deskew to FEC                               1
FEC frame fill (30 more beats)                       30
syndrome close, locators and error values            6
FEC buffer read and correction                       2
framer lookup and steering                           1
station, framer to pipes                             1
repacker and FIFO write (residue bytes wait one
cycle)                                               3
total                                                53
spare                                                3
===================================================  ======

The latency run (``make latency``) measures the real figure at the FIFO write ports.
For every slot steered to a pipe it takes the cycle of the first FIFO write that holds
any of the slot's valid bytes, less the cycle at which the earliest lane word holding
any bit of that slot was at the pins, and reports the worst. To let it do so, each pipe
instance ``g_pipe[p].u_pipe`` has the signals ``fifo_write`` (an entry is written this
cycle) and ``fifo_write_fill`` (the entry's valid bytes after this write, 1 to 16,
where 16 is a complete entry).

Clocks, resets and modes
------------------------

========  ==============  ===========================================================
clock     frequency       notes
========  ==============  ===========================================================
clk_core  1.125 GHz       lanes, deskew, FEC, framer, pipe write halves
clk_axi   562.5 MHz       divided by two from ``clk_core`` outside the block, rising
                          edges aligned at the ports; declared as a generated clock
clk_pix   up to 600 MHz   from the scaler, asynchronous to both
========  ==============  ===========================================================

Paths between ``clk_core`` and ``clk_axi`` are synchronous and timed. A core-domain
signal that ``clk_axi`` logic must see is held for at least two core cycles, or kept
until the ``clk_axi`` side has taken it. The core reset reaches the register unit
through a two-flop synchroniser on ``clk_axi``, and every wait and response there is
decided from that one flop. The ``clk_pix`` crossings are the FIFO Gray pointers
(two-flop synchronisers), the pipe enable (synchronised), the flush handshake and the
status bits back. The pipe configuration is written only while the pipe is disabled,
and the pixel side takes it in every pixel clock in which the unpacker is out of frame
with nothing queued and the FIFO reads empty through the synchronised write pointer.
That holds through each flush and until the first entry written after the enabling
write shows at the pixel side, by which time every write of the disable, size and
enable sequence has been steady for a pixel clock or more.

Each reset is active low, asserted asynchronously and released synchronously by a
synchroniser in its own domain. Every other register has a synchronous reset from that
synchroniser, because no ASAP7 scan flip-flop has an asynchronous reset. A reset of one
domain alone does the following:

==============  ==============================================================
reset           effect
==============  ==============================================================
rst_core_n      Lanes, deskew, FEC and framer return to their reset state, and
                both halves of every stream FIFO are flushed. ``pix_valid`` stays
                low until a new frame starts after the reset. The VC tables and
                the configuration are kept, so streams resume at their next frame
                start. Lane words are dropped during the reset. AXI accesses to
                core-domain registers wait until the core is out of reset.
rst_pix_n       Both halves of every stream FIFO are flushed and the pixel
                outputs are low. Stream data is dropped until the pixel side is
                out of reset and the next frame starts.
rst_axi_n       The registers and both VC tables return to their reset values,
                which disables every pipe (a flush). The AXI port accepts
                nothing during the reset.
==============  ==============================================================

A stream FIFO is reset as a pair, because clearing one Gray pointer alone shows stale
entries to the other side. A reset or flush on either side asserts both sides through
synchronisers, neither side leaves it until both have entered it, and the write side
then waits for a frame start. The pixel side's two handshake bits change one at a time
(00, 10, 11, 01, 00), so the core side never reads a mixture of them as a new request.
The read side clears its pointer only in the 11 state, once the write side is held in
the flush, so the write side never compares its pointer with a cleared one. A pipe is flushed in the same way when it is disabled or
when it overflows. A pipe that loses its slots at an ACT is not flushed: the slots
already steered reach the FIFO and the pixel side drains it, so the last frame is
output in full.

Each pipe has a clock gate on each half. A gate is open while any reset or flush is
active, while the pipe is enabled and has slots in the active table, and until the
pipe is drained (FIFO empty, residue empty, output register clear). So a disabled pipe
is gated only after its flush has cleared the output register and emptied its FIFO.

==========  ===========  =============  ==========================================
mode        ``scan_en``  ``test_mode``  clocks
==========  ===========  =============  ==========================================
``func``    0            0              as above
``shift``   1            1              every clock port carries the 100 MHz scan
                                        clock, every clock gate is open
==========  ===========  =============  ==========================================

Full scan: every flip-flop but the reset synchronisers' is a scan flip-flop. There are
eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]``, and no chain mixes clock domains:
chains 0 to 4 hold ``clk_core`` flip-flops, chain 5 ``clk_axi`` and chains 6 and 7
``clk_pix``. Scan flip-flops are swapped in by script after the floorplan (ASAP7's
SDFH has only QN, so chains invert) and stitched by placement after global placement.
In the RTL, ``scan_out`` is tied low. In ``test_mode`` the reset synchronisers pass
their reset input straight through, so the tester controls every reset.

Clock trees
-----------

The clock trees are built on the placed design (``flow/cts.tcl``) with BUFx12f
buffers and clock wires estimated on M5, whose resistance is far below the platform's
default estimate. Each SRAM clock pin (25 fF) is taken off the tree while it is built
and then gets a leaf buffer of its own beside the nearest register leaf. Hung straight
on a register leaf, the SRAM pins pushed 25 register clock pins past the kit's 60 ps
clock slew limit. ``clk_axi`` enters on its own pin and reaches its 507 registers well ahead of
``clk_core``'s 6,464, so its root gets a chain of delay stages near the pin. The two
means must stay within 25 ps of each other at both corners, which is the core clock's
setup uncertainty, so that the paths between the two domains keep the margin the
constraints give them. ``make clock-check`` reports the insertion delay and skew of
every tree and fails beyond that bound.

The chain is sized twice. The clock tree stage sizes it with estimated wires on the
mean of the slow and fast leads, and the ECO's first session sizes it again on the
routed tree's extracted latency, taking a stage out or adding one at the pin as long as
the mean lead comes closer to zero. Estimated wires read ``clk_core``'s deep tree slower
than extraction does, while the chain is mostly cells. The estimate was worst on the
port nets, where the SDC's BUFx2 drove 150 um of wire to the tree root, so ``clk_core``
and ``clk_pix`` now have a BUFx16f at the pin. In run r08 the tree stage left 11 stages
(10.4 ps at SS, -3.2 ps at FF), the routed tree read 28.0 ps at SS, and the ECO took one
stage out, which leaves ``clk_axi`` 11.3 ps behind ``clk_core`` at SS and 0.8 ps ahead
at FF on the final database.

RTL freeze
----------

The RTL is frozen at commit ``a6adb25`` (``NUM_PIPES`` = 2), and the outline with it:
a die of 217.296 x 135.81 um and a core of 208.656 x 127.17 um, which gives 48.2%
utilisation at the floorplan (``floorplan.rst``, ``runs/outline.rst``). A later RTL
change needs a reason from a report, a review or a failing test, and its commit says
which.

Changes since the freeze:

===========  ===============================================================  ==================================
commit       change                                                           reason
===========  ===============================================================  ==================================
``053be6a``  the pipe flush request leaves a flop of its own before its       a decode of the flush state fed
             synchroniser (one core cycle later than before)                  the synchroniser, so the crossing
                                                                              could only be listed as unchecked
                                                                              (``runs/r04``)
===========  ===============================================================  ==================================

Four-pipe derivative
--------------------

``dprx_p4`` is the receiver at four stream pipes: four concurrent streams, four pixel
ports and 18 SRAM macros (8 ``fakeram7_256x34``, 2 ``fakeregfile_64x64`` and 8
``fakeregfile_128x64``). Its top module, also named ``dprx_p4`` (``rtl/dprx_p4.sv``),
holds ``dprx`` as ``u_dprx`` with ``NUM_PIPES`` set to 4, so that both blocks can sit in
one SoC netlist and the testbench overrides no parameter. Every make target builds it
with ``LEVEL=dprx_p4`` into ``build/dprx_p4/``, and it has its own sign-off
configuration and limits (``signoff/dprx_p4.toml``).

The RTL is the frozen RTL of ``dprx``. A change that this level needs may reach
``dprx`` only under a ``NUM_PIPES`` condition that leaves the two-pipe netlist as it
is, or else ``dprx`` is signed off again in the same release. Clocks, resets, modes,
scan chains, port names and budgets are those of ``dprx``. The ports and registers at
P = 4 are in ``interface.rst`` and the floorplan in ``floorplan.rst``.

Size at four pipes
~~~~~~~~~~~~~~~~~~

The flow's synthesis (``make synth LEVEL=dprx_p4``) gives 85,206 cells, 18 of them SRAM
macros, with 10,793 flip-flops. This is the planned size of the level. The sign-off
limits set ``cells`` at 170,000, twice the plan as for ``dprx``, and the size check
allows 1.5 times that setting.

``make unit-size LEVEL=dprx_p4`` splits it by unit. Beside it are the figures of
``make unit-size`` at two pipes, from the same RTL. Macros are not counted as cells.

=====================  ============  ============  ============  ============
unit                   cells, P = 2  flops, P = 2  cells, P = 4  flops, P = 4
=====================  ============  ============  ============  ============
lane front ends (4)    23,425        3,060         23,333        3,060
deskew                 3,469         582           3,469         582
FEC decoder            14,239        1,080         14,425        1,080
MTP framer             2,375         495           2,331         525
register unit          4,252         584           5,116         680
stream pipes           18,437        2,430         37,071        4,860
clock, reset and test  33            6             33            6
total                  66,230        8,237         85,778        10,793
=====================  ============  ============  ============  ============

The four stream pipes in the same run:

==============================================  ======  ======  ======  ======  =====
part                                            pipe 0  pipe 1  pipe 2  pipe 3  flops
==============================================  ======  ======  ======  ======  =====
repacker                                        3,320   3,234   3,234   3,234   430
FIFO (frame-start bits, pointer synchronisers)  977     977     977     977     161
unpacker                                        5,004   4,838   4,607   4,752   581
flush                                           59      59      59      59      15
configuration capture, clock gates              176     176     176     176     28
stream pipe                                     9,536   9,284   9,053   9,198   1,215
==============================================  ======  ======  ======  ======  =====

Only the framer, the register unit and the pipes depend on P. The front ends, the
deskew and the FEC decoder are the same logic at both sizes, and their differences
(-92 and +186 cells) come from ABC, whose result for identical logic varies by a few
percent with the names and order of its netlist. The four unpackers show the same
thing: they are identical in RTL and range from 4,607 to 5,004 cells.

The framer gains 30 flops, the byte budgets and flags of streams 2 and 3. The register
unit gains 96: the configuration of pipes 2 and 3 (58 flops for enable, bits per
component, width and height) and their status and frame counters in the core-status
part (38). The pipes come to twice their two-pipe figure within 1%.

The hierarchical run gives 85,796 cells with the macros, 590 (0.7%) more than the flow's
85,206, with the same 10,793 flops. Of the difference, 495 cells are logic that a kept
boundary holds apart (the front ends' and FEC decoder's own logic, the deskew lanes, and
each pipe's FIFO, flush and synchronisers), which the flow's synthesis flattens into
their parents. The unpackers add 86 and the FEC solvers 9.

Latency at four pipes
~~~~~~~~~~~~~~~~~~~~~

The cap stays at 56 core cycles, and the path has the same steps and stations as at
two pipes:

=============================================  =========  ========================
step                                           two pipes  four pipes
=============================================  =========  ========================
input register                                 1          1
block assembly                                 4          4
header check and descramble                    1          1
deskew write, read at minimum fill, output     3          3
station, deskew to FEC                         1          1
FEC frame fill                                 30         30
syndrome close, locators and error values      6          6
FEC buffer read and correction                 2          2
framer lookup and steering                     1          1
station, framer to pipes                       1          1
repacker and FIFO write                        3          3
total                                          53         53
spare                                          3          3
measured (``make latency``)                    51         51
=============================================  =========  ========================

A pipe adds no step. The framer decodes the byte budgets of all four streams in its one
lookup cycle, and every pipe has its own repacker and FIFO, which work in parallel. The
part that feels the extra pipes is the station on the bus to the pipes. Its 134 shared
bits (slot data, byte count and frame-start flag) each drive the landing registers of
four repackers instead of two, spread along a FIFO row of about 132 um instead of 66 um,
and each pipe has its own slot-valid and has-slots bit besides. This bus must still
close in its one cycle with buffering alone, because a second station would take one of
the three spare cycles. At placement it had +406.6 ps of setup slack at the slow corner
(run r09, ``runs/r09_p4_placement.rst``), and +332.2 ps on the final database of run
r10.

The two-pipe figure is the latency bench's on the RTL and ``make latency-netlist``'s on
the synthesised, placed and final netlists of run r08. The four-pipe figure is ``make
latency LEVEL=dprx_p4`` on the RTL and ``make latency-netlist LEVEL=dprx_p4`` on the
synthesised netlist and the final netlist of run r10.

Functional ECO 1: frame-start interrupt and repairs
---------------------------------------------------

Release 1.2 adds one interrupt source per pipe to both signed-off levels, and repairs
five faults that releases 1.0 and 1.1 keep (the README lists them). The display
firmware has to know when each stream's frames arrive, after it enables a pipe and after
each ACT, to pace its per-frame work and to run a frame-rate monitor. Until now it could
only poll the frame-start count in ``PIPE_STATUS``, a core-domain read that holds the
AXI port while it waits. The new bits are given in ``interface.rst`` (Frame-start
interrupts): ``IRQ_STATUS[8+p]`` and ``IRQ_ENABLE[8+p]`` for pipe p, byte 1 of the
write strobe for bits 15:8, and version 2 in ``ID``. The repairs are given with the
units they touch (Stream pipe, Clocks, resets and modes) and in ``interface.rst``.

The change is made the way a block is changed late, on the routed databases of release
1.1. The RTL and flow of 1.1 stay as they are and still rebuild 1.1. The RTL, model,
case and testbench change is one patch, ``eco/eco1.patch``, that make applies to a copy
of the sources in the ECO level's build folder, and a scripted ECO stage edits a copy of
the base level's final database. The ECO levels are ``dprx_eco1`` (P = 2) and
``dprx_p4_eco1`` (P = 4). Their top modules keep the names ``dprx`` and ``dprx_p4``,
since the SoC instantiates them.

Changed registers
~~~~~~~~~~~~~~~~~

=====================================  =========  ===========================================
register                               clock      change
=====================================  =========  ===========================================
``u_core_status.event_pending[8+p]``   clk_core   new: pipe p's frame start, held until the
                                                  next ``clk_axi`` edge
``u_regs.irq_status[8+p]``             clk_axi    new: set by the held event, cleared by a
                                                  write of 1 with byte 1 of the strobe
``u_regs.irq_enable[8+p]``             clk_axi    new: written with byte 1 of the strobe
``u_regs.irq``                         clk_axi    OR over 8 + P bits instead of 8
``u_regs.axi_rdata[8]`` to ``[11]``    clk_axi    read mux: the new bits of ``IRQ_STATUS``
                                                  and ``IRQ_ENABLE`` (bits 8 to 7+P), and
                                                  version 2 in ``ID`` (bits 8 and 9)
``u_core_reset_at_axi``                clk_axi    new: two-flop synchroniser of the core
                                                  reset (A2)
``u_regs`` read wait, read valid,      clk_axi    read the synchronised core reset (A2)
read data and write ready
``u_core_status.corrected_step``,      clk_core   new: the count taken at the last edge
``failed_step``                                   (F1)
``u_core_status.corrected_count``,     clk_core   a clear keeps the step (F1)
``failed_count``
``pix_bpc``, ``pix_last_group`` and    clk_pix    taken while the unpacker is idle and the
``pix_last_line`` of each pipe                    FIFO reads empty (A1)
``u_flush.pix_flush`` and              clk_pix    one bit at a time (A3)
``pix_seen`` of each pipe
``u_unpacker.read_pointer``,           clk_pix    cleared in the flush's 11 state only,
``read_pointer_gray`` of each pipe                held through a reset (A4)
=====================================  =========  ===========================================

At P = 2 bits 10 and 11 of the read data keep their logic, so the patch changes the
cones of 2 read data registers there and of 4 at P = 4. The event is the
``frame_start_event`` output of each pipe's repacker, which already feeds the frame
counter of ``PIPE_STATUS``, so the interrupt changes no pipe. The repairs A1, A3 and A4
change the pixel half of every pipe. Bits 12 to 15 and the bits of absent
pipes are masked to 0 in the register unit, so synthesis keeps no register for them.

Build
~~~~~

Every ECO target takes ``LEVEL=dprx_eco1`` or ``LEVEL=dprx_p4_eco1`` and builds in
``build/dprx_eco1/`` or ``build/dprx_p4_eco1/``. ``mk/eco.mk`` holds the ECO's targets,
and ``eco/config.mk`` is its synthesis configuration: it includes ``flow/config.mk``
and overrides the top and the file list with the patched copy in ``src/`` of the ECO's
build folder, so the netlist comes from the flow's own settings. No file that keys a
base stage is edited (the flow configuration, ``mk/flow.mk``, ``rtl/``, the constraints
and the stage and closure scripts), so both base levels still rebuild release 1.1, and the
ECO reads the base's final database without writing it (review finding E1).
``make eco-base-check LEVEL=...`` shows it: after the ECO it runs the base level's
stages again, which must do nothing, and compares the base's stage keys and final
netlist with those of release 1.1 (``eco/release_1.1_keys.txt``).

ECO stages
~~~~~~~~~~

=================  =========================================================================
stage              what it does, database written
=================  =========================================================================
``eco-synth``      the patched RTL through the flow's synthesis (``eco/1_synth.v``, which
                   the sign-off takes as ``files.synth``)
``eco-netlist``    ``eco/plan.py`` compares the old and new synthesis endpoint by endpoint
                   and lists the registers whose next state changed or that are new. It
                   copies their fan-in cones from the new synthesis, back to registers,
                   ports and nets that the base database still carries with the same
                   structure in the same unit, without the synthesis buffers. Each new
                   input takes the net of the start net's buffer tree whose driver is
                   nearest, and a start net that feeds two or more new inputs feeds
                   them through one new buffer, so that it gains a single load. A net
                   that the patch gives a new source in one unit (the register unit's core
                   reset) is moved at that unit's loads instead of copying their cones.
                   ``eco/netlist.tcl`` makes the edits on a copy of the base's
                   final database, sweeps the gates and buffers that fed only the old
                   next-state pins, makes the new registers scan flops at the end of the
                   nearest chain of their clock and connects them to the nearest leaf net
                   of their clock tree (``eco_netlist.odb``)
``eco-place``      fill out, every start cell locked, the new cells legalised from the
                   mean place of their neighbours into free sites beside them, in the
                   register unit, the core status unit and each pipe's pixel half
                   (``eco_place.odb``)
``eco-repair``     sizing and electrical repair of the new cells, start cells and every net
                   that reaches one held, on the base's extracted parasitics for the nets
                   the patch left alone and placement estimates for the others
                   (``eco_repair.odb``)
``eco-route``      global route, the changed nets unrouted, then the base closure's
                   detailed-route and marker clean-up sessions (``route1/5_4_clean.odb``)
``eco-hold``       hold repair in shift mode (margin 6 ps) and in functional mode (5 ps,
                   with setup sizing of the new cells first), as the base closure does, on
                   the extracted parasitics of the route. Every endpoint that was below the
                   margin is listed with its slack before and after (review finding E3;
                   ``eco_shift.odb``, ``eco_func.odb``)
``finish``         the second route, of the hold buffers' nets, then the base closure's
                   fill and final session (``6_final.odb``, DEF, netlist) and the GDS
=================  =========================================================================

Patch size
~~~~~~~~~~

The netlist stage gives the patch's planned size. The sign-off's ``frozen`` check gives
the built size, in the run record. The figures are those of run r13 for ``dprx_eco1``
and of runs r14 and r15 (the same figures) for ``dprx_p4_eco1``.

======================================  ===============  ==================
figure                                  ``dprx_eco1``    ``dprx_p4_eco1``
======================================  ===============  ==================
endpoints whose next state changes      119 (12 new)     219 (18 new)
gates copied from the new synthesis     653              1,170
new registers                           12               18
buffers between start nets and new      114              205
inputs
loads moved to a new net                4                6
cells added by the netlist stage        779              1,393
start cells removed by the sweep        330              657
nets touched by the netlist stage       1,301            2,254
======================================  ===============  ==================

Most of the patch is the repairs. Each pipe's configuration registers (26 bits) and read
pointers (16 bits) get new next-state logic, and synthesis of the patched unpacker
restructures the pointer and read-enable logic, so little of the old logic can be reused
there. The counters of ``u_core_status`` keep their adders, but the clear now loads a sum.
The register unit's read-data cones read the core reset, so they would all change with
A2. Instead, the netlist stage moves the register unit's loads of the core reset net (four,
or six at four pipes) to the new synchroniser's output and compares the two nets as one
leaf, which leaves the read-data cones in place (without it the stage added 1,687 cells
and removed 1,217 at two pipes).

The copied cones carry logic of their own, and start nets that feed two or more new
inputs feed them through one new buffer. Without that buffer the first build of run
r12 put up to 14 new loads on one branch of the ``axi_araddr[3]`` tree, and
``axi_rdata[0]``, whose logic the patch leaves alone, lost 11.4 ps. The repair and the
hold sessions add buffers on top. The sign-off goals on the ``frozen`` figures are set
from these figures: cells added at most 1.5 times the netlist stage's, cells removed at
most the sweep's, no start cell moved or resized, and nets rerouted at most twice the
touched nets, which leaves room for the neighbours that the router takes up.

Frozen table
~~~~~~~~~~~~

``signoff/dprx_eco1.toml`` and ``signoff/dprx_p4_eco1.toml`` include their locked
limits and a ``[frozen]`` table whose start is the base level's final database from
make. It keeps ``ports``, ``pins``, ``pin_order``, ``outline``, ``placement`` and
``clock_tree``. Only the cells that the sweep removed and the new registers, which are new
clock sinks, stand under ``except``, with the reason. ``make eco-frozen-table`` writes the
table (``signoff/LEVEL_frozen.toml``) from the netlist stage's lists. ``logic`` and
``netlist`` are not kept, since the function changes: ``equiv`` compares the ECO netlist
with the patched RTL's synthesis and ``rtl`` with the patched RTL.

Timing target
~~~~~~~~~~~~~

The worst path of both base levels is the AXI read path (``axi_araddr`` to
``axi_rdata``), +38.9 ps in ``dprx`` and +27.0 ps in ``dprx_p4`` at SS, and the patch
rebuilds the logic of ``axi_rdata[11:8]``. The worst read endpoints, ``axi_rdata[0]`` and
``[1]``, gain no logic, but they share the address buffer trees that the new cones now
load. The ECO's target is the worst setup slack over every ``axi_araddr`` to
``axi_rdata`` endpoint and every new event path within 10 ps of the base level's worst,
both from sign-off (review finding E4). ``make eco-slack-table LEVEL=...`` prints it
endpoint by endpoint from the two sign-off runs.
