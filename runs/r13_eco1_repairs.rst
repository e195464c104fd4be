Run r13: ECO 1 with the five repairs
====================================

Run r13 lays out ECO 1 again, now with the repairs of five RTL faults of releases 1.0 and
1.1 in its patch (A1, A2, F1, A3 and A4, listed in the README), on release 1.1's final
databases. This record covers ``dprx_eco1``. ``dprx_p4_eco1`` is not built yet: its base
level was being rebuilt from a clean build folder when this record was written (see the
end).

Base databases
--------------

The build folders were empty at the start, so both base levels were built again from the
commit of run r12 (``3c347eb``) in clean clones, with ``make place cts grt route eco
clean-route finish``. A watch script let one detailed route run at a time and held any
other with SIGSTOP until it ended. The ``dprx`` build took 2 h 58 min (largest process
24.0 GiB), longer than release 1.1's 1 h 53 min because a ``dprx_p4`` build, a testbench
helper's runs and CI shared the machine. Its detailed route gave the markers of the
release run after every iteration (23630, 3784, 2815, 92, 13, 7, 7, 0), as did its ECO
route (258, 78, 67, 2, 0). ``make eco-base-check LEVEL=dprx_eco1`` then found all 36 stage
keys and the final netlist's SHA-256 equal to release 1.1's, and the GDS has release 1.1's
size (129,854,586 bytes).

Netlist stage
-------------

The first netlist stage on the repaired patch added 1,687 cells and removed 1,217. The
report showed why: every ``u_regs/axi_rdata`` register had changed. Their next state
reads ``core_in_reset`` (the read wait and the resume), which the repair A2 takes from a
new synchroniser instead of the core reset net. The function of each cone was the same
up to that one leaf, but the stage copied all 32 cones with the address decode.

The stage now knows the nets that the patch moves to a new source in one unit
(``REWIRED`` in ``eco/plan.py``). It compares the new net as the old one when it looks for
changed endpoints, and moves that unit's loads of the old net to the new net. In the
final database the register unit has four loads on the core reset net (``u_regs/_3929_``,
``_3936_``, ``_3944_`` and ``_6215_``), the same four as in the synthesis. The first try
aliased the core reset net in both netlists, which made two lanes' lock counters look
changed, since synthesis had taken their reset from the net ahead of the buffer in one
netlist and behind it in the other. The alias now applies only to the new net, which
reads as the old net's function.

=========================================  ==============  ============
figure (``dprx_eco1``, netlist stage)      cones copied    load move
=========================================  ==============  ============
endpoints whose next state changes         151             119
gates copied                               1,489           653
start nets buffered for the new cells      186             114
cells added                                1,687           779
cells removed                              1,217           330
nets touched                               2,818           1,301
=========================================  ==============  ============

``signoff run`` with ``--only equiv`` on the netlist stage's database (a scratch copy of
the configuration with ``files.odb`` pointing at it) passed (6 items, 72 s), so the moved
loads and the copied cones match the patched RTL's synthesis before any layout. The frozen
table and the patch-size goals of ``signoff/dprx_eco1.toml`` were then set from these
figures.

Layout
------

Flow of commit ``a1348bb`` (ECO stages of ``mk/eco.mk`` unchanged since run r12 apart
from the netlist stage). The stages took 119 minutes (``scripts/run_summary.py --eco``),
most of it in the two detailed routes, which shared the machine with a ``dprx_p4`` base
build, CI and sign-off runs:

==========================  ==========  =========
stage                       wall (min)  peak (GB)
==========================  ==========  =========
synth                       3.7         0.4
netlist (dumps and edits)   0.7         1.1
eco_place                   0.1         0.5
eco_repair                  2.5         2.7
route 1 (detailed route)    43.0        24.1
route 1 clean-up            4.5         2.3
eco_shift                   4.0         2.9
eco_func                    3.9         2.5
route 2 (detailed route)    43.1        23.9
route 2 clean-up            2.8         2.3
6_final and GDS             1.2         1.6
views (five sessions)       7.3         2.0
==========================  ==========  =========

