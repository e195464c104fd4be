Long bus plan
=============

Every pin of ``dprx`` is on the north edge, so the data path is a U. Lane words enter
at the north-west, run south to the deskew macros, east along the south edge through
the FEC decoder, north-east into the stream pipes, and leave as pixels at the
north-east. Five buses are long enough to need a plan. Each has a fixed number of
register stations, and those cycles are part of the 56-cycle latency budget in
``plan.rst``. No bus gets a station beyond those counted there, because the spare is
only three cycles.

Buses
-----

Every figure in this table is from the final database of run r08 (flow of commit ``b342c19``) with
its extracted parasitics, measured by ``make bus-slack``. Setup slack is at the slow
corner and hold slack at the slow and fast corners, in ps, with propagated clocks. The
layers are the routed wire, in um, of every net on the bus's twenty worst setup paths
(forty for the configuration fan-out), and they are the plan (see Layers below).

.. list-table::
   :header-rows: 1

   * - bus
     - width
     - route
     - layers (um)
     - stations
     - cycles in the 56
     - setup
     - hold, SS / FF
   * - lane words, pins to input register
     - 4 x 34
     - north-west pins down to the front ends' input registers
     - M2 67, M3 73, M4 4, M5 80
     - input register
     - counted in the front end (6)
     - +337.8
     - +33.1 / +5.8
   * - lane words, front ends to deskew
     - 4 x 34
     - front ends (north-west) south to the deskew row, about 100 um
     - M2 94, M3 149, M4 179, M5 44, M6 79
     - front-end output register
     - counted in the front end (6)
     - +177.7
     - +34.7 / +6.4
   * - deskew to FEC
     - 4 x 34
     - along the south edge, from the deskew row to the FEC logic
     - M2 56, M3 51, M4 18, M5 14, M6 110
     - deskew output register (one)
     - 1
     - +531.5
     - +31.8 / +10.0
   * - FEC and framer to pipes
     - 128 + slot tag
     - centre to east
     - M2 122, M3 126, M4 32, M5 1, M6 20
     - framer station register (one)
     - 1
     - +377.4
     - +24.6 / +6.5
   * - pixel outputs
     - 144 x P + 3 x P
     - from each pipe's unpacker north to the pins, over the pipe macros
     - M2 100, M3 253, M4 209, M5 17, M6 1, M7 17
     - output register next to the pins
     - none (after the FIFO)
     - +585.2 (830 ps output budget)
     - +94.2 / +44.0
   * - AXI configuration fan-out
     - about 200
     - register unit (centre) to every unit
     - M2 151, M3 308, M4 379, M5 32, M6 21
     - registered at the source
     - none (configuration)
     - +415.7 (into the pixel side, bounded to one core period)
     - +68.8 / +9.7

Where SRAM pins are on a bus (the deskew write data), the slack rests on the
typical-only views and is an estimate. The worst hold paths at FF end on scan inputs
(SI) as often as on data inputs, and every one was repaired to the flow's margin.

Layers
------

The first plan put the long buses on M5 to M7. The router puts them mostly on M2 to
M4, with M5 and M6 for the long north-south and east-west runs, and the plan now
follows the router, for three reasons.

* The global router of this flow takes one layer range for all signal nets and one
  for clock nets (``set_routing_layers``), and a non-default rule sets width and
  spacing, not layers. There is no way to give the nets of one bus a layer range of
  their own. Its resistance-aware layer assignment (``global_route
  -resistance_aware``), tried on the r08 clock tree database, moved 1% of the demand
  from M2 to M4 up to M7 and did not pick out the buses (usage below).
* No bus needs the upper layers. The worst setup slack of any bus is +177.7 ps, and
  its delay is in the cells of the registers and the decode, not in the wire.
* M2 and M3 are crowded by the pin escapes of the cell rows, not by the buses. The
  sampled bus nets above hold about 1,550 um of M2 and M3 wire against the 236,000 um
  that the whole block routes there, so moving them would not shorten the detailed
  route.

===================  =======  =======  =======  ======  =======  ======
global route (r08)   M2       M3       M4       M5      M6       M7
===================  =======  =======  =======  ======  =======  ======
stock assignment     43.66%   32.49%   21.77%   7.77%   10.61%   0.27%
resistance-aware     43.17%   32.30%   21.25%   7.15%   11.69%   1.23%
===================  =======  =======  =======  ======  =======  ======

The flow keeps the stock assignment. A later floorplan that moves a bus much further
from its registers should check its slack again at global route (``make bus-slack``
on ``5_1_grt.odb``) before it reaches for a layer rule.

Counted against the 56-cycle cap, the stations give this budget, and the latency run
measures 51 cycles end to end on the RTL, the synthesised and the placed netlist:

===============================================  ======
part of the path                                 cycles
===============================================  ======
front end, input register to symbol output       6
deskew write, read at minimum fill, output       3
FEC station, frame fill, solve, read, correct    38
framer, station, pipe landing and FIFO write     4 (5 for residue bytes)
===============================================  ======

Four pipes
----------

``dprx_p4`` keeps the stations and cycles of every bus, and two of them change shape.
The framer-to-pipes bus now reaches four repackers along a FIFO row of 132 um north of
the middle, and the pixel bus is 588 bits wide, each pipe's 147 bits running straight
north from its unpacker to its own pins above its own FIFO pair. Every figure below is
from the final database of run r10 (flow of commit ``cea1706``) with its extracted
parasitics, measured by ``make bus-slack LEVEL=dprx_p4`` as for ``dprx``. The release run
of 1.1 rebuilt that database and its parasitics byte for byte (``runs/release_1.1.rst``),
so these are release 1.1's figures too.

