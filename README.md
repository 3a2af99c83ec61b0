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

The picture is the placed database of the flow run of 20:05 UTC on
2026-12-23 (uncommitted tree of that time), one colour per unit: level 0
red, level 1 blue, coarse engine green, register file orange, macros grey.

## Status

The design is not signed off. The RTL matches the Python model on every test
case and the bench passes, and the block has been placed on its floorplan.
No clock tree, routing or GDS has been built yet, so most sign-off checks
have not run.

| target | specification | measured | commit, run |
|---|---|---|---|
| clock `clk`, setup at ss_100C_1v60 | 12.5 ns, WNS >= 0 | WNS -0.54 ns, TNS -10.57 ns after placement, ideal clocks (estimate: SRAM typical view) | `b80593c`, CI clone at 21:45 UTC, `runs/ci.rst` |
| | | -0.404 ns after placement; -7.414 ns with global-route parasitics (estimates) | tree of 20:05 UTC, `runs/placement.rst` |
| global route | no overflow | 48 overflows, all in one patch of the west region | as above |
| hold at ff_n40C_1v95 | WNS >= 0 | +0.363 ns after placement, ideal clocks | as above |
| throughput (`bench_line_cycles`) | <= 528 cycles per 1024-sample line | 528 | `0f5c418`, `signoff --only lock,design,bench` at 21:27 UTC |
| latency (`bench_latency_lines`) | <= 253 line times | 252.59 | as above |
| bench | every run ends in BENCH PASS | 15 of 15 items | as above |
| mutants | 26 of 30 caught, 14 of 20 in control logic | 23 of 30, 16 of 20 | `0f5c418`, `signoff --only mutants` at 21:26 UTC |
| coverage | 90% of lines and branches over all runs | 99.8% of lines, 98.8% of branches | `0f5c418`, `signoff --only coverage` at 21:29 UTC |
| synthesized cells | about 37,000 (size check: at most 111,000, buffers and ties aside) | 110,070 at `SEGMENTS` = 8 (size check passes) | `b80593c`, `signoff --only size` on the CI clone's synthesis at 21:55 UTC |
| utilization | 45% of the core at RTL freeze | 46.0% after placement (cells, taps, macros) | tree of 20:05 UTC, `runs/placement.rst` |
| outline | 4.5:1, fixed at RTL freeze | 6463.00 x 1436.16 um (4.50:1), not frozen | `runs/outline.rst` |
| signal layers | met1 to met4 | met1 to met4 in the flow settings | `scripts/check_floorplan.tcl` |
| static IR drop | <= 3% per rail | not measured | |

`SEGMENTS` is 8, the smallest setting that the specification allows,
because every setting gives far more than the planned 37,000 cells. At
`SEGMENTS` = 8 a stock mapping gave 70,532 cells (yosys with ABC, run of
18:27 UTC) and the flow's mapping 110,070, which the flow needs for timing
(`runs/synthesis-mapping.rst`). The four band-map instances alone
take about 38,600 cells; each computes five 12-bit squares per sample.

## Open items

- Clock tree, routing, antenna repair, fill, GDS and the whole sign-off run
  have not been done. `make signoff` runs the stock later steps and has not
  been run.
- The design passes the size check by 0.8% only. Sharing the squares of the
  energy window between neighbouring samples is the next RTL change that
  reduces the count.
- Placed timing misses by 0.54 ns at ss (CI run of `b80593c`). The worst paths are the coarse
  engine's write address to M9 and the band maps' adders. `advance_next`
  and the band-take signals cross about 3 mm of the block in one cycle
  without a register.
- A global route of the same placement, outside the flow, kept 48
  overflows on the curve buses from the register file to the band maps, and
  its parasitics gave -7.414 ns at ss. Those paths have not been read yet, so
  detailed routing has not started.
- About 13,000 of the coarse engine's cells were placed in the west region
  beside the register file, 3 to 5 mm from M7 to M9. Registering the curve
  buses near each band map, or a region for the coarse engine, is the next
  floorplan change.
- Mutants: 7 of 30 survive in the draw over all modules (the check asks
  for 4 at most). They are listed in `tb/pending`.
- The flat-timing script of the requirements does not apply: the block has
  no hardened partition.

Every miss of a sign-off check stands in `signoff/pending` or `tb/pending`
with its figure.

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
| `make check-floorplan` | holds the placed database and the flow settings to the floorplan and scan targets |
| `make signoff-early` | `signoff run --early` on the placed database |
| `make picture` | `doc/placed.png` from the placed database |
| `make four-state`, `make scan-shift` | the netlist simulations on the final database |
| `.ci/run` | what CI runs: lock, tests, mutants, flow through placement, early sign-off, floorplan check |

`build/` holds every generated file and is not committed.
