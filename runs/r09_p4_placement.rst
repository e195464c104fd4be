r09: four pipes placed (dprx_p4)
================================

This run takes the RTL of release 1.0 at four pipes, through the wrapper ``dprx_p4``,
from synthesis to detailed placement (``make place LEVEL=dprx_p4``, flow of commit
``cea1706``). Its floorplan is the one that the review of the derivative asked for: one
row of four FIFO pairs against the east core edge, its bottom at half the core height
(y = 77.76 um), so the row lies north of the core's middle, and each pair under its own
147 pixel pins. Timing is at the slow corner with placement parasitics, ideal clocks and
5% OCV. The SRAM delays come from their typical-only views, so paths through them are
estimates.

.. image:: r09_p4_placement.png

*Placed cells by unit: lane front ends orange (north-west), deskew blue (in the deskew
channels, south-west), FEC decoder purple (south-east), framer dark green, register
unit light green (north-west, under the control pins), pipes red (around the FIFO row,
east). Macros are dark grey.*

=========================  ==============================
item                       value
=========================  ==============================
cells after synthesis      85,206
cells after placement      86,005
standard-cell area         11,140 um2
macro area                 5,716 um2 (18 SRAMs)
die                        243.648 x 152.28 um (37,103 um2)
utilisation, floorplan     48.3% (``make check-floorplan-planned LEVEL=dprx_p4``)
utilisation, placed        49.9%
Vt mix                     35,212 LVT, 50,793 RVT, 0 SLVT
scan chains                5 x 1,539 to 1,540 (clk_core), 563 (clk_axi), 2 x 1,264 (clk_pix)
global placement           252 s, 1.5 GB; whole ``make place`` about 8 minutes
=========================  ==============================

Every clock meets setup at placement:

===============  ==========  ====  ========
group            setup WNS   TNS   hold WNS
===============  ==========  ====  ========
clk_core         +51.7       0     +15.7
clk_axi          +41.2       0     +40.6
clk_pix          +520.3      0     +40.6
crossings        +425.2      0     n/a
===============  ==========  ====  ========

The worst core path is the FEC solver's failure decision for codeword B, as at two pipes
(``u_fec_decoder.u_solver_b/s4_x2[6]`` to ``failed``, +51.7 ps). The worst AXI path is
``axi_araddr[4]`` into the read data register (+41.2 ps).

The review's questions
----------------------

The band between the south macros and the FIFO row, east of the deskew row
(x 141.0 to 239.3, y 4.3 to 77.8 um, 6,756 um2 of rows after the FEC buffers are
taken out), holds 2,737 um2 of cells, a density of 40.5% (``scripts/unit_places.tcl``).
So the crowding at about 80% that a FIFO row across the middle would cause does not
occur. The FEC decoder fills most of it, and the framer sits at its north edge, below
pipes 1 and 2:

================  ======  ==============  =============================
unit              cells   median (um)     middle 90% of cells (um)
================  ======  ==============  =============================
lane front ends   18,270  54.6, 84.5      x 14.3 to 93.2, y 54.3 to 117.2
deskew            3,228   86.3, 31.6      x 21.3 to 125.7, y 10.8 to 44.5
FEC decoder       13,188  191.5, 35.1     x 132.9 to 227.6, y 11.1 to 53.5
MTP framer        2,204   166.0, 59.4     x 30.6 to 196.9, y 49.7 to 126.1
register unit     4,364   63.0, 133.7     x 26.1 to 90.3, y 126.6 to 141.2
repacker 0        3,034   122.3, 69.9     x 102.0 to 137.3, y 59.4 to 90.7
repacker 3        2,971   219.6, 71.0     x 201.7 to 232.2, y 60.5 to 92.9
unpacker 0        4,193   119.3, 122.3    x 97.1 to 130.6, y 99.4 to 138.5
unpacker 3        4,535   221.3, 124.5    x 191.6 to 234.9, y 101.2 to 140.7
================  ======  ==============  =============================

Each repacker sits below its own pair, and each unpacker between its pair and its pins,
with nothing asked of the placer but the macros and pins. The register unit is placed
under the north edge between x 26 and 90, at the west end of the control pins (the AXI
pins span about x 66 to 107). The framer's middle 90% reaches far west because its
VC table inputs come from the register unit. Its median stays below the pipes.

The placed slacks of the long buses (``scripts/bus_slack.tcl`` with ``BUS_PLACED=1`` on this
database, ideal clocks, so hold here says little):

=========================  ===========  ===================================================
bus                        setup (ps)   worst path
=========================  ===========  ===================================================
framer to pipes            +406.6       ``u_mtp_framer/slot_valid[2]`` to pipe 2's repacker
configuration fan-out      +425.2       ``u_regs/pipe_width[28]`` to pipe 2 (a bounded crossing)
pixel outputs              +548.9       pipe 2's ``pix_valid``
front ends to deskew       +124.4
lane pins to front ends    +366.6
deskew to FEC              +485.7
=========================  ===========  ===================================================

The framer-to-pipes bus now loads four repackers and still has more than 400 ps, so the
single station that the latency budget gives it holds at four pipes. Global placement
did not reach its routability target: the top 0.5% of the global-route grid stayed at
1.04 of capacity through 13 inflation rounds, and the placer kept its least congested
result. The global route of the next stage shows whether this leaves overflow.

Nothing after placement was run in this record.
