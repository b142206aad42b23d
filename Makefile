THREADS ?= 8
BUILD ?= build/flow
FLOW_HOME ?= /opt/orfs/flow

export THREADS
export TMPDIR := /tmp

include flow/platform.mk
include flow/rga_slice.mk
include flow/rga_top.mk

RTL := $(sort $(wildcard rtl/*.sv))

# The slice is synthesized from its own files, so that a change to the top's
# RTL does not place the slice again.
SLICE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/rga_slice.json"))["files"]))')
SLICE := $(BUILD)/rga_slice
TOP := $(BUILD)/rga_top
SCRIPTS := flow/scripts
SETTINGS := flow/platform.mk
OPENROAD := openroad -no_init -exit

PYTHON ?= /usr/bin/python3
SIGNOFF_JOBS ?= 4

.PHONY: help ci test-model function-slice function-top early-slice early-top synth-slice floorplan-slice gpl-slice place-slice abstract-slice synth-top floorplan-top clean-flow FORCE

help:
	@echo "make synth-slice      Yosys synthesis of rga_slice at SS, with cell counts"
	@echo "make floorplan-slice  slice floorplan: macros, pins, taps and power grid"
	@echo "make gpl-slice        through global placement, then the setup, macro and supply checks"
	@echo "make place-slice      scan swap and chains, repair_design, detailed placement, floorplan targets, picture"
	@echo "make abstract-slice   LEF abstract and SS timing view of the placed slice"
	@echo "make synth-top        Yosys synthesis of rga_top with rga_slice as a black box"
	@echo "make floorplan-top    top floorplan with the slice abstracts in two rows"
	@echo "make ci               the landing checks: model tests, bench and mutants at both levels, the slice"
	@echo "                      placed with its checks, and signoff --early on both levels"
	@echo "THREADS=$(THREADS), output under $(BUILD)"

# CONTENT STAMPS
# A stage reruns when the hash of its inputs and settings changes, never for
# a date alone. $(1) stamp, $(2) input files, $(3) settings.
define stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

run_openroad = /usr/bin/time -f '$(@F) %e s' -o $@.time $(OPENROAD) $(1) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }; cat $@.time

# SLICE
$(eval $(call stamp,$(SLICE)/synth.sha256,$(SLICE_RTL) $(SCRIPTS)/synth.tcl $(SETTINGS),$(rga_slice_synth)))
$(SLICE)/1_synth.v: $(SLICE)/synth.sha256
	@mkdir -p $(@D)
	env DESIGN=rga_slice OUT_DIR=$(SLICE) RTL_FILES="$(SLICE_RTL)" $(rga_slice_synth) \
	  /usr/bin/time -f "synth %e s" yosys -q -l $(SLICE)/synth.log -c $(SCRIPTS)/synth.tcl
	@cat $(SLICE)/synth_cells.txt

$(eval $(call stamp,$(SLICE)/floorplan.sha256,$(SLICE)/1_synth.v $(SLICE_SDC) $(SCRIPTS)/floorplan.tcl $(SCRIPTS)/libraries.tcl $(SETTINGS),$(rga_slice_floorplan)))
$(SLICE)/2_floorplan.odb: $(SLICE)/floorplan.sha256
	env DESIGN=rga_slice OUT_DIR=$(SLICE) SDC_FILE=$(SLICE_SDC) $(rga_slice_floorplan) \
	  $(call run_openroad,$(SCRIPTS)/floorplan.tcl)
	@grep '^FLOORPLAN' $@.log

$(eval $(call stamp,$(SLICE)/gpl.sha256,$(SLICE)/2_floorplan.odb $(SLICE_SDC) $(SCRIPTS)/place.tcl $(SETTINGS),$(rga_slice_place)))
$(SLICE)/3_1_gpl.odb: $(SLICE)/gpl.sha256
	env PLACE_STAGE=global DESIGN=rga_slice OUT_DIR=$(SLICE) SDC_FILE=$(SLICE_SDC) $(rga_slice_place) \
	  $(call run_openroad,$(SCRIPTS)/place.tcl)
	@grep -E '^(tns|wns|cells)' $@.log

$(eval $(call stamp,$(SLICE)/gpl_check.sha256,$(SLICE)/3_1_gpl.odb $(SLICE_SDC) $(SCRIPTS)/check_setup.tcl $(SETTINGS),))
$(SLICE)/3_1_gpl.checked: $(SLICE)/gpl_check.sha256
	env CHECK_DB=$(SLICE)/3_1_gpl.odb SDC_FILE=$(SLICE_SDC) \
	  $(call run_openroad,$(SCRIPTS)/check_setup.tcl)
	@grep '^CHECK' $@.log
	@touch $@

$(eval $(call stamp,$(SLICE)/scan.sha256,$(SLICE)/3_1_gpl.odb $(SCRIPTS)/scan.tcl $(SETTINGS),$(rga_slice_scan)))
$(SLICE)/3_2_scan.odb: $(SLICE)/scan.sha256
	env OUT_DIR=$(SLICE) $(rga_slice_scan) $(call run_openroad,$(SCRIPTS)/scan.tcl)
	@grep '^SCAN' $@.log

$(eval $(call stamp,$(SLICE)/repair.sha256,$(SLICE)/3_2_scan.odb $(SLICE_SDC) $(SCRIPTS)/place.tcl $(SETTINGS),$(rga_slice_place)))
$(SLICE)/3_3_repair.odb: $(SLICE)/repair.sha256
	env PLACE_STAGE=repair DESIGN=rga_slice OUT_DIR=$(SLICE) SDC_FILE=$(SLICE_SDC) $(rga_slice_place) \
	  $(call run_openroad,$(SCRIPTS)/place.tcl)
	@grep -E '^(tns|wns|cells)' $@.log

$(eval $(call stamp,$(SLICE)/dpl.sha256,$(SLICE)/3_3_repair.odb $(SLICE_SDC) $(SCRIPTS)/place.tcl $(SETTINGS),$(rga_slice_place)))
$(SLICE)/3_4_dpl.odb: $(SLICE)/dpl.sha256
	env PLACE_STAGE=detail DESIGN=rga_slice OUT_DIR=$(SLICE) SDC_FILE=$(SLICE_SDC) $(rga_slice_place) \
	  $(call run_openroad,$(SCRIPTS)/place.tcl)
	@grep -E '^(tns|wns|cells|Design area)' $@.log

$(eval $(call stamp,$(SLICE)/dpl_check.sha256,$(SLICE)/3_4_dpl.odb $(SLICE_SDC) $(SCRIPTS)/check_setup.tcl $(SETTINGS),))
$(SLICE)/3_4_dpl.legal: $(SLICE)/dpl_check.sha256
	env CHECK_DB=$(SLICE)/3_4_dpl.odb CHECK_LEGAL=1 SDC_FILE=$(SLICE_SDC) \
	  $(call run_openroad,$(SCRIPTS)/check_setup.tcl)
	@grep '^CHECK' $@.log
	@touch $@

$(eval $(call stamp,$(SLICE)/targets.sha256,$(SLICE)/3_4_dpl.odb $(SCRIPTS)/check_floorplan.tcl $(SETTINGS) flow/rga_slice.mk,))
$(SLICE)/3_4_dpl.targets: $(SLICE)/targets.sha256
	env CHECK_DB=$(SLICE)/3_4_dpl.odb $(rga_slice_floorplan) $(rga_slice_place) $(rga_slice_scan) $(rga_slice_targets) \
	  $(call run_openroad,$(SCRIPTS)/check_floorplan.tcl)
	@grep '^TARGET' $@.log
	@touch $@

$(SLICE)/placed.png: $(SLICE)/3_4_dpl.odb $(SCRIPTS)/image.py $(SCRIPTS)/write_def.tcl
	env IMAGE_DB=$< $(OPENROAD) -log $@.log $(SCRIPTS)/write_def.tcl > /dev/null
	klayout -b -r $(SCRIPTS)/image.py -rd def_file=$(<:.odb=.def) -rd lefs="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" \
	  -rd size=600 -rd image=$@

synth-slice: $(SLICE)/1_synth.v
floorplan-slice: $(SLICE)/2_floorplan.odb
gpl-slice: $(SLICE)/3_1_gpl.checked
place-slice: $(SLICE)/3_1_gpl.checked $(SLICE)/3_4_dpl.legal $(SLICE)/3_4_dpl.targets $(SLICE)/placed.png

# SLICE VIEWS
# The top reads the placed slice as an abstract and an SS timing view,
# written in a session of its own without the SDC's driving cell.
$(eval $(call stamp,$(SLICE)/abstract.sha256,$(SLICE)/3_4_dpl.odb $(SLICE_SDC) $(SCRIPTS)/abstract.tcl $(SETTINGS),))
$(SLICE)/rga_slice.lef: $(SLICE)/abstract.sha256
	env DESIGN=rga_slice OUT_DIR=$(SLICE) SDC_FILE=$(SLICE_SDC) TIMING_VIEW=1 \
	  $(call run_openroad,$(SCRIPTS)/abstract.tcl)

abstract-slice: $(SLICE)/rga_slice.lef

POWER_ACTIVITY ?= 0.5

# POWER ESTIMATE
# Virus power of the placed slice from a set activity, before any simulation
# of the netlist gives the real one.
$(SLICE)/power.rpt: $(SLICE)/3_4_dpl.odb $(SCRIPTS)/power_estimate.tcl
	env POWER_DB=$< POWER_ACTIVITY=$(POWER_ACTIVITY) SDC_FILE=$(SLICE_SDC) $(OPENROAD) $(SCRIPTS)/power_estimate.tcl > $@ 2>&1 || { tail -20 $@; exit 1; }
	@grep '^POWER' $@

power-slice: $(SLICE)/power.rpt

# TOP
$(eval $(call stamp,$(TOP)/synth.sha256,$(RTL) $(SCRIPTS)/synth.tcl $(SETTINGS) flow/rga_top.mk,$(rga_top_synth)))
$(TOP)/1_synth.v: $(TOP)/synth.sha256
	env DESIGN=rga_top OUT_DIR=$(TOP) RTL_FILES="$(RTL)" $(rga_top_synth) \
	  /usr/bin/time -f "synth %e s" yosys -q -l $(TOP)/synth.log -c $(SCRIPTS)/synth.tcl
	@cat $(TOP)/synth_cells.txt

$(eval $(call stamp,$(TOP)/floorplan.sha256,$(TOP)/1_synth.v $(SLICE)/rga_slice.lef $(TOP_SDC) $(SCRIPTS)/floorplan_top.tcl $(SCRIPTS)/libraries.tcl $(SETTINGS) flow/rga_top.mk,$(rga_top_floorplan)))
$(TOP)/2_floorplan.odb: $(TOP)/floorplan.sha256
	env DESIGN=rga_top OUT_DIR=$(TOP) SDC_FILE=$(TOP_SDC) BLOCK_LEFS=$(SLICE)/rga_slice.lef \
	  BLOCK_LIBS=$(SLICE)/rga_slice_SS.lib $(rga_top_floorplan) \
	  $(call run_openroad,$(SCRIPTS)/floorplan_top.tcl)
	@grep '^FLOORPLAN' $@.log

synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_floorplan.odb

# CONTINUOUS INTEGRATION
test-model:
	$(PYTHON) -m pytest -q tests/test_model.py

function-slice:
	signoff run signoff/rga_slice.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci_slice

function-top:
	signoff run signoff/rga_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci_top

early-slice: $(SLICE)/3_4_dpl.legal
	signoff run signoff/rga_slice.toml --early $(SLICE)/3_4_dpl.odb -j $(SIGNOFF_JOBS) --out build/signoff/early_slice

early-top: $(TOP)/1_synth.v
	signoff run signoff/rga_top.toml --early $(TOP)/1_synth.v -j $(SIGNOFF_JOBS) --out build/signoff/early_top

ci: test-model
	$(MAKE) -j 3 --no-print-directory function-slice function-top place-slice THREADS=6
	$(MAKE) --no-print-directory early-slice early-top

clean-flow:
	rm -rf $(BUILD)
