r06: first full pass to GDS and the complete sign-off run
=========================================================

The RTL of commit ``053be6a`` (the flush request registered ahead of its synchroniser)
went from synthesis to GDS with the stage scripts of commit ``9ed4265``, on a new
machine with an empty ``build/``. Then ``signoff run signoff/dprx.toml`` ran every
group in both modes at SS, TT and FF, and the own checks ran on the final netlist.
Slacks with SRAM paths rest on the typical-only views and are estimates.

.. image:: r06_routed.png

*Signal wire of the final GDS (``scripts/gds_picture.py``): M2 light blue, M3 green,
M4 orange, M5 red, M6 purple, M7 dark blue. The SRAMs have no GDS of their own and show
as the gaps along the south edge and in the east.*

Flow
----

===============  ====================================================  ===========  ========
stage            result                                                time         peak
===============  ====================================================  ===========  ========
synthesis        66,646 cells, 12,734 um2                              about 3 min
placement        core +82.8 ps, AXI +102.1 ps, pixel +556.9 ps (SS)
clock tree       core +17.3 ps setup (SS), +3.3 ps hold (FF)           250 s        1.8 GB
global route     no overflow; core +13.3 ps (SS), +5.1 ps hold (FF)    about 3 min
detailed route   24,078, 3,775, 2,750, 118, 1, 0 markers                48 min       24.8 GB
ECO              21 hold buffers; route stopped once on DRT-1231       71 min       26.8 GB
clean route      141 nets rerouted: 391, 47, 37, 0 markers             29 min       24.9 GB
fill and GDS     65,928 cells, 52% of the core                         1 min        1.7 GB
===============  ====================================================  ===========  ========

Global route kept half of M2's tracks and 35% of M3's back for the router this time
(a quarter before), because r05 spent its iterations on M2 end-of-line keep-outs and M3
spacing. Usage was then 43.7% on M2, 32.4% on M3, 21.8% on M4, 7.9% on M5, 10.6% on M6
and 0.3% on M7, with no overflow on any layer. The detailed route converged in five
iterations (r05 still had 3,959 markers after three), and the signal wire stayed on M2
to M7 (95,426 um on M2, 134,302 um on M3, 92,434 um on M4 after the ECO).

After extraction the fast corner missed hold by 18.8 ps on 38 AXI endpoints and by
0.9 ps on 3 core endpoints. ``clk_core``'s tree came out about 55 ps faster than the
clock wire estimate had made it (mean 286 ps at SS, against 340 ps after the tree),
while the ``clk_axi`` delay chain, which is mostly cells, stayed at 342 ps, so
``clk_axi`` now trails ``clk_core`` by 55.9 ps at SS and 43.4 ps at FF. The ECO's 21
hold buffers closed that. The balance target for ``clk_axi`` should be taken from
extracted latency in the next tree.

The ECO's detailed route stopped once with ``[ERROR DRT-1231] Pin
g_lane\[3\].u_frontend.u_gearbox/history\[46\]$_DFF_P_/SE does not have access
point`` on a net the repair had not touched. The script took that net up and routed
again in the same session, which rerouted everything and left 127 markers that later
iterations no longer worked on. The clean-route stage read those markers in a new
session, took up their 141 nets and routed them to zero markers.

Sign-off
--------

Every group ran, and the verdict was ``SIGNOFF FAIL``. Only shift-mode slack failed on
the design itself. The other failures were pending rows, written before any routed
layout existed, under which nothing failed any more, and ``record`` had no row yet in
``runs/signoff.csv``. Those rows are now removed, and ``signoff/pending`` holds the two
slack misses and the record.

