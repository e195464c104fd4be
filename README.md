# Antthrush-DPRX

Antthrush-DPRX is the four-lane DisplayPort 2.1 128b/132b sink link receiver of a
monitor SoC. It takes four lanes of 33-bit PHY words on the core clock, locks to the
132-bit blocks, descrambles and deskews them, corrects them with the RS(198,194) FEC,
splits the MTP time slots into streams and hands each stream to the scaler as four
pixels per pixel clock. It is one flat block (`dprx`) on ASAP7 at 1.125 GHz, with two
stream pipes (`NUM_PIPES` = 2), 14 SRAM macros and every pin on the north edge. The same
RTL at four pipes is a second block, `dprx_p4` (four concurrent streams, four pixel
ports, 18 SRAM macros, 243.648 x 152.28 um), built, closed and signed off as a level of
its own. Functional ECO 1 adds a frame-start interrupt per pipe to both blocks as late
changes on their routed databases, the levels `dprx_eco1` and `dprx_p4_eco1` (top modules
still `dprx` and `dprx_p4`).

![dprx routed](doc/images/dprx_routed.png)

*Signal wire of the final GDS of run r08 (M2 light blue, M3 green, M4 orange, M5 red, M6
purple, M7 dark blue). Lane front ends sit under the lane pins in the north-west, the
deskew SRAMs along the south-west edge, the FEC decoder and its register files along the
south, the framer and registers in the middle, and the stream pipes with their FIFO
register files in the east. The SRAMs have no GDS of their own and show as gaps.*

## Targets of dprx

Every figure is from the release run of 1.0 (commit `c59b275`, `runs/release_1.0.rst`)
unless the run column says otherwise. That run rebuilt run r08 (RTL `053be6a`, flow of
commit `b342c19`, `runs/r08_closure.rst`) from a clean clone: its databases, reports
and views equal r08's byte for byte, so each figure is both runs'. The release run of 1.1
(`runs/release_1.1.rst`) built `dprx` again from a clean clone with the level-aware build
files and got the same netlist, views and sign-off figures. Slacks are in ps at the
slow corner (SS, 0.63 V, 100 C) with 5% OCV unless stated. A figure that rests on the
SRAMs' typical-only views is an estimate (marked *est.*).

