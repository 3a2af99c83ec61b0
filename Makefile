NUM_CORES ?= 8
WORK_HOME ?= $(CURDIR)/build/mce
RESULTS = $(WORK_HOME)/results/sky130hd/mce/base
LOGS = $(WORK_HOME)/logs/sky130hd/mce/base
REPORTS = $(WORK_HOME)/reports/sky130hd/mce/base
STAMPS = $(WORK_HOME)/stamps
PLACED = $(RESULTS)/3_place.odb
FINAL = $(RESULTS)/6_final.odb
FINAL_GDS = $(RESULTS)/6_final.gds
EARLY_OUT ?= build/signoff/mce.early
BENCH_OUT ?= build/signoff/mce.bench
export TMPDIR = /tmp

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES)

RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: all test model-check reset-crossings mutants four-state scan-shift clock-report scan-en-paths check-final advance-reach handoff views synth floorplan place cts grt route post-route eco-sizing final pin-order check-floorplan picture rc-rules \
	ci-flow signoff-early bench signoff base-signoff clean-flow FORCE \
	eco1 eco2 eco1-tree eco2-tree eco1-test eco2-test eco1-signoff eco2-signoff

all: place

# TESTS
test: model-check reset-crossings bench

model-check:
	python3 model/check_model.py

# No flop on the configuration or APB reset may take a flop on the core
# reset through logic (scripts/reset_crossings.py). The RTL is read with
# its memories mapped to flops, so that the curve banks' registers count.
SRAM_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
CELL_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
RESET_OUT ?= build/reset-crossings

reset-crossings:
	mkdir -p $(RESET_OUT)
	yosys -q -l $(RESET_OUT)/yosys.log -p "read_liberty -lib $(SRAM_LIB); read_liberty -lib $(CELL_LIB); \
		read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top mce $(RTL); hierarchy -top mce; \
		proc; flatten; opt_clean; memory; opt_clean; opt_dff; opt_clean; write_json $(RESET_OUT)/mce.json"
	python3 scripts/reset_crossings.py $(RESET_OUT)/mce.json

bench:
	signoff run signoff/mce.toml --only lock,design,bench --out $(BENCH_OUT)

mutants:
	signoff run signoff/mce.toml --only mutants,coverage --out build/signoff/mce.mutants

# RUN-TIME VIEWS
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
VIEWS_DIR = $(WORK_HOME)/views
VIEWS = $(VIEWS_DIR)/$(SRAM).lef $(VIEWS_DIR)/$(SRAM)_TT_1p8V_25C.lib

views: $(VIEWS)

$(VIEWS_DIR)/$(SRAM).lef: $(SRAM_KIT)/lef/$(SRAM).lef
	mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@.tmp
	test $$(grep -c 'ANTENNAGATEAREA' $@.tmp) -eq $$(grep -c 'DIRECTION INPUT' $<)
	mv $@.tmp $@

$(VIEWS_DIR)/$(SRAM)_TT_1p8V_25C.lib: $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@.tmp
	test $$(grep -c 'max_transition *: *0\.04' $<) -eq 3
	! grep -q 'max_transition *: *0\.04' $@.tmp
	mv $@.tmp $@

# CONTENT STAMPS
# A stamp is rewritten only when the checksums of its inputs change, so a
# stage reruns on a changed input and not on a touched one. Synthesis reads
# the part of config.mk above its floorplan section, each later stage the
# part above the section of the stage after it, and the post-route repair
# all of it.
UPDATE_STAMP = if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FLOORPLAN_INPUTS = flow/pins.tcl flow/scan.tcl flow/macros.tcl flow/tapcell.tcl \
	flow/pdn.tcl flow/checks.tcl flow/fastroute.tcl
PLACE_INPUTS = flow/anchors.tcl flow/coarse_region.tcl flow/relays.tcl flow/place.tcl flow/resize.tcl flow/repair.tcl flow/legalize.tcl flow/checks.tcl flow/buffer_chains.tcl \
	flow/setRC.tcl
