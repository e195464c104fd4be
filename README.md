# Antthrush-DPRX

Antthrush-DPRX is the four-lane DisplayPort 2.1 128b/132b sink link receiver of a
monitor SoC. It takes four lanes of 33-bit PHY words on the core clock, locks to the
132-bit blocks, descrambles and deskews them, corrects them with the RS(198,194) FEC,
splits the MTP time slots into streams and hands each stream to the scaler as four
pixels per pixel clock. It is one flat block (`dprx`) on ASAP7 at 1.125 GHz, with two
stream pipes (`NUM_PIPES` = 2), 14 SRAM macros and every pin on the north edge.

![dprx routed](doc/images/dprx_routed.png)

*Signal wire of the final GDS of run r08 (M2 light blue, M3 green, M4 orange, M5 red, M6
purple, M7 dark blue). Lane front ends sit under the lane pins in the north-west, the
deskew SRAMs along the south-west edge, the FEC decoder and its register files along the
south, the framer and registers in the middle, and the stream pipes with their FIFO
register files in the east. The SRAMs have no GDS of their own and show as gaps.*

## Targets

Every figure is from the release run of 1.0 (commit `c59b275`, `runs/release_1.0.rst`)
unless the run column says otherwise. That run rebuilt run r08 (RTL `053be6a`, flow of
commit `b342c19`, `runs/r08_closure.rst`) from a clean clone: its databases, reports
and views equal r08's byte for byte, so each figure is both runs'. Slacks are in ps at the
slow corner (SS, 0.63 V, 100 C) with 5% OCV unless stated. A figure that rests on the
SRAMs' typical-only views is an estimate (marked *est.*).

| target | specification | measured | run |
|---|---|---|---|
| sign-off | `signoff run signoff/dprx.toml` ends SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, `rebuilt` on all seven committed views, pending list empty, figures equal to `runs/signoff.csv`; `--release` passes | 1.0 |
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

## Status

**Release 1.0 is commit `c59b275`, signed off.** A clean clone of that commit with an
empty `build/` ran `make signoff` once, whole, in 2 h 50 min on 15 cores. Its sign-off run
ended SIGNOFF PASS (29 checks; `rebuilt` found all seven committed views equal to the
ones just built), every own check passed and failed on its bad input, and `signoff run
signoff/dprx.toml --release` then passed (29 checks, nothing open). Its databases,
reports and views equal those of run r08 byte for byte; the GDS and SPEF differ only in their time stamps.
The release record `runs/release_1.0.rst` lists what is handed over, with sizes and
checksums.

The RTL was frozen at commit `a6adb25` with the outline; one change since then, with its
reason, is listed in `doc/plan.rst`. Run r08 closed the last misses: shift-mode hold is
repaired in an ECO session that reads the shift constraints with the clock gates' test
enable left free, so the gated pixel registers are timed as the sign-off times them; the
`clk_axi` delay chain is sized again on the routed tree's extracted latency, and
`clk_core` and `clk_pix` have a port buffer; the ECO route no longer reroutes the whole
die when it stops on a pin without access.

Open, with nothing failing:

- Hold margins at FF are thin: `shift` hold +1.8 ps and removal +2.5 ps, `func` hold
  +3.2 ps, measured on the block alone. The SoC should time the block flat at FF in both
  modes (`doc/integration.rst`, Scan).
- The SRAM figures rest on the kit's typical-only views (`doc/integration.rst`, Estimates).
- The `rtl` check proves all but 17 of 26,274 compare points of the FEC decoder; those
  rest on 20,000 random cycles.
- The sign-off's DRC draws 62 of the die's 308 windows. Seventeen further draws
  (`signoff run signoff/dprx.toml --only drc --seed 2` to `18`) on r08's layout, whose
  GDS equals the release's apart from time stamps, passed too; the 18 draws together
  cover 232 windows (`scripts/drc_windows.py`), and 76 have not been judged; the last
  five draws added only six new windows.
- The Liberty models give hold at the outputs optimistically (one clock-to-output arc per
  output); `doc/integration.rst` gives the margin the SoC must keep or time flat.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the model's tests, lint,
the unit benches, the pin list check, the top-level testbench and latency run, the
sign-off's function checks (`signoff run signoff/dprx.toml --only
lock,design,bench,coverage,mutants`), the flow through detailed placement with its own
checks, and `signoff run --early` on the placed database. From a clean clone it took
1,478 s on 15 cores at commit `c59b275`, while the release run shared the machine.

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
| `make signoff-own` | the own checks on the final netlist and layout (scan flush, four-state reset, latency, SLVT share, floorplan, clock balance), each also shown failing on a bad input |
| `make bus-slack BUS_DB=... BUS_SPEF=...` | worst setup and hold slack and routed layers of each long bus |
| `make signoff` | everything from a clean checkout to GDS, the views, the full sign-off run and the own checks (2 h 50 min in the release run of 1.0, over an hour of it in the detailed route and 35 minutes in the ECO route; the largest process takes 25 GB) |

`build/` holds every output and is not committed. `scripts/gds_picture.py` (KLayout),
`scripts/drop_map.py` (from the sign-off's `ir/VDD.voltage.csv`) and
`scripts/run_summary.py` (stage times, hold buffers and router markers from the logs)
make the pictures and tables of the run records; `scripts/drc_windows.py` counts the
distinct DRC windows of several `signoff run --only drc --seed N` runs.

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
| `views/` | generated hand-off views of the signed-off database (LEF, Liberty, SDC, pin list) |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | table of runs and a record of each run that decided something |
