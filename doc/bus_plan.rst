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
     - *to be measured*
   * - deskew to FEC
     - 4 x 34
     - along the south edge, from the deskew row to the FEC logic
     - M4 to M6
     - deskew output register (one)
     - 1
     - *to be measured*
   * - FEC and framer to pipes
     - 128 + slot tag
     - centre to east
     - M5 to M7
     - framer station register (one)
     - 1
     - *to be measured*
   * - pixel outputs
     - 144 x P + 3 x P
     - from each pipe's unpacker north to the pins, over the pipe macros
     - M5, M7
     - output register next to the pins
     - none (after the FIFO)
     - *to be measured*
   * - AXI configuration fan-out
     - about 200
     - register unit (centre) to every unit
     - M4 to M6
     - registered at the source
     - none (configuration)
     - *to be measured*

The worst-slack column is filled from the run that measured it, named with its commit
in ``runs/``.