CTS_INPUTS = flow/cts.tcl flow/sram_skew.tcl flow/clock_trunk.tcl flow/legalize.tcl flow/port_registers.tcl flow/buffer_chains.tcl
GRT_INPUTS = flow/route.tcl flow/fastroute.tcl flow/route_repair.tcl flow/antenna_rounds.tcl
POST_ROUTE_INPUTS = flow/config.mk flow/post_route.tcl flow/post_route_antennas.tcl flow/neighbours.tcl flow/eco_diodes.tcl scripts/rc_rules.tcl

$(STAMPS)/synth.md5: FORCE
	@mkdir -p $(@D)
	@{ md5sum design.json $(RTL) flow/canonicalize.tcl; sed '/^# FLOORPLAN/,$$d' flow/config.mk | md5sum; } > $@.new
	@$(UPDATE_STAMP)

$(STAMPS)/sdc.md5: FORCE
	@mkdir -p $(@D)
	@md5sum constraints/func.sdc > $@.new
	@$(UPDATE_STAMP)

$(STAMPS)/floorplan.md5: FORCE
	@mkdir -p $(@D)
	@{ md5sum $(FLOORPLAN_INPUTS); sed '/^# PLACEMENT/,$$d' flow/config.mk | md5sum; } > $@.new
	@$(UPDATE_STAMP)

$(STAMPS)/place.md5: FORCE
	@mkdir -p $(@D)
	@{ md5sum $(PLACE_INPUTS); sed '/^# CLOCK TREE/,$$d' flow/config.mk | md5sum; } > $@.new
	@$(UPDATE_STAMP)

$(STAMPS)/cts.md5: FORCE
	@mkdir -p $(@D)
	@{ md5sum $(CTS_INPUTS); sed '/^# ROUTING/,$$d' flow/config.mk | md5sum; } > $@.new
	@$(UPDATE_STAMP)

$(STAMPS)/grt.md5: FORCE
	@mkdir -p $(@D)
	@{ md5sum $(GRT_INPUTS); sed '/^# DETAILED ROUTE/,$$d' flow/config.mk | md5sum; } > $@.new
	@$(UPDATE_STAMP)

$(STAMPS)/drt.md5: FORCE
	@mkdir -p $(@D)
	@sed '/^# POST-ROUTE REPAIR/,$$d' flow/config.mk | md5sum > $@.new
	@$(UPDATE_STAMP)

$(STAMPS)/post_route.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(POST_ROUTE_INPUTS) > $@.new
	@$(UPDATE_STAMP)

# FLOW STAGES
synth: $(RESULTS)/1_synth.odb

$(RESULTS)/1_2_yosys.v: $(STAMPS)/synth.md5 $(VIEWS)
	$(ORFS) clean_synth
	$(ORFS) $@

# A new SDC only needs the netlist read in again, not a new synthesis.
$(RESULTS)/1_synth.odb: $(RESULTS)/1_2_yosys.v $(STAMPS)/sdc.md5
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.md5
	$(ORFS) do-floorplan

place: $(PLACED)

$(PLACED): $(RESULTS)/2_floorplan.odb $(STAMPS)/place.md5
	$(ORFS) do-place

cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(PLACED) $(STAMPS)/cts.md5
	$(ORFS) do-cts

grt: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/grt.md5
	$(ORFS) do-5_1_grt

route: $(RESULTS)/5_3_fillcell.odb

$(RESULTS)/5_3_fillcell.odb: $(RESULTS)/5_1_grt.odb $(STAMPS)/drt.md5
	$(ORFS) do-5_2_route do-5_3_fillcell

