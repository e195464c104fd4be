Release 1.1
===========

Release 1.1 is commit ``da1e25c``. It holds two signed-off blocks built from the same
RTL (commit ``053be6a``): ``dprx`` at two stream pipes, as in release 1.0, and the
derivative ``dprx_p4`` at four. The flow is that of runs r08 and r10 with the level as a
parameter (commit ``cea1706``), and the hand-off views of both levels are those that this
release run wrote again. Commits after ``da1e25c`` change run records, documents and
report scripts only.

Release run
-----------

Two clean clones of commit ``da1e25c``, each with an empty ``build/`` (a plain folder in
the clone), ran ``make signoff`` on 15 cores, one level each: ``make signoff
SIGNOFF_LEVELS=dprx_p4`` in the first, ``make signoff SIGNOFF_LEVELS=dprx`` in the
second. Each ran once, whole: synthesis, placement, clock tree, global and detailed
route, ECO, GDS, the hand-off views, the full sign-off run and the own checks. The two
levels' detailed routes take 24 and 30 GB and the machine has 48, so the second clone
was started while the first was in its last ECO route attempt, and its detailed route
began after that attempt had ended (a watch script would have held it with SIGSTOP
otherwise; it never had to). No route of one level ran beside a route of the other.
Wall time and largest process of each ``make signoff``, from ``/usr/bin/time``:

=========  ==========================  =====================  =================  ===============
level      started, ended (UTC)        wall time              largest process    exit status
=========  ==========================  =====================  =================  ===============
dprx_p4    21 Dec 21:10, 22 Dec 00:32  3 h 21 min (12,083 s)  31,254,036 KiB     0
dprx       21 Dec 23:41, 22 Dec 01:34  1 h 53 min (6,785 s)   24,717,948 KiB     0
=========  ==========================  =====================  =================  ===============

