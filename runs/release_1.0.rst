Release 1.0
===========

Release 1.0 of ``dprx`` is commit ``c59b275``: the RTL of commit ``053be6a``, the flow
of run r08 (commit ``b342c19``) and the hand-off views of this release run. Commits
after it change run records, documents and report scripts only.

Release run
-----------

A clean clone of commit ``c59b275`` with an empty ``build/`` (a plain folder in the
clone) ran ``make signoff`` once, whole, on 15 cores: synthesis, placement, clock tree,
global and detailed route, ECO, GDS, the hand-off views, the full sign-off run and the
own checks. It started at 09:16 UTC on 21 December 2026 and ended at 12:06 UTC, 2 h 50
min of wall time (``/usr/bin/time``: 10,173 s, largest process 25.2 GB). Stage times and peak memory, from
``scripts/run_summary.py`` on the release build:

====================  ==========  =========
stage                 wall (min)  peak (GB)
====================  ==========  =========
synth                 3.5         0.4
floorplan             0.2         0.5
macros                0.2         0.5
pins                  0.2         0.5
taps                  0.2         0.4
power                 0.3         0.5
scan_swap             0.2         0.5
global_place          4.8         1.3
scan_stitch           0.2         0.5
detail_place          2.6         1.6
4_cts                 5.4         1.7
5_1_grt               3.5         2.2
5_2_route             68.7        24.1
5_3_eco_clock         2.6         2.1
5_3_eco_shift         3.2         2.5
5_3_eco_repair        3.4         2.6
5_3_eco_route_1       35.3        23.5
5_3_eco_shift_report  1.8         1.9
5_4_clean             2.2         2.1
6_final               0.8         1.6
6_final_gds           0.3         0.9
views_abstract        2.2         2.0
views_shift           0.6         1.4
views_slow            1.1         1.4
views_typ             0.9         1.4
views_fast            1.0         1.4
total                 145.4
====================  ==========  =========

The stages add up to 145 minutes; the sign-off run took 13 minutes and the own checks
about 10. The detailed route (69 minutes) and the ECO route (35 minutes) are most of it.
Both ran with 8 threads while the one-check DRC runs listed under Open (seeds 2 to
13) ran on the same machine, the likely cause of their 5 and 8 minutes over r08's 63 and 28.

Hold buffers and router markers:

==============  =====  =======================  ===========
stage           mode   hold buffers (RSZ-0032)  cells added
==============  =====  =======================  ===========
4_cts           func   1486                     not counted
5_1_grt         func   40                       not counted
5_3_eco_shift   shift  11                       203
5_3_eco_repair  func   3                        3
==============  =====  =======================  ===========

===============  ==================================
route            markers after iterations 0, 1, ...
===============  ==================================
5_2_route        23630, 3784, 2815, 92, 13, 7, 7, 0
5_3_eco_route_1  258, 78, 67, 2, 0
5_4_clean        no route
===============  ==================================

Against run r08
---------------

The flow is deterministic at its fixed thread counts. Every database of the release
build (the placement stages, clock tree, global route, detailed route, the three ECO
repair sessions, the ECO route, the clean route and ``6_final.odb``), every report in
``build/backend/reports/``, the netlist and all seven committed views are byte for byte
equal to those of run r08, whose database was signed off. The GDS differs from r08's in
1,056 bytes, all of them in the time stamps of its library and structure headers; the
SPEF differs only in its ``*DATE`` line. The synthesised netlist differs only in the
source paths of its attributes. Every figure of ``runs/r08_closure.rst`` (worst path of
each mode and corner, hold buffers, cross-domain slacks, bus slacks, drop map) therefore
holds for the release as well.

Sign-off
--------

The sign-off run inside ``make signoff`` (``signoff run signoff/dprx.toml``) ended
``SIGNOFF PASS`` (29 checks passed; ``lock``, ``frozen``, ``antenna``, ``levels`` and
``faults`` not applicable). Its ``rebuilt`` check compared the seven committed views in
``views/`` with those the release build had just written, and ``record`` compared its figures with
``runs/signoff.csv`` (recorded from r08). ``signoff run signoff/dprx.toml --release`` in
the release clone then ended ``SIGNOFF PASS`` with the release bars applied (29 checks
passed, nothing open, 14 minutes). ``lock`` was not applicable in the clone, as the tool
found no reference limits beside it; ``signoff lock`` in the working checkout passes.

Worst slack of each mode and corner in the release's sign-off run (ps, sign-off's own
figures, with the SRAM paths as estimates):

=====  ======  =======  ======
mode   corner  setup    hold
=====  ======  =======  ======
func   SS      +38.9    +18.5
func   TT      +226.9   +11.0
func   FF      +323.8   +3.2
shift  SS      +3571.7  +4.0
shift  TT      +3694.2  +6.6
shift  FF      +3760.6  +1.8
=====  ======  =======  ======

