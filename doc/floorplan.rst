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
derived again only if it leaves that band. The four-pipe level has an outline of its
own, derived under Four-pipe derivative below.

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

Four-pipe derivative
--------------------

``dprx_p4`` keeps the U of ``dprx``. The front ends, the deskew row and the FEC buffers
stand where they stand in ``dprx``, and the east region holds four pipes in one row of
four FIFO pairs against the east core edge, pipe 0 westmost. Each pair sits under its
own 147 pixel pins, with its unpacker and output register between the pair and the
pins, so every pixel bus runs straight north over its own pipe and never passes the
deskew or FEC macros. The same scripts build it (``make floorplan LEVEL=dprx_p4``, into
``build/dprx_p4/flow/``), and the only settings that differ are the outline and the
height of the FIFO row.

Outline
~~~~~~~

The outline follows the method of ``dprx``. The synthesis at four pipes (``make synth
LEVEL=dprx_p4``, ``reports/synth_stat.txt``) gives these areas, with LEF sizes for the
macros:

========================================  ============
item                                      area (um2)
========================================  ============
standard cells (85,188 cells)             10,559
8 x ``fakeram7_256x34`` (8.93 x 42.0)     3,000
2 x ``fakeregfile_64x64`` (8.36 x 28.0)   468
8 x ``fakeregfile_128x64`` (8.36 x 33.6)  2,247
total                                     16,275
core at 48%                               33,906
========================================  ============

The report's chip area of 16,143 um2 counts the macros at their Liberty areas (365.5 um2
for a ``fakeram7_256x34`` against 375.1 um2 from its LEF), so we take the macros from
the LEF as for ``dprx``. With W = 1.6 H and the same 4.32 um margin, (W - 8.64)(H -
8.64) = 33,906 um2 gives H = 152.6 um, or 533 whole rows of core. The outline of this
level was fixed before this synthesis at 532 rows, one row lower, and we keep it, since
the one row moves the utilisation only from 48.0% to 48.2%:

=========  ====================  ====================
           die (um)              core (um)
=========  ====================  ====================
width      243.648               235.008 (4,352 sites)
height     152.280               143.640 (532 rows)
area       37,103                33,757
=========  ====================  ====================

The ratio is exactly 1.6, and the utilisation at the floorplan is 16,275 / 33,757 =
48.2% (``logs/floorplan.log``). ``make check-floorplan-planned LEVEL=dprx_p4`` reports
48.3% on ``floorplan.odb``, whose cells include the 665 tie cells added by the floorplan
stage, and 51.1% on ``scan_swap.odb``, after taps, end caps and scan flops.

Macros
~~~~~~

The deskew row and the FEC buffers are placed as in ``dprx``. The FIFO row is four
pairs of ``fakeregfile_128x64``, each around a 16.2 um channel, 132.1 um in all. It ends
0.55 um inside the east core edge, and its bottom is at half the core height, rounded up
onto the 2.16 um grid (y = 77.76 um). These are the origins that ``macros.log`` gives
(lower-left corner, in the die):

==============================  ======================  ========  =======  ======
macro                           master                  x (um)    y (um)   orient
==============================  ======================  ========  =======  ======
deskew lane 0, even entries     ``fakeram7_256x34``     4.320     4.320    MY
deskew lane 0, odd entries      ``fakeram7_256x34``     29.484    4.320    R0
deskew lane 1, even entries     ``fakeram7_256x34``     38.502    4.320    MY
deskew lane 1, odd entries      ``fakeram7_256x34``     63.666    4.320    R0
deskew lane 2, even entries     ``fakeram7_256x34``     72.684    4.320    MY
deskew lane 2, odd entries      ``fakeram7_256x34``     97.848    4.320    R0
deskew lane 3, even entries     ``fakeram7_256x34``     106.866   4.320    MY
deskew lane 3, odd entries      ``fakeram7_256x34``     132.030   4.320    R0
FEC buffer, high half           ``fakeregfile_64x64``   151.848   4.320    MY
FEC buffer, low half            ``fakeregfile_64x64``   176.418   4.320    R0
pipe 0 FIFO, high half          ``fakeregfile_128x64``  106.704   77.760   MY
pipe 0 FIFO, low half           ``fakeregfile_128x64``  131.274   77.760   R0
pipe 1 FIFO, high half          ``fakeregfile_128x64``  139.752   77.760   MY
pipe 1 FIFO, low half           ``fakeregfile_128x64``  164.322   77.760   R0
pipe 2 FIFO, high half          ``fakeregfile_128x64``  172.800   77.760   MY
pipe 2 FIFO, low half           ``fakeregfile_128x64``  197.370   77.760   R0
pipe 3 FIFO, high half          ``fakeregfile_128x64``  205.848   77.760   MY
pipe 3 FIFO, low half           ``fakeregfile_128x64``  230.418   77.760   R0
==============================  ======================  ========  =======  ======

