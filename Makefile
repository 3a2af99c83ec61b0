NUM_CORES ?= 8
WORK_HOME ?= $(CURDIR)/build/mce
RESULTS = $(WORK_HOME)/results/sky130hd/mce/base
LOGS = $(WORK_HOME)/logs/sky130hd/mce/base
REPORTS = $(WORK_HOME)/reports/sky130hd/mce/base
STAMPS = $(WORK_HOME)/stamps
PLACED = $(RESULTS)/3_place.odb
EARLY_OUT ?= build/signoff/mce.early
BENCH_OUT ?= build/signoff/mce.bench
export TMPDIR = /tmp

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES)

RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: all test model-check mutants four-state scan-shift views synth floorplan place pin-order check-floorplan picture \
	ci-flow signoff-early bench signoff clean-flow FORCE

all: place

# TESTS
test: model-check bench

model-check:
	python3 model/check_model.py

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
# the part of config.mk above its floorplan section.
FLOORPLAN_INPUTS = flow/config.mk flow/pins.tcl flow/scan.tcl flow/macros.tcl flow/tapcell.tcl \
	flow/pdn.tcl flow/checks.tcl flow/fastroute.tcl
PLACE_INPUTS = flow/config.mk flow/place.tcl flow/resize.tcl flow/repair.tcl flow/legalize.tcl flow/checks.tcl

$(STAMPS)/synth.md5: FORCE
	@mkdir -p $(@D)
	@{ md5sum design.json $(RTL); sed '/^# FLOORPLAN/,$$d' flow/config.mk | md5sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/sdc.md5: FORCE
	@mkdir -p $(@D)
	@md5sum constraints/func.sdc > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/floorplan.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(FLOORPLAN_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/place.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(PLACE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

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

picture: $(PLACED)
	mkdir -p build/flow/picture
	ODB=$(PLACED) BOXES=build/flow/picture/placed.txt openroad -no_init -exit scripts/picture.tcl
	klayout -zz -rd boxes=build/flow/picture/placed.txt -rd png=doc/placed.png -r scripts/picture.py

signoff-early: $(PLACED)
	signoff run signoff/mce.toml --early $(PLACED) --out $(EARLY_OUT)

ci-flow: place check-floorplan signoff-early

# OWN NETLIST CHECKS
FINAL = $(RESULTS)/6_final.odb

four-state:
	scripts/four_state_sim.sh $(FINAL)

scan-shift:
	scripts/scan_shift_sim.sh $(FINAL)

# Runs the flow through GDS and the whole sign-off. Clock tree, routing and
# finishing still run with the flow's stock steps after the project's hooks.
# The netlist simulations run even when sign-off fails.
signoff: $(PLACED)
	$(ORFS) finish
	signoff run signoff/mce.toml; status=$$?; \
	scripts/four_state_sim.sh $(FINAL) || status=1; \
	scripts/scan_shift_sim.sh $(FINAL) || status=1; \
	exit $$status
