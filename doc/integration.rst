Integration notes
=================

``dprx`` is handed over as a hard block of 217.296 x 135.81 um. Every signal pin is on
the north edge, and the one supply pair comes in on M9 straps. The ports, registers and
pin order are in ``interface.rst``, and the floorplan is in ``floorplan.rst``.

Every figure on this page names the run that made it. That is run r08, the final
database (``runs/r08_closure.rst``), whose sign-off ended ``SIGNOFF PASS`` with nothing
pending. The release run of 1.0 (``runs/release_1.0.rst``) rebuilt that database byte for
byte from a clean clone, so the figures are release 1.0's too, and the release run of 1.1
(``runs/release_1.1.rst``) built ``dprx`` again with the same netlist, views, stage
results and sign-off figures, so they are release 1.1's as well.

The SRAMs are the kit's ``fakeram7_256x34`` and ``fakeregfile`` macros, which come with
one typical view each. Figures that rest on those views are estimates and are marked
*est.* (see Estimates below).

Clocks
------

==========  ============================================================================
clock       what the SoC delivers
==========  ============================================================================
clk_core    1.125 GHz (888.8 ps).
clk_axi     ``clk_core`` divided by two outside the block, with rising edges aligned
            with ``clk_core`` at the pins and at most 20 ps apart.
clk_pix     Up to 600 MHz, asynchronous to the other two. It must run at no less than
            9/32 of a 12-bit stream's pixel rate, and 1/4 of it at other depths.
scan        In scan shift, one 100 MHz scan clock on all three clock pins.
==========  ============================================================================

The 20 ps allowed between the ``clk_core`` and ``clk_axi`` pins is carried by the
block's constraints as extra uncertainty on every path between the two domains, in
both directions, on top of each clock's own:

=======================  =====  =================  ===================
paths                    check  clock's own (ps)   in the SDC (ps)
=======================  =====  =================  ===================
clk_core to clk_axi      setup  50                 70
clk_axi to clk_core      setup  25                 45
either direction         hold   8                  28
=======================  =====  =================  ===================

The block's timing holds only while the two pins stay within those 20 ps at every
corner, with the SoC's own variation counted.

Insertion delay
~~~~~~~~~~~~~~~

There are two sets of insertion figures, and they differ by the driver in front of the
pin.

The Liberty models (``views/dprx_slow.lib`` and ``views/dprx_fast.lib``) give each clock
pin a minimum and maximum clock tree path, from the pin to every register and SRAM clock
pin. They are written with no driving cell on the pin and no derate, so they start at an
ideal edge on the pin. These are the figures that the SoC's tree balances against. The
SoC's own timing adds its driver's delay into the pin load given here, and a slow edge
at the pin adds to them.

.. list-table:: Clock pins in the Liberty models, run r08 (ps, fF)
   :header-rows: 1

   * - clock
     - registers
     - pin load, SS / FF
     - insertion at SS
     - insertion at FF
   * - clk_core
     - 6,464
     - 3.0 / 3.4
     - 213.9 to 264.2
     - 136.5 to 173.9
   * - clk_axi
     - 507
     - 3.0 / 3.5
     - 238.6 to 258.0
     - 147.6 to 160.4
   * - clk_pix
     - 1,266
     - 3.0 / 3.5
     - 194.4 to 232.5
     - 122.4 to 144.8

The flow's clock report (``reports/clocks_5_4_clean.txt`` of the run, and ``make
clock-check``) times the block on its own, with the constraints' BUFx2 driving each
clock pin. Its means therefore hold the BUFx2's delay into the pin load, which the last
two columns give. This BUFx2 stands in for the SoC's driver, so the SoC does not balance
against these means. Skew is the spread of the register arrivals, and the port registers
column gives how far the registers at the ports lie from their clock's mean.

.. list-table:: Flow clock report, run r08, BUFx2 at each pin (ps)
   :header-rows: 1

   * - clock
     - mean at SS / FF
     - skew at SS / FF
     - port registers from the mean, SS / FF
     - BUFx2 share of the mean, SS / FF
   * - clk_core
     - 253.5 / 162.2
     - 33.2 / 28.2
     - 17.9 / 13.8
     - 16.6 / 7.5
   * - clk_axi
     - 264.8 / 161.4
     - 7.2 / 6.8
     - 4.1 / 3.6
     - 16.9 / 7.6
   * - clk_pix
     - 227.7 / 139.9
     - 19.0 / 12.7
     - 6.9 / 6.5
     - 16.9 / 7.7

