Run r15: dprx_p4_eco1 laid out with the five repairs
====================================================

Run r15 lays out the repaired ECO 1 patch on release 1.1's ``dprx_p4`` database and
signs ``dprx_p4_eco1`` off, which run r14 left after its netlist stage. The build folder
was empty at the start, so the base level was built again first. Flow and patch of
commit ``0dc2657`` (the ECO stages, patch, frozen table and goals as committed in run
r14).

Base database of dprx_p4
------------------------

``make place LEVEL=dprx_p4`` and ``make cts grt route eco clean-route finish
LEVEL=dprx_p4`` in an empty build folder took 2 h 0 min on a quiet machine (ECO
synthesis ran beside placement): placement stages 9 minutes, detailed route 57 minutes
at 8 threads (largest process 29.3 GiB), the base's ECO sessions and ECO route 27
minutes. The detailed route gave release 1.1's markers after every iteration (31686,
5102, 3901, 129, 0), its first ECO route attempt stopped on DRT-1231 at the SE pin of
``g_pipe[2].u_pipe/u_unpacker/queue_data[2][72]`` as in the release, and the second
ended with 555, 97, 91 and then 0 markers. After the ECO, ``make eco-base-check
LEVEL=dprx_p4_eco1`` found the base up to date and its 36 stage keys, times and final
netlist equal to release 1.1's, and failed on a release list with one key altered, as
it must.

Netlist stage
-------------

The netlist stage gave run r14's figures (219 changed endpoints, 1,393 cells added, 657
removed, 2,254 nets touched), and ``make eco-frozen-table LEVEL=dprx_p4_eco1`` wrote a
frozen table equal to the committed one byte for byte, so the goals set in run r14 hold
for this layout.

Layout
------

The ECO stages took 89 minutes (``scripts/run_summary.py --eco build/dprx_p4_eco1``),
most of it in the two detailed routes at 14 threads:

==========================  ==========  =========
stage                       wall (min)  peak (GB)
==========================  ==========  =========
synth                       2.3         0.5
netlist (dumps and edits)   0.7         1.4
eco_place                   0.1         0.7
eco_repair                  2.4         3.3
route 1 (detailed route)    35.5        30.1
route 1 clean-up            3.0         2.7
eco_shift                   2.3         3.5
eco_func                    2.2         3.1
route 2 (detailed route)    30.4        30.1
route 2 clean-up            3.0         2.7
6_final and GDS             0.8         1.9
views (five sessions)       5.8         2.4
==========================  ==========  =========

(The summary script labels the second route's log ``5_3_eco_route_1`` without the
``route 2`` prefix; the rows above are named by the folder each log is in.)

