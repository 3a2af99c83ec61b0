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

The picture is the placed database of run H4 (`runs/run-h4.rst`, a clean
clone of `b12c724`, placement density 0.50; its placement is the same as
run H1's), one colour per unit: level 0 red, level 1 blue, coarse engine
green, register file orange, collapse purple, band output cyan, band
return dark brown, frame control pink, APB light brown, other cells light
grey (taps and fill left out), macros grey. The coarse engine spreads
along the strip between the macro rows rather than keeping to its own
macros at the east end; holding it there by a region made setup worse
(runs H2 and H3, `runs/closure-runs.rst`).

## Status

The design is not signed off. The last whole sign-off run is run H4's
(`runs/run-h4.rst`): a clean clone of `b12c724` taken through the flow by
`make final NUM_CORES=7` with no step by hand, then `make base-signoff
NUM_CORES=10` (the base's part of `make -j3 signoff`). One later commit,
`1e9092b`, was pulled into the clone during the post-route stage for the
ECO stage; it changed no input of the base's stages or sign-off. The
sign-off ended in SIGNOFF OPEN with 24 checks passing.

- `antenna`, `slack`, `clocks` and `electrical` are open, each on
  `signoff/pending` with run H4's figure;
- every other check passed, among them routing, drc and lvs with no
  marker, `rtl` 7 of 7 and `equiv` 6 of 6, and the locked goal on the
  outline; `lock`, `frozen`, `rebuilt`, `levels`, `faults` and `record`
  had nothing to judge (the scratch folder has no locked limits beside
  it; `signoff lock` in the project passes).

ECO 2 has a routed database and GDS on run H4's base (`make eco2` with
the ECO stage of `1e9092b`, the patch's repair of review row C15), built
on a second attempt after the first was killed for memory beside the
base's sign-off (see ECOs below). ECO 1 was built on run H1's base in a
scratch run: its patch needs 808 cells against the 400 an ECO
may add or move, and its final report reads -5.18 ns (`runs/eco1.rst`).

Figures of the flow rest on the SRAM's typical-only view and are
estimates. Every figure below is run H4's unless the row names another
run; sign-off's figures are from its final database.

| target | specification | measured | source |
|---|---|---|---|
| clock `clk`, setup at ss_100C_1v60 | 12.5 ns, WNS >= 0 | -1.046 ns, 79 of 57,329 endpoints, TNS -33.29 ns (`u_coarse/advance` to `u_coarse/expand_r2_sum[12]`) | sign-off `slack` |
| | | -0.78 ns, TNS -16.45 ns | the flow's final report, its own extraction |
| | | -1.232 ns after the post-route repair, -1.340 ns on the routed database | the post-route stage, sign-off's extraction rules |
| hold | WNS >= 0 at ss, tt and ff | -0.088 ns at ss, -0.012 ns at ff (1 endpoint each, a scan input of `u_coarse/u_bank`); tt passes | sign-off `slack` |
| port registers | within 300 ps of their mean at ss and ff | 0.366 ns at ss (missed), 0.172 ns at ff, 295 registers | `scripts/clock_report.tcl` on the flow's SPEF |
| | | 0.298 ns at ss, within sign-off's own bar | sign-off `clocks` |
| clock `clk` tree | mean insertion <= 6 ns, skew <= 0.6 ns at ss (closure targets) | 6.785 ns mean (6.427 to 7.671 ns), skew 1.244 ns at ss; 2.672 ns and 0.841 ns at ff | `scripts/clock_report.tcl` |
| clock slew | sign-off's 150 ps | 83 of 20,602 pins over at tt (459.52 ps at `u_coarse/u_band_map/slope_2[10]`) | sign-off `clocks` |
| maximum transition | 0.75 ns (constraints) | 180 pins over at ss (worst 2.039 ns), 10 at tt, 6 at ff; 1 capacitance miss (240.1 fF for 184); every SRAM read-data pin within its limit | sign-off `electrical` |
| routing | no overflow, no router violation, no open | global route 0 overflows after 19 iterations; detailed route 0 violations, 9,437,419 um; sign-off: no open of 131,702 signal nets, no routing or drc marker; lvs: 920,231 instances and 134,029 nets compared, no fault; 9,424,738 um and 1,192,678 vias | flow logs; sign-off `routing`, `drc`, `lvs` |
| antennas | none over the rule | 3 nets (three diode rounds in the post-route stage: 169, 19 and 6 nets) | sign-off `antenna` |
| static IR drop | <= 3% per rail | passes, fed where the chip's straps enter the block; 1.64% (29.5 mV) on VPWR, 1.60% on VGND; estimate (SRAMs at 4 mW, typical views) | sign-off `ir` |
| power | none given | 219.2 mW at tt on the workload (estimate) | sign-off `power` |
| throughput (`bench_line_cycles`) | <= 528 cycles per 1024-sample line | 528 | sign-off `goals`, `bench` |
| latency (`bench_latency_lines`) | <= 253 line times | 252.6 | as above |
| bench | every run ends in BENCH PASS | 16 of 16 items | sign-off `bench` |
| mutants | 26 of 30 caught, 14 of 20 in control logic | 28 of 30, 17 of 20 | sign-off `mutants` |
| coverage | 90% of lines and branches over all runs | 99.8% of lines, 99.1% of branches | sign-off `coverage` |
| netlist simulations | scan shift and four-state on the final netlist | both pass (scan shift: 8 chains, 1,024 bits through in 4,020 shifts; four-state: 2,048 of 2,048 output beats equal to the model) | `make base-signoff` |
| RTL against the final netlist | equal | equiv 6 of 6; rtl 7 of 7 (758 of 20,949 registers' next states rest on 64 random runs of 20,000 cycles) | sign-off `equiv`, `rtl` |
| synthesized cells | about 37,000 (size check: at most 111,000, buffers and ties aside) | 108,764 (113,902 synthesized cells in all, 20,834 registers); 141,818 placed cells, 46.9% utilization | sign-off `size` |
| outline | 4.5:1, fixed at RTL freeze | 6646.54 x 1476.96 um (4.50:1), 9,816,674 um2; the locked goal on `die_area_um2` passes | sign-off `goals` |
| signal layers | met1 to met4 | no net above met4 (sign-off `routing`); the floorplan check on the final database passes every item, the 288 read-capture flops fixed among them (review row C14) | `make check-final` |

`SEGMENTS` is 8, the smallest setting that the specification allows,
because every setting gives far more than the planned 37,000 cells
(`runs/synthesis-mapping.rst`).

## Closed and open

Closed on runs H1 and H4, against run F (the RTL of RTL freeze):

- global route with no overflow, after the south row's read-port edge
  moved (review row C10);
- routing, drc and lvs with no marker, with the trunk at the default
  routing rule (C11); on run H4 all nine trunk nets kept their first
  wiring through the post-route stage;
- the port registers at sign-off's bar, and the SRAM read-data loads;
- equivalence of RTL and final netlist (`rtl` 7 of 7, `equiv` 6 of 6);
- a clean clone built to GDS by `make` with no step by hand (run H4): the
  post-route stage's retry after DRT-1231 (C12) and its diode rounds
  (C13) ran as scripted.

Improved but open: setup from -2.07 to -1.046 ns and hold from -0.499 to
-0.088 ns at ss, slew pins at ss from 1,355 to 180, antenna nets from 7
(run F) and 19 (run H1) to 3.

Open (the sign-off misses stand in `signoff/pending` with their
figures):

- Setup at ss misses by 1.046 ns on the coarse engine's `advance` fan-out
  to its expand adders, which crosses the strip in wire buffers, with its
  launch clock about 1 ns after the capture clock. Holding the coarse
  engine by its macros during global placement made it worse: at a cell
  density of 0.45 (run H2) the packed unit lost 3.6 ns after the tree,
  and at 0.30 (run H3) setup after the tree read -0.592 ns against
  -0.354 ns without the region, with the band maps' own curve and
  variance logic (36 gate levels) on the worst paths
  (`runs/closure-runs.rst`). The next step is RTL: a pipeline stage in
  that logic and a local copy of `advance` in the coarse engine.
- Hold misses by 0.088 ns at ss and 0.012 ns at ff on one scan input.
- Clock slew at tt on 83 pins, slew at ss on 180 pins, one capacitance
  pin, 3 antenna nets.
- Clock tree: `make clock-report` on run H4's final database reads a mean
  insertion of 6.785 ns and a skew of 1.244 ns at ss, and the 295 port
  registers spread 0.366 ns about their mean at ss (0.172 ns at ff), so
  the closure targets of 6 ns, 0.6 ns and 0.3 ns are missed.
- Relays: the take notice's third hop spans 1,651 um on run H1's
  placement (`make advance-reach`), over the plan's 1.5 mm. Run H4's
  placement gave the same repair figures and the same picture; the
  report was not run on it.
- The SRAM inputs are still driven through logic; a flop on the macro's
  clock leaf in front of each needs a schedule change in every unit
  (review rows C4 and Q2).
- ECOs: ECO 2 is built on run H4's base, and its sign-off there ran in
  part only (`runs/run-h4.rst`); its whole sign-off ran on run H1's ECO 2
  up to the timing checks and was then killed for memory. ECO 1 needs
  808 cells against 400 and misses setup by 6 ns in its trial on run H1's
  base (see ECOs below).
- Hand-off views: built from run H1's final database and read back (`make
  -j3 handoff`), not from run H4's. The read-back shows hold at the
  outputs of -0.027 ns at ff and -0.001 ns at tt against the port
  budgets. No ECO views were built.
- Release 1.0 is not made. No `signoff run --release` ran, no `v1.0` tag
  was set, and no `make signoff` ran whole (the ECOs' sign-off was not
  reached), because the design is not signed off and ECO 1 is over its
  cell limit.
- Mutants: five survivors are argued unreachable from the interface
  specification (specification, Mutants), not proved.
- The IR check feeds each met5 strap at its two ends only, where the
  chip's straps enter the block (specification, Power grid).
- The flat-timing script of the requirements does not apply, since the
  block has no hardened partition.

## ECOs

Both functional ECOs of the requirements' Late changes section start from
the routed base database, each from the base and not from the other (the
specification's Revisions section). Their RTL, model, test-case and bench
changes are patches in `eco/`. `flow/eco_functional.tcl` synthesizes
nothing itself: the patched copy is synthesized with the base settings,
`scripts/eco_cones.py` writes the changed registers' fan-in cones as
edits, and the stage brings them into the routed database, places the new
cells beside their neighbours, repairs slew, capacitance and wire length
on the patch's nets with every other net held (review row C15),
legalizes only the new and resized cells, routes the changed nets
incrementally and gives diodes in up to three rounds
(`flow/eco_diodes.tcl`). Macros, pins, power grid and clock tree stay as
they are; new flops join existing gated-clock leaves and scan chains.

| | ECO 2, rounded output | ECO 1, coring threshold |
|---|---|---|
| bench of the patched copy | 16 of 16 (sign-off `bench` of the patched copy) | 16 of 16 (sign-off `bench` of the patched copy) |
| base database | run H1 (4th attempt, no repair); run H4: built on a second `make eco2` (the first was killed for memory beside the base's sign-off); 141 cells, 3 repair buffers, 1 resized base cell, 1 antenna net left by the stage's check, the flow's final report -0.78 ns as the base (`runs/run-h4.rst`) | run H1, scratch runs (`runs/eco1.rst`) |
| cells | run H1: 141 added and 21 diodes, 94 removed, 0 moved | 521 from the cones and 287 from the repair, 169 removed; `eco_cells` 923 (844 added, 21 moved, 58 resized) against at most 400 |
| routed database | run H1: 0 router violations, 9 antenna nets | 0 router violations, 3 antenna nets; the final report reads -5.18 ns at ss (-47.61 ns without the repair) |
| sign-off | run H4, in part: equiv 6 of 6, frozen 8 of 8, bench, design, size, structure pass; `eco_cells` 145 of at most 400; antenna 1 net; the rest not run. Run H1: the whole run was killed for memory after 38 minutes; of what had ended, equiv 6 of 6, frozen 8 of 8, rtl 7 of 7, bench, gatesim, mutants, crossings, power and ir pass; slack within 3 ps of the base's (setup -1.045 ns); electrical fails on the base's slew pins; antenna 9 nets (`runs/eco2.rst`) | in part: equiv 6 of 6, bench, design, size, structure pass; frozen failed on the clock-tree exceptions, corrected since and not run again; setup -6.014 ns; antenna 3 nets |

## Tools

The project needs these programs, all installed on the build machine:

- `signoff`, the sign-off command. Only `SIGNOFF PASS` from it is a
  sign-off.
- OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, OpenSTA (`sta`), Yosys with `read_slang`
- Verilator 5, Icarus Verilog 13, KLayout
- Python 3 with NumPy
- the sky130A PDK in `$PDK_ROOT`, with `sky130_fd_sc_hd` and
  `sky130_sram_macros`

## Layout of the repository

| path | contents |
|---|---|
| `doc/` | specification (plan, floorplan, clocking), interface, design review table, integration notes |
| `model/` | bit-exact Python model and its self-check |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, frame-memory model, netlist simulations |
| `tests/cases/` | test cases written by `tests/cases/generate.py` from the model |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | ORFS configuration and the Tcl hooks (synthesis, pins, macros, grid, scan, layer values, placement, clock tree, repair) |
| `scripts/` | floorplan and clock checks, picture, four-state and scan-shift simulations, extraction-rule comparison, hand-off views and their read-back, ECO cones |
| `signoff/` | sign-off configurations of the base and both ECOs, locked limits, pending list |
| `eco/` | the RTL, model, test-case and bench patches of ECO 1 and ECO 2, and the registers whose cones each ECO rebuilds |
| `runs/` | run table and run records |

## Commands

| command | does |
|---|---|
| `make test` | model self-check, then `signoff run signoff/mce.toml --only lock,design,bench` |
| `make mutants` | `signoff run signoff/mce.toml --only mutants,coverage` (about 7 minutes) |
| `make place` | synthesis, floorplan and placement in `build/mce` |
| `make cts`, `make grt`, `make route`, `make post-route`, `make final` | clock tree, global route, detailed route, post-route stage (extraction, slew, capacitance, setup and hold repair, a route of the changed nets, antenna rounds, fill), final report and GDS in `build/mce`, each from the stage before |
| `make eco-sizing` | post-route sizing trial on the routed database into `5_4_sized.odb`, outside the chain to GDS |
| `make rc-rules` | routes the flow's `gcd` design and compares the platform's extraction rules with the kit's minimum, nominal and maximum ones (`runs/layer-parasitics.rst`) |
| `make check-floorplan` | holds the placed database and the flow settings to the floorplan and scan targets |
| `make signoff-early` | `signoff run --early` on the placed database |
| `make picture` | `doc/placed.png` from the placed database |
| `make four-state`, `make scan-shift` | the netlist simulations on the final database |
| `make clock-report`, `make check-final` | clock insertion, skew and port-register spread at ss and ff, and the floorplan check, on the final database |
| `make -j3 handoff` | hand-off views of the final database in `build/handoff/base` (GDS, abstract LEF, netlists, and Liberty, SPEF and a standalone SDC at ss, tt and ff), each read back; `HANDOFF_ODB`, `HANDOFF_SDC`, `HANDOFF_PARASITICS` and `HANDOFF_OUT` name another database, as the integration notes show for an ECO |
| `make eco2-tree`, `make eco1-tree` | a copy of the project in `build/eco2/tree` or `build/eco1/tree` with the ECO's patches applied and its test cases generated again |
| `make eco2-test`, `make eco1-test` | the copy's model self-check and its bench (`--only lock,design,bench` of the ECO's configuration) |
| `make eco2`, `make eco1` | from the built base: synthesis of the copy, the ECO on the routed base database (`flow/eco_functional.tcl`), final report and GDS in `build/eco2` or `build/eco1` |
| `make eco2-signoff`, `make eco1-signoff` | the whole `signoff run signoff/mce_eco2.toml` or `mce_eco1.toml` |
| `make -j3 signoff` | the flow through GDS, then side by side: the whole `signoff run signoff/mce.toml --record` (which rewrites `runs/signoff.csv`) with the four checks above (`make base-signoff`), and each ECO with its sign-off |
| `.ci/run` | what CI runs: lock, tests, mutants, flow through placement, early sign-off, floorplan check |

`build/` holds every generated file and is not committed.