# The post-route stage (flow/post_route.tcl) writes 5_route.odb and its
# SDC in place of the flow's copy of the filled database. Its extraction
# runs first, in a session of its own; the stage's script says why. A
# route stopped by DRT-1231 notes the cell and stops the stage (FLW 938),
# which then runs again from its input database (flow/neighbours.tcl).
# Its second session (flow/post_route_antennas.tcl) repairs antennas with
# diodes, fills and writes 5_route.odb.
RC_KIT_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
post-route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(RESULTS)/5_3_fillcell.odb $(STAMPS)/post_route.md5
	mkdir -p $(LOGS)
	ODB=$(RESULTS)/5_3_fillcell.odb OUT=$(RESULTS) \
		RULES="5_4_slow $(RC_KIT_RULES).max.calibre 5_4_fast $(RC_KIT_RULES).min.calibre" \
		openroad -no_init -exit -threads $(NUM_CORES) -log $(LOGS)/5_4_extract.log scripts/rc_rules.tcl
	rm -f $(RESULTS)/5_4_post_route.access
	for attempt in 1 2 3 4; do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/post_route.tcl RUN_LOG_NAME_STEM=5_4_post_route && break; \
		grep -q 'FLW-0938' $(LOGS)/5_4_post_route.log && [ $$attempt -lt 4 ] || exit 1; \
	done
	rm -f $(RESULTS)/5_4_post_route_antennas.access
	for attempt in 1 2 3 4; do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/post_route_antennas.tcl RUN_LOG_NAME_STEM=5_4_post_route_antennas && break; \
		grep -q 'FLW-0938' $(LOGS)/5_4_post_route_antennas.log && [ $$attempt -lt 4 ] || exit 1; \
	done

# Post-route sizing trial: extraction, sizing and a route of the resized
# cells' nets, on the routed database, into 5_4_sized.odb. It is not yet
# part of the chain to GDS; runs/post-route-sizing.rst says why.
eco-sizing: $(RESULTS)/5_3_fillcell.odb
	rm -f $(RESULTS)/5_4_eco_before.spef $(RESULTS)/5_4_eco_sizes.tcl $(RESULTS)/5_4_sized.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_sizing.tcl RUN_LOG_NAME_STEM=5_4_eco_sizing
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_sized_route.tcl RUN_LOG_NAME_STEM=5_4_sized

final: $(FINAL_GDS)

# The platform's IR-drop step in the final report names supplies VDD and VSS,
# which this block calls VPWR and VGND (PSM-0028), so it is left out there:
# sign-off's own IR check measures the drop.
$(FINAL_GDS): $(RESULTS)/5_route.odb
	$(ORFS) PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES= do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS) do-gds

# Extraction rules compared on a routed test block: the flow's gcd design,
# extracted with the platform's rules and with the kit's minimum, nominal
# and maximum rules, which sign-off uses. flow/setRC.tcl takes its scale
# factors from these ratios.
RC_WORK = build/rc-rules
rc-rules:
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/rc_rules.mk \
		WORK_HOME=$(CURDIR)/$(RC_WORK) NUM_CORES=$(NUM_CORES) route
	ODB=$(RC_WORK)/results/sky130hd/gcd/base/5_route.odb OUT=$(RC_WORK) \
		RULES="platform $(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules min $(RC_KIT_RULES).min.calibre nom $(RC_KIT_RULES).nom.calibre max $(RC_KIT_RULES).max.calibre" \
		openroad -no_init -exit scripts/rc_rules.tcl
	python3 scripts/spef_ratio.py $(RC_WORK)/platform.spef $(RC_WORK)/min.spef $(RC_WORK)/nom.spef $(RC_WORK)/max.spef

pin-order: $(RESULTS)/2_floorplan.odb
	cp $(RESULTS)/pin_order.txt flow/pin_order.txt

clean-flow:
	$(ORFS) clean_all
	rm -rf $(STAMPS)

# CHECKS
check-floorplan: $(PLACED)
	mkdir -p $(LOGS)
	ODB=$(PLACED) openroad -no_init -exit -threads $(NUM_CORES) \
		-log $(LOGS)/check_floorplan.log scripts/check_floorplan.tcl

advance-reach: $(PLACED)
	mkdir -p $(LOGS)
	ODB=$(PLACED) openroad -no_init -exit -threads $(NUM_CORES) \
		-log $(LOGS)/advance_reach.log scripts/advance_reach.tcl

picture: $(PLACED)
	mkdir -p build/flow/picture
	ODB=$(PLACED) BOXES=build/flow/picture/placed.txt openroad -no_init -exit scripts/picture.tcl
	klayout -zz -rd boxes=build/flow/picture/placed.txt -rd png=doc/placed.png -r scripts/picture.py

