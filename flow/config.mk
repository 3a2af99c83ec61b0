export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow

export DESIGN_NAME = mce
export PLATFORM = sky130hd
export WORK_HOME ?= $(PROJECT_DIR)/build/mce
export NUM_CORES ?= 8

# RUN-TIME VIEWS
# The SRAM copies differ from the kit's in two lines of intent: the LEF gives
# every input an antenna gate area, and the Liberty drops the 0.04 ns slew
# limit on address and mask pins (the SDC sets a reachable one instead).
export SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
export VIEWS_DIR ?= $(WORK_HOME)/views
export KIT_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export ADDITIONAL_LEFS = $(VIEWS_DIR)/$(SRAM).lef
export ADDITIONAL_LIBS = $(VIEWS_DIR)/$(SRAM)_TT_1p8V_25C.lib
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds

export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# SYNTHESIS
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))"))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export CONSTRAINTS_SDC = $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
# Register arrays become flip-flops named by element (flow/canonicalize.tcl).
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/canonicalize.tcl
export ABC_CLOCK_PERIOD_IN_PS = 12500

# The platform's adder map builds ripple chains of fa_1 cells, about 1 ns a
# bit at the slow corner, so the gain-curve multipliers missed by 9.7 ns
# after placement. Without it Yosys maps adders as parallel-prefix trees,
# and ABC's area script, which maps for delay, kept the band maps 2.4 ns
# inside the period before placement. It gives 1.5 times the cells of the
# stock mapping for the same area.
export ADDER_MAP_FILE :=
export ABC_AREA = 1

# FLOORPLAN
# The outline of RTL freeze holds 45% utilization (cells, taps, tree and
# repair buffers and macros over the core) at 4.5:1, sized from the area
# that the clock-tree database measured. The macro rows sit 40 um from the
# north and south die edges, so the strip between them takes the rest of
# the height. The specification's Outline section derives the size: 535
# rows of 2.72 um by 14401 sites of 0.46 um.
export DIE_AREA = 0 0 6646.54 1476.96
export CORE_AREA = 11.04 10.88 6635.50 1466.08
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export PIN_ORDER_FILE = $(FLOW_SCRIPTS)/pin_order.txt
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/checks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export MIN_ROUTING_LAYER = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER = met4

# Setup repair at the floorplan meets unbuffered nets of thousands of loads
# and stalls, so it is skipped. The placement stage repairs them.
export REMOVE_ABC_BUFFERS = 1

# PLACEMENT
# Timing-driven global placement spent over 30 minutes in its first repair,
# at an overflow of 0.63, without reporting progress. The same repair after
# plain global placement went through 12,000 nets in half a minute.
#
# With the curves in mce_regs, a target density of 0.50 packed the register
# file, the four band maps and their curve buses into one patch, and global
# routing did not converge there (468 overflows after 80 iterations), so
# run F placed at 0.35 (runs/placement-density.rst). With a curve bank
# beside each band map the buses are gone: on the same closure RTL, 0.50
# (run G2) and 0.35 (run G3) both route without overflow, after 48 and 26
# extra iterations, and 0.50 needs 3% less wire (runs/closure-runs.rst).
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 0

# Wire estimates of the platform's layer values read low against the
# routed extraction, so every stage from here on takes the values of
# flow/setRC.tcl, scaled per corner to sign-off's extraction rules. The
# floorplan stage repairs nothing and does not need them.
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/setRC.tcl

# Drivers that the repairs left at their slew limit were over it once
# routed: 15,773 pins over 0.75 ns on the routed database of the freeze run
# (runs/post-route-sizing.rst). Every design repair keeps 20% below the
# capacitance limits. A slew margin is not set: with 20% the design repair
# strung repeaters of clkbuf_1 about 20 um apart on long nets (626 of them
# on the SRAM inputs of one coarse line memory, setup -12.2 ns at
# placement; runs/layer-parasitics.rst).
export CAP_MARGIN = 20

# Without routability-driven placement, the register file, the level-0 band
# maps and part of the coarse engine packed into one patch of the west
# region, and global routing kept overflows there on the curve buses. With
# it, the cells in that patch are inflated, the coarse engine moves into the
# strip, and global routing ends without overflow.
export GPL_ROUTABILITY_DRIVEN = 1

# The port buffers must be plain buffers. Left to choose, the flow took a
# delay cell (clkdlybuf4s15_1), which would spend the port budgets.
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_4
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/anchors.tcl
# The coarse engine can be held by its macros during global placement
# only, in a region sized for a cell density (flow/coarse_region.tcl). Run
# H2 sized it for 0.45 and lost 3.6 ns of setup after the tree to the
# legalization of the packed unit (runs/closure-runs.rst). The block is
# placed without it.
export COARSE_REGION_DENSITY =
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/coarse_region.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/place.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/resize.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/repair.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/legalize.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/checks.tcl

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
# The trunk script places the planned trunk and taps, hangs the SRAM clock
# pins off the tree, and sets CTS_ARGS so that the tree builder works below
# the taps only.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_trunk.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts.tcl
# An SRAM whose write inputs have less than this setup slack (ns) after
# the tree gets its clk0 delayed by about the difference, at most the
# maximum (flow/sram_skew.tcl). The routed paths of run H4 read up to
# 0.9 ns worse than after its tree.
export SRAM_WRITE_SLACK_TARGET = 1.0
export SRAM_WRITE_DELAY_MAX = 1.2
export HOLD_SLACK_MARGIN = 0.15
# With the platform's layer values, the datapath read up to 2 ns worse at
# global route than the placement estimates that this repair uses (run of
# 00:08 UTC on 2026-12-24), so the repair aimed 0.5 ns above zero. With the
# scaled values of flow/setRC.tcl the placement estimate already carries
# the routed loads, and the repair aims 0.2 ns above zero for what the
# global route's detours add.
export SETUP_SLACK_MARGIN = 0.2

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route.tcl
# After the global route, flow/route_repair.tcl repairs slew and
# capacitance on its parasitics and runs one antenna pass with a margin in
# place of the stock pass.
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_repair.tcl

# After the clock tree and hold repair, 30 iterations left 239 overflows,
# most of them in the tile row along the top edge of M4 to M9, and 50
# cleared them. With the scaled layer values (flow/setRC.tcl) the repairs
# add buffers, and at a placement density of 0.50 neither 50 nor 80
# iterations converged in the patch of the register file's curve buses
# (599 and 468 overflows, runs/scaled-parasitics.rst). At 0.35 the route
# ends without overflow after 34 iterations; the limit of 80 stays, and the
# route stops early once no overflow is left.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 80 -congestion_report_iter_step 10 -allow_congestion -verbose

# Setup repair with global-route parasitics spent ten minutes on its first
# ten moves of 734 failing endpoints, so the setup misses that remain are
# left to a repair on the routed database.
export SKIP_INCREMENTAL_REPAIR = 1

# DETAILED ROUTE
# The stock antenna rounds after detailed routing each route the block
# again (248 violations and 473 diodes took one more route of all nets on
# the global route of 29c5db9). The post-route stage (flow/post_route.tcl)
# runs the antenna rounds instead, with the global route's 30% margin.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# POST-ROUTE REPAIR
# flow/post_route.tcl repairs the routed database on its extraction, routes
# the changed nets again, and then runs the antenna rounds and fill. The
# design repair keeps CAP_MARGIN. Sign-off also times hold at tt, which the
# flow has no corner for, so the hold repair aims 0.1 ns above zero.
export POST_ROUTE_SLEW_MARGIN = 10
export POST_ROUTE_HOLD_MARGIN = 0.1
