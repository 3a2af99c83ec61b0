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

@@STATUS@@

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