signoff-early: $(PLACED)
	signoff run signoff/mce.toml --early $(PLACED) --out $(EARLY_OUT)

ci-flow: place check-floorplan signoff-early

# OWN NETLIST CHECKS

four-state:
	scripts/four_state_sim.sh $(FINAL)

scan-shift:
	scripts/scan_shift_sim.sh $(FINAL)

# One corner per session, so that the fast corner sees its own delays.
clock-report:
	for corner in slow fast; do \
		SIGNOFF_MODE=func ODB=$(FINAL) SPEF=$(RESULTS)/6_final.spef VIEWS_DIR=$(VIEWS_DIR) CORNER=$$corner \
			openroad -no_init -exit -threads $(NUM_CORES) scripts/clock_report.tcl || exit 1; \
	done

# Paths from scan_en in the shift mode at ss and ff, on sign-off's copy of
# the final database and its extraction, one corner per session.
SIGNOFF_OUT ?= build/signoff/mce

scan-en-paths:
	for corner in slow:ss_100C_1v60 fast:ff_n40C_1v95; do \
		ODB=$(SIGNOFF_OUT)/layout/final.odb SPEF=$(SIGNOFF_OUT)/parasitics/$${corner#*:}.spef VIEWS_DIR=$(VIEWS_DIR) CORNER=$${corner%%:*} \
			openroad -no_init -exit -threads $(NUM_CORES) scripts/scan_en_paths.tcl || exit 1; \
	done

check-final:
	mkdir -p $(LOGS)
	ODB=$(FINAL) openroad -no_init -exit -threads $(NUM_CORES) \
		-log $(LOGS)/check_final.log scripts/check_floorplan.tcl

# HAND-OFF VIEWS
# Views of one routed database for chip integration, one session for each
# view and corner, so make -j3 runs the corners side by side. An ECO names
# its own database, sign-off parasitics and folder, for example
#   make -j3 handoff HANDOFF_ODB=build/eco1/results/sky130hd/mce/base/6_final.odb \
#       HANDOFF_PARASITICS=build/signoff/mce_eco1/parasitics HANDOFF_OUT=build/handoff/eco1
HANDOFF_ODB ?= $(FINAL)
HANDOFF_GDS ?= $(dir $(HANDOFF_ODB))6_final.gds
HANDOFF_SDC ?= constraints/func.sdc
HANDOFF_PARASITICS ?= build/signoff/mce/parasitics
HANDOFF_OUT ?= build/handoff/base
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_LOGS = $(HANDOFF_OUT)/logs
HANDOFF_COMMON = scripts/handoff_common.tcl
HANDOFF_SESSION = ODB=$(HANDOFF_ODB) OUT=$(HANDOFF_OUT) openroad -no_init -no_splash -exit -threads 1

.PRECIOUS: $(HANDOFF_OUT)/mce_%.spef $(HANDOFF_OUT)/mce_%.sdc

handoff: $(HANDOFF_LOGS)/check_layout.log $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LOGS)/check_$(corner).log)
	@grep -h '^handoff:' $^

$(HANDOFF_OUT)/mce.gds: $(HANDOFF_GDS)
	mkdir -p $(@D)
	cp $< $@.tmp
	mv $@.tmp $@

$(HANDOFF_OUT)/mce.lef: $(HANDOFF_ODB) scripts/handoff_layout.tcl $(HANDOFF_COMMON)
	mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_SESSION) -log $(HANDOFF_LOGS)/layout.log scripts/handoff_layout.tcl

$(HANDOFF_OUT)/mce.v: $(HANDOFF_OUT)/mce.lef

