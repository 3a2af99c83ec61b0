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
bench passes. `make signoff` was last run whole from a clean clone of
`3fd890f` (run C, from 17:08 UTC on 2026-12-24, 12 threads;
`runs/signoff-run.rst`): a routed database with 0 router violations, a
GDS, and a sign-off run that had not finished when its session ended.
Setup, hold and the port-register spread miss on it.

Since run C the flow sizes against wire loads scaled to sign-off's
extraction (`flow/setRC.tcl`, `runs/layer-parasitics.rst`), gives the
port registers clock taps of their own, and maps register arrays so that
the comparison with the RTL passes on the synthesized netlist. Run D
(`runs/scaled-parasitics.rst`) took this flow to global routing, stage by
stage: setup reads about -1.5 ns after the tree instead of the
optimistic +0.004 ns of the freeze run, and global routing overflowed in
the register file's curve-bus patch, so that run has no routed database.
A partial placement blockage over that patch moved the overflow east of
it and cost 2.3 ns of setup, and was taken out again.

Figures of the flow rest on the SRAM's typical-only view and are estimates.
The table gives run C (`make signoff` from a clean clone of `3fd890f`,
from 17:08 UTC on 2026-12-24, `runs/signoff-run.rst`) unless it names
another run; run D is the stage-by-stage run of 2026-12-25 with the scaled
layer values (`runs/scaled-parasitics.rst`).

| target | specification | measured | stage, source |
|---|---|---|---|
| clock `clk`, setup at ss_100C_1v60 | 12.5 ns, WNS >= 0 | -0.29 ns, TNS -6.14 ns | placed, ideal clocks |
| | | +0.004 ns | freeze run: after the tree and its repair (0.5 ns margin), placement parasitics |
| | | -1.29 ns, TNS -183.85 ns | freeze run: global route, its parasitics |
| | | -2.89 ns, TNS -131.38 ns | final database, the flow's final report |
| | | -1.10 ns, TNS -36.93 ns | post-route sizing trial on the freeze run's database, old routes' parasitics, not routed (`runs/post-route-sizing.rst`) |
| | | -1.557 ns, TNS -7.6 ns | run D: after the tree and its repair (0.2 ns margin), scaled placement parasitics |
| hold | WNS >= 0 | -0.161 ns at ss, -0.254 ns at ff | final database and SPEF, `scripts/clock_report.tcl` |
| port registers | within 300 ps of their mean at ss and ff | 0.601 ns at ss, 0.188 ns at ff | as above |
| | | 0.185 ns at ss, 0.073 ns at ff | clock tree of `6aed22e` on run D's placement, placement parasitics (`runs/scaled-parasitics.rst`) |
| clock skew, `clk` | none given | 1.607 ns at ss, 0.659 ns at ff; insertion 7.638 ns mean at ss | as above |
| maximum transition | 0.75 ns (constraints) | 15,773 pins over it on the freeze run's routed database | `runs/post-route-sizing.rst` |
| routing | no overflow, no router violation | global route: 0 overflows; detailed route: 0 violations, 9,869,073 um | flow logs |
| | | global route: 468 overflows after 80 iterations, stage stopped (GRT-0116) | run D |
| antennas | none over the rule | 1 net after three antenna rounds | post-route stage |
| throughput (`bench_line_cycles`) | <= 528 cycles per 1024-sample line | 528 | `signoff --only lock,design,bench` at `6dd91b8` |
| latency (`bench_latency_lines`) | <= 253 line times | 252.59 | as above |
| bench | every run ends in BENCH PASS | 15 of 15 items | sign-off run of run C |
| mutants | 26 of 30 caught, 14 of 20 in control logic | 28 of 30, 16 of 20 | `c4cd7be`, CI clone of 01:50 UTC, `runs/ci.rst` |
| coverage | 90% of lines and branches over all runs | 99.8% of lines, 99.1% of branches | as above |
| netlist simulations | scan shift and four-state on the final netlist | both pass | `runs/own-checks.rst` |
| synthesized cells | about 37,000 (size check: at most 111,000, buffers and ties aside) | 110,240 (size check passes), 115,034 in all | `signoff --only size` on the synthesis of `0612876` |
| utilization | 45% of the core at RTL freeze | 43.7% placed, 45.3% final (cells, taps, diodes, macros; fillers left out) | `scripts/check_floorplan.tcl` |
| outline | 4.5:1, fixed at RTL freeze | 6646.54 x 1476.96 um (4.50:1), 9,816,674 um2; a goal on `die_area_um2` in `signoff/mce.toml` | `flow/config.mk` |
| signal layers | met1 to met4 | met1 to met4; 0 wire shapes above met4 | `scripts/check_floorplan.tcl` on the final database |
| static IR drop | <= 3% per rail | not measured by the flow; sign-off's IR check | |

