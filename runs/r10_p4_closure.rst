r10: dprx_p4 from placement to sign-off
=======================================

Run r10 took the placed database of r09 (RTL ``053be6a`` at four pipes, flow of commit
``cea1706``) through the clock tree, global and detailed route, the ECO and its route,
fill and GDS, with no change to any stage script (``make cts grt route eco clean-route
finish views LEVEL=dprx_p4``). ``signoff run signoff/dprx_p4.toml --record`` on its
final database ended ``SIGNOFF PASS`` (29 checks), and every own check passed on it and
failed on its bad input. Slacks with SRAM paths rest on the typical-only views and are
estimates.

.. image:: r10_p4_routed.png

*Signal wire of the final GDS (``scripts/gds_picture.py``): M2 light blue, M3 green,
M4 orange, M5 red, M6 purple, M7 dark blue. The four FIFO pairs are the gaps in the
east half north of the middle, with the pixel buses running north over them on M5.*

Stages
------

====================  ==========  =========
stage                 wall (min)  peak (GB)
====================  ==========  =========
synth                 2.7         0.5
floorplan to scan     0.9         0.6
global_place          4.2         1.5
detail_place          2.5         1.9
4_cts                 5.1         2.0
5_1_grt               3.1         2.7
5_2_route             94.6        29.5
5_3_eco_clock         2.4         2.5
5_3_eco_shift         2.9         3.0
5_3_eco_repair        4.0         3.2
5_3_eco_route_1       14.5        28.7
5_3_eco_route_2       41.9        30.2
5_3_eco_shift_report  1.6         2.3
5_4_clean             2.3         2.6
6_final and GDS       1.0         1.9
views (5 sessions)    6.5         2.4
total                 190.5
====================  ==========  =========

The sign-off run took 24 minutes and the own checks about 15, so ``make signoff`` for
this level comes to about 3 h 50 min. The detailed route is the long pole: 95 minutes
at 8 threads and 30 GB, against 69 minutes and 24 GB for ``dprx``, because the design
has 30% more cells and 588 pixel pins. Both routes stay above 28 GB, so two levels
cannot route at once on this machine.

================  ==================================
route             markers after iterations 0, 1, ...
================  ==================================
5_2_route         31686, 5102, 3901, 129, 0
5_3_eco_route_2   555, 97, 91, 0
================  ==================================

The first ECO route attempt stopped after 14 minutes on DRT-1231 at the SE pin of
``g_pipe[2].u_pipe/u_unpacker/queue_data[2][72]``, a scan-enable net that the repair
had not touched, as in r07 and r08 of ``dprx``. The second attempt took that net's wire
up with the repaired nets and finished with no marker, so the clean-route stage had
nothing to route.

Hold repair: 2,636 buffers at the clock tree, 62 at global route, 80 in the ECO's
shift session (308 cells with their resizes) and 3 in its functional session.

Timing
------

The flow's own reports at the slow corner through the back end (ps):

=================  ========  =======  ===========  =============
stage              core      AXI      hold at FF   parasitics
=================  ========  =======  ===========  =============
clock tree         +10.1     +15.0    +4.6         estimated
global route       +11.2     +10.6    +3.5         global route
detailed route     +49.6     +21.8    -11.4        extracted
ECO route          +49.2     +23.8    +4.9         extracted
=================  ========  =======  ===========  =============

The routed database missed hold at FF on 8 core endpoints by up to 11.4 ps, which the
ECO's functional session repaired with 3 buffers (margin 5 ps). The sign-off's timing
of the final database, with 5% OCV:

==============  =======================  =======================  =========================================
mode, check     SS                       FF                       worst path (SS for setup, FF for hold)
==============  =======================  =======================  =========================================
func setup      +27.0                    +342.9                   ``axi_araddr[3]`` to ``u_regs/axi_rdata[1]``
func hold       +12.9                    +3.1                     ``lane_data[15]`` to the lane 0 gearbox
shift hold      +12.9                    +1.6                     pipe 3's read pointer into its synchroniser
shift removal   +25.0                    +5.9                     ``rst_core_n`` to its synchroniser
==============  =======================  =======================  =========================================