Stage times and peak memory of ``dprx_p4``, from ``scripts/run_summary.py`` on the
release build (peak memory in GiB of the stage's largest process):

====================  ==========  =========
stage                 wall (min)  peak (GB)
====================  ==========  =========
synth                 3.0         0.5
floorplan             0.1         0.6
macros                0.1         0.5
pins                  0.1         0.5
taps                  0.1         0.5
power                 0.2         0.6
scan_swap             0.1         0.6
global_place          3.7         1.5
scan_stitch           0.1         0.5
detail_place          3.5         1.9
4_cts                 5.8         2.0
5_1_grt               3.2         2.7
5_2_route             91.6        29.8
5_3_eco_clock         2.0         2.5
5_3_eco_shift         2.3         3.0
5_3_eco_repair        2.6         3.1
5_3_eco_route_1       10.5        28.5
5_3_eco_route_2       27.8        29.3
5_3_eco_shift_report  1.3         2.3
5_4_clean             1.8         2.6
6_final               0.5         1.9
6_final_gds           0.2         1.0
views_abstract        1.8         2.4
views_shift           0.4         1.5
views_slow            0.9         1.7
views_typ             0.9         1.7
views_fast            0.9         1.7
total                 165.4
====================  ==========  =========

The stages add up to 165 minutes; the sign-off run took 24 minutes and the own checks
12. The detailed route (92 minutes at 8 threads) is most of it. The first ECO route
attempt stopped after 10.5 minutes on DRT-1231 at the SE pin of
``g_pipe[2].u_pipe/u_unpacker/queue_data[2][72]``, as in r10, and the second took that
net's wire up too and finished with no marker. Both ECO route attempts ran faster than
in r10 (14.5 and 41.9 minutes there), with the same result byte for byte; r10's shared
the machine with other runs.

Stage times and peak memory of ``dprx``, likewise:

====================  ==========  =========
stage                 wall (min)  peak (GB)
====================  ==========  =========
synth                 1.8         0.4
floorplan             0.1         0.5
macros                0.1         0.5
pins                  0.1         0.5
taps                  0.1         0.4
power                 0.2         0.5
scan_swap             0.1         0.5
global_place          1.8         1.3
scan_stitch           0.1         0.5
detail_place          1.3         1.6
4_cts                 2.7         1.7
5_1_grt               1.8         2.2
5_2_route             56.0        23.3
5_3_eco_clock         1.2         2.1
5_3_eco_shift         1.6         2.5
5_3_eco_repair        2.0         2.6
5_3_eco_route_1       21.9        23.6
5_3_eco_shift_report  0.9         1.9
5_4_clean             1.3         2.1
6_final               0.5         1.6
6_final_gds           0.2         0.9
views_abstract        1.3         2.0
views_shift           0.3         1.4
views_slow            0.6         1.4
views_typ             0.6         1.4
views_fast            0.6         1.4
total                 99.2
====================  ==========  =========

The stages add up to 99 minutes; the sign-off run took 8 minutes and the own checks 6.
Every stage ran faster than in the release run of 1.0 (145 minutes there, detailed route
69 and ECO route 35), with the same results; that run shared the machine with DRC runs,
and during this one only ``dprx_p4``'s last ECO route minutes, its sign-off runs and
its own checks ran beside ``dprx``, in ``dprx``'s first 67 minutes.

Hold buffers and router markers are those of release 1.0 and r08 for ``dprx`` and of
r10 for ``dprx_p4``:

=======  ==============  =====  =======================  ===========
level    stage           mode   hold buffers (RSZ-0032)  cells added
=======  ==============  =====  =======================  ===========
dprx     4_cts           func   1486                     not counted
dprx     5_1_grt         func   40                       not counted
dprx     5_3_eco_shift   shift  11                       203
dprx     5_3_eco_repair  func   3                        3
dprx_p4  4_cts           func   2636                     not counted
dprx_p4  5_1_grt         func   62                       not counted
dprx_p4  5_3_eco_shift   shift  80                       308
dprx_p4  5_3_eco_repair  func   3                        4
=======  ==============  =====  =======================  ===========

=======  ===============  ==================================
level    route            markers after iterations 0, 1, ...
=======  ===============  ==================================
dprx     5_2_route        23630, 3784, 2815, 92, 13, 7, 7, 0
dprx     5_3_eco_route_1  258, 78, 67, 2, 0
dprx     5_4_clean        no route
dprx_p4  5_2_route        31686, 5102, 3901, 129, 0
dprx_p4  5_3_eco_route_1  stopped on DRT-1231
dprx_p4  5_3_eco_route_2  555, 97, 91, 0
dprx_p4  5_4_clean        no route
=======  ===============  ==================================

Against runs r10 and r08
------------------------

The flow is deterministic at its fixed thread counts.

``dprx_p4`` against r10, the two build folders compared file by file with ``cmp``: every
database of the release build (the synthesised database, the nine placement stages from
``floorplan`` to ``detail_place``, clock tree, global route, detailed route, the ECO's
clock and shift sessions, its unrouted and routed databases, the clean route and
``6_final.odb``), every report of the flow and the back end, ``6_final.def``,
``6_final.v`` and the eight views other than the SPEF are byte for byte equal to those of
run r10, whose final database was signed off. The four SPEF files (detailed route, ECO,
clean route and the view) differ only in their ``*DATE`` line. The GDS differs in 1,080
bytes; ``scripts/gds_compare.py`` finds them all in the time stamps of the library
header and of 179 structure headers, and the rest of its 16,158,028 records equal. The
synthesised netlist differs only in the source paths of its attributes. Every figure of
``runs/r10_p4_closure.rst`` therefore holds for the release as well.

``dprx`` against release 1.0 and r08, whose build folders are no longer on the machine:
the final netlist (``views/dprx.v``) has release 1.0's SHA-256, and the seven committed
views, unchanged since release 1.0, were written again byte for byte (``rebuilt``). The
GDS has release 1.0's size (129,854,586 bytes) and the SPEF is one byte longer, the
length of the weekday in its ``*DATE`` line. The stage results above (hold buffers,
router markers at every iteration) and every figure of the sign-off run equal release
1.0's. Run r11 had already found the databases and reports of both flows byte for byte
equal through global route. So ``dprx`` builds from the level-aware files of release 1.1
as it built for release 1.0, and every figure of ``runs/r08_closure.rst`` and
``runs/release_1.0.rst`` holds for release 1.1.

Sign-off
--------

The sign-off run inside each ``make signoff`` ended ``SIGNOFF PASS``:

* ``dprx_p4``: 29 checks passed (``lock``, ``frozen``, ``antenna``, ``levels`` and
  ``faults`` not applicable). ``rebuilt`` found the seven committed views in ``views/``
  equal to those the release build had just written, and ``record`` passed against r10's
  rows of ``runs/signoff.csv``; every figure of the run is r10's.
* ``dprx``: 29 checks passed, with the same checks not applicable. ``rebuilt`` found its
  seven committed views equal to those just written, and ``record`` passed against r08's
  rows; every figure of the run is release 1.0's.

``signoff run signoff/dprx_p4.toml --release`` and ``signoff run signoff/dprx.toml
--release`` in the release clones then ended ``SIGNOFF PASS`` with the release bars
applied: 29 checks passed for each, nothing open, in 25 minutes (``dprx_p4``, beside ``dprx``'s
detailed route) and 9 minutes (``dprx``, beside its own checks). ``lock`` was not applicable in the clones, as the tool found
no reference limits beside them; ``signoff lock`` in the working checkout passes for both
levels.

Worst slack of each mode and corner in the release's sign-off runs (ps, sign-off's own
figures, with the SRAM paths as estimates):