Inside the block ``clk_axi`` reaches its registers 11.3 ps after ``clk_core`` at SS and
0.8 ps before it at FF, within the 25 ps that the plan allows (``make clock-check``).
The paths between the two domains meet timing, and the Liberty figures already hold the
difference, so the SoC needs to do nothing about it.

Each of ``clk_core`` and ``clk_pix`` enters the block through a BUFx16f port buffer next
to its pin, and ``clk_axi`` enters through the chain of BUFx12f stages that delays it
to match ``clk_core``. Every clock pin therefore sees the input of one strong buffer,
and the BUFx2 of the constraints adds about the same to each of the three means.

The SoC's clock tree must do the following:

* Deliver ``clk_core`` and ``clk_axi`` to their pins within 20 ps of each other, rising
  edges aligned, at every corner.
* Treat each clock pin as a sink with the Liberty insertion above, and balance the SoC's
  flops on the other side of each port against it. The port budgets of the constraints
  (lanes 310 ps in, pixels 830 ps out, AXI 980 ps each way) count from the mean clock
  arrival at the block's port registers.
* In scan shift, bring the scan clock to the three pins together. The shift constraints
  time the three domains as one family with only the 8 ps hold uncertainty between
  them.

Resets
------

The three resets are active low, asserted asynchronously and released through a
synchroniser in each domain. Any order and any overlap is allowed, and the SoC needs no
timing relation between a reset and the clocks. In functional mode each reset pin is
bounded to one core period (888.8 ps, ``set_max_delay -ignore_clock_latency``) up to its
synchroniser, and through it to the first registers of its domain, with no hold or
removal check. The core reset also reaches the register unit's synchroniser on
``clk_axi`` that way. In ``test_mode`` the synchronisers pass the
pins straight through, so in scan shift the reset pins are timed as data against their
own domain's clock.

A reset of one domain alone shows at the ports as follows (the ``resets`` run of the
testbench covers each case):

.. list-table::
   :header-rows: 1

   * - reset alone
     - lane inputs
     - pixel outputs
     - AXI port and ``irq``
   * - ``rst_core_n``
     - Words are dropped during the reset. The lanes then hunt, lock and align again
       on the first LL-CP that finds every lane locked.
     - ``pix_valid`` stays low until a new frame starts after the reset, and that frame
       opens with ``pix_sof``. The VC tables and the pipe configuration are kept.
     - Accesses to core-domain registers wait with their ready or valid output low until
       the core is out of reset. The register unit sees the reset through a two-flop
       synchroniser on ``clk_axi``, so a read accepted on the first two ``clk_axi``
       edges after the fall (three if it falls close to an edge), or a write accepted
       on the first three (four), is answered at once. Other registers answer as usual.
   * - ``rst_pix_n``
     - Not affected.
     - Every pixel output is low during the reset, from the third pixel clock after it
       asserts. Stream data is dropped until the pixel side is out of reset and the next
       frame starts, which opens with ``pix_sof``.
     - Not affected.
   * - ``rst_axi_n``
     - Not affected.
     - Every pipe is disabled and flushed, so ``pix_valid`` falls within 16 ``clk_pix``
       cycles of the fall of ``rst_axi_n`` and the frame is cut.
     - The ready and valid outputs fall with ``rst_axi_n``, without a clock edge, and stay
       low until the first rising edge of ``clk_axi`` after the synchroniser has
       released. The synchroniser releases on the second rising edge of ``clk_axi``
       after ``rst_axi_n`` rises (the third if the pin rises close to an edge). An
       access may be presented in the next cycle. The registers and both VC
       tables return to their reset values, so ``irq`` is low.

Scan
----

For scan shift, ``scan_en`` and ``test_mode`` are held at 1 and every clock pin carries
the 100 MHz scan clock. The scan ports have 3 ns budgets each way against their chain's
clock (``views/dprx_shift.sdc``). In functional mode ``scan_en``, ``test_mode`` and every
``scan_in`` must be held at 0, because the functional constraints take them as constant,
and ``scan_out`` is then low.

Every flip-flop is on a chain except the six of the three reset synchronisers. No chain
mixes clock domains. The chain lengths from the final netlist of run r08 (``make
scan-flush``) are:

=====  ====================  ========  =====  ===========================
chain  ports                 clock     flops  scan_out against scan_in
=====  ====================  ========  =====  ===========================
0      scan_in[0], out[0]    clk_core  1,292  same
1      scan_in[1], out[1]    clk_core  1,292  same
2      scan_in[2], out[2]    clk_core  1,293  inverted
3      scan_in[3], out[3]    clk_core  1,292  same
4      scan_in[4], out[4]    clk_core  1,293  inverted
5      scan_in[5], out[5]    clk_axi   505    inverted
6      scan_in[6], out[6]    clk_pix   632    same
7      scan_in[7], out[7]    clk_pix   632    same
=====  ====================  ========  =====  ===========================

The kit's scan flip-flop (SDFHx1 and its sizes) has only a QN output, so the chain
inverts at every flop. Flop n of a chain (n = 1 next to ``scan_in``) holds the bit that
entered ``scan_in`` inverted n - 1 times, and a bit leaves ``scan_out`` after L shift
clocks inverted when the chain length L is odd, as in the last column.

There is no separate scan description. The order is the one in the hand-off netlist:
``scan_in[k]`` drives the SI pin of the first flop, each QN drives the SI pin of the
next (through hold buffers where the ECO added them), and the last QN reaches
``scan_out[k]`` through the AND gate ``scan_out_gate_k`` with ``scan_en``. Each chain
runs down the west half of its strip and back up the east half. ``make scan-flush
NETLIST=...`` traces the chains from a netlist and shifts a stream through every one.

In run r08 shift mode meets hold and removal at every corner. The least margins are at
FF, +1.8 ps of hold at a scan input and +2.5 ps of removal at a reset synchroniser. They
hold only while the scan clock reaches the three clock pins together, as the Clocks
section asks.

