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

The picture is the placed database of run H7 (`runs/run-h7.rst`, a clean
clone of `62b8cb2`, placement density 0.50, `make picture`), one colour per unit: level 0
red, level 1 blue, coarse engine green, register file orange, collapse
purple, band output cyan, band return dark brown, frame control pink, APB
light brown, other cells light grey (taps and fill left out), macros
grey. The coarse engine spreads along the strip between the macro rows
rather than keeping to its own macros at the east end; holding it there
by a region made setup worse (runs H2 and H3, `runs/closure-runs.rst`),
and its local copies of `advance` (review row C16) took the paths that
this spread had made long off the list of misses.

## Status

The design is not signed off. The last whole sign-off run is run H7's
(`runs/run-h7.rst`): a clean clone of `62b8cb2` taken through the flow by
`make final NUM_CORES=12` with no step by hand, then signed off by
`signoff run signoff/mce.toml --record -j 14` and the own checks of `make
base-signoff`, run from the project with run H7's build folder. Its
verdict was SIGNOFF FAIL with 26 checks passing.

- `slack`, `clocks` and `electrical` failed, each on items that the
  pending rows of that run did not name, since they gave the corners as
  `ss`, `tt` and `ff` where sign-off's items carry the full names. The
  rows now name the items with run H7's figures, and a run of those three
  checks on the same database read them back: `slack`, `clocks` and
  `electrical` OPEN, every failing item under the row that names it
  (SIGNOFF PARTIAL, as a run of some checks ends).
- every other check passed, among them drc, lvs and routing with no
  marker, antenna with no net, `rtl` 7 of 7, `equiv` 6 of 6, `crossings`
  13 of 13 and `lock`; `frozen`, `rebuilt`, `levels`, `faults` and
  `record` had nothing to judge (`record` wrote `runs/signoff.csv`).

Run H7 carries two repairs against run H6 (review rows C20 and C21):
`STATUS` takes the core reset's status signals through one flop without
a reset, so that a core reset inside the setup window of the frame counter
or a flag leaves it at the old or the new value, and the shift mode times
`scan_en`. ECO 2 was built and signed off on run H6's base at `42d208d`
and was not built on run H7; its RTL patch still applies to the
repaired RTL (`git apply --check`). ECO 1 was last built on run H1's base
in scratch runs at `fadc1b8` and its two follow-ups (`runs/eco1.rst`): its
patch needs 808 cells against the 400 an ECO may add or move. Its RTL
patch, which changes `mce_regs`, still applies to the repaired RTL. The post-route sizing trial (`make
eco-sizing`, `runs/post-route-sizing.rst`) ran once, at `90c3312` on the
freeze run's routed database, and is no stage of the flow.

Figures of the flow rest on the SRAM's typical-only view and are
estimates. Every figure below is run H7's unless the row names another
run; sign-off's figures are from its final database.

