Run r14: ECO 1 with the five repairs on dprx_p4_eco1
====================================================

Run r14 lays out the repaired ECO 1 patch on release 1.1's ``dprx_p4`` database, as run
r13 did for ``dprx_eco1``, and closes two items that r13 left open on ``dprx_eco1``: the
surviving mutant of the flush exit and the DRC windows that no draw had judged.

Flush-exit mutant
-----------------

The sign-off's ``mutants`` check on ``dprx_eco1`` in r13 left the core side's flush exit
with ``~pix_seen_at_core`` stuck at 0 alive. With it the core side leaves the flush when
the pixel side shows 01 instead of 00. In a zero-delay run with a free-running
``clk_pix`` that shows at no pin, because the pixel side cannot read anything written
after the early exit before the disable that would expose it reaches it too. It shows
when a ``PIPE_CTRL`` write and the pixel edge that ends the flush are taken together,
which in silicon is a synchroniser that resolves late. The ``disable`` case now ends with
five double disables of pipe 0 at a ``clk_pix`` locked to ``clk_axi``
(``tests/cases/README.rst``, Double disables; ``doc/verification.rst``, Flush exit at 01).
The case and the bench are part of the ECO's patch, so the base levels' benches are
untouched.

``signoff run signoff/dprx_eco1.toml --only lock,design,bench,coverage,mutants`` (316 s,
``build/dprx_eco1/signoff/mutants_r14``) passed:

=============================  ====================  =====================
figure (``dprx_eco1``)         r13                   r14
=============================  ====================  =====================
mutants caught, all modules    28 of 30              28 of 30
mutants caught, control logic  18 of 20              19 of 20
flush exit (control draw 111)  survived              caught by ``disable``
lines, branches covered        933 / 939, 411 / 416  933 / 939, 411 / 416
=============================  ====================  =====================

``--only gatesim`` with the new case passed too (24 items, 299 s,
``build/dprx_eco1/signoff/gatesim_r14``). The other checks of r13's full run do not read
the bench and were not run again.

The mutant fails on the step whose second disable lands on the pixel edge::

    BENCH FAIL pipe 0: listed frame 19 came out while group 1059 (frame 17) was awaited (core cycle 12448, time 11163.328 ns)

DRC windows of dprx_eco1
------------------------

Six more draws of the sign-off's DRC (``signoff run signoff/dprx_eco1.toml --only drc
--seed N`` for N = 3 to 8, 10 to 11 minutes and 2.9 GB each) passed, each on 62 windows.
``scripts/drc_windows.py --changes`` over the default draw and seeds 2 to 8:

===========================  ============  ==============  ==============
changed boxes in a window    default draw  with seed 2     with seeds 2-8
===========================  ============  ==============  ==============
distinct windows             62            107             205
new cells                    386 of 791    590 of 791      785 of 791
removed cells' places        144 of 330    228 of 330      329 of 330
rerouted nets                990 of 1,491  1,261 of 1,491  1,477 of 1,491
===========================  ============  ==============  ==============

Six new cells, one removed cell's place and 14 rerouted nets are still in no judged
window. They lie in two spots: around (81, 129) um, where two hold buffers, two copied
gates and an isolation buffer sit where two scan inputs, ``rst_axi_n`` and two nets of the
``clk_axi`` delay chain were rerouted, and beside
``u_regs`` at (126, 127) um.

Base database of dprx_p4
------------------------

The ``dprx_p4`` build folder of run r13 (a clean clone of ``3c347eb``, built through
global route) was taken on from its detailed route by ``make finish LEVEL=dprx_p4`` in
this checkout, whose base stage inputs are release 1.1's. The detailed route took 152
minutes at 8 threads (largest process 29.8 GiB), against 92 minutes in release 1.1,
because CI, DRC draws and a testbench helper's runs shared the machine. It gave release
1.1's markers after every iteration (31686, 5102, 3901, 129, 0), its first ECO route
attempt stopped on DRT-1231 at the SE pin of
``g_pipe[2].u_pipe/u_unpacker/queue_data[2][72]`` as in the release, and the second ended
with 97, 91 and then 0 markers. ``make eco-base-check LEVEL=dprx_p4_eco1`` was not run
on this build (run r15 ran it on its own).

Netlist stage
-------------

The first netlist stage at four pipes stopped in ``eco/plan.py`` (``rewired net
core_reset is not in a synthesised netlist``), because the core sits in the wrapper's
``u_dprx`` there. The rewired names now take the wrapper's path when the netlist has it.
The plan of ``dprx_eco1`` from its saved dumps is unchanged byte for byte. The stage then
gave:

=========================================  ==============
figure (``dprx_p4_eco1``, netlist stage)   r14
=========================================  ==============
endpoints whose next state changes         219 (18 new)
gates copied                               1,170
start nets buffered for the new cells      205
loads of the core reset moved              6
cells added                                1,393
cells removed                              657
nets touched                               2,254
=========================================  ==============

``signoff run`` with ``--only equiv`` on the netlist stage's database (a scratch copy of
the configuration with ``files.odb`` pointing at it) passed (6 items, 88 s). ``make
eco-frozen-table LEVEL=dprx_p4_eco1`` wrote the frozen table, and the goals of
``signoff/dprx_p4_eco1.toml`` were set from these figures: at most 2,089 cells added,
657 removed, none moved or resized, and 4,508 nets rerouted.

Layout
------

``eco-place`` and ``eco-repair`` ran (3.3 minutes, 3.5 GB). The build folder did not
survive to the next session, so the layout, sign-off and views of ``dprx_p4_eco1`` were
made from an empty build folder in run r15 (``r15_p4_eco1_layout.rst``), whose netlist
stage gave this run's figures and frozen table.

CI
--

CI from a clean clone with an empty HOME failed at ``eb4b709`` after 2,325 s, beside the
base's detailed route, because the sign-off command could not start one bench run of
``dprx_eco1``'s mutants check (``prlimit: failed to execute
.../mutants/bench0/test=lock,cases=cases.sh: Text file busy``). Every other job passed.
Run again at ``d06b42c``, beside the base's ECO route, it passed in 2,260 s.