| target | specification | measured | run |
|---|---|---|---|
| sign-off | `signoff run signoff/dprx.toml` ends SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, `rebuilt` on all seven committed views, pending list empty, figures equal to `runs/signoff.csv`; `--release` passes | 1.0, 1.1 |
| core clock | 1.125 GHz, setup uncertainty 25 ps | +38.9 worst `func` setup (AXI input to `axi_rdata`, sign-off); core group +49.3 in the flow report | 1.0, r08 |
| AXI clock | 562.5 MHz, generated from `clk_core`, 50 ps | +34.4 (flow report); paths to and from `clk_core` met with the 20 ps port skew in their uncertainty (hold +6.6 and +9.7 at FF, measured on r08) | 1.0, r08 |
| pixel clock | up to 600 MHz, asynchronous, 50 ps | +584.7 (flow report) | 1.0, r08 |
| hold | 8 ps, slow and fast corners | `func` +3.2 at FF; `shift` +1.8 at FF, removal +2.5 at FF (sign-off) | 1.0, r08 |
| clock balance | `clk_axi` mean within 25 ps of `clk_core`'s (`doc/plan.rst`) | 11.3 behind at SS, 0.8 ahead at FF (`make clock-check`) | 1.0, r08 |
| port budgets | lanes 310 ps in, pixels 830 ps out, AXI 980 ps | sign-off `sdc`, `constrained` and `clocks` pass | 1.0, r08 |
| modes | `func` and `shift`, full scan, clock gating | both timed at SS, TT and FF; 8 chains flushed on the final netlist | 1.0, r08 |
| outline | 1.6:1, north edge long, 48% at the floorplan; die at most 29,511 um2 | 217.296 x 135.81 um (29,511 um2), 48.5% at the floorplan | 1.0, r08 |
| layers | signals M1 to M7, power M8 and M9 | signal wire on M2 to M7 only, 0 opens, 0 shorts, 0 router markers | 1.0, r08 |
| static IR drop | 3% per rail, SRAMs at 4 mW | VDD 1.28% (8.93 mV), VSS 1.10% (7.70 mV), *est.* | 1.0, r08 |
| power | reported | 139.06 mW at TT on the workload run, *est.* | 1.0, r08 |
| SLVT share | at most 28% of cells | 0.32% | 1.0, r08 |
| latency | at most 56 core cycles | 51 on the RTL and the final netlist | 1.0, r08 |
| throughput | at least 115 payload bits per core cycle | 121.97 | bench |
| long buses | fixed latency within the 56 cycles | every bus met, worst setup +177.7, layers and slacks in `doc/bus_plan.rst` (`make bus-slack` on r08's database) | r08 |
| size | planned: the synthesised size of the frozen RTL at two pipes (first planned as about 50,000 cells) | 66,646 cells after synthesis with 14 SRAMs, by unit in `doc/plan.rst`; 65,943 in the final netlist | r06, `make unit-size`, 1.0 |

## Targets of dprx_p4

Every figure is from the release run of 1.1 (commit `da1e25c`, `runs/release_1.1.rst`)
unless the run column says otherwise. That run rebuilt run r10 (RTL `053be6a` at four
pipes, flow of commit `cea1706`, `runs/r10_p4_closure.rst`) from a clean clone: its
databases, reports and views equal r10's byte for byte, so each figure is both runs'.
Units and corners as above.

| target | specification | measured | run |
|---|---|---|---|
| sign-off | `signoff run signoff/dprx_p4.toml` ends SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, `rebuilt` on all seven committed views, pending list empty, figures equal to `runs/signoff.csv`; `--release` passes | 1.1 |
| core clock | 1.125 GHz, setup uncertainty 25 ps | +27.0 worst `func` setup (AXI input to `axi_rdata`, sign-off); core group +49.2 in the flow report | 1.1, r10 |
| AXI and pixel clocks | as `dprx` | +23.8 and +472.4 (flow report) | 1.1, r10 |
| hold | 8 ps, slow and fast corners | `func` +3.1 at FF; `shift` +1.6 at FF, removal +5.9 at FF (sign-off) | 1.1, r10 |
| clock balance | `clk_axi` mean within 25 ps of `clk_core`'s | 3.5 behind at SS, 5.2 ahead at FF (`make clock-check LEVEL=dprx_p4`) | 1.1, r10 |
| port budgets | as `dprx` | sign-off `sdc`, `constrained` and `clocks` pass | 1.1, r10 |
| outline | 1.6:1, north edge long, 48% at the floorplan; die at most 37,103 um2 | 243.648 x 152.28 um (37,103 um2), 48.3% at the floorplan | 1.1, r09, r10 |
| floorplan | one row of four FIFO pairs north of the middle, each pipe's pixel pins over its own pair | `make check-floorplan LEVEL=dprx_p4` passes (588 pixel pins over 4 pairs) and fails with two pipes' pins exchanged; band south of the row at 40.5% | 1.1, r09, r10 |
| layers | signals M1 to M7, power M8 and M9 | signal wire on M2 to M7 only, 0 opens, 0 shorts, 0 router markers | 1.1, r10 |
| static IR drop | 3% per rail | VDD 1.28% (8.96 mV), VSS 1.09% (7.63 mV), *est.* | 1.1, r10 |
| power | reported | 175.5 mW at TT on the four-stream workload run, *est.* | 1.1, r10 |
| SLVT share | at most 28% of cells | 0.34% | 1.1, r10 |
| latency | at most 56 core cycles | 51 on the RTL, the synthesised and the final netlist | 1.1, r10, `make latency LEVEL=dprx_p4` |
| throughput | at least 115 payload bits per core cycle | 121.91, four streams on all 63 slots | bench |
| long buses | fixed latency within the 56 cycles | framer to pipes +332.2, pixel bus +547.0, every bus met (`doc/bus_plan.rst`) | 1.1, r10 |
| size | planned: 85,206 cells after synthesis (18 SRAMs), by unit in `doc/plan.rst` | 85,007 in the final netlist, 76,702 as the size check counts them | 1.1, r10 |

## Targets of dprx_eco1 and dprx_p4_eco1

The ECO levels carry the targets of their base levels, and the ECO's own: a frozen start
(release 1.1's final database, with only the removed cells and new clock sinks excepted),
a patch no larger than planned, and the read path and new event paths within 10 ps of the
base's worst read path. The patch now holds the frame-start interrupt and the repairs of
five faults (below). `dprx_eco1` figures are from run r13 (`runs/r13_eco1_repairs.rst`),
built in this checkout on release 1.1's `dprx` database, which was rebuilt equal to the
release. `dprx_p4_eco1` figures are from run r15 (`runs/r15_p4_eco1_layout.rst`), built
on release 1.1's `dprx_p4` database, likewise rebuilt equal to the release. Release 1.2
is not cut. Units and corners as above.

| target | specification | dprx_eco1 (r13) | dprx_p4_eco1 (r15) |
|---|---|---|---|
| sign-off | `signoff run signoff/LEVEL.toml --record` ends SIGNOFF PASS | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks |
| frozen start | ports, pins, pin order, outline, placement, clock tree kept | `frozen` passes; LEF and pin list equal to `dprx`'s | `frozen` passes; LEF and pin list equal to `dprx_p4`'s |
| patch size | at most the plan's goals (`doc/plan.rst`) | 791 cells added (goal 1,168), 330 removed (330), 0 moved, 0 resized, 1,822 nets rerouted (2,602) | 1,430 cells added (goal 2,089), 657 removed (657), 0 moved, 0 resized, 3,267 nets rerouted (4,508) |
| read and event paths | worst within 10 ps of the base's (+38.9, +27.0) | +34.4 (-4.5), `axi_araddr[3]` to `axi_rdata[0]` | +25.9 (-1.1), `axi_araddr[2]` to `axi_rdata[10]` |
| hold | 8 ps, slow and fast corners | `func` +3.2 at FF, `shift` +3.2, removal +2.5 | `func` +3.1 at FF, `shift` +3.1, removal +5.7 |
| static IR drop, power | 3%, reported | 1.28% *est.*, 139.1 mW *est.* | 1.28% *est.*, 175.7 mW *est.* |
| latency | at most 56 core cycles | 51 on the final netlist | 51 on the final netlist |
| own checks | each passes and fails on its bad input | all 8 pairs | all 8 pairs |

## Status

**Functional ECO 1 with the five repairs is signed off for both ECO levels,
`dprx_eco1` (run r13) and `dprx_p4_eco1` (run r15); release 1.2 is not cut.** Each was
laid out once on release 1.1's final database of its base level, rebuilt in an empty
build folder with its 36 stage keys and final netlist equal to release 1.1's (`make
eco-base-check`). `signoff run signoff/LEVEL.toml --record` ended SIGNOFF PASS (30
checks) at both levels, with the frozen table and the patch-size goals from each level's
netlist stage met and the read path within its target (`runs/r13_eco1_repairs.rst`,
`runs/r15_p4_eco1_layout.rst`); every own check passed and failed on its bad input, the
latency is 51 cycles on the final netlists, and the views of both levels were written
again from their final databases. The netlist stage moves the register unit's loads of
the core reset to the new synchroniser instead of copying the read-data cones, which
kept the two-pipe patch at 779 cells where the plain cone copy needed 1,687. Since r13
the patch's `disable` case has five more steps, which catch the flush-exit mutant; on
`dprx_eco1` the sign-off's `lock`, `design`, `bench`, `coverage`, `mutants` and
`gatesim` checks were run again with it and passed (run r14), and `dprx_p4_eco1`'s full
sign-off run (r15) ran them with it. The frame-start patch alone, as laid out in run r12,
is kept as `eco/r12/eco1.patch`; the build files of commit `3c347eb` lay it out.

**Release 1.1 is commit `da1e25c`, signed off for both levels.** Two clean clones of that
commit with an empty `build/` ran `make signoff SIGNOFF_LEVELS=dprx_p4` (3 h 21 min on 15
cores, largest process 29.8 GiB) and `make signoff SIGNOFF_LEVELS=dprx` (1 h 53 min, largest process 23.6 GiB), staggered so
that no two routes ran at once. Each sign-off run ended SIGNOFF PASS (29 checks; `rebuilt`
found all seven committed views of the level equal to the ones just built), every own
check passed and failed on its bad input, and `signoff run signoff/dprx_p4.toml
--release` and `signoff run signoff/dprx.toml --release` then passed (29 checks each,
nothing open). The `dprx_p4` databases, reports and views equal those of run r10 byte for
byte, and the GDS and SPEF differ only in their time stamps. `dprx` came out as in
release 1.0: the same final netlist (SHA-256), views, stage results and sign-off figures.
The release record `runs/release_1.1.rst` gives the stage times and memory and lists
what is handed over, with sizes and checksums.

Release 1.0 (commit `c59b275`) was `dprx` alone, from one clean-clone `make signoff` in
2 h 50 min (`runs/release_1.0.rst`); its databases equal run r08's. The RTL was frozen at
commit `a6adb25` with the outline; one change since then, with its reason, is listed in
`doc/plan.rst`. Run r08 closed the last misses of `dprx`: shift-mode hold is repaired in
an ECO session that reads the shift constraints with the clock gates' test enable left
free, so the gated pixel registers are timed as the sign-off times them; the `clk_axi`
delay chain is sized again on the routed tree's extracted latency, and `clk_core` and
`clk_pix` have a port buffer; the ECO route no longer reroutes the whole die when it
stops on a pin without access.

`dprx_p4` is the same RTL at `NUM_PIPES` = 4 in a wrapper of its own (`rtl/dprx_p4.sv`),
with no RTL change, so the two-pipe netlist is untouched. It was synthesised, placed
(r09) and taken to GDS (r10) by the same flow with `LEVEL=dprx_p4`, with no stage script
changed. The two levels' detailed routes take 24 and 30 GB, so they cannot overlap on a
48 GB machine; one `make signoff` for both levels runs them one after the other.

Releases 1.0 and 1.1 (`dprx`, `dprx_p4`, RTL `053be6a`) keep five RTL faults, present
at two, three and four pipes. Their RTL stays as released, so that both releases still
rebuild. The ECO levels repair them in the ECO's patch (`eco/eco1.patch`):

| fault | effect in releases 1.0 and 1.1 | repair in the ECO levels |
|---|---|---|
| A1 | A disable shorter than about one pixel clock is never seen by the pixel side, which keeps unpacking with the old `PIPE_SIZE` and bits per component, with no status bit. | The pixel side takes the configuration whenever its unpacker is out of frame with nothing queued and the FIFO reads empty, which every flush produces. |
| A2 | A core-register read accepted as `rst_core_n` asserts can get no response (the AXI port hangs until `rst_axi_n`) or two. The core reset reaches the `clk_axi` register unit unsynchronised and is sampled by several flops. | The core reset crosses to `clk_axi` through a two-flop synchroniser, and every decision of the register unit reads that one flop. |
| F1 | A `FEC_CORRECTED` or `FEC_FAILED` write and read accepted at the `clk_axi` edge at which the counter takes a frame's count lose that count. | The clear keeps the count taken at the accepting edge. |
| A3 | The end of a pipe flush can start a second flush when the core samples the two handshake bits in a mixture; a frame start during it is dropped. | The pixel side's two handshake bits change one at a time. |
| A4 | `rst_pix_n` alone can set a pipe's overflow bit in `IRQ_STATUS`, because the read pointer clears before the write side is in the flush. | The read pointer clears only once the write side is held in the flush. |

Open, with nothing failing:

- The `disable` case catches the flush-exit mutant (the core side's exit condition with
  `~pix_seen_at_core` stuck at 0) only through a `clk_pix` locked to `clk_axi`, which
  models a synchroniser that resolves late, and only while the flush keeps the timing
  that its generator assumes (`doc/verification.rst`, Flush exit at 01).
- On `dprx_eco1` eight DRC draws (the sign-off's and seeds 2 to 8, all passed) judge 205
  windows, which hold 785 of the 791 new cells and 1,477 of the 1,491 rerouted nets; the
  rest, in two spots, are not judged (`runs/r14_p4_eco1_repairs.rst`).
- On `dprx_p4_eco1` nine DRC draws (the sign-off's and seeds 2 to 9, all passed) judge
  265 windows, which hold 1,400 of the 1,430 new cells and 2,560 of the 2,602 rerouted
  nets; the rest are not judged (`runs/r15_p4_eco1_layout.rst`).
- In the slow Liberty views the AXI handshake outputs' clock-to-output is up to 15.1 ps
  later in `dprx_eco1` than in `dprx` (`runs/r13_eco1_repairs.rst`) and up to 14.4 ps
  later in `dprx_p4_eco1` than in `dprx_p4` (`runs/r15_p4_eco1_layout.rst`); their
  output setup keeps +426 and +444 ps at SS. The cause was not traced.
- The configuration fan-out bus of `dprx_p4_eco1` keeps +274.7 ps of setup, 149.5 ps
  less than `dprx_p4`'s, on its new path through the copied load logic of A1 to pipe 3
  (`doc/bus_plan.rst`).

- Hold margins at FF are thin: in `dprx` `shift` hold +1.8 ps and removal +2.5 ps, `func`
  hold +3.2 ps; in `dprx_p4` `shift` hold +1.6 ps and `func` hold +3.1 ps. Both were
  measured on the block alone. The SoC should time the block flat at FF in both
  modes (`doc/integration.rst`, Scan).
- The SRAM figures rest on the kit's typical-only views (`doc/integration.rst`, Estimates).
- The `rtl` check proves all but 17 of 26,274 compare points of the FEC decoder (19 of
  34,796 in `dprx_p4`); those rest on 20,000 random cycles.
- The sign-off's DRC draws 62 of the die's 308 windows. Seventeen further draws
  (`signoff run signoff/dprx.toml --only drc --seed 2` to `18`) on r08's layout, whose
  GDS equals the release's apart from time stamps, passed too; the 18 draws together
  cover 232 windows (`scripts/drc_windows.py`), and 76 have not been judged; the last
  five draws added only six new windows. On `dprx_p4` (r10) three draws cover 181 of
  its 400 windows, all passed, and 219 have not been judged.
- The Liberty models give hold at the outputs optimistically (one clock-to-output arc per
  output); `doc/integration.rst` gives the margin the SoC must keep or time flat.

## Building and testing

Every target takes `LEVEL=dprx` (the default), `LEVEL=dprx_p4`, or an ECO level,
`LEVEL=dprx_eco1` or `LEVEL=dprx_p4_eco1`. `dprx` builds in `build/`, as it did for
release 1.0, and every other level in `build/LEVEL/`. An ECO level reads the patched copy
of the sources that `make eco-source` writes into its build folder, and its stages
(`make eco-synth eco-netlist eco-place eco-repair eco-route eco-hold finish`, in
`mk/eco.mk`) edit a copy of the base level's final database, which must be built first.
`make signoff SIGNOFF_LEVELS=dprx_eco1` does both: the base level's stages where their
inputs changed, then the ECO's.

The test command is `make ci` (what `.ci/run` calls). It runs the model's tests, lint,
the unit benches, the pin list check, the top-level testbench and latency run, the
sign-off's function checks (`signoff run signoff/dprx.toml --only
lock,design,bench,coverage,mutants`), the flow through detailed placement with its own
checks, and `signoff run --early` on the global-placement database. For `dprx_p4` it runs lint,
the testbench and latency run, the sign-off's function checks, synthesis, the floorplan
stage with `make check-floorplan-planned` and `check-floorplan-pixels-bad`, and
`signoff run --early` on the synthesised netlist, beside the `dprx` jobs. For each ECO
level it applies the patch and runs lint, the register unit bench, the flush unit bench,
the core reset crossing check with its bad input, the testbench and the sign-off's
function checks on the patched sources, and beside them the ECO's synthesis and
`signoff run --early` on that netlist. At `eb4b709`, CI from a clean clone with an empty
HOME failed after 2,325 s, beside a detailed route of `dprx_p4`, because the sign-off
command could not start one bench run of `dprx_eco1`'s mutants check (`prlimit: failed to
execute .../test=lock,cases=cases.sh: Text file busy`). Every other job passed. The
error comes from the command's own launcher, not from a verdict on the design, and CI
fails on it as on any check that cannot run. Run again at `d06b42c`, beside an ECO route,
CI passed in 2,260 s. At `185287b` it passed in 1,523 s beside four DRC runs. With these jobs, CI from a clean clone with an
empty HOME passed in 2,604 s at commit `6a5c796`, while DRC and own-check runs and, for
its first 18 minutes, a detailed route shared the machine, and in 2,247 s at `27f8a5c`
(the early sign-off inside the function jobs) beside an ECO route. It has not been timed
on a quiet machine since. Before the early sign-off, CI with the ECO jobs passed in 1,674 s at commit
`cbd6145`, beside the two ECO sign-off runs. Before ECO 1, from a clean
clone with an empty HOME it took 705 s on 15 cores at commit `c1a133e` with nothing else
running. Earlier runs: 1,181 s at `d266bf2` with nothing else running, 1,366 s at
`cf64348` while a detailed route of `dprx_p4` shared the machine, and 1,478 s for `dprx`
alone at `c59b275`, beside the release run of 1.0.

| target | what it does |
|---|---|
| `make test` | every testbench run (Verilator) |
| `make latency` | worst lane-word-to-FIFO latency, fails above 56 cycles |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make synth`, `make place` | ORFS synthesis, then our stages to detailed placement |
| `make unit-size` | cell and flop count of every unit, from a synthesis that keeps the hierarchy |
| `make cts grt route eco clean-route finish` | clock tree, global and detailed route, ECO, reroute of leftover markers, fill and GDS |
| `make views` | hand-off views of the final database: LEF, Liberty per corner, netlist, SPEF, SDC per mode, pin list |
| `make handoff` | the views that integration reads, copied into `views/` with the pin list checked |
| `make signoff-own` | the own checks on the final netlist and layout (scan flush, four-state reset, latency, SLVT share, floorplan with each pipe's pixel pins over its pair, clock balance), each also shown failing on a bad input |
| `make bus-slack BUS_DB=... BUS_SPEF=...` | worst setup and hold slack and routed layers of each long bus |
| `make eco-source`, `make eco-synth` (ECO levels) | the patched copy of the sources, and its synthesis with the base level's settings |
| `make eco-netlist eco-place eco-repair eco-route eco-hold finish` (ECO levels) | the ECO stages on a copy of the base's final database: cones copied and swept, new cells legalised and sized, incremental route, hold sessions, second route, fill and GDS |
| `make eco-checks` (ECO levels) | the flush unit bench with skewed synchroniser samples (`make flush-unit`) and the structural check that the register unit takes the core reset through its own `clk_axi` synchroniser (`make core-reset-check`, with its bad input) |
| `make eco-slack-table`, `make eco-base-check`, `make eco-frozen-table` (ECO levels) | the read and event path table against the base, the base level shown unchanged and equal to release 1.1, the sign-off's frozen table from the netlist stage's lists (each with a `-bad` target where it is a check) |
| `make signoff` | every level, one after the other, from a clean checkout to GDS, the views, the full sign-off run and the own checks (`SIGNOFF_LEVELS=dprx_p4` picks one). In the release run of 1.1, `dprx` took 1 h 53 min (detailed route 56 minutes, 23 GiB) and `dprx_p4` 3 h 21 min (detailed route 92 minutes, 30 GiB); they cannot route at once on 48 GB |

`build/` holds every output and is not committed. `scripts/gds_picture.py` (KLayout),
`scripts/drop_map.py` (from the sign-off's `ir/VDD.voltage.csv`) and
`scripts/run_summary.py` (stage times, hold buffers and router markers from the logs)
make the pictures and tables of the run records; `scripts/drc_windows.py` counts the
distinct DRC windows of several `signoff run --only drc --seed N` runs, and
`scripts/gds_compare.py` compares two GDS files record by record apart from their time
stamps (it fails on a copy with one coordinate changed).

## Tools

The project needs the tools of the `chip` machine image: Yosys with `read_slang`,
OpenROAD, OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, GNU make and
`time`, and the sign-off command `signoff`, which judges the design. Only its
`SIGNOFF PASS` counts as signed off.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), floorplan, bus plan, verification, integration notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/files.f` is the ordered file list |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tb/` | top-level testbench, latency bench, unit benches, SRAM models, own checks |
| `tests/cases/` | generated test inputs (and the bad inputs that show each own check failing) |
| `constraints/` | SDC per mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings and our own OpenROAD stages, floorplan to GDS |
| `scripts/` | flow checks, reports and own sign-off scripts |
| `views/` | generated hand-off views of each level's signed-off database (LEF, Liberty, SDC, pin list) |
| `signoff/` | sign-off configuration and locked limits of each level, and the pending list |
| `designs/` | the design descriptions of `dprx_p4` and the ECO levels (that of `dprx` is `design.json`) |
| `eco/` | functional ECO 1: the patch (RTL, model, cases, testbench), its synthesis configuration and the ECO stage scripts |
| `runs/` | table of runs and a record of each run that decided something |
