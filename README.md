# Antthrush-DPRX

Antthrush-DPRX is the four-lane DisplayPort 2.1 128b/132b sink link receiver of a
monitor SoC. It takes four lanes of 33-bit PHY words on the core clock, locks to the
132-bit blocks, descrambles and deskews them, corrects them with the RS(198,194) FEC,
splits the MTP time slots into streams and hands each stream to the scaler as four
pixels per pixel clock. It is one flat block (`dprx`) on ASAP7 at 1.125 GHz, with two
stream pipes (`NUM_PIPES` = 2), 14 SRAM macros and every pin on the north edge.

![dprx after detailed placement](doc/images/dprx_placed.png)

*Placement of run r02 (RTL of commit `a6adb25`): lane front ends (orange) under the lane pins in the
north-west, deskew macros along the south-west edge (blue logic), FEC decoder (purple)
along the south, framer and registers (green) in the middle, stream pipes (red) and their
FIFO macros in the east. Grey boxes are SRAMs.*

**Status: not signed off.** The RTL is frozen at commit `a6adb25`, and the outline
with it (217.296 x 135.81 um). The testbench passes on the RTL and the sign-off's
function checks (design, bench, coverage, mutants) pass. The design is placed at the
real clock with every clock met, and the clock tree and global route meet setup at
the slow corner and hold at the fast one. On the placed design the sign-off's size,
structure, crossings, equiv, rtl and gatesim checks pass (run r04). Detailed routing (run r05 stopped in its fourth iteration with 3,959 router markers
left, and signals on M2 to M7 only), the GDS and the complete sign-off run are the open
work: no SIGNOFF verdict exists yet, so every layout, timing and power item below that
says *open* is unmeasured. `signoff/pending` lists what is known to be missing.

## Targets

Figures are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV unless stated. Every
figure that rests on the SRAMs' typical-only views is an estimate (marked *est.*).

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.125 GHz, setup uncertainty 25 ps | setup WNS +64.3 ps at placement, +11.7 ps after the clock tree, +9.8 ps at global route (*est.*: SRAM paths) | r02, r03 |
| AXI clock | 562.5 MHz, generated from `clk_core`, 50 ps | +111.3 ps at placement, +25.6 ps at global route | r02, r03 |
| pixel clock | up to 600 MHz, asynchronous, 50 ps | +555.7 ps at placement, +464.3 ps at global route | r02, r03 |
| hold | 8 ps, slow and fast corners | +5.0 ps at the fast corner at global route (before extraction) | r03 |
| port budgets | lanes 310 ps in, pixels 830 ps out, AXI 980 ps | in the constraints; `signoff --early` passes sdc and constrained | r02 |
| modes | `func` and `shift`, full scan, clock gating | both SDCs; 8 chains flushed on the placed netlist | r02 |
| outline | 1.6:1, north edge long, 48% at the floorplan | 217.296 x 135.81 um, 48.2% | r02 |
| layers | signals M1 to M7, power M8 and M9 | global route uses M2 to M7 (M7 at 0.3%); final check *open* | r03 |
| static IR drop | 3% per rail, SRAMs at 4 mW | *open* (needs the routed layout) | |
| SLVT share | at most 28% of cells | 0% at placement, 0.3% at global route | r02, r03 |
| latency | at most 56 core cycles | 51 on the RTL, the synthesised and the placed netlist | r02 |
| throughput | at least 115 payload bits per core cycle | 121.97 | bench |
| size | about 50,000 cells, 14 to 18 SRAMs | 66,651 cells after synthesis, 14 SRAMs (`NUM_PIPES` = 2) | r01, r02 |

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
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | table of runs and a record of each run that decided something |

## Building and testing

The project needs the tools of the `chip` machine image: Yosys with `read_slang`,
OpenROAD, OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the sign-off command
`signoff`, which judges the design.

The test command is `make ci` (what `.ci/run` calls). It runs the model's tests, lint,
the unit benches, the top-level testbench and latency run, the sign-off's function
checks (`signoff run signoff/dprx.toml --only lock,design,bench,mutants`), the flow
through detailed placement with its own checks, and `signoff run --early` on the placed
database. It takes about 35 minutes on 15 cores.

| target | what it does |
|---|---|
| `make test` | every testbench run (Verilator) |
| `make latency` | worst lane-word-to-FIFO latency, fails above 56 cycles |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make synth`, `make place` | ORFS synthesis, then our stages to detailed placement |
| `make cts grt route eco finish` | clock tree, global and detailed route, ECO, fill and GDS |
| `make views` | hand-off views: LEF, Liberty per corner, netlist, SPEF, SDC per mode |
| `make signoff` | everything from a clean checkout to GDS, the full sign-off run and the own scripts (hours) |

`build/` holds every output and is not committed.