# Sign-off's SPEF serves when it is newer than the database. Otherwise the
# corner is extracted with the same rules. Either way the file is read back
# before it takes the view's name.
$(HANDOFF_OUT)/mce_%.spef: $(HANDOFF_ODB) scripts/handoff_extract.tcl scripts/handoff_spef.tcl $(HANDOFF_COMMON)
	mkdir -p $(HANDOFF_LOGS)
	if [ $(HANDOFF_PARASITICS)/$*.spef -nt $(HANDOFF_ODB) ]; then \
		cp $(HANDOFF_PARASITICS)/$*.spef $@.tmp; \
	else \
		CORNER=$* SPEF=$@.tmp $(HANDOFF_SESSION) -log $(HANDOFF_LOGS)/extract_$*.log scripts/handoff_extract.tcl; \
	fi
	CORNER=$* SPEF=$@.tmp $(HANDOFF_SESSION) -log $(HANDOFF_LOGS)/spef_$*.log scripts/handoff_spef.tcl
	mv $@.tmp $@

$(HANDOFF_OUT)/mce_%.sdc: $(HANDOFF_OUT)/mce_%.spef $(HANDOFF_SDC) scripts/handoff_sdc.tcl $(HANDOFF_COMMON)
	CORNER=$* SDC=$(HANDOFF_SDC) SPEF=$< $(HANDOFF_SESSION) -log $(HANDOFF_LOGS)/sdc_$*.log scripts/handoff_sdc.tcl

$(HANDOFF_OUT)/mce_%.lib: $(HANDOFF_OUT)/mce_%.sdc scripts/handoff_view.tcl $(HANDOFF_COMMON)
	CORNER=$* SDC=$(HANDOFF_OUT)/work/views_$*.sdc SPEF=$(HANDOFF_OUT)/mce_$*.spef VIEW=$@ \
		$(HANDOFF_SESSION) -log $(HANDOFF_LOGS)/view_$*.log scripts/handoff_view.tcl

# READ-BACK
$(HANDOFF_LOGS)/check_%.log: $(HANDOFF_OUT)/mce.v $(HANDOFF_OUT)/mce_%.lib scripts/handoff_check.tcl
	CORNER=$* OUT=$(HANDOFF_OUT) sta -no_init -no_splash -exit scripts/handoff_check.tcl > $@.tmp 2>&1 \
		|| { tail -n 20 $@.tmp; exit 1; }
	mv $@.tmp $@

$(HANDOFF_LOGS)/check_layout.log: $(HANDOFF_OUT)/mce.gds $(HANDOFF_OUT)/mce.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/mce_$(corner).lib) \
		scripts/handoff_check_layout.tcl scripts/handoff_gds.py
	$(HANDOFF_SESSION) -log $@.tmp scripts/handoff_check_layout.tcl
	klayout -b -rd lef=$(HANDOFF_OUT)/mce.lef -rd gds=$(HANDOFF_OUT)/mce.gds -r scripts/handoff_gds.py | tee -a $@.tmp
	grep -q '^handoff: mce.gds' $@.tmp
	mv $@.tmp $@

# FUNCTIONAL ECOS
# Each ECO keeps its RTL, model, generator and bench changes as patches in
# eco/NAME/. They are applied to a copy of the project in build/NAME/tree,
# whose test cases are then generated again from the patched model, so the
# base RTL and scripts stay as they are and the stages above still build
# the base. build/NAME/design.json is the copy's design file with paths
# from this folder, which the ECO's sign-off configuration reads.
#
# The ECO itself runs on the routed base database (5_route.odb): the
# copy is synthesized with the base settings, flow/eco_functional.tcl
# brings the changed registers' cones into the database and routes them,
# and the final stages write the ECO's GDS in build/NAME.
define ECO_RULES
$(1)_WORK = $(CURDIR)/build/$(1)
$(1)_RESULTS = $$($(1)_WORK)/results/sky130hd/mce/base
# The flow runs inside the copy, from its real path, so that Yosys sees
# the same relative source names as in the base. Most unchanged modules
# then map exactly as in the base netlist, but the coarse engine does not,
# so scripts/eco_cones.py matches the cones by function as well.
$(1)_ORFS = cd build/$(1)/tree && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$$$$(pwd -P)/flow/config.mk WORK_HOME=$$($(1)_WORK) \
	VIEWS_DIR=$(abspath $(VIEWS_DIR)) NUM_CORES=$(NUM_CORES)

$(1)-tree: build/$(1)/design.json