The first route left 4797, 746, 575, 50, 1, 1 and 0 markers after its iterations, the
second (the hold buffers' nets) 116, 50, 48 and 0. No attempt stopped on a pin without
access. Repair inserted 7 buffers on 3 nets and found no setup miss (worst ``clk_core``
setup +49.2 ps on the repair's estimate). The shift session repaired 41 endpoints below
6 ps, the lowest a read-address pin of pipe 2's FIFO macro (-2.7 to 8.0 ps), and the
last after repair ``g_lane[0]`` gearbox ``word_q[15]`` (5.2 to 6.3 ps, a lane input
path). The functional session found no endpoint below 5 ps. The lists are
``reports/hold_endpoints_eco_*.txt``.

.. image:: r15_dprx_p4_eco1_changes.png

*The ECO's 1,430 new cells (red) and the places of the 657 cells it removed (blue) on
the final layout of* ``dprx_p4_eco1`` *(scripts/eco_picture.py), the whole die and the
window around them. They lie in the north half, beside the register unit and along the
four pipes' configuration registers, in front of the FIFO macros.*

.. image:: r15_dprx_p4_eco1_changes_window.png

Sign-off
--------

``signoff run signoff/dprx_p4_eco1.toml --record --out build/dprx_p4_eco1/signoff/full``
on the final database ended SIGNOFF PASS (30 checks passed; ``antenna``, ``levels``,
``faults`` and ``record`` not applicable) in 20 minutes, and wrote its figures to
``runs/signoff.csv``.

=================================  ==================  ========================  ====================
figure (sign-off)                  ``dprx_p4`` (1.1)   ``dprx_p4_eco1`` r12      ``dprx_p4_eco1`` r15
                                                       (frame start only)        (with the repairs)
=================================  ==================  ========================  ====================
cells added / removed              n/a                 298 / 113                 1,430 / 657
cells moved / resized              n/a                 0 / 0                     0 / 0
nets rerouted                      n/a                 816                       3,267
worst ``func`` setup, SS           +27.0               +29.0                     +25.9
``func`` hold, FF                  +3.1                +3.2                      +3.1
``shift`` hold, FF                 +1.6                +3.2                      +3.1
removal, FF                        +5.9                +5.9                      +5.7
IR drop VDD, *est.*                1.28%               1.28%                     1.28%
power, *est.*                      175.5 mW            175.5 mW                  175.7 mW
wire length                        482,272 um          484,939 um                493,966 um
mutants caught (all, control)      n/a                 27 of 30, 18 of 20        27 of 30, 18 of 20
=================================  ==================  ========================  ====================

The worst setup path is ``axi_araddr[2]`` to ``u_regs/axi_rdata[10]``, +25.9 ps, 1.1 ps
below the base's worst read path, within the 10 ps of the target. The goals on the
``frozen`` figures hold: 1,430 cells added (at most 2,089), 657 removed (at most 657),
none moved or resized, 3,267 nets rerouted (at most 4,508). The mutants check's five
survivors are those of release 1.1 at four pipes (``doc/verification.rst``, Four pipes).
Coverage is 933 of 939 lines and 410 of 415 branches.

The LEF and the pin list equal ``dprx_p4``'s. In the slow Liberty view, compared with
``dprx_p4``'s by the largest table value of each output (a throwaway script), the AXI
handshake outputs leave later: ``axi_bvalid`` by 14.4 ps, ``axi_rvalid``,
``axi_arready``, ``axi_wready`` and ``axi_awready`` by 10.0 to 10.4 ps; ``axi_rdata[4]``,
``axi_rdata[6]``, ``pix_sof[0]`` and ``axi_rdata[16]`` by 5.8 to 8.5 ps; every other
output by at most 4.9 ps. The block's worst output setup is +444.1 ps at SS
(``axi_rvalid``). As on ``dprx_eco1``, the cause of the handshake outputs' delay was not
traced.

``make eco-slack-table LEVEL=dprx_p4_eco1`` (E4), the worst lines of the per-endpoint
table from the base's and the ECO's sign-off timing:

.. code-block:: text

   endpoint (axi_araddr to D, SS)             base ps    ECO ps   change
   axi_rdata[0]                                  27.2      45.9     18.7
   axi_rdata[1]                                  27.0      47.1     20.2
   axi_rdata[6]                                  65.4      38.9    -26.5
   axi_rdata[10]                                 56.5      25.9    -30.7
   event path endpoint (worst start, SS)                          base ps    ECO ps
   u_core_status/event_pending[10] from u_dprx/u_core_reset...       new     205.4
   u_regs/irq_enable[11] from axi_awaddr[9]                          new     367.1
   base worst axi_araddr to axi_rdata: 27.0 ps
   ECO worst over those and the event paths: 25.9 ps, -1.1 ps against the base (target no worse than -10)
   PASS read path target

Its bad input (the worst read path 50 ps slower) fails as it must.

``make signoff-own LEVEL=dprx_p4_eco1`` passed every own check on the final database and
netlist, each also failing on its bad input: floorplan, keep-outs, pixel pins and chains,
SLVT share (0.34%), clock balance (``clk_axi`` skew 13.4 ps slow, 13.3 ps fast), four-state
reset on the RTL and the final netlist, scan flush of all 8 chains (10,805 scan flops, the
18 new ones included), and the latency run (51 cycles) on the RTL and the final netlist.

The bus plan's ``make bus-slack`` on the final database with its extracted parasitics
(``doc/bus_plan.rst``) gives every bus within 1.5 ps of the base but the configuration
fan-out, which loses 149.5 ps of setup (+274.7 ps, from ``u_regs/pipe_height[39]`` to
pipe 3's ``pix_last_line[11]``) on its new path through the copied load logic of the
repair A1.

DRC windows
-----------

The sign-off's DRC judged 80 of the die's 400 windows and passed. Eight more draws
(``signoff run signoff/dprx_p4_eco1.toml --only drc --seed N``, N = 2 to 9, four at a
time) and ``scripts/drc_windows.py --changes`` over the changed boxes of
``scripts/eco_changes.py`` (1,430 new cells, 657 removed cells' places and the 2,602
rerouted nets that it finds with wiring) give:

===========================  ==============  ==============  ==============  ==============
changed boxes in a window    default draw    with seed 2     with seeds 2-5  with seeds 2-9
===========================  ==============  ==============  ==============  ==============
distinct windows             80              138             218             265
new cells                    565 of 1,430    723 of 1,430    1,386 of 1,430  1,400 of 1,430
removed cells' places        259 of 657      310 of 657      572 of 657      615 of 657
rerouted nets                1,344 of 2,602  1,614 of 2,602  2,546 of 2,602  2,560 of 2,602
===========================  ==============  ==============  ==============  ==============

Each draw passed, on 80 windows, in 18 to 20 minutes (2.9 GB each, beside other draws
and CI). 30 new cells, 42 removed cells' places and 42 rerouted nets are still in no
judged window. ``scripts/drc_windows.py`` prints the first 20 of them, all new cells:
11 lie along the north edge west of the register unit, around (58 to 85, 143 to 148) um,
where hold buffers, the new core reset synchroniser of the register unit and copied
gates sit, 4 in pipe 0's configuration logic, one in pipe 3's, 2 beside the deskew unit
and 2 elsewhere. The last four draws added 14 new cells.

Not done
--------

* Release 1.2 is not cut.
* The cause of the later clock-to-output of the AXI handshake outputs in the slow views
  of both ECO levels was not traced.