These margins, and the ``func`` hold margin of +3.2 ps at FF, were measured on the block
alone, with its own extraction and ideal clock edges at its pins. Timed flat inside the
SoC, the same paths see the SoC's clock arrival at each pin, the SoC's wires over the
block and the SoC's own extraction of the pin nets, and a few ps of change in either
direction is within what those can do. The SoC should therefore time the block flat at
FF in both modes (the block's netlist and SPEF are handed over for that). A hold miss
inside the block found that way is closed by a hold ECO on the block, whose repair runs
with 5 ps of margin in ``func`` and 6 ps in ``shift`` (``flow/eco.tcl``,
``flow/eco_shift.tcl``); the Liberty models alone cannot show it.

Power
-----

The block has one supply pair. Its pins are 19 vertical M9 straps per net, 1.6 um wide
at a 10.8 um pitch, from y = 4.311 to 131.499 um:

=====  ======  ===========================================
net    straps  west edges of the straps (um)
=====  ======  ===========================================
VDD    19      10.32 + 10.8 k, for k = 0 to 18
VSS    19      7.52 + 10.8 k, for k = 0 to 18
=====  ======  ===========================================

Under the straps the block has its own M8 mesh at the same pitch, M7 ties, an M5/M6 ring
and straps over the core, denser M5 straps over every SRAM joined to its M4 supply
pins, and the M1/M2 rails (``flow/power.tcl``, widths and pitches in ``floorplan.rst``).
The SoC grid lands on the M9 straps. The sign-off fed the static drop analysis over all
19 pin shapes of each net, so the SoC's grid must reach every one of the 38 straps.

On the workload the block draws 139.06 mW at TT (0.7 V), about 199 mA, of which the
SRAMs take 110.0 mW (*est.*, see Estimates). Its static drop at that power, against the
specification's 3% per rail, is:

====  =======================  ===================================  =======================
rail  drop in the block        worst point                          left to the level above
====  =======================  ===================================  =======================
VDD   1.28% (8.93 mV) *est.*   FEC buffer, high half (156.0, 18.2)  1.72% (12.1 mV)
VSS   1.10% (7.70 mV) *est.*   FEC buffer, low half (180.6, 18.2)   1.90% (13.3 mV)
====  =======================  ===================================  =======================

The drops are from the sign-off's ``ir`` check of run r08, with ideal supplies on the
straps. The SoC's drop down to the straps adds to the block's, so to hold the 3% at the
block's cells the SoC grid may drop no more than the last column at the straps.

Routing over the block
----------------------

Inside the block, signals are routed on M2 to M7 (clock nets on M4 to M7), and M8 and M9
carry only the supply. The abstract (``views/dprx.lef``) obstructs M1 to M9 over the whole
block but for thin strips at its edges (x from 2.712 to 214.584 um, y from 0.949 um to
the north edge), so the SoC can route nothing over it on M1 to M9. Only the Pad layer
above M9 is free, and the SoC's supply may come down from it onto the M9 straps.

The 561 signal pins (at two pipes) are 0.5 um deep at the north edge, on M5 and M7, and
are reached from the north. ``views/dprx_pins.csv`` gives the centre of each. The
clock pins are close together on M5 (``clk_core`` at x = 76.956, ``clk_axi`` at 77.484
and ``clk_pix`` at 78.012 um).

Liberty models
--------------

The Liberty models match flat timing for setup at the data ports (inputs exactly,
outputs within 1 ps). For hold at the outputs and for the resets they read optimistic,
for two reasons.

First, ``write_timing_model`` writes a single clock-to-output arc for each output, taken
from its latest path, and the same arc serves hold. Hold at the SoC's receiving flops
reads optimistic by the difference to the earliest path, measured on run r08 against
flat timing of the final database under the same constraints:

.. list-table:: Hold optimism of the output arcs, run r08 (ps)
   :header-rows: 1

   * - outputs
     - at SS
     - at FF
   * - ``pix_data``, ``pix_valid``, ``pix_sof``, ``pix_eol``
     - 20 to 23
     - 10 to 11
   * - ``axi_rdata``, ``irq``
     - 16 to 18
     - 8 to 9
   * - ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``, ``axi_rvalid``
     - 93 to 116
     - 53 to 72

Second, the reset pins' bound of one core period becomes setup arcs against the clocks
in the model. Those arcs count the clock insertion as if it helped, so they read
optimistic by it:

==============  ===============  ===============  ========================
reset pin       optimism at SS   optimism at FF   flat slack of the bound
==============  ===============  ===============  ========================
``rst_core_n``  234.4            153.7            781.9 (SS)
``rst_axi_n``   244.2            153.4            783.7 (SS)
``rst_pix_n``   209.9            135.9            760.6 (SS)
==============  ===============  ===============  ========================

So the SoC must do one of the following. It may time hold on these outputs flat, with
the hand-off netlist, SPEF and ``dprx_func.sdc``. Otherwise its receiving flops need at
least the hold margin of the table, 23 and 116 ps at SS, 11 and 72 ps at FF. For the
resets it should keep its own asynchronous treatment (a bound or false path of its own)
and not take credit from the model's arcs. Inside the block each reset path takes at
most 128 ps at SS (888.8 ps less the 760.6 ps of slack).

Estimates
---------

The SRAM views (``fakeram7_256x34``, ``fakeregfile_64x64``, ``fakeregfile_128x64``) are
abstract. Each has one typical view (0.7 V, 25 C) with flat tables: a clock-to-output
delay of 218 ps, setup and hold of 50 ps at any slew or load, and 1.345 pJ at every
clock edge, whatever the access. The figures below rest on them.

.. list-table:: Figures that rest on the SRAM views, run r08
   :header-rows: 1

   * - figure
     - why it is an estimate
     - what a characterised view would change
   * - Timing at SS and FF of every path with an SRAM pin (table below).
     - The typical view serves both corners. The SDC derates the macros' delays by 0.90
       and 1.10, twice the cells' 0.95 and 1.05, but the derate does not touch their
       setup and hold values.
     - An SS view gives a longer clock-to-output and setup, and an FF view a shorter
       clock-to-output and its own hold, each depending on slew and load.
   * - SRAM hold at the pins: +5.5 ps (deskew write data), +5.7 ps (FEC write data),
       +5.8 ps (FIFO write data) at FF.
     - The hold is the typical view's flat 50 ps.
     - A hold requirement more than 5.5 ps above 50 ps at FF fails the deskew writes
       and needs hold buffers there.
   * - Power of the 14 SRAMs (see Power).
     - The sign-off's power check adds a fixed 4 mW to each SRAM (``macro_mw`` under
       ``[power]`` in ``signoff/dprx.limits.toml``, 56 mW in all) on top of the view's
       own figure on the workload (54.0 mW in all: 3.17 mW for a deskew macro, 6.22 mW
       for an FEC macro and 4.04 mW for a stream FIFO macro).
     - The view's own term becomes the real energy of each read, write and idle cycle
       and the real leakage. The added 4 mW stays, as the specification takes each
       SRAM at 4 mW.
   * - Static drop (see Power).
     - It is computed at the power above, and its worst points are the SRAM supply pins.
     - The drop around each macro moves with the macro's real current.
   * - Clock insertion to the SRAM clock pins, in both clock tables.
     - The SRAM clock pin load (25 fF) is the typical view's.
     - Little. It changes only if the real pin load differs.

