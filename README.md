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

The picture is the placed database of run F (`runs/run-f.rst`, placement
density 0.35), one colour per unit: level 0 red, level 1 blue, coarse
engine green, register file orange, collapse purple, band output cyan,
band return dark brown, frame control pink, APB light brown, other cells
light grey (taps and fill left out), macros grey.

## Status

The design is not signed off. RTL freeze is declared at `6dd91b8`, with
the outline of the specification's Outline section (die 6646.54 x
1476.96 um). The RTL matches the Python model on every test case and the
bench passes.

Run F is `make signoff` from a clean clone of `cd5474a` (2026-12-25,
`runs/run-f.rst`, 11 threads): the flow reached GDS in 2 h 1 min with 0
global-route overflows and 0 detailed-route violations, and the whole
sign-off run and the four own checks followed (the first sign-off run
was killed by the out-of-memory killer while trial sessions ran beside
it; the same command in the same clone then ran only the sign-off and
the own checks). Its routed database passed sign-off's routing check, but
the post-route stage's antenna rounds left two nets of the clock trunk
open, so routing, drc, lvs and parasitics failed and hold and the port
spread were those of an open trunk.

The clone was then moved to `584ea59`, which routes the trunk's nets
again whole, with their double-width rule, after the antenna rounds, and
`make signoff` redid the post-route stage and everything after it. That
second pass is the source of the table: SIGNOFF FAIL with 22 checks
passing, lvs and parasitics among them (no net open), and routing and drc
failing on spacing between the re-routed trunk and the supply straps (181
markers at drc, 233 at routing); slack, clocks, electrical and antenna stand
under `signoff/pending`. Its figures are `runs/signoff.csv` (`--record`).

Since run E the flow removes chains of three or more `rebuffer` cells
after the placement and tree repairs (`7a4337f`: 32 and 134 cells in run
F), and the post-route stage takes the trunk's routing rule off before the
antenna rounds (`5bccfc4`). Four trials of a slew and hold repair on the
routed database (`runs/post-route-repair.rst`) are not part of the flow.

Figures of the flow rest on the SRAM's typical-only view and are estimates.
The table gives the second pass of run F unless it names another run: sign-off's figures
where the source says so, the flow's and the project's scripts elsewhere.

