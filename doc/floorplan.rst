Floorplan
=========

The receiver's data flow is a U, and the floorplan follows it. Lane words enter at the
north-west, are assembled by the four front ends under their pins, run south to the
deskew row in the south-west corner, then east along the south edge through the FEC
buffers, and north-east into the stream pipes, whose pixel outputs leave at the
north-east. The framer and the register unit sit in the middle of the U. Every pin is on
the north edge, because the die corner leaves no other edge open.

All of it is built by the scripts in ``flow/`` (``make floorplan``), which find the
macros and ports by query. The numbers below are their settings in
``flow/settings.tcl``.

Outline
-------

The die is a 1.6:1 rectangle with the north edge long, sized for 48% utilisation at the
floorplan: synthesised standard cells plus macros, over the core. The synthesis at two
pipes (``NUM_PIPES`` = 2) gave these areas, with LEF sizes for the macros:

========================================  ============
item                                      area (um2)
========================================  ============
standard cells (65,614 cells)             8,179
8 x ``fakeram7_256x34`` (8.93 x 42.0)     3,000
2 x ``fakeregfile_64x64`` (8.36 x 28.0)   468
4 x ``fakeregfile_128x64`` (8.36 x 33.6)  1,124
total                                     12,771
core at 48%                               26,607
========================================  ============

With a core margin m on every side, the die width W and height H satisfy W = 1.6 H and
(W - 2m)(H - 2m) = 26,607 um2. We take m = 4.32 um, which is enough for the M5/M6 core
ring (0.504 um offset, two straps of up to 0.544 um with 0.096 um between them, about
1.7 um in all) and leaves the pin escapes at the north edge clear of it. It also puts
the core origin on the 2.16 um grid described under macros. Solving gives H = 136.0 um.
We round the core height down to whole rows, and the matching width happens to be whole
sites:

=========  ====================  ====================
           die (um)              core (um)
=========  ====================  ====================
width      217.296               208.656 (3,864 sites)
height     135.810               127.170 (471 rows)
area       29,511                26,535
=========  ====================  ====================

The ratio is exactly 1.6, and the utilisation at the floorplan is 12,771 / 26,535 =
48.1%. The outline is fixed once the RTL is frozen. Until then, ``make check-floorplan``
reports the utilisation of each new synthesis against 48% +- 2, and the outline is
derived again only if it leaves that band. (The first synthesis, at four pipes, had
about 85,000 cells and gave a die of 243.648 x 152.28 um by the same steps.)

Scan flops, port buffers and timing repair are added after this point, so the placed
utilisation is higher (50.3% after detailed placement).

Macros
------

Every macro is R0 or mirrored about the y axis (MY), never rotated, because all of its
signal pins are on one vertical edge on M4 (the west edge at R0). We place macros in
mirrored pairs that face a channel: the west macro of a pair is MY, so its pins look
east, and the east macro is R0, so its pins look west. Both macros of a pair then reach
the same logic in the channel. Pairs stand back to back, two sites apart.

=================  =====================  =================================================
group              macros                 place
=================  =====================  =================================================
deskew row         8 x fakeram7_256x34    south edge from the west corner, lane 0 first,
                                          one pair per lane (even and odd entries) around
                                          a 16.2 um channel with that lane's FIFO control
FEC buffers        2 x fakeregfile_64x64  south edge, 10.8 um east of the deskew row, one
                                          pair (low and high half of a beat) around a
                                          16.2 um channel for the read and correction logic
stream FIFOs       2 x P                  a row against the east core edge, 0.4 of the core
                   fakeregfile_128x64     height up, pipe 0 westmost, each pipe's pair
                                          around a 16.2 um channel
=================  =====================  =================================================

The deskew and FEC macros sit flush with the south core edge, and the last FIFO pair
within a micron of the east edge. This leaves no short rows between a macro and
the core edge, where the tap cell inserter would place no taps.

Macro origins are on the site grid (0.054 um) in x, and on multiples of 2.16 um from the
die origin in y. 2.16 um is a multiple of both the row height (0.27 um) and the M4 track
pitch (0.048 um), so every M4 pin of every macro lands on a track. For example, the
deskew macros stand at y = 4.32 um, and a data input at 18.06 um inside the macro is at
y = 22.38 um, which is M4 track 466 (0.012 + 466 x 0.048).

