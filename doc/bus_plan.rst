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
     - layers
     - stations
     - cycles in the 56
     - worst slack
   * - lane words to deskew
     - 4 x 34
     - front ends (north-west) south to the deskew row, about 100 um
     - M5, M6
     - input register, front-end output register
     - counted in front end (6)
     - +325.5 (pins to input register), +145.3 (front ends to deskew)
   * - deskew to FEC
     - 4 x 34
     - along the south edge, from the deskew row to the FEC logic
     - M4 to M6
     - deskew output register (one)
     - 1
     - +440.9
   * - FEC and framer to pipes
     - 128 + slot tag
     - centre to east
     - M5 to M7
     - framer station register (one)
     - 1
     - +323.8
   * - pixel outputs
     - 144 x P + 3 x P
     - from each pipe's unpacker north to the pins, over the pipe macros
     - M5, M7
     - output register next to the pins
     - none (after the FIFO)
     - +548.7 (830 ps output budget)
   * - AXI configuration fan-out
     - about 200
     - register unit (centre) to every unit
     - M4 to M6
     - registered at the source
     - none (configuration)
     - +406.7 (into the pixel side, bounded to one core period)

Worst slacks are setup slacks in ps at the slow corner, from run r03 (RTL ``a6adb25``)
at global route, with propagated clocks and global-route parasitics, measured by
``scripts/bus_slack.tcl`` (``make bus-slack``). The layers are the plan's. Which
layers each bus is really routed on, and its slack with extracted parasitics, are
measured once the detailed route is complete, which no run has reached yet.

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
