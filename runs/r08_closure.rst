r08: closure of shift hold, clock balance and the ECO route
===========================================================

Run r07 left two misses: shift-mode hold into the first stages of the pixel-to-core
synchronisers (-18.1 ps at FF) and the own clock check (``clk_axi`` 56.3 ps behind
``clk_core`` at SS, limit 25 ps). Its ECO route also stopped once on DRT-1231 and then
rerouted the whole die in the same session. Run r08 took the RTL of commit ``053be6a``
from the placed database (same keys as r06 and r07) through a new clock tree stage,
global and detailed route and a new ECO, with the flow of commit ``b342c19``. Slacks with SRAM paths rest on the typical-only
views and are estimates.

Clock balance
-------------

The r07 tree read ``clk_core`` about 55 ps slower with estimated wires than once
extracted, against about 9 ps for ``clk_axi``. The path report of one ``clk_core``
register shows where: 43 ps of it is the port net. The tree builder puts the root near
the middle of the sinks, so the SDC's BUFx2 at the pin drove 150 um of wire (117 um for
``clk_pix``), which the M5 wire model reads at 30.5 fF and extraction at 19.9 fF::

    estimated  2   30.5  247.9  123.2  123.2 ^ clk_core (in)
    extracted  2   19.9  165.1   80.1   80.1 ^ clk_core (in)

The clock tree stage now puts a BUFx16f at the ``clk_core`` and ``clk_pix`` pins, and
sizes the ``clk_axi`` chain on the mean of the slow and fast leads (11 stages, against
14). That took most of the difference away, but the deeper ``clk_core`` tree still read
37 ps slower estimated than extracted, against 17 ps for ``clk_axi``, so the routed tree
had ``clk_axi`` 28.0 ps behind at SS. The ECO's first session now sizes the chain again
on the extracted tree: one stage came out.

=====================  ==========  ==========
``clk_axi`` behind     SS (ps)     FF (ps)
=====================  ==========  ==========
r07, final             56.3        43.7
r08, clock tree        10.4        -3.2
r08, routed            28.0        9.7
r08, final             11.3        -0.8
=====================  ==========  ==========

The paths between the two domains, with the 20 ps port skew in their uncertainty
(70 ps setup from ``clk_core`` to ``clk_axi``, 45 ps back, 28 ps hold both ways), on the
final database with its extracted parasitics:

=====================  ==============  ==============  =============  =============
paths                  setup, SS       setup, FF       hold, SS       hold, FF
=====================  ==============  ==============  =============  =============
clk_core to clk_axi    +206.6          +488.2          +41.8          +6.6
clk_axi to clk_core    +292.6          +578.6          +68.8          +9.7
=====================  ==============  ==============  =============  =============

Shift-mode hold
---------------

The ECO now repairs shift-mode hold in a session of its own that reads
``constraints/dprx_shift.sdc`` (``flow/eco_shift.tcl``), before the functional repair.
A first ECO of this run (hold margin 3 ps) left one scan input at -0.3 ps in the
flow's routed shift report, and a sign-off run on its final database found 16
endpoints missing by up to 15.8 ps at FF, into the same FIFO read pointer
synchronisers as r07. The shift SDC holds ``test_mode`` at 1, and
``test_mode`` is the test enable of the pipes' clock gates. OpenSTA passes no clock
through an ICG whose enable is held at 1, so the flow never timed the gated pixel
registers that launch into those synchronisers, while the sign-off did. The shift
session now leaves ``test_mode`` free, and its hold margin is 6 ps, about twice the 3.3 ps
that one scan input lost between the repair's estimates and the routed database.