The first route left 2362, 390, 290, 18 and 0 markers after its iterations, the second
(the hold buffers' nets) 50, 45, 45 and 0. No attempt stopped on a pin without access.
Repair added 2 buffers (one slew repair) and found no setup miss. The shift session
repaired 16 endpoints below 6 ps, the lowest a read-address pin of pipe 0's FIFO macro
(0.8 to 9.0 ps), and the functional session one below 5 ps (``u_regs/irq_status[8]``,
2.2 to 9.6 ps), as in r12. The lists are ``reports/hold_endpoints_eco_*.txt``.

.. image:: r13_dprx_eco1_changes.png

*The ECO's 791 new cells (red) and the places of the 330 cells it removed (blue) on the
final layout of* ``dprx_eco1`` *(scripts/eco_picture.py), the whole die and the window
around them. They lie in the north half, beside the cells that they replace.*

.. image:: r13_dprx_eco1_changes_window.png

Sign-off
--------

``signoff run signoff/dprx_eco1.toml --record`` on the final database ended SIGNOFF PASS
(30 checks passed; ``antenna``, ``levels``, ``faults`` and ``record`` not applicable) in
22 minutes, and wrote its figures to ``runs/signoff.csv``.

=================================  ==================  ==================
figure (sign-off)                  ``dprx`` (1.1)      ``dprx_eco1`` r13
=================================  ==================  ==================
cells added / removed              n/a                 791 / 330
cells moved / resized              n/a                 0 / 0
nets rerouted                      n/a                 1,822
worst ``func`` setup, SS           +38.9               +34.4
``func`` hold, FF                  +3.2                +3.2
``shift`` hold, FF                 +1.8                +3.2
removal, FF                        +2.5                +2.5
IR drop VDD, *est.*                1.28%               1.28%
power, *est.*                      139.0 mW            139.1 mW
mutants caught (all, control)      n/a                 28 of 30, 18 of 20
=================================  ==================  ==================

The worst setup path is the base's, ``axi_araddr[3]`` to ``axi_rdata[0]``, 4.5 ps slower
than in the base, within the 10 ps of the target. The goals on the ``frozen`` figures
hold: 791 cells added (at most 1,168), 330 removed (at most 330), none moved or resized,
1,822 nets rerouted (at most 2,602).

The LEF and pin list equal ``dprx``'s. In the slow Liberty view the clock-to-output of
the AXI handshake outputs (``axi_awready``, ``axi_wready``, ``axi_arready``,
``axi_rvalid``, ``axi_bvalid``) is up to 15.1 ps later than the base's (largest table
value of each output, compared by a throwaway script). These outputs are gated by the
AXI reset, which also resets the new synchroniser and interrupt registers, but the path
was not traced to confirm that as the cause. r12's frame-start patch alone made them up
to 10.7 ps later. Their output setup keeps +426 ps at SS.

``make eco-slack-table LEVEL=dprx_eco1`` (E4), the worst lines of the per-endpoint table
from the two sign-off runs:

.. code-block:: text

   endpoint (axi_araddr to D, SS)             base ps    ECO ps   change
   axi_rdata[0]                                  38.9      34.4     -4.5
   axi_rdata[1]                                  47.0      40.0     -7.0
   axi_rdata[2]                                  72.9      63.6     -9.3
   axi_rdata[5]                                  61.1      53.8     -7.4
   event path endpoint (worst start, SS)                 base ps    ECO ps
   u_regs/axi_rdata[8] from axi_araddr[3]                   96.7      75.5
   u_core_status/event_pending[8] from u_core_reset...       new     367.3
   ECO worst over those and the event paths: 34.4 ps, -4.5 ps against the base
   PASS read path target

Its bad input used to slow ``axi_rdata[9]`` by 50 ps, which failed in r12 but passed
here, since that path now has +100.3 ps. It now slows the worst read path,
``axi_rdata[0]``, by 50 ps, and the table fails on it as it must (-15.6 ps).

``make signoff-own LEVEL=dprx_eco1`` passed every own check on the final database and
netlist, each also failing on its bad input: floorplan, keep-outs and chains, SLVT share
(0.32%), clock balance, four-state reset on the RTL and the final netlist, scan flush of
all 8 chains (8,243 scan flops, the 12 new ones included), and the latency run (51
cycles) on the RTL and the final netlist.

The bus plan's ``make bus-slack`` on the final database (``doc/bus_plan.rst``) gives
every bus within 6 ps of the base but the configuration fan-out, which loses 51 ps of
setup (+364.6 ps) on its new path into pipe 0's configuration load logic.

``dprx_p4_eco1``
----------------

The ``dprx_p4`` base was built in a second clean clone beside ``dprx``. Its stages up to
global route ran at once, and its detailed route was held by the watch script (SIGSTOP
at start, 93 MB resident) until ``dprx_eco1``'s routes had finished, since the two need
24 and 30 GB. It resumed at 04:45, was held again during ``dprx_eco1``'s sign-off run
(which needs about 16 GB), and was stopped at 05:42, since it could not end before the
session did. ``dprx_p4_eco1``'s base detailed route and ECO route, netlist stage, frozen
table, goals, layout, sign-off and views are still to do. The ``dprx_p4_eco1`` files in this checkout (views, frozen table, goals) are
run r12's, for the frame-start patch alone.

DRC windows
-----------

The sign-off's DRC judges 62 windows of the die. ``scripts/eco_changes.py`` lists the
changed boxes (791 new cells, 330 removed cells and 1,491 rerouted nets) and
``scripts/drc_windows.py --changes`` counts those in a judged window. One more draw
(``signoff run signoff/dprx_eco1.toml --only drc --seed 2``, 20 minutes) passed too:

===========================  ============  ====================
changed boxes in a window    default draw  with seed 2
===========================  ============  ====================
distinct windows             62            107
new cells                    386 of 791    590 of 791
removed cells' places        144 of 330    228 of 330
rerouted nets                990 of 1,491  1,261 of 1,491
===========================  ============  ====================

201 new cells and 230 rerouted nets lie in no judged window. A third draw was started
and stopped unfinished at the end of the session.

Not done
--------

* ``dprx_p4_eco1`` with the repaired patch (above).
* 201 of the 791 new cells and 230 of the 1,491 rerouted nets of ``dprx_eco1`` are in no
  DRC window judged so far.
* The surviving mutant of the flush exit (``doc/verification.rst``) has no pin-level
  test. ``make flush-unit`` catches it, but the sign-off runs only the top-level bench.
