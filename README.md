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

The picture is the placed database of run G5 (`runs/closure-runs.rst`,
`make place` in CI's clean clone of `4d6dbdf`, placement density 0.50),
one colour per unit: level 0 red, level 1 blue, coarse engine green,
register file orange, collapse purple, band output cyan, band return dark
brown, frame control pink, APB light brown, other cells light grey (taps
and fill left out), macros grey. The coarse engine still sits between the
level-0 and level-1 macros rather than by its own macros at the east end.

## Status

The design is not signed off. The last whole sign-off run is run F's
(`runs/run-f.rst`), on the RTL of RTL freeze (`6dd91b8`), and the table
below gives its figures. Since then the RTL has changed for closure, each
change with its run as the reason (specification, design review rows C1 to
C3):

- each band sample is squared once, where it enters its window, and the
  band maps sum five stored squares (size check 110,240 to 100,850 cells on
  its own);
- each band map has its own curve bank, written over a registered
  configuration bus of four stages, so the curve buses across the block are
  gone and the APB access times to curves and noise table are longer
  (interface specification, APB registers);
- the `advance` decision is made three cycles ahead and relayed to every
  unit, and the coarse take path crosses two relays each way, with every
  buffer threshold derived from its own push pattern;
- the coarse engine's shared squarer takes its sample from a register.

The flow now fixes each SRAM read-capture flop beside its `dout1` pin
before global placement, spreads the relay registers along their paths,
places a diode at every trunk stage's input, builds the clock tree as an
inverter trunk with a tap per sink group (`runs/clock-tree-closure.rst`),
places at a density of 0.50 again, and has a post-route stage with timing
repair (`flow/post_route.tcl`, `runs/post-route-repair.rst`). The closure
RTL has been judged at placement and global route only
(`runs/closure-runs.rst`). Before the clock tree restructure it routed
globally without overflow at 0.50 and 0.35 (runs G2 and G3). With it, and
with the squarer change, run G5 (CI's clone of `4d6dbdf`) reads setup
-1.06 ns after the tree with a mean insertion of 7.44 ns and a skew of
0.995 ns at ss, but its global route stopped with 384 overflows at the
south macros' read-port edge (GRT-0116). No run has taken the closure RTL through
detailed routing or sign-off.

Figures of the flow rest on the SRAM's typical-only view and are estimates.
The table gives the second pass of run F (`cd5474a` moved to `584ea59`,
with the RTL of RTL freeze) unless it names another run: sign-off's figures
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
| static IR drop | <= 3% per rail | 1.66% VPWR, 1.63% VGND (29.9 mV), fed at both ends of each met5 strap only; estimate (SRAMs at 4 mW, typical views) | sign-off `ir`, `--only power,ir` on run F's final database |
| power | none given | 221.4 mW at tt on the workload | sign-off `power` |
| throughput (`bench_line_cycles`) | <= 528 cycles per 1024-sample line | 528 (run F); 528 on the closure RTL (CI of `4d6dbdf`) | sign-off `goals`, `bench` |
| latency (`bench_latency_lines`) | <= 253 line times | 252.59 (run F); 252.6 on the closure RTL, three cycles more | as above |
| bench | every run ends in BENCH PASS | 15 of 15 items (run F); 16 of 16 on the closure RTL (CI of `4d6dbdf`) | sign-off `bench` |
| mutants | 26 of 30 caught, 14 of 20 in control logic | 28 of 30, 17 of 20 (CI of `4d6dbdf`) | sign-off `mutants` |
| coverage | 90% of lines and branches over all runs | 99.8% of lines, 99.1% of branches (CI of `4d6dbdf`) | sign-off `coverage` |
| netlist simulations | scan shift and four-state on the final netlist | both pass | `make signoff` |
| RTL against the final netlist | equal | 7 of 7 comparisons pass: 147 of 147 outputs and 590 of 590 macro inputs proved equal, 16,750 of 17,665 registers' next states proved, 0 differences in 64 random runs of 20,000 cycles | sign-off `rtl` |
| synthesized cells | about 37,000 (size check: at most 111,000, buffers and ties aside) | 110,240 (run F); 108,764 on the closure RTL (synthesis of `5215738`) | sign-off `size` |
| utilization | 45% of the core at RTL freeze | 44% placed, 46.4% final (cells, taps, diodes, macros; fillers left out) | `scripts/check_floorplan.tcl` |
| outline | 4.5:1, fixed at RTL freeze | 6646.54 x 1476.96 um (4.50:1), 9,816,674 um2; the locked goal on `die_area_um2` | sign-off `goals` |
| signal layers | met1 to met4 | 0 wire shapes above met4 | `scripts/check_floorplan.tcl` |

`SEGMENTS` is 8, the smallest setting that the specification allows,
because every setting gives far more than the planned 37,000 cells. At
`SEGMENTS` = 8 a stock mapping gave 70,532 cells (yosys with ABC, run of
18:27 UTC on 2026-12-23) and the flow's mapping 110,070, which the flow
needs for timing (`runs/synthesis-mapping.rst`). With one squarer per
band sample, the curve banks and the relays, the closure RTL counts
108,764 cells for the size check (synthesis of `5215738`).

## Open items

- No `make signoff` has run on the closure RTL. Every sign-off figure in
  the table is run F's, on the RTL of RTL freeze.
- Global route: run G5 ended with 384 overflows in the tile row that the
  south macros' top edge cuts, on the read-data nets to the anchored
  capture flops and on gated-clock leaves; run G2, with the same anchors
  and the old tree, had none.
- Setup: run F missed by 2.07 ns at sign-off on the coarse band map's
  curve select. On the closure RTL the worst path after the tree was the
  coarse squarer's select (-2.45 ns, run G2), which `5215738` takes out of
  the path; the next worst paths have not been read.
- The coarse engine still settles between the level-0 and level-1 macros.
  A region over its own strip stopped detailed placement (DPL-0036, run
  G4) and was taken out.
- Relays: two hops still span more than 1.5 mm on run G2's placement
  (1,590 um to the farthest level-0 `advance` copy, 1,830 um on the take
  notice), by `make advance-reach`. The SRAM inputs are still driven
  through logic; a flop on the macro's clock leaf in front of each needs a
  schedule change in every unit (review rows C4 and Q2).
- Clock tree: on the closure RTL (run G5, placement parasitics) the
  restructured tree gives a mean insertion of 7.44 ns and a skew of 0.995
  ns at ss (targets 6 and 0.6 ns), with the port registers within 0.185 ns
  at ss and 0.061 ns at ff.
- Trunk: the diodes at every stage input should keep the antenna repair
  off the trunk, but the detailed route of trial t7 did not finish, so
  their effect after routing is not measured. In trial e7 the detailed
  router ripped up and routed again all nine trunk nets on its own, and
  left seven nets open, five of them on the trunk.
- Post-route stage: on run F's routed database its repair and route gave
  setup -1.48 ns, hold -0.294 ns at ss and 214 slew pins at sign-off, with
  no capacitance miss; its antenna rounds stopped on the trunk's nets
  (GRT-0183). It has not run in a `make signoff`.
- Hold, slew, antenna and the port spread at sign-off are run F's, listed
  in `signoff/pending`.
- The IR check feeds each met5 strap at its two ends only, where the
  chip's straps enter the block (specification, Power grid). The chip's
  own drop to those ends is not in the figure.
- The layer scale factors rest on one block-wide capacitance ratio from
  one routed database and on rule ratios from a small test block
  (`runs/layer-parasitics.rst`).
- Mutants: five survivors are argued unreachable from the interface
  specification (specification, Mutants), not proved. The RTL assertions
  that would retire them are listed there and not added.
- The flat-timing script of the requirements does not apply: the block has
  no hardened partition.
- The hand-off views (`make -j3 handoff`) have been built and read back on
  run F's final database only, which is not signed off. The ECOs' views
  wait for their databases.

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