Hold buffers in the final database, counted by instance from each stage's database
(``RSZ-0032`` under-reports the shift session's count):

==================  =====  ============
stage               mode   hold buffers
==================  =====  ============
clock tree          func   1,486
global route        func   40
ECO, shift session  shift  203
ECO, func session   func   3
total                      1,732
==================  =====  ============

The first ECO of this run added 47 shift and 10 functional hold buffers. A second,
with a 10 ps shift margin and ``test_mode`` still held, wanted 483 and was stopped once
the cause above was found.

ECO route
---------

The ECO used to route in the session that repaired, and on DRT-1231 it destroyed the
named net and called the router again in that session. The second call rerouted the
whole die (23,833 markers after its first iteration), which cost about 50 minutes and
left markers for the clean-route stage. The pin named, the SE pin of
``g_lane[3].u_frontend.u_gearbox/history[46]``, has the same neighbours in the routed
and the repaired placement, so no new cell took its access, and the repair had not
touched its net. What made the incremental router lose that access point was not
found.

The route now runs in a session of its own (``flow/eco_route.tcl``) from the saved,
repaired database. A stop on DRT-1231 writes the named net to a file and ends the
session, and the next attempt starts afresh with that net's wire taken up too. In r08
no attempt stopped.

======================  ======================================  ========
route                   markers after each iteration            wall
======================  ======================================  ========
detailed route          23,630, 3,784, 2,815, 92, 13, 7, 7, 0   63 min
ECO, first of this run  116, 66, 60, 0                          31 min
ECO, final              258, 78, 67, 2, 0                       28 min
clean route             nothing to reroute                      2 min
======================  ======================================  ========

The detailed route took 63 minutes against r07's 48 because a trial ECO route of r07's
database ran beside it for its first 25 minutes. The ECO route now costs 28 to 31
minutes, against 75 for r07's ECO and 30 more for its clean route.

Flow
----

Wall time and peak memory of each back-end stage (``scripts/run_summary.py``). Synthesis
and placement were not run again; their databases have the keys of r06 and r07.

====================  ==========  =========
stage                 wall (min)  peak (GB)
====================  ==========  =========
4_cts                 4.8         1.7      
5_1_grt               3.0         2.2      
5_2_route             63.3        23.8     
5_3_eco_clock         2.0         2.1      
5_3_eco_shift         2.5         2.5      
5_3_eco_repair        2.4         2.6      
5_3_eco_route_1       27.6        23.8     
5_3_eco_shift_report  1.5         1.9      
5_4_clean             2.1         2.1      
6_final               0.7         1.6      
6_final_gds           0.3         0.9      
views_abstract        2.2         2.0      
views_shift           0.6         1.4      
views_slow            1.2         1.4      
views_fast            1.4         1.4      
total                 115.7                
====================  ==========  =========

Global route (``5_1_grt``) with no overflow on any layer:

=====  ========  ========  =====
layer  resource  demand    usage
=====  ========  ========  =====
M2     432,388   188,784   43.7%
M3     679,122   220,634   32.5%
M4     640,480   139,433   21.8%
M5     617,545   47,966    7.8%
M6     458,316   48,618    10.6%
M7     487,211   1,338     0.3%
=====  ========  ========  =====

.. image:: r08_routed.png

*Signal wire of the final GDS (``scripts/gds_picture.py``): M2 light blue, M3 green,
M4 orange, M5 red, M6 purple, M7 dark blue.*

Sign-off
--------

``signoff run signoff/dprx.toml --record`` on the final database ended ``SIGNOFF PASS``
(29 checks passed, ``frozen``, ``antenna``, ``levels``, ``faults`` and ``record`` not
applicable), with an empty pending list, and wrote ``runs/signoff.csv``. A second run
with ``--release`` on the same database passed too (30 checks, ``record`` within its
bounds of the file just written). The worst path
of each mode and corner:

=====  ======  =======  ========  ==============================================================
mode   corner  check    slack     path
=====  ======  =======  ========  ==============================================================
func   SS      setup    +38.9     ``axi_araddr[3]`` to ``u_regs/axi_rdata[0]``
func   SS      hold     +18.5     lane 3 descrambler ``keystream[107]`` to pipe 0 ``write_pointer_gray[0]`` SI
func   TT      setup    +226.9    deskew lane 3 SRAM ``rd_out[33]`` to ``u_deskew/read[3]`` (*est.*)
func   TT      hold     +11.0     framer ``table_entries[4]`` to ``table_entries[1]`` SI
func   FF      setup    +323.8    as at TT (*est.*)
func   FF      hold     +3.2      ``lane_data[42]`` to lane 1 gearbox ``word_q[9]``
shift  SS      hold     +4.0      ``scan_in[4]`` to pipe 1 FIFO ``frame_start_bits[49]`` SI
shift  SS      removal  +21.4     ``rst_core_n`` to ``u_core_reset.stage2`` SETN
shift  TT      hold     +6.6      as at SS
shift  TT      removal  +8.5      as at SS
shift  FF      hold     +1.8      ``scan_in[0]`` to lane 0 gearbox ``word_q[22]`` SI
shift  FF      removal  +2.5      as at SS
=====  ======  =======  ========  ==============================================================

The FIFO read pointer synchronisers, which missed by 18.1 ps in r07, now have at least
6 ps at FF in the flow's routed shift report. Shift hold and removal at FF are thin
(+1.8 and +2.5 ps).

=============  ========================================================================
check          figure
=============  ========================================================================
ir             VDD 1.28% (8.93 mV at the FEC buffer SRAM), VSS 1.10% (7.70 mV), *est.*
power          139.06 mW at TT on the workload run, *est.*
drc            0 markers in the judged rules, 62 of 308 windows, 59,034 in stock rules
routing        0 opens, 0 shorts, 378,855 um of wire, 708,601 vias
size           65,943 cells in the final netlist (211 SLVT, 0.32%)
=============  ========================================================================

Static drop of VDD (``scripts/drop_map.py``):

.. image:: r08_drop_vdd.png

Own checks on the final netlist and database (``make signoff-own``): scan flush (all 8
chains), four-state reset on the RTL and the final netlist, latency (51 cycles on the
RTL and the final netlist), SLVT share (0.32%), floorplan (48.5% at the floorplan) and
the clock check (``clk_axi`` 11.3 ps behind ``clk_core`` at SS, 0.8 ps ahead at FF)
pass, and each failed on its bad input. Every long bus meets setup and hold with the
slacks in ``doc/bus_plan.rst``.

Rebuild from a clean clone
--------------------------

To check that r08 rebuilds from committed files, a clean clone of commit ``01b8472``
with an empty ``build/`` started ``make signoff``. Up to the session's end it had
written byte-identical databases to r08's at every stage it reached: placement, clock
tree, global route, detailed route (the same 23,630, 3,784 and 2,815 markers) and the
three repair sessions of the ECO, whose saved database feeds the ECO route. The SPEF
differed only in its date line, and the synthesised netlist only in the source paths
of its attributes. The ECO route, GDS, views and the sign-off run of that rebuild did
not finish in that session. The release run of commit ``c59b275``
(``runs/release_1.0.rst``) later ran the whole ``make signoff`` from a clean clone and
wrote the same databases and views. The stage times of the ``01b8472`` rebuild, which
include synthesis and placement that r08 did not repeat:

==============  ==========  =========
stage           wall (min)  peak (GB)
==============  ==========  =========
synth           2.2         0.4
floorplan       0.1         0.5
macros          0.1         0.5
pins            0.1         0.5
taps            0.1         0.4
power           0.2         0.5
scan_swap       0.2         0.5
global_place    3.0         1.3
scan_stitch     0.2         0.5
detail_place    2.3         1.6
4_cts           5.0         1.7
5_1_grt         2.6         2.2
5_2_route       69.6        23.5
5_3_eco_clock   2.2         2.1
5_3_eco_shift   2.6         2.5
5_3_eco_repair  2.6         2.6
==============  ==========  =========

Its detailed route ran beside CI and a sign-off run for its first half hour. With r08's
later stages (about an hour more to the end of the own checks), a whole ``make signoff``
takes about 2 hours 40 minutes, most of it in the two detailed routes.