In ``dprx`` the FIFO row stands at 0.4 of the core height. At four pipes that would put
it at y = 62.64 to 96.24 um, and the core's centre (121.8, 76.1) would fall in pipe 0's
FIFO channel, which is the middle of the U where ``dprx`` keeps the framer and register
unit. The FEC logic, the framer and four repackers would then be squeezed into the rows
south of the row and east of the deskew macros. We move the row north instead (finding
D2 in ``design_review.rst``), to half the core height, so that its bottom is 1.6 um
above the centre line. That leaves a band between the south macros and the row, 31.4 um
high over the deskew row (from y = 46.32 um) and 45.4 um high over the FEC buffers (from
y = 32.32 um), which reaches the south core edge east of the FEC pair. Above the row,
35.5 um of rows remain between its halo and the north core edge for the unpackers and
output registers.

One row of four pairs is used rather than two rows of two (finding D1). A row of two
pairs is 66.1 um wide, but the 588 pixel pins need at least 84.7 um of edge even at the
closest pitch that the pin script accepts (0.144 um, which keeps 0.288 um on each of M5
and M7). In two rows, two pipes would also sit a FIFO row further south, and their 294
pixel nets would cross the north row's macros and unpackers and each other's buses,
which is the risk of the 576-bit pixel bus that the floorplan must avoid. In one row
every pipe's pins fit over its own pair at 0.224 um.

Logic regions
~~~~~~~~~~~~~

The scripts place only macros and pins. The placer is expected to put the logic in these
regions, and the placement run of this level judges them by the density of the band and
the placed slack of the framer-to-pipes bus and the configuration fan-out:

===================================  ========================================================
region                               logic
===================================  ========================================================
north-west (x 4 to 56 um)            the four lane front ends, under their lane pins
under the AXI pins (x 66 to 107 um)  register unit, west of pipe 0 and above deskew lane 2
band south of the FIFO row           FEC syndrome and solver logic next to the FEC buffers,
                                     the MTP framer, and the four repackers, each on the
                                     south side of its own pair
FIFO channels                        each pipe's FIFO logic (frame-start bits, pointers and
                                     their synchronisers)
north of the FIFO row                each pipe's unpacker and output register, between its
                                     pair and its pins
deskew and FEC channels              each lane's FIFO control, and the FEC read and
                                     correction logic, as in ``dprx``
===================================  ========================================================

The register unit moves from the middle of the U to the west, next to its AXI pins, so
its configuration fan-out to pipes 2 and 3 now crosses most of the die. Where it enters
the pixel side it is bounded to one core period, as in ``dprx``.

The placer was given nothing but the macros and pins, and run r09 put the logic much
as planned: the band south of the row at 40.5% density, each repacker below its own
pair and each unpacker between its pair and its pins. The register unit came to rest a
little further west than planned, under the north edge from x 26 to 90 um (median
x 63 um), at the west end of the AXI pins and above deskew lanes 0 to 2. Its fan-out still
has +424.2 ps routed (run r10), so no region was added to pull it east.

Pins
~~~~

All 855 signal pins are on the north edge, in the order of the interface specification.
The pin script is the same as for ``dprx``. The lane and control groups share the edge
west of pipe 0's pair (4.32 to 106.70 um) in proportion to their pin counts, and each
pixel group spans its own pair. The figures below are read from ``scan_swap.odb``
(x of the first and last pin centre, and the mean pitch):

===================================  ======  =================  ==========  ================
group                                pins    pins at x (um)     pitch (um)  layers
===================================  ======  =================  ==========  ================
lanes 0 to 3, word bits then valid   136     4.52 to 56.27      0.383       M5
clocks, resets and test              24      56.65 to 65.48     0.384       M5
AXI and ``irq``                      107     65.87 to 106.52    0.384       M5
pixel pipe 0, data then flags        147     106.81 to 139.50   0.224       M5 (74), M7 (73)
pixel pipe 1                         147     139.88 to 172.57   0.224       M5 (74), M7 (73)
pixel pipe 2                         147     172.91 to 205.60   0.224       M5 (74), M7 (73)
pixel pipe 3                         147     205.98 to 238.67   0.224       M5 (74), M7 (73)
===================================  ======  =================  ==========  ================

The lane and control pins, at 0.383 um, stay on M5 alone, while the pixel pins alternate
and stand 0.448 um apart on each layer. ``make check-floorplan-planned LEVEL=dprx_p4``
finds every pixel pin inside the x range of its own pipe's pair (588 pins over 4
pairs).

Scan
~~~~

The eight chains keep the domains and strips of ``dprx``. The scan swap converts 10,787
flops, and the six flops of the reset synchronisers stay off the chains. Chain lengths
from the stitch after global placement (``logs/scan_stitch.log``):

=======  =========  ===============
chains   domain     flops per chain
=======  =========  ===============
0 to 3   clk_core   1,539
4        clk_core   1,540
5        clk_axi    563
6, 7     clk_pix    1,264
=======  =========  ===============

The shift test time grows with the longest chain, 1,540 flops against 1,293 in ``dprx``.