| target | specification | measured | stage, source |
|---|---|---|---|
| clock `clk`, setup at ss_100C_1v60 | 12.5 ns, WNS >= 0 | -2.07 ns, 113 of 48,699 endpoints, TNS -80.23 ns | sign-off `slack`, final database |
| | | -1.50 ns, TNS -46.88 ns | the flow's final report, its own extraction |
| | | -2.26 ns, TNS -669.5 ns | after global route and its repair, global-route parasitics |
| | | -1.12 ns | after the tree, its repair and the chain removal (the stage log's last worst path), placement parasitics |
| hold | WNS >= 0 at ss, tt and ff | -0.499 ns at ss, -0.333 ns at tt, -0.233 ns at ff (26, 78 and 153 endpoints) | sign-off `slack` |
| | | -0.936 ns at ss, -0.554 ns at tt, -0.386 ns at ff, with two trunk nets open | first pass of run F |
| | | -0.138 ns at ss, -0.153 ns at tt, -0.116 ns at ff (6, 17 and 49 endpoints) | run E, trunk closed (`runs/run-e.rst`) |
| port registers | within 300 ps of their mean at ss and ff | 0.308 ns at ss, 0.226 ns at ff (221 registers) | `scripts/clock_report.tcl` on the flow's SPEF |
| | | 0.849 ns at ss, 1 of 294 over sign-off's 0.5 ns; tt and ff pass | sign-off `clocks` |
| clock skew, `clk` | none given | 1.845 ns at ss, 0.809 ns at ff; insertion 9.316 ns mean at ss (first pass, trunk open: 2.266 and 0.909 ns) | `scripts/clock_report.tcl` |
| clock slew | sign-off's 150 ps | 89 of 17,344 pins over at tt (579 ps) | sign-off `clocks` |
| maximum transition | 0.75 ns (constraints) | 1,355 pins over at ss (worst 2.035 ns), 186 at tt, 60 at ff; 4 SRAM read-data pins over 27.56 fF | sign-off `electrical` |
| routing | no overflow, no router violation, no open | global route 0 overflows after 24 iterations; detailed route 0 violations, 10,294,032 um; routed database before the post-route stage: routing 6 of 6; final database: no open (lvs 10 of 10), 231 met3 and 2 met4 spacing markers at routing, 179 m3.2 and 2 m4.2 at drc, along the re-routed trunk; first pass: 2 trunk nets open | flow logs; sign-off `routing`, `drc`, `lvs` |
| antennas | none over the rule | 7 nets | sign-off `antenna` |
| static IR drop | <= 3% per rail | 0.040% (0.713 mV), fed from the met5 straps | sign-off `ir` |
| power | none given | 221.4 mW at tt on the workload | sign-off `power` |
| throughput (`bench_line_cycles`) | <= 528 cycles per 1024-sample line | 528 | sign-off `goals` |
| latency (`bench_latency_lines`) | <= 253 line times | 252.59 | as above |
| bench | every run ends in BENCH PASS | 15 of 15 items | sign-off `bench` |
| mutants | 26 of 30 caught, 14 of 20 in control logic | 28 of 30, 17 of 20 | sign-off `mutants` |
| coverage | 90% of lines and branches over all runs | 99.8% of lines, 99.1% of branches | sign-off `coverage` |
| netlist simulations | scan shift and four-state on the final netlist | both pass | `make signoff` |
| RTL against the final netlist | equal | 7 of 7 comparisons pass: 147 of 147 outputs and 590 of 590 macro inputs proved equal, 16,750 of 17,665 registers' next states proved, 0 differences in 64 random runs of 20,000 cycles | sign-off `rtl` |
| synthesized cells | about 37,000 (size check: at most 111,000, buffers and ties aside) | 110,240 (size check passes), 115,034 in all | sign-off `size` |
| utilization | 45% of the core at RTL freeze | 44% placed, 46.4% final (cells, taps, diodes, macros; fillers left out) | `scripts/check_floorplan.tcl` |
| outline | 4.5:1, fixed at RTL freeze | 6646.54 x 1476.96 um (4.50:1), 9,816,674 um2; the locked goal on `die_area_um2` | sign-off `goals` |
| signal layers | met1 to met4 | 0 wire shapes above met4 | `scripts/check_floorplan.tcl` |

`SEGMENTS` is 8, the smallest setting that the specification allows,
because every setting gives far more than the planned 37,000 cells. At
`SEGMENTS` = 8 a stock mapping gave 70,532 cells (yosys with ABC, run of
18:27 UTC on 2026-12-23) and the flow's mapping 110,070, which the flow
needs for timing (`runs/synthesis-mapping.rst`). The four band-map
instances alone take about 38,600 cells; each computes five 12-bit
squares per sample.

## Open items

- The post-route antenna rounds route nets of the trunk's routing rule
  again in part and have left some open: three in run E with the rule on,
  two in run F with the rule taken off first (`5bccfc4`), although the
  routed database before the rounds had none open in either run.
  `584ea59` routes those nets again whole, with the rule, after the
  rounds: no net is open, but the double-width wires break met3 and met4
  spacing to the supply straps in 181 places at drc, although the
  detailed router counted none. Routing them whole without the rule was
  not tried. A third antenna round stopped in the global router
  (GRT-0183), so the flow runs two.
- Setup misses by 2.07 ns at sign-off, on the coarse band map's
  `offset_2` paths (a select register whose fan-out crosses the curve
  registers' 800 um) and the coarse SRAM address paths. These are wires
  across a 6.6 mm block; the repairs reach no further, and timing-driven
  global placement stalls in its first repair on this block.
- Hold misses at all three corners: 26 to 153 endpoints, worst -0.499
  ns at ss into the write data of `u_level1/u_ram_0`, and scan inputs of
  the register file at tt and ff. The flow has no post-route timing
  repair. Trial e2 of `runs/post-route-repair.rst` cut the slew misses
  from 1,387 to 222 pins and cleared every capacitance miss, but it and
  e3 were judged with a trunk net open, and e4 (the repair in the
  post-route stage on run F's database) stopped in the detailed router
  on a diagonal wire at an SRAM pin (DRT-1010).
- 1,355 pins miss the 0.75 ns slew limit at ss, and four SRAM read-data
  pins drive up to 60.83 fF against 27.56 fF.
- Port registers spread 0.849 ns about their mean at ss at sign-off, one
  of 294 over its 0.5 ns (`u_coarse/u_band_map/segment_1[1]`), and 0.308
  ns on the flow's extraction against the specification's 300 ps. 89
  clock pins exceed sign-off's 150 ps slew at tt.
- 7 nets break the antenna rule after the two rounds.
- The IR check feeds the grid over all its met5 straps; the chip's real
  supply points are not given to it, so 0.04% is a lower bound.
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

## ECOs

Both functional ECOs of the requirements' Late changes section are built
from run F's routed database (second pass), each from the base and not
from the other (the specification's Revisions section). Their RTL,
model, test-case and bench changes are patches in `eco/`, and
`flow/eco_functional.tcl` brings the changed registers' cones into the
routed database and routes them incrementally (`runs/eco2.rst`,
`runs/eco1.rst`). ECO 2 reached GDS and was signed off in parts; ECO 1
stopped in its detailed route. Neither is signed off, and each carries
the base's misses.

| | ECO 2, rounded output | ECO 1, coring threshold |
|---|---|---|
| cells added, removed, base cells moved | 129, 102, 0 (sign-off `frozen`) | 294, 140, 0 (the ECO stage's count) |
| bench of the patched copy | 15 of 15 | 16 of 16 |
| equiv, rtl | pass, pass (918 of 53,424 points on random cycles) | not run |
| frozen, goals (`eco_cells` at most 400) | pass, pass (129) | not run |
| routing, antenna | pass, fail (15 nets: the base's 7 and 8 of the ECO) | the ECO's route stopped (DRT-1231) |
| other checks | gatesim, coverage, mutants, structure, size, placement, lvs, parasitics pass; slack fails as the base (setup -2.067 ns, hold -0.577 ns at ss); drc, ir, clocks, electrical not run | not run |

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
| `signoff/` | sign-off configurations of the base and both ECOs, locked limits, pending list |
| `eco/` | the RTL, model, test-case and bench patches of ECO 1 and ECO 2, and the registers whose cones each ECO rebuilds |
| `runs/` | run table and run records |

## Commands

| command | does |
|---|---|
| `make test` | model self-check, then `signoff run signoff/mce.toml --only lock,design,bench` |
| `make mutants` | `signoff run signoff/mce.toml --only mutants,coverage` (about 7 minutes) |
| `make place` | synthesis, floorplan and placement in `build/mce` |
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | clock tree, global route, detailed route, post-route stage (antenna rounds, a route of the trunk's nets, fill), final report and GDS in `build/mce`, each from the stage before |
| `make eco-sizing` | post-route sizing trial on the routed database into `5_4_sized.odb`, outside the chain to GDS |
| `make rc-rules` | routes the flow's `gcd` design and compares the platform's extraction rules with the kit's minimum, nominal and maximum ones (`runs/layer-parasitics.rst`) |
| `make check-floorplan` | holds the placed database and the flow settings to the floorplan and scan targets |
| `make signoff-early` | `signoff run --early` on the placed database |
| `make picture` | `doc/placed.png` from the placed database |
| `make four-state`, `make scan-shift` | the netlist simulations on the final database |
| `make clock-report`, `make check-final` | clock insertion, skew and port-register spread at ss and ff, and the floorplan check, on the final database |
| `make eco2-tree`, `make eco1-tree` | a copy of the project in `build/eco2/tree` or `build/eco1/tree` with the ECO's patches applied and its test cases generated again |
| `make eco2-test`, `make eco1-test` | the copy's model self-check and its bench (`--only lock,design,bench` of the ECO's configuration) |
| `make eco2`, `make eco1` | from the built base: synthesis of the copy, the ECO on the routed base database (`flow/eco_functional.tcl`), final report and GDS in `build/eco2` or `build/eco1` |
| `make eco2-signoff`, `make eco1-signoff` | the whole `signoff run signoff/mce_eco2.toml` or `mce_eco1.toml` |
| `make signoff` | the flow through GDS, the whole `signoff run signoff/mce.toml --record` (which rewrites `runs/signoff.csv`), the four checks above, then both ECOs and their sign-off |
| `.ci/run` | what CI runs: lock, tests, mutants, flow through placement, early sign-off, floorplan check |

`build/` holds every generated file and is not committed.