Paths with an SRAM pin, worst slack of each group in functional mode (ps). Every port is
registered, so no path from a block pin reaches an SRAM, and the Liberty models' port
arcs do not rest on these views. Shift mode gives the same hold figures at the SRAM pins.

.. list-table:: SRAM paths, run r08, *est.*
   :header-rows: 1

   * - macros
     - pins
     - clock
     - setup at SS
     - hold at FF
   * - 8 x fakeram7_256x34 (deskew)
     - address, enables, write data
     - clk_core
     - +213.7
     - +5.5
   * - 8 x fakeram7_256x34 (deskew)
     - read data
     - clk_core
     - +49.3
     - +205.6
   * - 2 x fakeregfile_64x64 (FEC)
     - write address, data, enable
     - clk_core
     - +495.1
     - +5.7
   * - 2 x fakeregfile_64x64 (FEC)
     - read address, enable
     - clk_core
     - +474.7
     - +13.7
   * - 2 x fakeregfile_64x64 (FEC)
     - read data
     - clk_core
     - +497.4
     - +192.8
   * - 4 x fakeregfile_128x64 (stream FIFOs)
     - write address, data, enable
     - clk_core
     - +541.3
     - +5.8
   * - 4 x fakeregfile_128x64 (stream FIFOs)
     - read address, enable
     - clk_pix
     - +821.3
     - +8.5
   * - 4 x fakeregfile_128x64 (stream FIFOs)
     - read data
     - clk_pix
     - +1,256.8
     - +198.4

The tightest is the deskew read at SS. It holds while the macro's clock-to-output at SS
stays below about 289 ps, 1.33 times the typical 218 ps, since 21.8 ps of derate and
49.3 ps of slack lie on top of it.

Hand-off files
--------------

The views that the SoC reads are committed in ``views/``. ``make handoff`` writes them
from the final database (through ``make views``), checks the pin list against the port
table and copies them there. The sign-off then compares each committed file with the one
that the build has just written, so a stale view fails it. Every file opens with a comment
that names its target, and none carries a date, so one database always gives the same
bytes.

==================  ==================================================  ==================
file                content                                             written by
==================  ==================================================  ==================
``dprx.lef``        abstract: outline, pins and obstructions            ``make views``
``dprx_slow.lib``   timing model at SS (0.63 V, 100 C)                  ``make views``
``dprx_typ.lib``    timing model at TT (0.7 V, 25 C), for integration   ``make views``
                    at nominal conditions; not signed off
``dprx_fast.lib``   timing model at FF, for hold                        ``make views``
``dprx_func.sdc``   functional constraints, as read on the final        ``make views``
                    database
``dprx_shift.sdc``  scan shift constraints                              ``make views``
``dprx_pins.csv``   every block pin: direction, use, layer and the      ``make pin-list``
                    centre of its shape in um
==================  ==================================================  ==================

The GDS (``make finish``), the netlist and the SPEF stay in the build (``build/backend/``
and ``build/backend/views/``), since they are too large to commit (the netlist alone is
16 MB and the SPEF 116 MB).

The pin list follows the rows of the port table in ``interface.rst``, with the bits of
each bus in ascending order (``lane_data[0]`` first), and ends with ``VDD`` and ``VSS``.
A supply pin is a set of M9 straps, so its x and y are the centre of all of them.
``make check-pin-list`` holds the list to the port table: every port, its width, its
direction and the order.

Each Liberty model is written in a session with its own corner alone, from the functional
constraints without the ports' driving cell, and without derates, which the SoC applies
itself. The typical model reads the kit's TT cell views, at the conditions of the SRAMs'
only views; its second header line says that it is not signed off, and the sign-off
compares it with the committed copy like the other views. Compared with flat timing of the final database of run r08 under the same
conditions:

* The clock pins carry the insertion from the pin to every register and SRAM as minimum
  and maximum clock tree paths. At SS these are 214 to 264 ps on ``clk_core``, 239 to 258
  ps on ``clk_axi`` and 194 to 232 ps on ``clk_pix``. The clock table above is measured
  with the constraints' BUFx2 at each pin, which adds about 17 ps to every clock at SS
  (8 ps at FF).
* Setup and hold at the inputs equal the flat figures, and the clock-to-output delays are
  within 1 ps of them for setup.
* Each output has one clock-to-output arc, taken from its latest path, so hold at the
  SoC's registers reads optimistic. At FF the error is 8 to 11 ps on ``pix_*``,
  ``axi_rdata`` and ``irq``, and 53 to 72 ps on the AXI ready and valid outputs. The SoC
  must time hold on these nets flat, or keep that much margin.
* The reset ports' bound (``set_max_delay -ignore_clock_latency``) turns into setup arcs
  against the clocks, which count the insertion as if it helped. The flat bound has at
  least 760 ps of slack at SS, more than twice the insertion.

Four-pipe derivative (dprx_p4)
------------------------------

``dprx_p4`` is handed over as a hard block of its own, 243.648 x 152.28 um, beside
``dprx``. Its module name differs, so both can sit in one SoC netlist. Everything above
holds for it, with the figures of this section, which are from run r10's final database
(``runs/r10_p4_closure.rst``), signed off with ``SIGNOFF PASS`` by ``signoff run
signoff/dprx_p4.toml``. The release run of 1.1 (``runs/release_1.1.rst``) rebuilt that
database byte for byte from a clean clone, so the figures are release 1.1's too.

Estimates
~~~~~~~~~

The 18 SRAMs are the same three kit macros with typical-only views, so the same caveats
apply, and every figure below that involves them is an estimate. The SRAM paths at the
final database (``scripts/sram_slack.tcl`` with its SPEF, functional mode, ps):

.. list-table:: SRAM paths of dprx_p4, run r10, *est.*
   :header-rows: 1

   * - macros
     - pins
     - setup at SS
     - hold at FF
   * - 8 x fakeram7_256x34 (deskew)
     - address, enables, write data
     - +249.1
     - +4.9
   * - 8 x fakeram7_256x34 (deskew)
     - read data
     - +110.4
     - +219.5
   * - 2 x fakeregfile_64x64 (FEC)
     - write address, data, enable
     - +519.5
     - +6.1
   * - 2 x fakeregfile_64x64 (FEC)
     - read address, enable
     - +470.8
     - +14.2
   * - 2 x fakeregfile_64x64 (FEC)
     - read data
     - +497.6
     - +187.5
   * - 8 x fakeregfile_128x64 (stream FIFOs)
     - write address, data, enable
     - +550.7
     - +5.6
   * - 8 x fakeregfile_128x64 (stream FIFOs)
     - read address, enable
     - +782.4
     - +8.1
   * - 8 x fakeregfile_128x64 (stream FIFOs)
     - read data
     - +1,259.8
     - +188.6

The tightest hold is again the deskew write data at FF (+4.9 ps), which a hold
requirement more than 4.9 ps above the view's flat 50 ps would break.

Clocks
~~~~~~

The clocks, the 20 ps allowance between ``clk_core`` and ``clk_axi`` and the SoC's duties
are those of ``dprx``. The Liberty models give these clock pins (rise figures, ps, fF):

.. list-table:: Clock pins in the Liberty models of dprx_p4, run r10
   :header-rows: 1

   * - clock
     - registers
     - pin load, SS / FF
     - insertion at SS
     - insertion at FF
   * - clk_core
     - 7,698
     - 3.1 / 3.6
     - 235.0 to 301.0
     - 147.4 to 198.4
   * - clk_axi
     - 565
     - 3.2 / 3.6
     - 253.0 to 279.5
     - 155.2 to 175.3
   * - clk_pix
     - 2,530
     - 3.1 / 3.5
     - 201.0 to 255.7
     - 124.4 to 164.9

The larger die makes the trees 20 to 35 ps longer at SS than in ``dprx``. Inside the
block ``clk_axi`` reaches its registers 3.5 ps after ``clk_core`` at SS and 5.2 ps
before it at FF (``make clock-check LEVEL=dprx_p4``), and the clock pins sit together on
M5 at x = 56.652 (``clk_core``), 57.036 (``clk_axi``) and 57.420 um (``clk_pix``).