build/$(1)/design.json: $$(wildcard eco/$(1)/*.patch) $(RTL) $$(wildcard model/*.py tb/*.sv tests/cases/generate.py) design.json
	rm -rf build/$(1)/tree
	mkdir -p build/$(1)/tree
	tar -c --exclude=./build --exclude=./.git --exclude=./eco . | tar -x -C build/$(1)/tree
	for patch in eco/$(1)/*.patch; do \
		patch -d build/$(1)/tree -p1 --no-backup-if-mismatch --forward < $$$$patch || exit 1; \
	done
	cd build/$(1)/tree && python3 tests/cases/generate.py
	python3 scripts/eco_design.py build/$(1)/tree > $$@

$(1)-test: build/$(1)/design.json
	cd build/$(1)/tree && python3 model/check_model.py
	signoff run signoff/mce_$(1).toml --only lock,design,bench -j $(NUM_CORES) --out build/signoff/mce_$(1).bench

$$($(1)_RESULTS)/1_2_yosys.v: build/$(1)/design.json $(VIEWS)
	$$($(1)_ORFS) clean_synth
	$$($(1)_ORFS) $$@

$$($(1)_RESULTS)/5_route.odb: $$($(1)_RESULTS)/1_2_yosys.v $(FINAL_GDS) flow/eco_functional.tcl flow/eco_diodes.tcl flow/neighbours.tcl scripts/eco_cones.py eco/$(1)/registers.txt
	python3 scripts/eco_cones.py $(RESULTS)/1_2_yosys.v $$($(1)_RESULTS)/1_2_yosys.v \
		$(FLOW_HOME)/platforms/sky130hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib eco/$(1)/registers.txt \
		$(RESULTS)/6_final.v > $$($(1)_RESULTS)/5_5_eco_cones.tcl
	rm -f $$($(1)_RESULTS)/5_5_eco_functional.access
	export ECO_BASE=$(abspath $(RESULTS)) ECO_CONES=$$($(1)_RESULTS)/5_5_eco_cones.tcl; \
	for attempt in 1 2 3 4; do \
		( $$($(1)_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_functional.tcl RUN_LOG_NAME_STEM=5_5_eco_functional ) && break; \
		grep -q 'FLW-0938' $$($(1)_WORK)/logs/sky130hd/mce/base/5_5_eco_functional.log && [ $$$$attempt -lt 4 ] || exit 1; \
	done

$(1): $$($(1)_RESULTS)/6_final.gds

$$($(1)_RESULTS)/6_final.gds: $$($(1)_RESULTS)/5_route.odb
	$$($(1)_ORFS) PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES= do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$$($(1)_ORFS) do-gds

$(1)-signoff: $$($(1)_RESULTS)/6_final.gds
	signoff run signoff/mce_$(1).toml --record -j $(NUM_CORES) --out build/signoff/mce_$(1)
endef

$(eval $(call ECO_RULES,eco2))
$(eval $(call ECO_RULES,eco1))

# Runs the flow through GDS and the whole sign-off, which writes its main
# figures to runs/signoff.csv (--record) for the record check of later
# runs, then both ECOs and their sign-off. The netlist simulations run even
# when sign-off fails. The base's sign-off and the two ECOs depend only on
# the base's GDS, so 'make -j3 signoff' could run them side by side (each
# sign-off run then takes NUM_CORES cores of its own), but not within
# 47 GB: beside run H4's sign-off at 10 threads, an ECO stage at 4 threads
# was killed for memory (runs/run-h4.rst). Without -j they run one after
# another. -k lets each finish when another fails.
signoff: $(FINAL_GDS)
	$(MAKE) --no-print-directory -k base-signoff eco2-signoff eco1-signoff

base-signoff: $(FINAL_GDS)
	signoff run signoff/mce.toml --record -j $(NUM_CORES); status=$$?; \
	scripts/four_state_sim.sh $(FINAL) || status=1; \
	scripts/scan_shift_sim.sh $(FINAL) || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	$(MAKE) --no-print-directory scan-en-paths || status=1; \
	$(MAKE) --no-print-directory check-final || status=1; \
	exit $$status