=============  ========================================================================
figure         release run
=============  ========================================================================
cells          65,943 placed (66,632 in the sign-off's synthesis), 8,237 registers
area           die 29,511 um2, core 26,535 um2, cells 9,057 um2, SRAMs 4,592 um2
wire           378,855 um, 708,601 vias, 0 router markers
ir             VDD 1.28% (8.93 mV), *est.*
power          139.06 mW at TT on the workload run, *est.*
clocks         insertion 253.5 (``clk_core``), 264.8 (``clk_axi``), 227.7 (``clk_pix``)
               ps at SS (mean at the registers)
drc            0 markers in the judged rules on 62 of 308 windows, 59,034 in stock rules
bench          121.97 payload bits per core cycle
=============  ========================================================================

The own checks (``make signoff-own``) ran on the release build and each passed and
failed on its bad input: floorplan (48.5% at the floorplan, 50.6% placed), SLVT share
(211 of 65,943 cells, 0.32%), clock balance (``clk_axi`` 11.3 ps behind ``clk_core`` at
SS, 0.8 ps ahead at FF), four-state reset on the RTL and the final netlist, scan flush
(8,231 flops on 8 complete chains) and latency (51 core cycles on the RTL and the final
netlist).

Handed over
-----------

The seven views that integration reads are committed in ``views/``, and the release
build wrote each of them byte for byte again (the sign-off's ``rebuilt``). ``make views``
writes them into ``build/backend/views/`` and ``make handoff`` copies them into
``views/`` with the pin list checked. The GDS, the SPEF and the netlist stay in the build.
The GDS and the SPEF carry the time of writing, so their checksums below are this
build's; without the time stamps they equal r08's.

===========================  =============  ================================================================  ================
file                         size (bytes)   SHA-256                                                           written by
===========================  =============  ================================================================  ================
``views/dprx.lef``           91,351         75488f94da9b50e175a5768991c013f32660f339d9eb11f5b2eb811cc9312b51  ``make handoff``
``views/dprx_slow.lib``      484,068        1c23bd1c2d3ea86ff9943fe8e51f3de7ae4acc15c95a95eb417707319c340da2  ``make handoff``
``views/dprx_typ.lib``       483,066        f71ba9ace00b9733fd9ef69e2bdceb02d243da587ea7ce0ccc90a3750e2c401e  ``make handoff``
``views/dprx_fast.lib``      482,457        d35194e7cadf6364df33112e90dcdc95fbf0391c20a3039da8c359e298d6cce2  ``make handoff``
``views/dprx_func.sdc``      246,853        466f64f623dbc910002553cf110deffc9a090409f80830a90b07dc3a4db62b02  ``make handoff``
``views/dprx_shift.sdc``     243,955        5f60ce7e22bdd88cbef0a3dfcd4cd8b222caae88737c1408dc456f486c00beda  ``make handoff``
``views/dprx_pins.csv``      27,159         472e900795a65c65cbdbca475194d122d78b88ef1c66cb2e523465866d077183  ``make handoff``
``6_final.gds`` (build)      129,854,586    a841dfa63c1c7da0b349310ddf6a8b3a7c7b75b3d010c8e81a2f0c49dcb22aae  ``make finish``
``views/dprx.spef`` (build)  116,470,125    9b8ec7e5ef2b1f6b3ab66c5b786a4fbead98054b056ac04f5fa4aac8ad836b90  ``make views``
``views/dprx.v`` (build)     15,966,471     ef47d006e11c40b234cfad95daa1743d8d10976f15e211e4bfa7f052a4f3cf9c  ``make views``
===========================  =============  ================================================================  ================

The GDS, SPEF and netlist are build outputs (``build/backend/6_final.gds`` and
``build/backend/views/``) and are not committed; the sizes and checksums above are the
release build's. What integration must know about each file is in
``doc/integration.rst``.

Open
----

Nothing fails and ``signoff/pending`` is empty. These stand with the release:

* Hold at FF is thin: ``shift`` hold +1.8 ps (a scan input) and removal +2.5 ps (a reset
  synchroniser), ``func`` hold +3.2 ps (a lane input). These are the block alone; the
  SoC should time the block flat at FF in both modes (``doc/integration.rst``, Scan).
* The SRAM figures rest on the kit's typical-only views and are estimates: the timing of
  every path with an SRAM pin, the SRAM power (4 mW each plus the view's figure) and the
  static drop (``doc/integration.rst``, Estimates).
* The Liberty models give hold at the outputs optimistically (one clock-to-output arc per
  output); ``doc/integration.rst`` gives the margin that the SoC must keep or time flat.
* The ``rtl`` check proves all but 17 of 26,274 compare points, in the FEC decoder's
  first solver stage; those rest on 20,000 random cycles.
* The sign-off's DRC judges 62 of the die's 308 windows. On r08's database, whose GDS
  equals the release's apart from time stamps, seventeen more runs of the check alone
  (``signoff run signoff/dprx.toml --only drc --seed N``, N = 2 to 18, each PASS with no
  marker in the judged rules) drew other windows; ``scripts/drc_windows.py`` counts 232
  distinct windows over the 18 draws (226 after 13), so 76 windows have been judged by
  no run.
* Three mutants of the sign-off's draw over all modules and one of its control draw
  survive; ``doc/verification.rst`` gives each and why none changes what the
  specification defines at the pins. The mutant bar is met.