Power and drop
~~~~~~~~~~~~~~

On the workload, with all four streams running, the block draws 175.5 mW at TT (*est.*).
The supply pins are 22 vertical M9 straps per net, 1.6 um wide at a 10.8 um pitch, from
y = 4.311 to 147.969 um, VDD at x = 10.32 + 10.8 k and VSS at 7.52 + 10.8 k for k = 0
to 21. The static drop, with ideal supplies on all 44 straps:

====  =======================  ===================================  =======================
rail  drop in the block        worst point                          left to the level above
====  =======================  ===================================  =======================
VDD   1.28% (8.96 mV) *est.*   FEC buffer, high half (156.0, 18.2)  1.72% (12.0 mV)
VSS   1.09% (7.63 mV) *est.*   FEC buffer, low half (180.6, 18.2)   1.91% (13.4 mV)
====  =======================  ===================================  =======================

Scan
~~~~

The eight chains keep the ports and domains of ``dprx`` and are longer (``make
scan-flush LEVEL=dprx_p4`` on the final netlist):

=======  ========  ===============  ===========================
chains   clock     flops per chain  scan_out against scan_in
=======  ========  ===============  ===========================
0 to 3   clk_core  1,539            inverted
4        clk_core  1,540            same
5        clk_axi   563              inverted
6, 7     clk_pix   1,264            same
=======  ========  ===============  ===========================

Shift mode meets hold and removal at every corner. The least margins are at FF: +1.6 ps
of hold into a FIFO read pointer synchroniser and +5.9 ps of removal at the core reset
synchroniser. The ``func`` hold margin is +3.1 ps at FF, at a lane input. As for
``dprx``, these were measured on the block alone, so the SoC should time ``dprx_p4``
flat at FF in both modes, and a hold miss found that way is closed by a hold ECO on the
block.

Pins and routing over the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All 855 signal pins are on the north edge, in the order of ``interface.rst`` (Four
pipes). Each pipe's 147 pixel pins stand over its own FIFO pair, alternating M5 and M7
at 0.224 um, and the lane, control and AXI pins share the west half at 0.383 um on M5
(``views/dprx_p4_pins.csv``). The abstract obstructs M1 to M9 over the block but for
strips at its edges (x from 2.712 to 240.936 um, y from 1.669 um to the north edge), so
the SoC routes nothing over it.

The Liberty models of ``dprx_p4`` are written the same way as those of ``dprx`` and have
the same limits: one clock-to-output arc per output, so hold at the outputs reads
optimistic, and reset arcs that count the clock insertion. For each output,
``scripts/output_hold_optimism.tcl`` takes the latest less the earliest arrival in flat
timing of r10's final database, without derates and over both edges, which bounds how
far the one arc can overstate the earliest output change (ps):

.. list-table:: Hold optimism of the output arcs of dprx_p4, run r10 (ps)
   :header-rows: 1

   * - outputs
     - at SS
     - at FF
   * - ``pix_data``, ``pix_valid``, ``pix_sof``, ``pix_eol``
     - 25.5 to 37.0
     - 12.1 to 15.6
   * - ``axi_rdata``, ``irq``
     - 20.8 to 32.0
     - 9.7 to 11.5
   * - ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``, ``axi_rvalid``
     - 92.3 to 118.6
     - 39.5 to 52.3

So the SoC should time hold on these outputs flat with the netlist, SPEF and
``dprx_p4_func.sdc``, or keep at least the last value of each row as hold margin at its
receiving flops.

Files
~~~~~

========================  ============================================================
file                      content
========================  ============================================================
``dprx_p4.lef``           abstract: outline, pins and obstructions
``dprx_p4_slow.lib``      timing model at SS
``dprx_p4_typ.lib``       timing model at TT, for integration at nominal conditions;
                          not signed off
``dprx_p4_fast.lib``      timing model at FF, for hold
``dprx_p4_func.sdc``      functional constraints, as read on the final database
``dprx_p4_shift.sdc``     scan shift constraints
``dprx_p4_pins.csv``      every block pin with its layer and centre
========================  ============================================================

They are written by ``make views LEVEL=dprx_p4`` and copied into ``views/`` by ``make
handoff LEVEL=dprx_p4``, which checks the pin list against the port table at P = 4. The
GDS, the netlist (24 MB) and the SPEF (154 MB) stay in ``build/dprx_p4/backend/``.