Rows are cut 3.24 um left and right of each macro and 1.08 um above and below it. The
wider cut on the sides keeps the M4 pin escapes on the pin edge clear of standard cells.
A 16.2 um channel therefore keeps 9.72 um of rows, with an end cap at each end, which is
ample for a lane's FIFO control (about 800 cells, some 100 um2).

Pins
----

All 561 signal pins (P = 2) are on the north edge, in the order that the interface
specification gives under Pin order, on the vertical layers M5 and M7. Each group sits
above the logic it serves:

===================================  ======  =====================  ===========  ===============
group                                pins    span (um)              pitch (um)   layers
===================================  ======  =====================  ===========  ===============
lanes 0 to 3, word bits then valid   136     4.3 to 76.7            0.53         M5
clocks, resets, test, AXI, ``irq``   131     76.7 to 146.4          0.53         M5
pixel pipe p, data then flags        147     over pipe p's FIFO     0.22         M5 and M7
                                             pair, 32.9 each                     alternating
===================================  ======  =====================  ===========  ===============

The lane and control groups share the span west of the pipes in proportion to their pin
counts. A group whose pitch falls below 0.288 um (six M5 tracks) alternates M5 and M7,
so the pixel pins stand 0.45 um apart on each layer. Every pin is 0.5 um deep, as wide
as its layer's minimum width, and centred on a track.

Power grid
----------

The supply enters on M9, where the SoC grid lands, and is carried down to the M1 and M2
rails:

=========  ===========  ===========  ======================================
layer      width (um)   pitch (um)   role
=========  ===========  ===========  ======================================
M9         1.6          10.8         block supply pins (VDD and VSS)
M8         1.6          10.8         mesh
M7         0.544        10.8         ties M6 to M8 (they run the same way)
M6         0.288        4.32         straps over the core, ring
M5         0.12         2.16         straps over the core, ring
M5 (SRAM)  0.12         1.08         extra straps over each SRAM
M1, M2     0.018        0.54         rails along the rows
=========  ===========  ===========  ======================================

Each pitch holds one VDD and one VSS strap. Signals use M2 to M7 and never M8 or M9.
The via arrays between M6 and M7 and between M8 and M9 use cut pitches of 0.078 and
0.114 um, because pdngen's default arrays break the deck's V6 and V8 spacing.

Each SRAM is taken at about 11 mW: its view's own power on the workload (up to 6.7 mW
for an FEC buffer) plus the 4 mW that sign-off adds to every SRAM. At 0.7 V that is
about 16 mA, drawn through the macro's small footprint. The SRAM grid doubles the M5
straps over every macro and joins them to the macro's M4 supply pins. A deskew macro,
for example, lies under eight VDD straps, which take its current through 440 vias from
its M4 pins and pass it to the M6 straps through 80 via stacks, about 0.2 mA each. M8 and M9 have no resistance in the platform, so
the flow gives them the extraction rules' 8.4 and 8.9 mohm per square for the grid
checks.

Taps and scan
-------------

Tap cells stand in a 25 um checkerboard, so no cell is more than about 12.5 um from a tap
along either well, against the kit's 30 um. Flops are swapped for their scan versions
after the power grid (``DFFHQNx*`` to ``SDFHx*`` of the same drive and Vt), and chains
are stitched after global placement, by location, within each clock domain:

=======  =========  =================================================
chains   domain     order
=======  =========  =================================================
0 to 4   clk_core   five vertical strips of equal flop count
5        clk_axi    one chain
6, 7     clk_pix    two strips
=======  =========  =================================================

Within a strip a chain runs down the west half and back up the east half, so both ends
are near the north pins. ASAP7's scan flop has only QN, so each chain inverts at every
stage. The reset synchronisers' flops keep their asynchronous set and stay off the
chains, and no chain ends on a synchroniser's first stage. Each chain's last flop
drives ``scan_out[k]`` through an AND with ``scan_en``, so the port stays low in
functional mode, as the RTL ties it.

Checks
------

``make check-floorplan`` holds the placed design and the settings to these targets:
utilisation 48% +- 2 at the floorplan, the 1.6:1 outline, macro orientation, overlaps and
halos, every signal pin on the north edge on M5 or M7 and the supply pins on M9, no
signal above M7, the M8/M9 mesh, and the eight chains with their domains.
``make check-floorplan-bad`` runs the same script on ``tests/cases/floorplan_bad`` (a
square die, a rotated SRAM, a cell in its halo, pins on the south edge and on M3, and
settings that route signals on M9), where it must fail.
