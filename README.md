# mce: multiscale contrast enhancement block

`mce` is the contrast-enhancement block of a flat-panel X-ray detector
processor. It takes two 14-bit log-domain samples per clock from the
panel-correction pipeline, splits each frame into a seven-level Laplacian
pyramid, maps every band through a programmable gain curve and a
noise-adaptive coring stage, parks bands 0 to 4 in frame memory until the
coarse levels catch up, and collapses the pyramid into the output stream.
It is one flat block in sky130hd (`sky130_fd_sc_hd`) at 80 MHz with ten
`sky130_sram_2kbyte_1rw1r_32x512_8` macros, an APB4 register port on its own
40 MHz clock, full scan and clock gating.

![placed block](doc/placed.png)

The picture is the placed database of the run of `6dd91b8` on the freeze
outline (`runs/freeze-run.rst`), one colour per unit: level 0 red, level 1
blue, coarse engine green, register file orange, macros grey.

## Status

The design is not signed off. RTL freeze is declared at `6dd91b8`, with
the outline of the specification's Outline section (die 6646.54 x
1476.96 um). The RTL matches the Python model on every test case and the
bench passes. `make signoff` was run from a clean clone of `3fd890f`
(run C, from 17:08 UTC on 2026-12-24, 12 threads; `runs/signoff-run.rst`).
It repeated the stage-by-stage freeze run of `6dd91b8`
(`runs/freeze-run.rst`) to the same figures: a routed database with 0
router violations and 9,869,073 um of wire. Setup and hold miss on the
routed database, because the flow's timing repair stopped on it each way
it was run. A post-route sizing trial outside the chain to GDS (`make
eco-sizing`, `runs/post-route-sizing.rst`) took setup from -2.82 to
-1.10 ns on the old routes' parasitics; its route had not finished.

Figures of the flow rest on the SRAM's typical-only view and are estimates.
The table gives the run of `6dd91b8` (clean clone of 08:13 UTC on
2026-12-24) unless it names another.

| target | specification | measured | stage, source |
|---|---|---|---|
| clock `clk`, setup at ss_100C_1v60 | 12.5 ns, WNS >= 0 | -0.29 ns, TNS -6.14 ns | placed, ideal clocks |
| | | +0.004 ns | after the tree and its repair (0.5 ns margin), placement parasitics, `scripts/clock_report.tcl` |
| | | -1.29 ns, TNS -183.85 ns | global route, its parasitics |
| | | -2.824 ns, TNS -138.93 ns | routed and extracted, no post-route repair |
| hold at ff_n40C_1v95 | WNS >= 0 | +0.117 ns after the tree (3,522 hold buffers); -0.261 ns, TNS -32.80 ns routed and extracted | as above |
| port registers | within 300 ps of their mean at ss and ff | 0.396 ns at ss, 0.167 ns at ff | clock-tree database, `scripts/clock_report.tcl` |
| clock skew, `clk` | none given | 0.993 ns at ss, 0.439 ns at ff; insertion 8.552 ns mean at ss | as above |
| routing | no overflow, no router violation | global route: 0 overflows after 37 iterations; detailed route: 0 violations | `runs/freeze-run.rst` |
| antennas | none over the rule | 1 net after three antenna rounds on the routed database | as above |
| throughput (`bench_line_cycles`) | <= 528 cycles per 1024-sample line | 528 | `signoff --only lock,design,bench` at `6dd91b8` |
| latency (`bench_latency_lines`) | <= 253 line times | 252.59 | as above |
| bench | every run ends in BENCH PASS | 15 of 15 items | as above |
| mutants | 26 of 30 caught, 14 of 20 in control logic | 28 of 30, 16 of 20 | `c4cd7be`, CI clone of 01:50 UTC, `runs/ci.rst` |
| coverage | 90% of lines and branches over all runs | 99.8% of lines, 99.1% of branches | as above |
| synthesized cells | about 37,000 (size check: at most 111,000, buffers and ties aside) | 110,070 at `SEGMENTS` = 8 (size check passes) at `b80593c`; 114,758 in the flow's count at `6dd91b8` | `signoff --only size` at 21:55 UTC on 2026-12-23; the flow's synthesis report |
| utilization | 45% of the core at RTL freeze | 44% placed, 44.5% after the tree, 45% after global route (cells, taps, diodes, macros) | flow reports |
| outline | 4.5:1, fixed at RTL freeze | 6646.54 x 1476.96 um (4.50:1), 9,816,674 um2; a goal on `die_area_um2` in `signoff/mce.toml` | `flow/config.mk` |
| signal layers | met1 to met4 | met1 to met4 | `scripts/check_floorplan.tcl` |
| static IR drop | <= 3% per rail | not measured by the flow; sign-off's IR check | |

