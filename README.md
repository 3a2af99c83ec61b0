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

The picture is the placed database of run E (`runs/run-e.rst`, placement
density 0.35), one colour per unit: level 0 red, level 1 blue, coarse
engine green, register file orange, macros grey.

## Status

The design is not signed off. RTL freeze is declared at `6dd91b8`, with
the outline of the specification's Outline section (die 6646.54 x
1476.96 um). The RTL matches the Python model on every test case and the
bench passes.

`make signoff` last ran to its end in run E (2026-12-25,
`runs/run-e.rst`): a routed database with 0 router violations, a GDS, a
whole sign-off run in both modes, and the four own checks. Its first
sign-off run read SIGNOFF FAIL with three trunk nets left open by the
post-route antenna rounds. With the post-route stage of `5bccfc4`, which
takes the trunk's routing rule off before those rounds, a second
sign-off run on the same routed database passes routing, lvs, parasitics
and rtl's seven comparisons, and drc, among 23 checks (SIGNOFF FAIL on the
old pending rows, with every miss now under a row of `signoff/pending`);
its figures are `runs/signoff.csv` (`signoff run --record`). Setup misses
by 2.29 ns and hold by 0.15 ns, 1,387 pins miss the slew limit, 4 nets
break the antenna rule, and 2 port registers lie outside the spread. Run
E is no clean clone: it took the synthesis and floorplan databases of run
D's build folder (same content stamps) and built every later stage with
`make` in a folder whose tree equals `32bdc20`, and for the second
post-route stage `32bdc20` with the `flow/eco.tcl` of `5bccfc4`.

Since run D the placement density is 0.35, so that the register file and
the band maps no longer pack into one patch and global routing converges
(0 overflows after 33 iterations; `runs/placement-density.rst`), and the
post-route stage runs two antenna rounds. `7a4337f`, after run E, takes
chains of `rebuffer` cells in series out after the placement and tree
repairs (trial t4: -1.12 ns after the tree against -1.20 ns); it has not
been routed.

Figures of the flow rest on the SRAM's typical-only view and are estimates.
The table gives run E unless it names another run: sign-off's figures
where the source says so, the flow's and the project's scripts elsewhere.