| target | specification | measured | source |
|---|---|---|---|
| clock `clk`, setup at ss_100C_1v60 | 12.5 ns, WNS >= 0 | -0.534 ns, 21 of 57,455 endpoints, TNS -4.973 ns (`u_coarse/r_p2[23]` to `u_coarse/r_band[2]`); run H6: -0.806 ns on 5 | sign-off `slack` |
| | | -0.29 ns, TNS -1.22 ns | the flow's final report, its own extraction |
| | | -0.657 ns after the post-route repair, -1.074 ns on the routed database | the post-route stage, sign-off's extraction rules |
| hold | WNS >= 0 at ss, tt and ff | passes at every corner in both modes | sign-off `slack` |
| `scan_en` in the shift mode | timed at 40 ns, 10 ns input budget | setup 14.864 ns and hold 2.329 ns worst slack at ss, 23.818 and 0.882 ns at ff (no mode timed these paths before run H7) | `make scan-en-paths` on sign-off's extraction |
| port registers | within 300 ps of their mean at ss and ff | 0.182 ns at ss and 0.145 ns at ff about their mean, 295 registers (run H6: 0.231 ns at ss) | `scripts/clock_report.tcl` on the flow's SPEF |
| | | passes at every corner | sign-off `clocks` |
| clock `clk` tree | mean insertion <= 6 ns, skew <= 0.6 ns at ss (closure targets) | 6.262 ns mean (5.851 to 7.559 ns), skew 1.708 ns at ss, the five delayed SRAM write clocks among the sinks; 2.486 ns and 0.802 ns at ff (run H6: 6.161 ns and 1.776 ns at ss) | `scripts/clock_report.tcl` |
| clock slew | sign-off's 150 ps | 45 of 20,665 pins over at tt (201.15 ps at `u_coarse/g_p1[10]/CLK`); run H6: 56 | sign-off `clocks` |
| maximum transition | 0.75 ns (constraints) | 102 pins over at ss (worst 1.4 ns, `u_coarse/u_bank/_7603_/A` and its diode), 2 at tt, none at ff; no capacitance miss; run H6: 183, 29 and 13 | sign-off `electrical` |
| routing | no overflow, no router violation, no open | global route 0 overflows, 11,964,496 um; detailed route 0 violations, 9,342,375 um and 1,174,010 vias; sign-off: no routing or drc marker, lvs passes; 9,347,836 um and 1,178,453 vias | flow logs; sign-off `routing`, `drc`, `lvs` |
| antennas | none over the rule | 0 nets (diode rounds in the post-route stage: 179, 10 and 1 nets) | sign-off `antenna` |
| static IR drop | <= 3% per rail | passes, fed where the chip's straps enter the block; 1.62% (29.2 mV), an estimate (SRAMs at 4 mW, typical views) | sign-off `ir` |
| power | none given | 219.7 mW at tt on the workload (estimate) | sign-off `power` |
| throughput (`bench_line_cycles`) | <= 528 cycles per 1024-sample line | 528 | sign-off `goals`, `bench` |
| latency (`bench_latency_lines`) | <= 253 line times | 252.6 | as above |
| bench | every run ends in BENCH PASS | 16 of 16 items | sign-off `bench` |
| reset crossings | no flop on another reset takes a core-reset flop through logic | none (925 flop cells on the core reset, 42 registers on the others) | `make reset-crossings` |
| mutants | 26 of 30 caught, 14 of 20 in control logic | 28 of 30, 17 of 20 | sign-off `mutants` |
| coverage | 90% of lines and branches over all runs | 99.8% of lines, 99.2% of branches | sign-off `coverage` |
| netlist simulations | scan shift and four-state on the final netlist | both pass (scan shift: 8 chains, 1,024 bits through in 4,029 shifts; four-state: 2,048 of 2,048 output beats equal to the model) | `make base-signoff` |
| floorplan on the final database | the floorplan check's items | all pass | `make check-final` |
| RTL against the final netlist | equal | equiv 6 of 6; rtl 7 of 7 | sign-off `equiv`, `rtl` |
| synthesized cells | about 37,000 (size check: at most 111,000, buffers and ties aside) | 109,749 (114,975 synthesized cells in all, 20,897 registers); 141,251 placed cells, 46.8% utilization | sign-off `size` |
| outline | 4.5:1, fixed at RTL freeze | 6646.54 x 1476.96 um (4.50:1); the locked goal on `die_area_um2` passes | sign-off `goals` |

`SEGMENTS` is 8, the smallest setting that the specification allows,
because every setting gives far more than the planned 37,000 cells
(`runs/synthesis-mapping.rst`).

## Closed and open

Closed on runs H1 to H7, against run F (the RTL of RTL freeze):

- global route with no overflow, after the south row's read-port edge
  moved (review row C10);
- routing and lvs with no marker, with the trunk at the default routing
  rule (C11);
- hold at every corner, antennas (0 nets on runs H6 and H7, after three
  diode rounds, C13), the port registers at sign-off's bar, and the SRAM
  read-data loads;
- equivalence of RTL and final netlist (`rtl` 7 of 7, `equiv` 6 of 6);
- clean clones built to GDS by `make` with no step by hand (runs H4 to
  H7);
