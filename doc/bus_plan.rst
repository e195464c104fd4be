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

.. list-table::
   :header-rows: 1

   * - bus
     - width
     - route
     - planned layers
     - routed (r06)
     - stations
     - cycles in the 56
     - worst slack, global route (r03)
     - worst slack, routed (r06)
   * - lane words to deskew
     - 4 x 34
     - front ends (north-west) south to the deskew row, about 100 um
     - M5, M6
     - M2 66, M3 107, M4 29, M5 81 (pins to input register); M2 98, M3 149, M4 176, M5 43, M6 79 (front ends to deskew)
     - input register, front-end output register
     - counted in front end (6)
     - +325.5 (pins to input register), +145.3 (front ends to deskew)
     - +331.6 (pins to input register), +176.6 (front ends to deskew)
   * - deskew to FEC
     - 4 x 34
     - along the south edge, from the deskew row to the FEC logic
     - M4 to M6
     - M2 57, M3 50, M4 18, M5 14, M6 110
     - deskew output register (one)
     - 1
     - +440.9
     - +530.0
   * - FEC and framer to pipes
     - 128 + slot tag
     - centre to east
     - M5 to M7
     - M2 121, M3 138, M4 64
     - framer station register (one)
     - 1
     - +323.8
     - +370.2
   * - pixel outputs
     - 144 x P + 3 x P
     - from each pipe's unpacker north to the pins, over the pipe macros
     - M5, M7
     - M2 93, M3 250, M4 218, M5 16, M6 2, M7 18
     - output register next to the pins
     - none (after the FIFO)
     - +548.7 (830 ps output budget)
     - +580.9
   * - AXI configuration fan-out
     - about 200
     - register unit (centre) to every unit
     - M4 to M6
     - M2 129, M3 260, M4 404, M5 70, M6 47, M7 2
     - registered at the source
     - none (configuration)
     - +406.7 (into the pixel side, bounded to one core period)
     - +422.0

Worst slacks are setup slacks in ps at the slow corner with propagated clocks, measured
by ``scripts/bus_slack.tcl`` (``make bus-slack``): at global route in run r03 (RTL
``a6adb25``, global-route parasitics), and on the final database of run r06 (RTL
``053be6a``) with its extracted parasitics. The routed layers are the wire, in um, of
every net on the bus's twenty worst paths (forty for the configuration fan-out). Every
bus met its slack with room, but the routed layers are not the planned ones. The router
kept most of each bus on M2 to M4, with M5 and M6 for the longer north-south and
east-west runs, and M7 took almost nothing (0.3% of its tracks at global route). The
plan's layer assignment was never applied as a constraint, and no bus needed it, so it
stays a guide for the next floorplan rather than a rule. Where SRAM pins are on a bus,
the slack rests on the typical-only views and is an estimate.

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