| target | specification | measured | stage, source |
|---|---|---|---|
| clock `clk`, setup at ss_100C_1v60 | 12.5 ns, WNS >= 0 | -2.29 ns, 92 of 48,699 endpoints, TNS -55.79 ns | sign-off `slack`, final database (post-route stage of `5bccfc4`) |
| | | -1.82 ns, TNS -31.04 ns | the flow's final report, its own extraction |
| | | -1.20 ns | after the tree and its repair, placement parasitics |
| | | -1.12 ns | trial t4 (`7a4337f`'s chain removal), after the tree, not routed |
| hold | WNS >= 0 at ss, tt and ff | -0.138 ns at ss, -0.153 ns at tt, -0.116 ns at ff (6, 17 and 49 endpoints) | sign-off `slack` |
| port registers | within 300 ps of their mean at ss and ff | 0.404 ns at ss, 0.218 ns at ff (221 registers) | `scripts/clock_report.tcl` on the flow's SPEF |
| | | 0.555 ns at ss; 2 of 294 over sign-off's 0.5 ns | sign-off `clocks` |
| clock skew, `clk` | none given | 1.506 ns at ss, 0.622 ns at ff; insertion 9.231 ns mean at ss | `scripts/clock_report.tcl` |
| clock slew | sign-off's 150 ps | 77 of 17,344 pins over at tt (514 ps) | sign-off `clocks` |
| maximum transition | 0.75 ns (constraints) | 1,387 pins over at ss (worst 1.961 ns), 179 at tt, 31 at ff | sign-off `electrical` |
| routing | no overflow, no router violation, no open | global route 0 overflows after 33 iterations; detailed route 0 violations, 10,291,825 um; final database: routing 6 of 6, drc 3 of 3 and lvs 10 of 10 pass (with the first post-route stage: 3 trunk nets open) | flow logs; sign-off `routing`, `drc`, `lvs` |
| antennas | none over the rule | 4 nets | sign-off `antenna` |
| static IR drop | <= 3% per rail | 0.04% (0.715 mV), fed from the met5 straps | sign-off `ir` |
| power | none given | 220.9 mW at tt on the workload | sign-off `power` |
| throughput (`bench_line_cycles`) | <= 528 cycles per 1024-sample line | 528 | sign-off `goals` |
| latency (`bench_latency_lines`) | <= 253 line times | 252.59 | as above |
| bench | every run ends in BENCH PASS | 15 of 15 items | sign-off `bench` |
| mutants | 26 of 30 caught, 14 of 20 in control logic | 28 of 30, 17 of 20 | sign-off `mutants` |
| coverage | 90% of lines and branches over all runs | 99.8% of lines, 99.1% of branches | sign-off `coverage` |
| netlist simulations | scan shift and four-state on the final netlist | both pass | `make signoff` |
| RTL against the final netlist | equal | 7 of 7 comparisons pass (925 of 53,418 points on random cycles) | sign-off `rtl` |
| synthesized cells | about 37,000 (size check: at most 111,000, buffers and ties aside) | 110,240 (size check passes), 115,034 in all | sign-off `size` |
| utilization | 45% of the core at RTL freeze | 44% placed, 46.4% final (cells, taps, diodes, macros; fillers left out) | `scripts/check_floorplan.tcl` |
| outline | 4.5:1, fixed at RTL freeze | 6646.54 x 1476.96 um (4.50:1), 9,816,674 um2; a goal on `die_area_um2` | sign-off `goals` |
| signal layers | met1 to met4 | 0 wire shapes above met4 | `scripts/check_floorplan.tcl` |

Run C (`make signoff` from a clean clone of `3fd890f`, 2026-12-24,
`runs/signoff-run.rst`) is the last run from a clean clone; its sign-off
run had not finished when its session ended.

`SEGMENTS` is 8, the smallest setting that the specification allows,
because every setting gives far more than the planned 37,000 cells. At
`SEGMENTS` = 8 a stock mapping gave 70,532 cells (yosys with ABC, run of
18:27 UTC on 2026-12-23) and the flow's mapping 110,070, which the flow
needs for timing (`runs/synthesis-mapping.rst`). The four band-map
instances alone take about 38,600 cells; each computes five 12-bit
squares per sample.

## Open items

- No `make signoff` of the current flow has run from a clean clone. Run E
  reached GDS and a whole sign-off run stage by stage in about 4 h
  (`runs/run-e.rst`); from a clean clone, synthesis and the floorplan add
  about 10 minutes.
- The post-route antenna rounds of run E routed three nets of the clock
  trunk's routing rule again and left them open. `5bccfc4` takes the rule
  off before the rounds, which mended them on run E's database; whether
  the trunk's nets lost their double width where the rounds routed them
  again was not measured. A
  third antenna round stopped in the global router (GRT-0183), so the
  flow runs two.
- Setup misses by 2.29 ns at sign-off, on the coarse band map's
  `offset_2` paths (a select register whose fan-out crosses the curve
  registers' 800 um) and the coarse SRAM address paths. These are wires
  across a 6.6 mm block; the repairs reach no further, and timing-driven
  global placement stalls in its first repair on this block.
- Hold misses at all three corners (6 to 49 endpoints, worst -0.153 ns at
  tt) on the final database: scan shift paths into the register file. A hold
  repair on the routed database stopped in the detailed router on diagonal
  wires (DRT-1010); the flow has no post-route timing repair.
- 1,387 pins miss the 0.75 ns slew limit at ss, and three SRAM read-data
  pins of `u_level1/u_ram_0` drive up to 134.5 fF against 27.56 fF.
- Port registers spread 0.404 ns about their mean at ss on the final
  database, against 300 ps; two of them are over sign-off's 0.5 ns. 77
  clock pins exceed sign-off's 150 ps slew at tt.
- 4 nets break the antenna rule after the two rounds.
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
