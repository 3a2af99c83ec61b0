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

The picture is the placed database of run H1 (`runs/run-h1.rst`, a clean
clone of `eda8419`, placement density 0.50), one colour per unit: level 0
red, level 1 blue, coarse engine green, register file orange, collapse
purple, band output cyan, band return dark brown, frame control pink, APB
light brown, other cells light grey (taps and fill left out), macros grey.
The coarse engine spreads along the strip between the macro rows rather
than keeping to its own macros at the east end.

## Status

The design is not signed off. The last whole sign-off run is run H1's
(`runs/run-h1.rst`): a clean clone of `eda8419` taken through the flow by
`make`, with the commits named there pulled in before the stages they
change, so that its stages ran with the scripts of `c964270` (post-route
stage) and `36033dd` (ECO stages). Parts of its post-route stage were
carried on by hand, as the record says. The base's sign-off (`make
base-signoff`, the base's part of `make -j3 signoff`) ended in SIGNOFF
FAIL with 21 checks passing:

- `antenna`, `slack`, `clocks` and `electrical` were open, on
  `signoff/pending`;
- `routing` and `drc` failed only on their pending rows from run F, since
  both found no marker; the rows are gone;
- `rtl` stopped on two `[[retimed]]` registers that the closure RTL no
  longer has. With the list brought to the closure RTL, `--only rtl`
  passed 7 of 7 on the same database.

A whole sign-off run with these configuration fixes was not repeated.
ECO 2 has a routed database on the closure RTL, and a part of its
sign-off ran: equivalence, frozen figures, bench and cell count pass, and
9 antenna nets stay open. ECO 1 has no routed database: its stage was
killed by the kernel for memory beside the base's sign-off, and its patch
needs more cells than an ECO may add (see ECOs below).

Figures of the flow rest on the SRAM's typical-only view and are
estimates. Every figure below is run H1's unless the row names another
run; sign-off's figures are from its final database.

| target | specification | measured | source |
|---|---|---|---|
| clock `clk`, setup at ss_100C_1v60 | 12.5 ns, WNS >= 0 | -1.047 ns, 78 of 57,329 endpoints, TNS -32.69 ns (`u_coarse/advance` to `u_coarse/expand_r2_sum[12]`) | sign-off `slack` |
| | | -0.79 ns, TNS -16.32 ns | the flow's final report, its own extraction |
| | | -1.232 ns after the post-route repair, -1.340 ns on the routed database | the post-route stage, sign-off's extraction rules |
| hold | WNS >= 0 at ss, tt and ff | -0.088 ns at ss, -0.012 ns at ff (1 endpoint each, a scan input of `u_coarse/u_bank`); tt passes | sign-off `slack` |
| port registers | within 300 ps of their mean at ss and ff | 0.370 ns at ss (missed), 0.173 ns at ff, 295 registers | `scripts/clock_report.tcl` on the flow's SPEF |
| | | pass at sign-off's own bar | sign-off `clocks` |
| clock `clk` tree | mean insertion <= 6 ns, skew <= 0.6 ns at ss (closure targets) | 6.786 ns mean (6.427 to 7.669 ns), skew 1.242 ns at ss; 2.673 ns and 0.846 ns at ff | `scripts/clock_report.tcl` |
| clock slew | sign-off's 150 ps | 83 of 20,602 pins over at tt (459.58 ps at `u_coarse/u_band_map/slope_2[10]`) | sign-off `clocks` |
| maximum transition | 0.75 ns (constraints) | 216 pins over at ss (worst 2.039 ns), 25 at tt, 6 at ff; 1 capacitance miss (240.1 fF for 184); every SRAM read-data pin within its limit | sign-off `electrical` |
| routing | no overflow, no router violation, no open | global route 0 overflows after 19 iterations; detailed route 0 violations, 9,437,419 um; sign-off: no open, no routing or drc marker (both checks found nothing); lvs 10 of 10; 9,427,486 um and 1,192,672 vias | flow logs; sign-off `routing`, `drc`, `lvs` |
| antennas | none over the rule | 19 nets (a diode beside each of 169 nets' pins in the post-route stage, without margin) | sign-off `antenna` |
| static IR drop | <= 3% per rail | passes, fed at both ends of each met5 strap only; 1.64% (29.6 mV); estimate (SRAMs at 4 mW, typical views) | sign-off `ir` |
| power | none given | 219.2 mW at tt on the workload | sign-off `power` |
| throughput (`bench_line_cycles`) | <= 528 cycles per 1024-sample line | 528 | sign-off `goals`, `bench` |
| latency (`bench_latency_lines`) | <= 253 line times | 252.6 | as above |
| bench | every run ends in BENCH PASS | 16 of 16 items | sign-off `bench` |
| mutants | 26 of 30 caught, 14 of 20 in control logic | 28 of 30, 17 of 20 | sign-off `mutants` |
| coverage | 90% of lines and branches over all runs | 99.8% of lines, 99.1% of branches | sign-off `coverage` |
| netlist simulations | scan shift and four-state on the final netlist | both pass (scan shift: 8 chains; four-state: 2,048 of 2,048 output beats equal to the model) | `make base-signoff` |
| RTL against the final netlist | equal | equiv 6 of 6; rtl 7 of 7 (`--only rtl`, after the retimed-register fix; 758 of 63,188 compare points rest on 20,000 random cycles) | sign-off `equiv`, `rtl` |
| synthesized cells | about 37,000 (size check: at most 111,000, buffers and ties aside) | 108,764 (113,902 synthesized cells in all, 20,834 registers); 141,790 placed cells, 46.9% utilization | sign-off `size` |
| outline | 4.5:1, fixed at RTL freeze | 6646.54 x 1476.96 um (4.50:1), 9,816,674 um2; the locked goal on `die_area_um2` | sign-off `goals` |
| signal layers | met1 to met4 | 0 wire shapes above met4; the same check fails on 39 read-capture flops that are no longer fixed after the post-route repair | `make check-final` |

`SEGMENTS` is 8, the smallest setting that the specification allows,
because every setting gives far more than the planned 37,000 cells
(`runs/synthesis-mapping.rst`).

## Closed and open

Closed on run H1, against run F (the RTL of RTL freeze):

- global route with no overflow, after the south row's read-port edge
  moved (review row C10);
- routing and drc with no marker, with the trunk at the default routing
  rule (C11);
- the port registers at sign-off's bar, and the SRAM read-data loads;
- equivalence of RTL and final netlist (`rtl` 7 of 7 once its retimed
  registers were brought to the closure RTL).

Improved but open: setup from -2.07 to -1.047 ns and hold from -0.499 to
-0.088 ns at ss, slew pins at ss from 1,355 to 216. Worse: antenna nets
from 7 to 19.

Open (the sign-off misses stand in `signoff/pending` with their
figures):

- Setup at ss misses by 1.047 ns on the coarse engine's `advance` fan-out
  to its expand adders, which crosses the strip in wire buffers; the
  coarse engine spreads along the strip, and its launch clock arrives
  about 1 ns after the capture clock on that path (`runs/closure-runs.rst`,
  G6).
- Hold misses by 0.088 ns at ss and 0.012 ns at ff on one scan input.
- Clock slew at tt on 83 pins, slew at ss on 216 pins, one capacitance
  pin, 19 antenna nets.
- Clock tree: `make clock-report` on run H1's final database reads a mean
  insertion of 6.786 ns and a skew of 1.242 ns at ss, and the 295 port
  registers spread 0.370 ns about their mean at ss (0.173 ns at ff), so
  the closure targets of 6 ns, 0.6 ns and 0.3 ns are missed.
- The floorplan check on the final database (`make check-final`) fails:
  39 of the 288 read-capture flops are no longer fixed after the
  post-route stage. The cause was not traced.
- Relays: the take notice's third hop spans 1,651 um on run H1's
  placement (`make advance-reach`), over the plan's 1.5 mm.
- The SRAM inputs are still driven through logic; a flop on the macro's
  clock leaf in front of each needs a schedule change in every unit
  (review rows C4 and Q2).
- ECOs: ECO 2's sign-off ran in part only (antenna open, 9 nets); ECO 1
  has no routed database and needs 521 cells against 400 (see ECOs
  below).
- Hand-off views: built from run H1's final database and read back (`make
  -j3 handoff`). The read-back shows hold at the outputs of -0.027 ns at
  ff and -0.001 ns at tt against the port budgets. No ECO views were
  built.
- Release 1.0 is not made. No `signoff run --release` ran on run H1's
  build and no `v1.0` tag was set, because the design is not signed off
  and ECO 1 is not built.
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
edits, and the stage brings them into the routed database, places only
the new cells with every other cell locked, puts a diode beside every gate
pin over the antenna rule (`flow/eco_diodes.tcl`) and routes the changed
nets incrementally. Macros, pins, power grid and clock tree stay as they
are; new flops join existing gated-clock leaves and scan chains.

On run H1 (`runs/run-h1.rst`):

| | ECO 2, rounded output | ECO 1, coring threshold |
|---|---|---|
| bench of the patched copy | 16 of 16 (sign-off `bench` of the patched copy, run H1) | 16 of 16 (`make eco1-test`, `runs/eco1.rst`) |
| cells added, removed, base cells moved | 141 and 21 diodes, 94, 0 (the ECO stage's count) | 521 added, 169 removed (the ECO stage's count), over the 400 allowed |
| routed database | built: 0 router violations, 9 antenna nets left (the base's database has 19) | none: the stage was killed for memory beside the base's sign-off, and not run again since its patch is over the cell limit |
| sign-off | in part only (`--only lock,design,bench,size,structure,equiv,frozen,goals,antenna`, no time for the rest): design, size, bench, structure pass; equiv 6 of 6 against the patched synthesis; frozen 8 of 8 (ports, pins, outline, met5, clock tree except the two new flops); goals: `eco_cells` 141 of at most 400, line cycles 528, latency 252.6, and `die_area_um2` unmeasured in a partial run; antenna open (9 nets) | not run |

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