`SEGMENTS` is 8, the smallest setting that the specification allows,
because every setting gives far more than the planned 37,000 cells. At
`SEGMENTS` = 8 a stock mapping gave 70,532 cells (yosys with ABC, run of
18:27 UTC on 2026-12-23) and the flow's mapping 110,070, which the flow
needs for timing (`runs/synthesis-mapping.rst`). The four band-map
instances alone take about 38,600 cells; each computes five 12-bit
squares per sample.

## Open items

- The whole sign-off run of `make signoff` on the run of `6dd91b8` had
  reported design, size, bench, coverage, equiv, mutants, gatesim and
  placement as passing when the session ended; structure and crossings
  failed and pass alone after two fixes to `signoff/mce.toml`. The
  physical checks (routing, antenna, drc, lvs, ir and the rest), the slack
  and clock checks and the netlist simulations of `make signoff` had not
  reported, so they are not recorded (`runs/freeze-run.rst`).
- Setup misses by 2.82 ns and hold by 0.26 ns on the routed, extracted
  database. The flow's `repair_timing` stopped on the routed database with
  RSZ-0074 and GRT-0029 with incremental global routing on, and crashed in
  the global router's callbacks without it (`runs/freeze-run.rst`), so
  `flow/eco.tcl` runs only the antenna rounds and fill. A repair that does
  not go through the global router (sizing from a session of its own, then
  a detailed route of the touched nets) is the next step. The worst setup
  paths end in the level-1 R stage, the hold misses are shift paths into
  scan inputs.
- Port registers spread 0.396 ns about their mean at ss, against 300 ps.
- One net breaks the antenna rule after the post-route antenna rounds.
- The four-state and scan-shift simulations run in `make signoff` on the
  final netlist; they last passed on a clock-tree database
  (`runs/own-checks.rst`).
- The design passes the size check by 0.8% only at `b80593c`, and the
  ten `advance` copies add ten flops.
- Mutants: 2 of 30 survive in the draw over all modules. Both look
  unreachable by legal inputs (the APB slave re-latching a request that
  APB4 holds stable, and a held tap of the level-5 window that no column
  reads), which was argued from the specification and not proved.
- The bench runs take about 47 s together, over the 40 s that sign-off
  advises.
- The flat-timing script of the requirements does not apply: the block has
  no hardened partition.

Every miss of a sign-off check stands in `signoff/pending` with its figure.

## Tools

The project needs these programs, all installed on the build machine:

- `signoff`, the sign-off command. Only `SIGNOFF PASS` from it is a
  sign-off.
- OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`
- Verilator 5, Icarus Verilog 13, KLayout
- Python 3 with NumPy
- the sky130A PDK in `$PDK_ROOT`, with `sky130_fd_sc_hd` and
  `sky130_sram_macros`

## Layout of the repository

| path | contents |
|---|---|
| `doc/` | specification (plan, floorplan, clocking), interface, design review table |
| `model/` | bit-exact Python model and its self-check |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, frame-memory model, netlist simulations |
| `tests/cases/` | test cases written by `tests/cases/generate.py` from the model |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | ORFS configuration and the Tcl hooks (pins, macros, grid, scan, placement, repair) |
| `scripts/` | floorplan check, picture, four-state and scan-shift simulations |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | run table and run records |

## Commands

| command | does |
|---|---|
| `make test` | model self-check, then `signoff run signoff/mce.toml --only lock,design,bench` |
| `make mutants` | `signoff run signoff/mce.toml --only mutants,coverage` (about 7 minutes) |
| `make place` | synthesis, floorplan and placement in `build/mce` |
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | clock tree, global route, detailed route, post-route stage (antenna rounds and fill), final report and GDS in `build/mce`, each from the stage before |
| `make eco-sizing` | post-route sizing trial on the routed database into `5_4_sized.odb`, outside the chain to GDS |
| `make check-floorplan` | holds the placed database and the flow settings to the floorplan and scan targets |
| `make signoff-early` | `signoff run --early` on the placed database |
| `make picture` | `doc/placed.png` from the placed database |
| `make four-state`, `make scan-shift` | the netlist simulations on the final database |
| `make clock-report`, `make check-final` | clock insertion, skew and port-register spread at ss and ff, and the floorplan check, on the final database |
| `make signoff` | the flow through GDS, the whole `signoff run signoff/mce.toml`, then the four checks above |
| `.ci/run` | what CI runs: lock, tests, mutants, flow through placement, early sign-off, floorplan check |

`build/` holds every generated file and is not committed.