Functional ECO 1 (dprx_eco1, dprx_p4_eco1)
------------------------------------------

Release 1.2 hands over ``dprx_eco1`` and ``dprx_p4_eco1``, the two blocks with the
frame-start interrupt of functional ECO 1 and the repairs of five faults of releases 1.0
and 1.1. They replace ``dprx`` and ``dprx_p4`` in the SoC one for one: the module names
(``dprx``, ``dprx_p4``), ports, pins, pin order, outlines, supplies and clock pins are
those of the base blocks, and only the register map, a few behaviours and the timing
views change. The figures of this section are from run r13 for ``dprx_eco1``
(``runs/r13_eco1_repairs.rst``) and run r15 for ``dprx_p4_eco1``
(``runs/r15_p4_eco1_layout.rst``).

What changes for the SoC
~~~~~~~~~~~~~~~~~~~~~~~~

========================  ==============================================================
item                      change
========================  ==============================================================
``ID``                    version 2 in bits 15:8 (``32'hD921_0202`` and
                          ``32'hD921_0204``); software can tell the blocks apart by it
``IRQ_STATUS``            bits 8 to 7+P: frame start of pipe p written into its FIFO,
                          held until a ``clk_axi`` edge takes it, cleared by writing 1
``IRQ_ENABLE``            bits 8 to 7+P enable those bits into ``irq``
write strobe              byte 1 of ``axi_wstrb`` writes bits 15:8 of both registers;
                          software that writes these registers with all four strobes
                          and zeros in bits 15:8 sees no change
``irq``                   can now rise once per frame and pipe, when enabled, one
                          ``clk_axi`` edge after the bit is set; its timing arc is
                          unchanged in kind (a register output)
pipe configuration        a disable of any length lets ``PIPE_SIZE`` and the bits per
                          component change, and the enabling ``PIPE_CTRL`` write may
                          carry the new depth (A1)
core reset and AXI        a core-register read accepted on the first two ``clk_axi``
                          edges after ``rst_core_n`` falls, or a write accepted on the
                          first three, is answered at once (one edge more each if the
                          pin falls close to an edge); later ones wait for the end of
                          the reset, with one response each (A2)
counter clear             a ``FEC_CORRECTED`` or ``FEC_FAILED`` write keeps the count
                          taken at its accepting edge (F1)
flush and pixel reset     no second flush at the end of a flush (A3), and no overflow
                          bit from ``rst_pix_n`` alone (A4)
timing views              new Liberty, SDC and LEF files (below), with the clock pins'
                          insertion delays and every arc rewritten from the ECO's
                          final database
========================  ==============================================================

The bit comes ahead of ``pix_sof`` by the FIFO fill, up to 127 entries of the previous
frame, so the firmware should treat it as a frame arriving at the pipe (frame pacing, a
frame-rate monitor, the stream's start after an enable or an ACT). A change of
``PIPE_SIZE`` or of the bits per component still needs a disable (``interface.rst``).

Timing views
~~~~~~~~~~~~

The LEF and the pin list of ``dprx_eco1`` are equal to those of ``dprx``, and those of
``dprx_p4_eco1`` to those of ``dprx_p4``, so the floorplan and the routing over the
block do not change. The Liberty views are written again from each ECO's final database
(runs r13 and r15).

For ``dprx_eco1``: in the slow view the AXI handshake outputs (``axi_awready``,
``axi_wready``, ``axi_arready``, ``axi_rvalid``, ``axi_bvalid``) leave up to 15.1 ps later than in ``dprx``'s, ``axi_rdata[8]``,
``axi_rdata[9]`` and ``pix_valid[0]`` up to 5.9 ps later, and every other output at most
2.2 ps later (largest table value of each output). The block's worst output setup is
+426 ps at SS (``axi_rvalid``), so a SoC that met timing with ``dprx`` should still
check those outputs against its own budget.

For ``dprx_p4_eco1``: in the slow view ``axi_bvalid`` leaves up to 14.4 ps later than
in ``dprx_p4``'s, the other AXI handshake outputs up to 10.4 ps later,
``axi_rdata[4]``, ``axi_rdata[6]``, ``pix_sof[0]`` and ``axi_rdata[16]`` up to 8.5 ps
later, and every other output at most 4.9 ps later (largest table value of each
output). The block's worst output setup is +444 ps at SS (``axi_rvalid``), and the same
advice holds.