=====  ======  ==============  ==============  ==============  ==============
mode   corner  dprx setup      dprx hold       dprx_p4 setup   dprx_p4 hold
=====  ======  ==============  ==============  ==============  ==============
func   SS      +38.9           +18.5           +27.0           +12.9
func   TT      +226.9          +11.0           +231.7          +8.2
func   FF      +323.8          +3.2            +342.9          +3.1
shift  SS      +3571.7         +4.0            +3583.0         +12.9
shift  TT      +3694.2         +6.6            +3706.7         +7.7
shift  FF      +3760.6         +1.8            +3774.1         +1.6
=====  ======  ==============  ==============  ==============  ==============

Removal in ``shift`` at FF: ``dprx`` +2.5 ps, ``dprx_p4`` +5.9 ps.

=============  =====================================  =====================================
figure         dprx                                   dprx_p4
=============  =====================================  =====================================
cells          65,943 placed (66,632 in the sign-off  85,007 placed (85,188 in the sign-off
               synthesis), 8,237 registers            synthesis), 10,793 registers
area           die 29,511 um2, cells 9,057 um2,       die 37,103 um2, cells 11,479 um2,
               SRAMs 4,592 um2                        SRAMs 5,716 um2
wire           378,855 um, 708,601 vias, 0 router     482,272 um, 922,460 vias, 0 router
               markers                                markers
ir             VDD 1.28% (8.93 mV), VSS 1.10%         VDD 1.28% (8.96 mV), VSS 1.09%
               (7.70 mV), *est.*                      (7.63 mV), *est.*
power          139.06 mW at TT on the workload run,   175.54 mW at TT on the four-stream
               *est.*                                 workload run, *est.*
clocks         insertion 253.5 (``clk_core``), 264.8  insertion 279.1 (``clk_core``), 282.6
               (``clk_axi``), 227.7 (``clk_pix``) ps  (``clk_axi``), 243.5 (``clk_pix``) ps
               at SS, mean at the registers           at SS, mean at the registers
drc            0 markers in the judged rules on 62    0 markers in the judged rules on 80
               of 308 windows, 59,034 in stock rules  of 400 windows, 77,464 in stock rules
bench          121.97 payload bits per core cycle     121.91 payload bits per core cycle,
                                                      four streams
=============  =====================================  =====================================

The own checks (``make signoff-own``) ran on each release build, and each passed and
failed on its bad input:

======================  ======================================  ======================================
check                   dprx                                    dprx_p4
======================  ======================================  ======================================
floorplan               48.5% at the floorplan, 50.6% placed,   48.3% at the floorplan, 49.9% placed,
                        294 pixel pins over 2 FIFO pairs        588 pixel pins over 4 FIFO pairs
floorplan, pixels bad   fails, 294 pins exchanged               fails, 294 pins exchanged
SLVT share              0.32% (211 of 65,943)                   0.34% (292 of 85,007)
clock balance           ``clk_axi`` 11.3 ps behind at SS, 0.8   ``clk_axi`` 3.5 ps behind at SS, 5.2
                        ps ahead at FF                          ps ahead at FF
four-state reset        RTL and final netlist                   RTL and final netlist, all four pipes
scan flush              8,231 flops on 8 complete chains        10,787 flops on 8 complete chains
latency                 51 cycles, RTL and final netlist (59    51 cycles, RTL and final netlist (59
                        on the bad input)                       on the bad input)
======================  ======================================  ======================================

Handed over
-----------

