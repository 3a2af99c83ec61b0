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

The picture is the placed database of the flow run of 00:08 UTC on
2026-12-24 (settings of `c4cd7be`, routability-driven placement), one colour
per unit: level 0 red, level 1 blue, coarse engine green, register file
orange, macros grey.

## Status

The design is not signed off. The RTL matches the Python model on every test
case and the bench passes. The flow builds the block through the clock tree
and global routing on its floorplan. Detailed routing, GDS and the whole
sign-off run have not been completed, so most sign-off checks have not run.

Figures of the flow rest on the SRAM's typical-only view and are estimates.

| target | specification | measured | commit, run |
|---|---|---|---|
| clock `clk`, setup at ss_100C_1v60 | 12.5 ns, WNS >= 0 | -0.355 ns after placement, ideal clocks | `c4cd7be` settings, run of 00:08 UTC on 2026-12-24, `runs/placement-routability.rst` |
| | | -0.867 ns after the clock tree and its repair, 26 endpoints (placement parasitics) | as above, `runs/clock-tree.rst` |
| | | -2.462 ns, TNS -413.5 ns with global-route parasitics, no repair at that stage | `29c5db9`, global route of the same run, `runs/global-route.rst` |
| hold at ff_n40C_1v95 | WNS >= 0 | +0.104 ns after the clock tree (placement parasitics), 3,530 hold buffers; -0.445 ns, TNS -44.8 ns with global-route parasitics | `c4cd7be` and `29c5db9`, as above |
| port registers | within 300 ps of their mean at ss and ff | 0.438 ns at ss, 0.180 ns at ff | as above |
| clock skew, `clk` | none given | 0.830 ns at ss, 0.326 ns at ff; insertion 9.04 ns mean at ss | as above |
| routing | no overflow, no router violation | global route: 0 overflows after 50 iterations; detailed route stopped at 48,738 violations after its third pass; 16 nets over the antenna rule after the repair, 11,854 diodes | `29c5db9`, as above |
| throughput (`bench_line_cycles`) | <= 528 cycles per 1024-sample line | 528 | `c4cd7be`, CI clone of 01:50 UTC, `runs/ci.rst` |
| latency (`bench_latency_lines`) | <= 253 line times | 252.59 | as above |
| bench | every run ends in BENCH PASS | 15 of 15 items | as above |
| mutants | 26 of 30 caught, 14 of 20 in control logic | 28 of 30, 16 of 20 | as above |
| coverage | 90% of lines and branches over all runs | 99.8% of lines, 99.1% of branches | as above |
| synthesized cells | about 37,000 (size check: at most 111,000, buffers and ties aside) | 110,070 at `SEGMENTS` = 8 (size check passes) | `b80593c`, `signoff --only size` on the CI clone's synthesis at 21:55 UTC |
| utilization | 45% of the core at RTL freeze | 46.2% after placement, 47.5% after the clock tree and global route (cells, taps, diodes, macros) | `c4cd7be` settings, run of 00:08 UTC |
| outline | 4.5:1, fixed at RTL freeze | 6463.00 x 1436.16 um (4.50:1), not frozen | `runs/outline.rst` |
| signal layers | met1 to met4 | met1 to met4 in the flow settings | `scripts/check_floorplan.tcl` |
| static IR drop | <= 3% per rail | not measured | |

`SEGMENTS` is 8, the smallest setting that the specification allows,
because every setting gives far more than the planned 37,000 cells. At
`SEGMENTS` = 8 a stock mapping gave 70,532 cells (yosys with ABC, run of
18:27 UTC) and the flow's mapping 110,070, which the flow needs for timing
(`runs/synthesis-mapping.rst`). The four band-map instances alone
take about 38,600 cells; each computes five 12-bit squares per sample.

The build in `build/mce` of the runs above was made in stages: the
placement with routability-driven global placement in a second work folder
and then copied, each later stage by `make` from the committed settings of
its time. No single `make signoff` from a clean checkout has run yet.

## Open items

- Detailed routing was started on the global route of `29c5db9` and
  stopped unfinished: 97,201 violations after the first pass, 54,165 after
  the second and 48,738 after the third, about 15 minutes a pass on 14
  threads, so it was not converging
  (`runs/global-route.rst`). Antenna repair after it, GDS, the whole
  sign-off run (`make signoff`) and the netlist simulations on a routed
  netlist have not been done. The repair of the routed database that
  `flow/config.mk` leaves the setup misses to is not written yet.
- Setup misses by 0.87 ns after the clock tree and by 2.46 ns with
  global-route parasitics, where hold also misses by 0.45 ns, because the
  repair at global route was too slow to run (`flow/config.mk`). After the
  tree the worst paths are the enables of the clock gates of M7 to M9: the
  coarse engine's one `advance` register sits in the west region, 7 ns of
  repeaters away, and the gates' clock arrives 4.5 ns before the register
  taps because the balancing chains stand below the gates
  (`runs/clock-tree.rst`). With global-route parasitics the level-1 sample
  pipeline and the band maps' curve and offset stages lead, 2 ns worse
  than placement estimated them, and the hold misses are shift paths into
  the curve registers (`runs/global-route.rst`). A copy of `advance` in
  each line-memory wrapper and balancing chains above the gates are the
  next changes, so RTL freeze is not declared.
- Port registers spread 0.438 ns about their mean at ss, against 300 ps.
- After global route and its antenna pass, 16 nets (22 pins) still break
  the antenna rule.
- The outline for RTL freeze is proposed in the specification's Outline
  section (6646.54 x 1476.96 um, from the clock-tree area at 45% and 4.5:1)
  and is not yet the flow's.
- The tile row along the top edge of the south macros needed 50 global-route
  iterations. Moving that row's strip edge off the 0.8 um offset is the next
  floorplan change (`runs/global-route.rst`).
- The design passes the size check by 0.8% only. Sharing the squares of the
  energy window between neighbouring samples is the next RTL change that
  reduces the count.
- Mutants: 2 of 30 survive in the draw over all modules. Both look
  unreachable by legal inputs (the APB slave re-latching a request that
  APB4 holds stable, and a held tap of the level-5 window that no column
  reads), which was argued from the specification and not proved.
- The bench runs take 49 s together, over the 40 s that sign-off advises.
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
| `make cts`, `make grt`, `make route`, `make final` | clock tree, global route, detailed route, final report and GDS in `build/mce`, each from the stage before |
| `make check-floorplan` | holds the placed database and the flow settings to the floorplan and scan targets |
| `make signoff-early` | `signoff run --early` on the placed database |
| `make picture` | `doc/placed.png` from the placed database |
| `make four-state`, `make scan-shift` | the netlist simulations on the final database |
| `make clock-report`, `make check-final` | clock insertion, skew and port-register spread at ss and ff, and the floorplan check, on the final database |
| `make signoff` | the flow through GDS, the whole `signoff run signoff/mce.toml`, then the four checks above |
| `.ci/run` | what CI runs: lock, tests, mutants, flow through placement, early sign-off, floorplan check |

`build/` holds every generated file and is not committed.