- `STATUS` across a core reset: the frame counter and the flags take the
  core reset's signals through one flop without a reset, and `make
  reset-crossings` holds every such crossing (C20, run H7);
- `scan_en` timed for setup and hold in the shift mode (C21, run H7).

Improved but open: setup from -2.07 ns (run F) and -0.806 ns (run H6) to
-0.534 ns on 21 endpoints; slew at ss from 183 pins to 102; clock slew at
tt from 89 and 56 pins to 45.

Open (the sign-off misses stand in `signoff/pending`, one row for each
failing item, with the figure of the run that failed it):

- Setup at ss misses by 0.534 ns on 21 endpoints of the coarse engine
  (`u_coarse/r_p2` into `r_band`). After global route the same group read
  -2.10 ns; the post-route repair took the routed database from -1.074 to
  -0.657 ns with sign-off's extraction rules.
- Slew at ss on 102 pins and at tt on 2, worst on one net of the coarse
  curve bank with a diode of the first antenna round on it.
- Clock slew at tt on 45 pins. The clock-gate taps drive their gates
  without a tree.
- Clock tree: the closure targets of 6 ns mean insertion and 0.6 ns skew
  at ss are missed (run H7's `make clock-report`: 6.262 ns and 1.708 ns,
  the delayed SRAM write clocks among the sinks).
- Relays: the take notice's third hop spans 1,651 um on run H1's
  placement (`make advance-reach`), over the plan's 1.5 mm; not run on
  later placements.
- The SRAM inputs are still driven through logic (review rows C4 and Q2).
  Runs H6 and H7 delay the write clocks of five macros instead (C18).
- ECOs: ECO 2 was built and signed off on run H6's base (SIGNOFF FAIL
  with the base's open misses and three failures of the project's own
  files, mended since; `runs/run-h6.rst`) and was not built on run H7.
  ECO 1 needs 808 cells against 400 and misses setup by 6 ns in its trial
  on run H1's base (see ECOs below).
- Hand-off views: built from run H6's final database and read back (`make
  -j3 handoff`); not built on run H7, so the integration notes' hand-off
  figures are run H6's. No ECO views were built.
- Release 1.0 is not made. No `signoff run --release` ran, no `v1.0` tag
  was set, and no `make signoff` ran whole, because the design is not
  signed off and ECO 1 is over its cell limit. A whole `make signoff` runs
  the base's and the ECOs' sign-offs in turn, since they do not fit side by
  side in 47 GB: about 5 hours after the flow's 4 h 15 min (run H7 at 12
  threads).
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
| base database | run H6: `make eco2 NUM_CORES=4` beside the base's sign-off; 138 cells and 4 from the patch's repair, 2 base cells resized or moved, 94 dead cells removed, no antenna net left by the stage (`runs/run-h6.rst`). Earlier on run H1 and run H4 (141 cells, 1 antenna net) | run H1, scratch runs (`runs/eco1.rst`) |
| cells | run H1: 141 added and 21 diodes, 94 removed, 0 moved | 521 from the cones and 287 from the repair, 169 removed; `eco_cells` 923 (844 added, 21 moved, 58 resized) against at most 400 |
| routed database | run H1: 0 router violations, 9 antenna nets | 0 router violations, 3 antenna nets; the final report reads -5.18 ns at ss (-47.61 ns without the repair) |
| sign-off | run H6, whole run: SIGNOFF FAIL, 25 passed, among them equiv 6 of 6, frozen 8 of 8, rtl 7 of 7, drc, lvs and the goals (`eco_cells` 145 of at most 400); slack, electrical and clocks have the base's misses (clocks had no pending row, added since); antenna has no net and failed on a stale row (removed since); `record` found no ECO 2 row in `runs/signoff.csv`, since the target ran without `--record` (added since). Run H4, in part: equiv 6 of 6, frozen 8 of 8, bench, design, size, structure pass; `eco_cells` 145 of at most 400; antenna 1 net; the rest not run. Run H1: the whole run was killed for memory after 38 minutes; of what had ended, equiv 6 of 6, frozen 8 of 8, rtl 7 of 7, bench, gatesim, mutants, crossings, power and ir pass; slack within 3 ps of the base's (setup -1.045 ns); electrical fails on the base's slew pins; antenna 9 nets (`runs/eco2.rst`) | in part: equiv 6 of 6, bench, design, size, structure pass; frozen failed on the clock-tree exceptions, corrected since and not run again; setup -6.014 ns; antenna 3 nets |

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
| `make test` | model self-check, `make reset-crossings`, then `signoff run signoff/mce.toml --only lock,design,bench` |
| `make reset-crossings` | fails on any flop on the configuration or APB reset that takes a flop on the core reset through logic (`scripts/reset_crossings.py` on the RTL read by Yosys) |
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
| `make scan-en-paths` | worst setup and hold of the paths from `scan_en` in the shift mode at ss and ff, on the final database with sign-off's SPEF; fails when `scan_en` starts no timed path |
| `make -j3 handoff` | hand-off views of the final database in `build/handoff/base` (GDS, abstract LEF, netlists, and Liberty, SPEF and a standalone SDC at ss, tt and ff), each read back; `HANDOFF_ODB`, `HANDOFF_SDC`, `HANDOFF_PARASITICS` and `HANDOFF_OUT` name another database, as the integration notes show for an ECO |
| `make eco2-tree`, `make eco1-tree` | a copy of the project in `build/eco2/tree` or `build/eco1/tree` with the ECO's patches applied and its test cases generated again |
| `make eco2-test`, `make eco1-test` | the copy's model self-check and its bench (`--only lock,design,bench` of the ECO's configuration) |
| `make eco2`, `make eco1` | from the built base: synthesis of the copy, the ECO on the routed base database (`flow/eco_functional.tcl`), final report and GDS in `build/eco2` or `build/eco1` |
| `make eco2-signoff`, `make eco1-signoff` | the whole `signoff run signoff/mce_eco2.toml` or `mce_eco1.toml`, with `--record`, which writes the ECO's rows of `runs/signoff.csv` |
| `make signoff` | the flow through GDS, then one after another: the whole `signoff run signoff/mce.toml --record` (which rewrites `runs/signoff.csv`) with the five own checks above (`make base-signoff`), and each ECO with its sign-off |
| `.ci/run` | what CI runs: lock, tests (the reset-crossing check among them), mutants, flow through placement, early sign-off, floorplan check |

`build/` holds every generated file and is not committed.