.. list-table::
   :header-rows: 1

   * - bus
     - width
     - route
     - layers (um)
     - stations
     - cycles in the 56
     - setup
     - hold, SS / FF
   * - lane words, pins to input register
     - 4 x 34
     - north-west pins down to the front ends' input registers
     - M2 38, M3 116, M4 72, M5 118
     - input register
     - counted in the front end (6)
     - +324.4
     - +33.9 / +5.3
   * - lane words, front ends to deskew
     - 4 x 34
     - front ends (north-west) south to the deskew row
     - M2 83, M3 135, M4 24, M5 14, M6 164
     - front-end output register
     - counted in the front end (6)
     - +169.0
     - +28.6 / +6.2
   * - deskew to FEC
     - 4 x 34
     - along the south edge, from the deskew row to the FEC logic
     - M2 25, M3 55, M4 30, M5 7, M6 49
     - deskew output register (one)
     - 1
     - +469.1
     - +29.7 / +7.6
   * - FEC and framer to pipes
     - 128 + slot tag, to four repackers
     - from the framer in the band south of the FIFO row north into each repacker
     - M2 70, M3 90, M4 6
     - framer station register (one)
     - 1
     - +332.2
     - +12.9 / +6.1
   * - pixel outputs
     - 4 x (144 + 3)
     - from each pipe's unpacker north to its own pins, never over another pipe
     - M2 119, M3 205, M4 550, M5 95, M6 1, M7 24
     - output register next to the pins
     - none (after the FIFO)
     - +547.0 (830 ps output budget)
     - +88.8 / +38.9
   * - AXI configuration fan-out
     - about 260
     - register unit (north-west, under the control pins) to every unit, pipe 3 the
       furthest
     - M2 235, M3 352, M4 688, M5 79, M6 113, M7 3
     - registered at the source
     - none (configuration)
     - +424.2 (into the pixel side, bounded to one core period)
     - +69.3 / +7.6

The framer-to-pipes bus had +406.6 ps at placement (run r09) and keeps +332.2 ps
routed, so its single station holds at four pipes. Its nets stay on M2 to M4 because
the framer sits right under the repackers, within about 30 um. The pixel bus is the
widest and the least critical: its longest nets run up to about 50 um from the unpackers to
the pins, mostly on M4 and M5. The configuration fan-out crosses the die from the
register unit to pipe 3 (about 170 um), and its worst path ends in pipe 2's pixel-side
configuration registers, which the constraints bound to one core period and which hold
their value while the pipe is disabled. The layer rule of ``dprx`` applies unchanged:
no bus needs the upper layers, and the stock assignment stays.

Functional ECO 1
----------------

ECO 1 adds no station and keeps every bus's registers and their places. The
frame-start interrupt's wires run inside the register unit and the core status unit,
and its frame-start inputs reuse the nets that already carry each pipe's frame start to
the frame counters. The repair A1 gives each pipe's pixel-side configuration registers
new next-state logic (a load whenever the unpacker is idle and the FIFO reads empty),
so the configuration fan-out now ends in copied cones beside those registers. Measured
by ``make bus-slack`` on the final ECO databases with their extracted parasitics,
against the base's (``dprx_eco1`` from run r13, ``dprx_p4_eco1`` from run r15, both
with the repairs):

=======================  =====================  =====================  =====================  =====================
bus                      ``dprx`` (r08)         ``dprx_eco1`` (r13)    ``dprx_p4`` (r10)      ``dprx_p4_eco1`` r15
                         setup, hold SS / FF    setup, hold SS / FF    setup, hold SS / FF    setup, hold SS / FF
=======================  =====================  =====================  =====================  =====================
lane pins to front ends  +337.8, +33.1 / +5.8   +337.7, +33.5 / +5.7   +324.4, +33.9 / +5.3   +324.4, +33.9 / +5.3
front ends to deskew     +177.7, +34.7 / +6.4   +177.7, +34.7 / +6.4   +169.0, +28.6 / +6.2   +169.0, +28.6 / +6.2
deskew to FEC            +531.5, +31.8 / +10.0  +531.7, +31.8 / +10.0  +469.1, +29.7 / +7.6   +469.1, +29.7 / +7.6
framer to pipes          +377.4, +24.6 / +6.5   +376.9, +24.8 / +6.8   +332.2, +12.9 / +6.1   +332.4, +13.9 / +6.4
pixel outputs            +585.2, +94.2 / +44.0  +579.9, +94.3 / +44.0  +547.0, +88.8 / +38.9  +546.2, +90.3 / +39.9
configuration fan-out    +415.7, +68.8 / +9.7   +364.6, +70.5 / +9.4   +424.2, +69.3 / +7.6   +274.7, +70.3 / +8.4
=======================  =====================  =====================  =====================  =====================

Every bus but one keeps its slack within 6 ps. The configuration fan-out loses setup
on its new paths through the copied load logic of A1: on ``dprx_eco1`` 51 ps, to
+364.6 ps at the slow corner, from ``u_regs/pipe_width[2]`` to pipe 0's
``pix_last_group[10]``; on ``dprx_p4_eco1`` 149.5 ps, to +274.7 ps, from
``u_regs/pipe_height[39]`` to pipe 3's ``pix_last_line[11]``. Its bound is one core
period, and the registers change only while the pipe is disabled, so the margin stays
wide. Its routed layers are those of
the base apart from the new nets among its forty worst paths.