The worst setup path is the AXI read multiplexer after the 980 ps input budget, as in
``dprx`` (+38.9 ps there). The core paths have more than the AXI path. The shift hold
margin at FF is of the size that ``dprx`` signed off with (+1.8 ps there).

``make clock-check`` on the final database with extracted parasitics passes:
``clk_axi`` arrives 3.5 ps after ``clk_core`` at SS and 5.2 ps before it at FF (limit
25 ps). The ``clk_axi`` delay chain came out of the clock tree stage with 12 stages, and
the ECO's first session took one out on the extracted tree, where ``clk_axi`` had been
19.9 ps behind ``clk_core`` at SS (4.0 ps behind after).

======================  ==============  ==============  ==============
clock, SS               registers       mean (ps)       skew (ps)
======================  ==============  ==============  ==============
clk_core                7,698           279.1           49.7
clk_axi                 565             282.6           13.7
clk_pix                 2,530           243.5           30.9
======================  ==============  ==============  ==============

Long buses
----------

``make bus-slack LEVEL=dprx_p4`` on the final database with its SPEF (``5_4_clean.spef``),
setup at SS and hold at SS and FF (ps). ``doc/bus_plan.rst`` gives the routes and layers.

=========================  ========  ================
bus                        setup     hold, SS / FF
=========================  ========  ================
lane pins to front ends    +324.4    +33.9 / +5.3
front ends to deskew       +169.0    +28.6 / +6.2
deskew to FEC              +469.1    +29.7 / +7.6
framer to pipes            +332.2    +12.9 / +6.1
pixel outputs              +547.0    +88.8 / +38.9
configuration fan-out      +424.2    +69.3 / +7.6
=========================  ========  ================

The framer-to-pipes bus lost 74 ps between placement (+406.6) and the final database,
and still closes in its one station with 332 ps to spare.

Sign-off figures
----------------

==========================  =====================================================
figure                      value
==========================  =====================================================
cells                       85,007 in the final database; 76,702 as the size
                            check counts them (buffers and ties aside)
cell area                   11,479 um2
wire length                 482,272 um
SLVT share                  0.34% (292 cells, ``make vt-share``)
static drop                 VDD 1.28% (8.96 mV), VSS 1.09% (7.63 mV), *est.*
power                       175.5 mW at TT on the workload run, *est.*
DRC                         80 of the die's 400 windows drawn, no judged marker
==========================  =====================================================

.. image:: r10_p4_drop_vdd.png

*Static drop of VDD (``scripts/drop_map.py``): the worst points are the FEC buffers'
supply pins in the south, as in ``dprx``.*

Own checks on the final netlist and database
---------------------------------------------

======================================  ==============================================
check                                   result
======================================  ==============================================
``make check-floorplan``                48.3% at the floorplan, 49.9% placed, every
                                        pixel pin over its own pair, 8 chains
``make check-floorplan-pixels-bad``     fails with pipes 0 and 3 exchanged (294 pins)
``make scan-flush``                     8 chains (5 x 1,539 or 1,540, 563, 2 x 1,264)
``make fourstate-netlist``              pass on the final netlist, all four pipes
``make latency-netlist``                51 cycles (RTL 51)
``make vt-share``                       0.34%
``make clock-check``                    ``clk_axi`` 3.5 ps behind (SS), 5.2 ps ahead (FF)
======================================  ==============================================

Each ``-bad`` target failed as it must. ``signoff run signoff/dprx_p4.toml --release``
on the same database passed too (30 checks).

What was not checked: the sign-off's DRC judged 80 of the die's 400 windows, and two
more draws (``--only drc --seed 2`` and ``3``) passed, so 181 windows have been judged
(``scripts/drc_windows.py``) and 219 have not. The ``rtl`` check left 19 of 34,796
compare points of the FEC solver to random cycles, and the SRAM figures are estimates.