The seven views of each level that integration reads are committed in ``views/``, and the
release builds wrote each of them byte for byte again (the sign-off's ``rebuilt``).
``make views LEVEL=...`` writes them into the level's ``backend/views/`` and ``make
handoff LEVEL=...`` copies them into ``views/`` with the pin list checked. The GDS, the
SPEF and the netlist stay in the build; the GDS and the SPEF carry the time of writing,
so their checksums below are this build's, and without the time stamps they equal the
signed-off runs' (r10, r08).

======================================  ============  ================================================================  ================
file                                    size (bytes)  SHA-256                                                           written by
======================================  ============  ================================================================  ================
``views/dprx.lef``                      91,351        75488f94da9b50e175a5768991c013f32660f339d9eb11f5b2eb811cc9312b51  ``make handoff``
``views/dprx_slow.lib``                 484,068       1c23bd1c2d3ea86ff9943fe8e51f3de7ae4acc15c95a95eb417707319c340da2  ``make handoff``
``views/dprx_typ.lib``                  483,066       f71ba9ace00b9733fd9ef69e2bdceb02d243da587ea7ce0ccc90a3750e2c401e  ``make handoff``
``views/dprx_fast.lib``                 482,457       d35194e7cadf6364df33112e90dcdc95fbf0391c20a3039da8c359e298d6cce2  ``make handoff``
``views/dprx_func.sdc``                 246,853       466f64f623dbc910002553cf110deffc9a090409f80830a90b07dc3a4db62b02  ``make handoff``
``views/dprx_shift.sdc``                243,955       5f60ce7e22bdd88cbef0a3dfcd4cd8b222caae88737c1408dc456f486c00beda  ``make handoff``
``views/dprx_pins.csv``                 27,159        472e900795a65c65cbdbca475194d122d78b88ef1c66cb2e523465866d077183  ``make handoff``
``6_final.gds`` of ``dprx`` (build)     129,854,586   56d36303b4d9ca5ccb57ebd8c0a16a3707cd80efc5009dae181cb92b0e9fda00  ``make finish``
``views/dprx.spef`` (build)             116,470,126   fefc225514789777dd7ec8786684db5660d728f1edc03069504f619cb2cb4582  ``make views``
``views/dprx.v`` (build)                15,966,471    ef47d006e11c40b234cfad95daa1743d8d10976f15e211e4bfa7f052a4f3cf9c  ``make views``
``views/dprx_p4.lef``                   138,349       7afddde8ad3cb814f154285311f1b758e384b2722d4998660220ff4770829f6c  ``make handoff``
``views/dprx_p4_slow.lib``              804,917       5a427828333316f1441c56197048e95f08a8666393b0a8288966232af5d15445  ``make handoff``
``views/dprx_p4_typ.lib``               803,184       d29adde2e15e54a1b51f015151c3f23c71bd6d9196bf9b562930ee03bdf6ce2b  ``make handoff``
``views/dprx_p4_fast.lib``              802,319       8518db879a0d7e6f081899f0a4571962e2a0500f697c38669f8c1b252b71cc1f  ``make handoff``
``views/dprx_p4_func.sdc``              385,162       9ebb741ce451f883d652a679a8e2ebdd3a7ad646d89a1a01a84cdef34f3da14b  ``make handoff``
``views/dprx_p4_shift.sdc``             373,416       47a21512c2d105a2854345ef648164db0a328a650cfa6dd7e037d649803fd981  ``make handoff``
``views/dprx_p4_pins.csv``              41,477        7232a18bdbe917bd3e5690992dad80c4adc6c134e870bebb7226a90c8da2facf  ``make handoff``
``6_final.gds`` of ``dprx_p4`` (build)  174,595,280   668c502e3cfd536c7359a9fe97f89650ed24f8ce004f835b427a8fe22c5ab70b  ``make finish``
``views/dprx_p4.spef`` (build)          154,243,297   50895b00a44d30c46b546b4159da02d8726b44596ba71d013bfedd3886ad03fc  ``make views``
``views/dprx_p4.v`` (build)             24,165,483    347967a1db7d9222a0c8847d0b80b0ed440818d12fbe03767e785f0984343edb  ``make views``
======================================  ============  ================================================================  ================

What integration must know about each file is in ``doc/integration.rst``.

Open
----

Nothing fails and ``signoff/pending`` is empty for both levels. These stand with the
release:

* Hold at FF is thin in both blocks: ``dprx`` ``shift`` hold +1.8 ps, removal +2.5 ps,
  ``func`` hold +3.2 ps; ``dprx_p4`` ``shift`` hold +1.6 ps, removal +5.9 ps, ``func``
  hold +3.1 ps. These are the blocks alone; the SoC should time each block flat at FF in
  both modes (``doc/integration.rst``, Scan).
* The SRAM figures rest on the kit's typical-only views and are estimates: the timing of
  every path with an SRAM pin, the SRAM power and the static drop (``doc/integration.rst``,
  Estimates).
* The Liberty models give hold at the outputs optimistically (one clock-to-output arc per
  output); ``doc/integration.rst`` gives the margin that the SoC must keep or time flat,
  for each level.
* The ``rtl`` check proves all but 17 of 26,274 compare points of ``dprx`` and 19 of
  34,796 of ``dprx_p4``, all in the FEC decoder's first solver stage; those rest on
  20,000 random cycles.
* The sign-off's DRC judges a draw of windows: on ``dprx`` 232 of 308 windows have been
  judged over 18 draws (release 1.0), on ``dprx_p4`` 181 of 400 over three draws (r10),
  all without a marker in the judged rules. The release runs made the default draw only.
* Mutant survivors: three of the sign-off's draw over all modules and one of its control
  draw at two pipes, five at four pipes; ``doc/verification.rst`` gives each. The mutant
  bar is met at both levels.