=============  =======  ======================================================
check          result   figure or note
=============  =======  ======================================================
lock           pass
design         pass
bench          pass     121.97 payload bits per core cycle
coverage       pass
mutants        pass     see ``doc/verification.rst``
gatesim        pass     synthesised and final netlists
size           pass     66,632 cells after synthesis
equiv          pass     scan held off
rtl            pass     17 of 26,274 compare points on random cycles only
structure      pass     listed constant outputs and unread inputs only
crossings      pass     the flush request is now a checked synchroniser
placement      pass
macros         pass
grid           pass
routing        pass     no marker, open or short
antenna        pass     the kit has no antenna rules
power          pass     139.04 mW on the workload (estimate: SRAMs at 4 mW)
ir             pass     VDD 1.28% (8.93 mV), VSS 7.70 mV, limit 3%
drc            pass     62 of 308 windows drawn by the tool
lvs            pass     metal and vias traced to the cells' pins
corners        pass
parasitics     pass
slack          fail     shift mode only, see below
clocks         pass
electrical     pass
sdc            pass
constrained    pass
exceptions     pass
=============  =======  ======================================================

Worst slack of each mode and corner (``timing/MODE/CORNER/sta.tsv`` of the run, ps):

=====  ======  =======  ========  ==============================================================
mode   corner  check    slack     path
=====  ======  =======  ========  ==============================================================
func   SS      setup    +6.6      ``axi_araddr[3]`` to ``u_regs/axi_rdata[0]``
func   SS      hold     +12.6     lane 3 ``good_count[3]`` to pipe 0 FIFO ``frame_start_bits[89]`` SI
func   TT      setup    +227.3    ``axi_araddr[3]`` to ``u_regs/axi_rdata[0]``
func   TT      hold     +8.6      as at SS
func   FF      setup    +337.3    ``axi_araddr[2]`` to ``u_regs/axi_rdata[31]``
func   FF      hold     +1.0      ``lane_data[47]`` to lane 1 gearbox ``word_q[14]``
shift  SS      hold     -39.6     ``scan_in[5]`` to ``u_regs/vc_shadow[130]`` SI (9 endpoints)
shift  SS      removal  -75.6     ``rst_axi_n`` to ``u_axi_reset.stage1`` SETN (6 endpoints)
shift  TT      hold     -32.8     ``scan_in[5]`` to ``u_regs/vc_shadow[130]`` SI (22 endpoints)
shift  TT      removal  -58.5     as at SS
shift  FF      hold     -28.7     ``scan_in[0]`` to lane 0 gearbox ``word_q[22]`` SI (24 endpoints)
shift  FF      removal  -49.0     as at SS
=====  ======  =======  ========  ==============================================================

Shift-mode setup has more than 6 ns to spare at every corner. The two shift misses
have one cause. The flow repairs hold against the functional SDC, which holds the scan
inputs low and takes the resets as asynchronous (false path for hold), while the shift
SDC times both from each domain's mean clock arrival with no minimum delay. Nothing in
the flow saw those checks. The ECO now adds them as the shift SDC states them and
repairs hold again (run r07).

Static drop of VDD at the workload's power, worst per 2 um square
(``scripts/drop_map.py``, white for none up to dark red for 8.93 mV). The worst points
are the SRAMs' supply pins, each taken at 4 mW:

.. image:: r06_drop_vdd.png

Own checks
----------

All ran on the final netlist (``build/backend/6_final.v``), and each was also seen to
fail on its bad input in the same run.

=====================  =======  ================================================
check                  result   figure
=====================  =======  ================================================
scan flush             pass     8 chains complete (5 core, 1 AXI, 2 pixel)
four-state reset       pass     netlist run 72 s; RTL run passes too
latency                pass     51 cycles on the RTL and the final netlist
SLVT share             pass     0.31% (207 of 65,928 cells)
floorplan              pass     48.5% at the floorplan, 50.6% after placement
clock report           n/a      skew 34.4 ps (clk_core, SS), worst pin slew 49.2 ps
=====================  =======  ================================================

Not done in this run: the hand-off views were written after the sign-off run
(``make views``) and were not compared with anything; the bus slacks of
``doc/bus_plan.rst`` come from ``make bus-slack`` on this database.