`SEGMENTS` is 8, the smallest setting that the specification allows,
because every setting gives far more than the planned 37,000 cells. At
`SEGMENTS` = 8 a stock mapping gave 70,532 cells (yosys with ABC, run of
18:27 UTC on 2026-12-23) and the flow's mapping 110,070, which the flow
needs for timing (`runs/synthesis-mapping.rst`). The four band-map
instances alone take about 38,600 cells; each computes five 12-bit
squares per sample.

## Open items

- No `make signoff` of the current flow has run. The last whole one (run
  C) took about 6 h to GDS and its sign-off run had not finished after 1
  h 30 min more; routing, drc, lvs, power, ir, slack, clocks, electrical
  and the rest had not reported (`runs/signoff-run.rst`).
- Global routing of run D overflowed (468 after 80 iterations, not
  converging) in the register file's curve-bus patch, so the current
  flow stops at global routing (GRT-0116) and `make signoff` cannot reach
  GDS. A partial placement blockage over the patch moved the overflow
  east of it and cost 2.3 ns of setup, and was dropped
  (`runs/scaled-parasitics.rst`).
- Setup misses by about 1.5 ns after the tree with the scaled layer
  values (run D), on wires of 1 to 3 mm: the coarse engine's SRAM address
  paths, the `advance` of the far line memories, and the coarse band map.
  The repairs reach no further. Timing-driven global placement stalls in
  its first repair on this block. Run C missed setup by 2.89 ns and hold
  by 0.25 ns on its final database, and pins missed the 0.75 ns
  transition limit.
- The flow's `repair_timing` stops on the routed database (RSZ-0074,
  GRT-0029, a crash in the global router's callbacks;
  `runs/freeze-run.rst`). The sizing trial (`make eco-sizing`) sizes
  through the timer alone; its incremental route was slow and had not
  finished (`runs/post-route-sizing.rst`).
- Port registers spread 0.601 ns about their mean at ss on run C's final
  database, against 300 ps; the current tree gives 0.185 ns after the
  tree, not yet routed.
- One net breaks the antenna rule after the post-route antenna rounds
  (run C).
- The rtl check passes on the synthesized netlist of `0612876` with five
  registers under `[[retimed]]`; it has not run on a final database since
  run C failed it.
- The layer scale factors rest on one block-wide capacitance ratio from
  one routed database and on rule ratios from a small test block
  (`runs/layer-parasitics.rst`). A slew margin in the design repair
  strung `clkbuf_1` repeaters 20 um apart, for a reason not traced.
- The design passes the size check by 0.7% only (110,240 of 111,000).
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
| `flow/` | ORFS configuration and the Tcl hooks (synthesis, pins, macros, grid, scan, layer values, placement, clock tree, repair) |
| `scripts/` | floorplan and clock checks, picture, four-state and scan-shift simulations, extraction-rule comparison |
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
| `make rc-rules` | routes the flow's `gcd` design and compares the platform's extraction rules with the kit's minimum, nominal and maximum ones (`runs/layer-parasitics.rst`) |
| `make check-floorplan` | holds the placed database and the flow settings to the floorplan and scan targets |
| `make signoff-early` | `signoff run --early` on the placed database |
| `make picture` | `doc/placed.png` from the placed database |
| `make four-state`, `make scan-shift` | the netlist simulations on the final database |
| `make clock-report`, `make check-final` | clock insertion, skew and port-register spread at ss and ff, and the floorplan check, on the final database |
| `make signoff` | the flow through GDS, the whole `signoff run signoff/mce.toml`, then the four checks above |
| `.ci/run` | what CI runs: lock, tests, mutants, flow through placement, early sign-off, floorplan check |

`build/` holds every generated file and is not committed.
