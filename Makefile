THREADS ?= 8
# The top's stages run alone on the machine once the slice's sign-off is done
# (the slice's stages and its sign-off share it), so they take more threads.
# Each level's count is fixed, so that its runs repeat.
TOP_THREADS ?= 12
BUILD ?= build/flow
FLOW_HOME ?= /opt/orfs/flow

export THREADS
export TMPDIR := /tmp

include flow/platform.mk
include flow/rga_slice.mk
include flow/rga_top.mk
include checks/checks.mk
include checks/checks_c.mk
include checks/interface.mk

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
# The slice's sign-off runs beside the top's flow, the top's alone: each may
# take its own share of the cores.
SLICE_SIGNOFF_JOBS ?= $(SIGNOFF_JOBS)
TOP_SIGNOFF_JOBS ?= $(SIGNOFF_JOBS)
# --record writes a sign-off run's figures to runs/signoff.csv (make signoff
# SIGNOFF_FLAGS=--record for a run that is kept).
SIGNOFF_FLAGS ?=


.PHONY: cts-slice grt-slice route-slice eco-slice repair-slice slew-slice vt-slice eco-top slew-top vt-top final-slice place-top cts-top grt-top route-top final-top
.PHONY: maps congestion-top density-top handoff bumps-top bumps-check signoff signoff-slice signoff-top targets
.PHONY: help ci test-model function-slice function-top early-slice early-top synth-slice floorplan-slice gpl-slice place-slice abstract-slice synth-top floorplan-top clean-flow FORCE

help:
	@echo "make synth-slice      Yosys synthesis of rga_slice at SS, with cell counts"
	@echo "make floorplan-slice  slice floorplan: macros, pins, taps and power grid"
	@echo "make gpl-slice        through global placement, then the setup, macro and supply checks"
	@echo "make place-slice      scan swap and chains, repair_design, detailed placement, floorplan targets, picture"
	@echo "make cts-slice        clock tree, then setup and hold repair"
	@echo "make grt-slice        global route and repair on its parasitics"
	@echo "make route-slice      detailed route and fill"
	@echo "make final-slice      final database, netlists, GDS, abstract, timing views and picture"
	@echo "make abstract-slice   LEF abstract and SS, TT and FF timing views of the routed slice"
	@echo "make net-report-slice routed layers and cuts of the beat_valid buffer tree (NET_REPORT_DB)"
	@echo "make synth-top        Yosys synthesis of rga_top with rga_slice as a black box"
	@echo "make floorplan-top    top floorplan with the slice abstracts in two rows"
	@echo "make signoff         every level to GDS, signoff on each, then the project's own checks"
	@echo "make ci               the landing checks: model tests, bench and mutants at both levels, the slice"
	@echo "                      placed with its checks, signoff --early on both levels, the header cuts"
	@echo "                      at SLICES = 6 and 8 and the interface figures"
	@echo "make header-cuts      the twelve header-cut cases at SLICES = 6 and 8"
	@echo "make interface-figures the interface document's ready, reset and TAP figures, measured"
	@echo "THREADS=$(THREADS) (the top: TOP_THREADS=$(TOP_THREADS)), output under $(BUILD)"

# CONTENT STAMPS
# A stage reruns when the hash of its inputs and settings changes, never for
# a date alone. $(1) stamp, $(2) input files, $(3) settings. Each make writes
# its own temporary file: make signoff runs two makes that judge the same
# stamps at once, and with one shared file a stamp was once replaced
# unchanged, which made its stage run again.
define stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@tmp=$$$$(mktemp $$@.XXXXXX) && { sha256sum $(2); echo '$(3)'; } > $$$$tmp && \
	  if cmp -s $$$$tmp $$@; then rm $$$$tmp; else mv $$$$tmp $$@; fi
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

$(eval $(call stamp,$(SLICE)/scan.sha256,$(SLICE)/3_1_gpl.odb $(SCRIPTS)/scan.tcl $(SCRIPTS)/scan_enable_tree.tcl $(SETTINGS),$(rga_slice_scan)))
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

# SLICE CLOCK TREE AND ROUTING
# The stages that repair hold load the fast corner too.
FAST := FAST_LIB_FILES="$(call corner_libs,FF)"

$(eval $(call stamp,$(SLICE)/cts.sha256,$(SLICE)/3_4_dpl.odb $(SLICE_SDC) $(SCRIPTS)/cts.tcl $(SETTINGS),$(rga_slice_place) $(rga_slice_cts)))
$(SLICE)/4_cts.odb: $(SLICE)/cts.sha256
	env CTS_INPUT=3_4_dpl DESIGN=rga_slice OUT_DIR=$(SLICE) SDC_FILE=$(SLICE_SDC) $(FAST) $(rga_slice_place) $(rga_slice_cts) \
	  $(call run_openroad,$(SCRIPTS)/cts.tcl)
	@grep -E '^(tns|wns|worst slack|CTS)' $@.log | head -20

$(eval $(call stamp,$(SLICE)/grt.sha256,$(SLICE)/4_cts.odb $(SLICE_SDC) $(SCRIPTS)/route.tcl $(SCRIPTS)/via_rc.tcl $(SETTINGS),$(rga_slice_place) $(rga_slice_cts) $(rga_slice_route)))
$(SLICE)/5_1_grt.odb: $(SLICE)/grt.sha256
	env ROUTE_STAGE=global DESIGN=rga_slice OUT_DIR=$(SLICE) SDC_FILE=$(SLICE_SDC) $(FAST) $(rga_slice_place) $(rga_slice_cts) $(rga_slice_route) \
	  $(call run_openroad,$(SCRIPTS)/route.tcl)
	@grep -E '^(tns|wns|worst slack)|overflow' $@.log | tail -8

$(eval $(call stamp,$(SLICE)/drt.sha256,$(SLICE)/5_1_grt.odb $(SLICE_SDC) $(SCRIPTS)/route.tcl $(SCRIPTS)/via_rc.tcl $(SETTINGS),$(rga_slice_place) $(rga_slice_route)))
$(SLICE)/5_2_route.odb: $(SLICE)/drt.sha256
	env ROUTE_STAGE=detail DESIGN=rga_slice OUT_DIR=$(SLICE) SDC_FILE=$(SLICE_SDC) $(rga_slice_place) $(rga_slice_cts) $(rga_slice_route) \
	  $(call run_openroad,$(SCRIPTS)/route.tcl)
	@grep -E '^(tns|wns|worst slack)|Total number of violations' $@.log | tail -8

# ECO
# The last setup, hold and slew misses are repaired on the routed database,
# with both corners loaded and the previous stage's extracted parasitics, and
# the nets that a round changed are routed again. The second round starts
# from the first one's routed and extracted result.
$(eval $(call stamp,$(SLICE)/eco.sha256,$(SLICE)/5_2_route.odb $(SLICE_SDC) $(SCRIPTS)/eco.tcl $(SCRIPTS)/via_rc.tcl $(SETTINGS),$(rga_slice_place) $(rga_slice_cts) $(rga_slice_eco)))
$(SLICE)/5_3_eco.odb: $(SLICE)/eco.sha256
	env DESIGN=rga_slice OUT_DIR=$(SLICE) SDC_FILE=$(SLICE_SDC) $(FAST) $(rga_slice_place) $(rga_slice_cts) $(rga_slice_eco) \
	  ECO_IN=5_2_route ECO_OUT=5_3_eco $(call run_openroad,$(SCRIPTS)/eco.tcl)
	@grep -E '^(ECO|worst slack|tns)' $@.log | grep -Ev '^ECO (skew|clock sink) '

$(eval $(call stamp,$(SLICE)/eco2.sha256,$(SLICE)/5_3_eco.odb $(SLICE_SDC) $(SCRIPTS)/eco.tcl $(SCRIPTS)/via_rc.tcl $(SETTINGS),$(rga_slice_place) $(rga_slice_cts) $(rga_slice_eco)))
$(SLICE)/5_4_eco.odb: $(SLICE)/eco2.sha256
	env DESIGN=rga_slice OUT_DIR=$(SLICE) SDC_FILE=$(SLICE_SDC) $(FAST) $(rga_slice_place) $(rga_slice_cts) $(rga_slice_eco) \
	  ECO_IN=5_3_eco ECO_OUT=5_4_eco $(call run_openroad,$(SCRIPTS)/eco.tcl)
	@grep -E '^(ECO|worst slack|tns)' $@.log | grep -Ev '^ECO (skew|clock sink) '

# ROUTE REPAIR, SLEW BUFFERS AND THRESHOLD SWAP
# The same stages as the top's, with the same scripts: the second round's
# route can end with violations (slice-route-8: 169, which its round did
# not count), and its new and rerouted nets are timed as routed only once
# extracted. The threshold swap runs at the slice as well, since the slew
# stage comes after the last setup repair and a swap moves no wire; it
# changes no cell when no path is under its margin.
$(eval $(call stamp,$(SLICE)/repair_route.sha256,$(SLICE)/5_4_eco.odb $(SLICE_SDC) $(SCRIPTS)/drc_repair.tcl $(SCRIPTS)/via_rc.tcl $(SETTINGS),$(rga_slice_repair)))
$(SLICE)/5_5_repair.odb: $(SLICE)/repair_route.sha256
	env DESIGN=rga_slice OUT_DIR=$(SLICE) SDC_FILE=$(SLICE_SDC) $(FAST) $(rga_slice_repair) \
	  REPAIR_IN=5_4_eco REPAIR_OUT=5_5_repair REPAIR_REPORT=5_4_eco.drc.rpt $(call run_openroad,$(SCRIPTS)/drc_repair.tcl)
	@grep -E '^REPAIR' $@.log

$(eval $(call stamp,$(SLICE)/slew.sha256,$(SLICE)/5_5_repair.odb $(SLICE_SDC) $(SCRIPTS)/slew_fix.tcl $(SCRIPTS)/via_rc.tcl $(SCRIPTS)/libraries.tcl $(SETTINGS),$(rga_slice_place) $(rga_slice_slew)))
$(SLICE)/5_6_slew.odb: $(SLICE)/slew.sha256
	env DESIGN=rga_slice OUT_DIR=$(SLICE) SDC_FILE=$(SLICE_SDC) $(FAST) $(rga_slice_place) $(rga_slice_slew) \
	  SLEW_IN=5_5_repair SLEW_OUT=5_6_slew $(call run_openroad,$(SCRIPTS)/slew_fix.tcl)
	@grep -E '^SLEW [0-9]+ (buffers|pins)' $@.log

$(eval $(call stamp,$(SLICE)/vt.sha256,$(SLICE)/5_6_slew.odb $(SLICE_SDC) $(SCRIPTS)/vt_swap.tcl $(SCRIPTS)/via_rc.tcl $(SCRIPTS)/libraries.tcl $(SETTINGS),$(rga_slice_vt)))
$(SLICE)/5_7_vt.odb: $(SLICE)/vt.sha256
	env DESIGN=rga_slice OUT_DIR=$(SLICE) SDC_FILE=$(SLICE_SDC) $(FAST) $(rga_slice_vt) \
	  VT_IN=5_6_slew VT_OUT=5_7_vt $(call run_openroad,$(SCRIPTS)/vt_swap.tcl)
	@grep -E '^VT [0-9]+ cells' $@.log

# SLICE VIEWS
# The abstract and netlists come from the routed database, then one timing
# view a corner, each in a session of its own and without the SDC's driving
# cell.
$(eval $(call stamp,$(SLICE)/finish.sha256,$(SLICE)/5_7_vt.odb $(SCRIPTS)/finish.tcl $(SETTINGS),))
$(SLICE)/final.odb: $(SLICE)/finish.sha256
	env DESIGN=rga_slice OUT_DIR=$(SLICE) WRITE_ABSTRACT=1 FINISH_IN=5_7_vt $(call run_openroad,$(SCRIPTS)/finish.tcl)
	@grep '^FINAL' $@.log

$(eval $(call stamp,$(SLICE)/gds.sha256,$(SLICE)/final.odb $(SCRIPTS)/gds.sh,$(CELL_GDS)))
$(SLICE)/final.gds: $(SLICE)/gds.sha256
	env DESIGN=rga_slice $(SCRIPTS)/gds.sh $(SLICE) $(CELL_GDS) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(SLICE)/rga_slice.lef: $(SLICE)/final.odb

$(eval $(call stamp,$(SLICE)/views.sha256,$(SLICE)/final.odb $(SLICE_SDC) $(SCRIPTS)/views.tcl $(SCRIPTS)/via_rc.tcl $(SCRIPTS)/libraries.tcl $(SETTINGS),$(rga_slice_views)))
$(SLICE)/rga_slice_%.lib: $(SLICE)/views.sha256
	env DESIGN=rga_slice OUT_DIR=$(SLICE) SDC_FILE=$(SLICE_SDC) TIMING_VIEW=1 CORNER=$* $(rga_slice_views) \
	  LIB_FILES="$(call corner_libs,$*)" $(call run_openroad,$(SCRIPTS)/views.tcl)

# The SS view's session also writes the slice's mean clock latency.
$(SLICE)/rga_slice_SS.latency: $(SLICE)/rga_slice_SS.lib

SLICE_VIEWS := $(SLICE)/rga_slice.lef $(SLICE)/rga_slice_SS.lib $(SLICE)/rga_slice_TT.lib $(SLICE)/rga_slice_FF.lib

$(eval $(call stamp,$(SLICE)/image.sha256,$(SLICE)/final.odb $(SCRIPTS)/image.py,))
$(SLICE)/routed.png: $(SLICE)/image.sha256
	klayout -b -r $(SCRIPTS)/image.py -rd def_file=$(SLICE)/final.def -rd lefs="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" \
	  -rd size=600 -rd image=$@

cts-slice: $(SLICE)/4_cts.odb
grt-slice: $(SLICE)/5_1_grt.odb
route-slice: $(SLICE)/5_2_route.odb
eco-slice: $(SLICE)/5_4_eco.odb
repair-slice: $(SLICE)/5_5_repair.odb
slew-slice: $(SLICE)/5_6_slew.odb
vt-slice: $(SLICE)/5_7_vt.odb
final-slice: $(SLICE)/final.gds $(SLICE_VIEWS) $(SLICE)/routed.png
abstract-slice: $(SLICE_VIEWS)

POWER_ACTIVITY ?= 0.5

# POWER ESTIMATE
# Virus power of the placed slice from a set activity, before any simulation
# of the netlist gives the real one.
$(SLICE)/power.rpt: $(SLICE)/3_4_dpl.odb $(SCRIPTS)/power_estimate.tcl
	env POWER_DB=$< POWER_ACTIVITY=$(POWER_ACTIVITY) SDC_FILE=$(SLICE_SDC) $(OPENROAD) $(SCRIPTS)/power_estimate.tcl > $@ 2>&1 || { tail -20 $@; exit 1; }
	@grep '^POWER' $@

power-slice: $(SLICE)/power.rpt

# NET REPORT
# Routed layers and cuts of each net of a port's buffer tree in a routed
# slice database, with the resistance from its driver to its far load in
# each SPEF of NET_REPORT_SPEF (run record slice-beat-valid). Outside CI.
NET_REPORT_DB ?= $(SLICE)/5_3_eco.odb
NET_REPORT_PORT ?= beat_valid
NET_REPORT_SPEF ?= $(SLICE)/5_3_eco.spef
NET_REPORT_LOADS ?=

.PHONY: net-report-slice
net-report-slice:
	env NET_DB=$(NET_REPORT_DB) NET_PORT=$(NET_REPORT_PORT) NET_SPEF="$(NET_REPORT_SPEF)" NET_LOADS="$(NET_REPORT_LOADS)" \
	  $(OPENROAD) -python $(SCRIPTS)/net_report.py

# TOP
$(eval $(call stamp,$(TOP)/synth.sha256,$(RTL) $(SCRIPTS)/synth.tcl $(SETTINGS) flow/rga_top.mk,$(rga_top_synth)))
$(TOP)/1_synth.v: $(TOP)/synth.sha256
	env DESIGN=rga_top THREADS=$(TOP_THREADS) OUT_DIR=$(TOP) RTL_FILES="$(RTL)" $(rga_top_synth) \
	  /usr/bin/time -f "synth %e s" yosys -q -l $(TOP)/synth.log -c $(SCRIPTS)/synth.tcl
	@cat $(TOP)/synth_cells.txt

$(eval $(call stamp,$(TOP)/floorplan.sha256,$(TOP)/1_synth.v $(SLICE)/rga_slice.lef $(TOP_SDC) $(SCRIPTS)/floorplan_top.tcl $(SCRIPTS)/clock_trunk.tcl $(SCRIPTS)/libraries.tcl $(SETTINGS) flow/rga_top.mk,$(rga_top_floorplan)))
$(TOP)/2_floorplan.odb: $(TOP)/floorplan.sha256
	env DESIGN=rga_top THREADS=$(TOP_THREADS) OUT_DIR=$(TOP) SDC_FILE=$(TOP_SDC) BLOCK_LEFS=$(SLICE)/rga_slice.lef \
	  BLOCK_LIBS=$(SLICE)/rga_slice_SS.lib $(rga_top_floorplan) \
	  $(call run_openroad,$(SCRIPTS)/floorplan_top.tcl)
	@grep '^FLOORPLAN' $@.log

TOP_BLOCKS := BLOCK_LEFS=$(SLICE)/rga_slice.lef BLOCK_LIBS=$(SLICE)/rga_slice_SS.lib
TOP_FAST := FAST_BLOCK_LIBS=$(SLICE)/rga_slice_FF.lib

$(eval $(call stamp,$(TOP)/gpl.sha256,$(TOP)/2_floorplan.odb $(SLICE)/rga_slice_SS.lib $(TOP_SDC) $(SCRIPTS)/place.tcl $(SETTINGS),$(rga_top_place)))
$(TOP)/3_1_gpl.odb: $(TOP)/gpl.sha256
	env PLACE_STAGE=global DESIGN=rga_top THREADS=$(TOP_THREADS) OUT_DIR=$(TOP) SDC_FILE=$(TOP_SDC) $(TOP_BLOCKS) $(rga_top_place) \
	  $(call run_openroad,$(SCRIPTS)/place.tcl)
	@grep -E '^(tns|wns|cells)' $@.log

$(eval $(call stamp,$(TOP)/scan.sha256,$(TOP)/3_1_gpl.odb $(SCRIPTS)/scan.tcl $(SCRIPTS)/scan_enable_tree.tcl $(SETTINGS),$(rga_top_scan)))
$(TOP)/3_2_scan.odb: $(TOP)/scan.sha256
	env THREADS=$(TOP_THREADS) OUT_DIR=$(TOP) $(TOP_BLOCKS) $(rga_top_scan) $(call run_openroad,$(SCRIPTS)/scan.tcl)
	@grep '^SCAN' $@.log

$(eval $(call stamp,$(TOP)/repair.sha256,$(TOP)/3_2_scan.odb $(TOP_SDC) $(SCRIPTS)/place.tcl $(SETTINGS),$(rga_top_place) $(rga_top_stage)))
$(TOP)/3_3_repair.odb: $(TOP)/repair.sha256
	env PLACE_STAGE=repair DESIGN=rga_top THREADS=$(TOP_THREADS) OUT_DIR=$(TOP) SDC_FILE=$(TOP_SDC) $(TOP_BLOCKS) $(rga_top_place) $(rga_top_stage) \
	  $(call run_openroad,$(SCRIPTS)/place.tcl)
	@grep -E '^(tns|wns|cells)' $@.log

$(eval $(call stamp,$(TOP)/dpl.sha256,$(TOP)/3_3_repair.odb $(TOP_SDC) $(SCRIPTS)/place.tcl $(SETTINGS),$(rga_top_place)))
$(TOP)/3_4_dpl.odb: $(TOP)/dpl.sha256
	env PLACE_STAGE=detail DESIGN=rga_top THREADS=$(TOP_THREADS) OUT_DIR=$(TOP) SDC_FILE=$(TOP_SDC) $(TOP_BLOCKS) $(rga_top_place) \
	  $(call run_openroad,$(SCRIPTS)/place.tcl)
	@grep -E '^(tns|wns|cells|Design area)' $@.log

$(eval $(call stamp,$(TOP)/cts.sha256,$(TOP)/3_4_dpl.odb $(TOP_SDC) $(SCRIPTS)/cts.tcl $(SCRIPTS)/trunk_balance.tcl $(SLICE)/rga_slice_SS.latency $(SETTINGS),$(rga_top_place) $(rga_top_cts)))
$(TOP)/4_cts.odb: $(TOP)/cts.sha256
	env CTS_INPUT=3_4_dpl DESIGN=rga_top THREADS=$(TOP_THREADS) OUT_DIR=$(TOP) SDC_FILE=$(TOP_SDC) $(TOP_BLOCKS) $(FAST) $(TOP_FAST) \
	  SLICE_LATENCY_FILE=$(SLICE)/rga_slice_SS.latency $(rga_top_place) $(rga_top_cts) \
	  $(call run_openroad,$(SCRIPTS)/cts.tcl)
	@grep -E '^(tns|wns|worst slack|CTS)' $@.log | head -20

$(eval $(call stamp,$(TOP)/trunk.sha256,$(TOP)/4_cts.odb $(SCRIPTS)/trunk.tcl $(SETTINGS),$(rga_top_cts)))
$(TOP)/4_1_trunk.odb: $(TOP)/trunk.sha256
	env THREADS=$(TOP_THREADS) OUT_DIR=$(TOP) $(TOP_BLOCKS) $(rga_top_cts) $(call run_openroad,$(SCRIPTS)/trunk.tcl)
	@grep '^TRUNK' $@.log

# The top's route and ECO stages run their scripts through top_stage.tcl,
# which adds the top's options to global routing, repair_design and
# read_spef (rga_top_stage).
TOP_STAGE := $(SCRIPTS)/top_stage.tcl
$(eval $(call stamp,$(TOP)/grt.sha256,$(TOP)/4_1_trunk.odb $(TOP_SDC) $(SCRIPTS)/route.tcl $(TOP_STAGE) $(SCRIPTS)/via_rc.tcl $(SETTINGS),$(rga_top_place) $(rga_top_cts) $(rga_top_route) $(rga_top_stage)))
$(TOP)/5_1_grt.odb: $(TOP)/grt.sha256
	env ROUTE_STAGE=global ROUTE_INPUT=4_1_trunk DESIGN=rga_top THREADS=$(TOP_THREADS) OUT_DIR=$(TOP) SDC_FILE=$(TOP_SDC) $(TOP_BLOCKS) $(FAST) $(TOP_FAST) $(rga_top_place) $(rga_top_cts) $(rga_top_route) \
	  $(rga_top_stage) TOP_STAGE_SCRIPT=route.tcl $(call run_openroad,$(TOP_STAGE))
	@grep -E '^(tns|wns|worst slack)|overflow' $@.log | tail -8

$(eval $(call stamp,$(TOP)/drt.sha256,$(TOP)/5_1_grt.odb $(TOP_SDC) $(SCRIPTS)/route.tcl $(TOP_STAGE) $(SCRIPTS)/via_rc.tcl $(SETTINGS),$(rga_top_place) $(rga_top_route) $(rga_top_stage)))
$(TOP)/5_2_route.odb: $(TOP)/drt.sha256
	env ROUTE_STAGE=detail DESIGN=rga_top THREADS=$(TOP_THREADS) OUT_DIR=$(TOP) SDC_FILE=$(TOP_SDC) $(TOP_BLOCKS) $(rga_top_place) $(rga_top_cts) $(rga_top_route) \
	  $(rga_top_stage) TOP_STAGE_SCRIPT=route.tcl $(call run_openroad,$(TOP_STAGE))
	@grep -E '^(tns|wns|worst slack)|Total number of violations' $@.log | tail -8

# At the top, the first ECO round also balances the trunk and the top's
# delay chain again on the routed parasitics (trunk_trim.tcl).
$(eval $(call stamp,$(TOP)/eco.sha256,$(TOP)/5_2_route.odb $(TOP_SDC) $(SCRIPTS)/eco.tcl $(TOP_STAGE) $(SCRIPTS)/via_rc.tcl $(SCRIPTS)/trunk_trim.tcl $(SLICE)/rga_slice_SS.latency $(SETTINGS),$(rga_top_place) $(rga_top_cts) $(rga_top_eco) $(rga_top_stage)))
$(TOP)/5_3_eco.odb: $(TOP)/eco.sha256
	env DESIGN=rga_top THREADS=$(TOP_THREADS) OUT_DIR=$(TOP) SDC_FILE=$(TOP_SDC) $(TOP_BLOCKS) $(FAST) $(TOP_FAST) $(rga_top_place) $(rga_top_cts) $(rga_top_eco) \
	  TRUNK_TRIM=$(SCRIPTS)/trunk_trim.tcl SLICE_LATENCY_FILE=$(SLICE)/rga_slice_SS.latency \
	  ECO_IN=5_2_route ECO_OUT=5_3_eco $(rga_top_stage) TOP_STAGE_SCRIPT=eco.tcl $(call run_openroad,$(TOP_STAGE))
	@grep -E '^(ECO|TRIM|worst slack|tns)' $@.log | grep -Ev '^ECO (skew|clock sink) '

# The top's second ECO round repairs setup without removing buffers (eco.tcl,
# ECO_SETUP_ARGS). It is set here and not in flow/rga_top.mk, whose content
# the top's floorplan stamp reads.
rga_top_eco2 := ECO_SETUP_ARGS=-skip_buffer_removal
$(eval $(call stamp,$(TOP)/eco2.sha256,$(TOP)/5_3_eco.odb $(TOP_SDC) $(SCRIPTS)/eco.tcl $(TOP_STAGE) $(SCRIPTS)/via_rc.tcl $(SETTINGS),$(rga_top_place) $(rga_top_cts) $(rga_top_eco) $(rga_top_eco2) $(rga_top_stage)))
$(TOP)/5_4_eco.odb: $(TOP)/eco2.sha256
	env DESIGN=rga_top THREADS=$(TOP_THREADS) OUT_DIR=$(TOP) SDC_FILE=$(TOP_SDC) $(TOP_BLOCKS) $(FAST) $(TOP_FAST) $(rga_top_place) $(rga_top_cts) $(rga_top_eco) $(rga_top_eco2) \
	  ECO_IN=5_3_eco ECO_OUT=5_4_eco $(rga_top_stage) TOP_STAGE_SCRIPT=eco.tcl $(call run_openroad,$(TOP_STAGE))
	@grep -E '^(ECO|worst slack|tns)' $@.log | grep -Ev '^ECO (skew|clock sink) '

# ROUTE REPAIR
# The second ECO round's route can end with violations, which it does not
# count as a failure (top-route-8: 362). drc_repair.tcl clears the wires
# around them and routes again, and stops if any remain.
$(eval $(call stamp,$(TOP)/repair_route.sha256,$(TOP)/5_4_eco.odb $(TOP_SDC) $(SCRIPTS)/drc_repair.tcl $(SCRIPTS)/via_rc.tcl $(SETTINGS),$(rga_top_repair)))
$(TOP)/5_5_repair.odb: $(TOP)/repair_route.sha256
	env DESIGN=rga_top THREADS=$(TOP_THREADS) OUT_DIR=$(TOP) SDC_FILE=$(TOP_SDC) $(TOP_BLOCKS) $(FAST) $(TOP_FAST) $(rga_top_repair) \
	  REPAIR_IN=5_4_eco REPAIR_OUT=5_5_repair REPAIR_REPORT=5_4_eco.drc.rpt $(call run_openroad,$(SCRIPTS)/drc_repair.tcl)
	@grep -E '^REPAIR' $@.log

# SLEW BUFFERS
# A pin that the second ECO round's route left over the slew limit gets a
# buffer halfway along its net, and only the split nets are routed again
# (slew_fix.tcl); the stage fails if a pin stays over the limit.
rga_top_slew := SLEW_BUFFER=BUFx6f_ASAP7_75t_L
$(eval $(call stamp,$(TOP)/slew.sha256,$(TOP)/5_5_repair.odb $(TOP_SDC) $(SCRIPTS)/slew_fix.tcl $(SCRIPTS)/via_rc.tcl $(SCRIPTS)/libraries.tcl $(SETTINGS),$(rga_top_place) $(rga_top_slew)))
$(TOP)/5_6_slew.odb: $(TOP)/slew.sha256
	env DESIGN=rga_top THREADS=$(TOP_THREADS) OUT_DIR=$(TOP) SDC_FILE=$(TOP_SDC) $(TOP_BLOCKS) $(FAST) $(TOP_FAST) $(rga_top_place) $(rga_top_slew) \
	  SLEW_IN=5_5_repair SLEW_OUT=5_6_slew $(call run_openroad,$(SCRIPTS)/slew_fix.tcl)
	@grep -E '^SLEW [0-9]+ (buffers|pins)' $@.log

# THRESHOLD SWAP
# The beat bus's last setup misses after the route repair are closed by
# changing the cells of each path under the margin to their SLVT twins, which
# have the same outline and pins, so that no wire moves (vt_swap.tcl). A swap
# that takes hold below the margin is undone. Margins in ps. Set here and not
# in flow/rga_top.mk, whose content the top's floorplan stamp reads.
rga_top_vt := VT_SETUP_MARGIN=10 VT_HOLD_MARGIN=10 VT_MAX_CELLS=200
$(eval $(call stamp,$(TOP)/vt.sha256,$(TOP)/5_6_slew.odb $(TOP_SDC) $(SCRIPTS)/vt_swap.tcl $(SCRIPTS)/via_rc.tcl $(SCRIPTS)/libraries.tcl $(SETTINGS),$(rga_top_vt)))
$(TOP)/5_7_vt.odb: $(TOP)/vt.sha256
	env DESIGN=rga_top THREADS=$(TOP_THREADS) OUT_DIR=$(TOP) SDC_FILE=$(TOP_SDC) $(TOP_BLOCKS) $(FAST) $(TOP_FAST) $(rga_top_vt) \
	  VT_IN=5_6_slew VT_OUT=5_7_vt $(call run_openroad,$(SCRIPTS)/vt_swap.tcl)
	@grep -E '^VT [0-9]+ cells' $@.log

$(eval $(call stamp,$(TOP)/finish.sha256,$(TOP)/5_7_vt.odb $(SCRIPTS)/finish.tcl $(SETTINGS),))
$(TOP)/final.odb: $(TOP)/finish.sha256
	env DESIGN=rga_top THREADS=$(TOP_THREADS) OUT_DIR=$(TOP) $(TOP_BLOCKS) WRITE_ABSTRACT=1 FINISH_IN=5_7_vt $(call run_openroad,$(SCRIPTS)/finish.tcl)
	@grep '^FINAL' $@.log

$(eval $(call stamp,$(TOP)/gds.sha256,$(TOP)/final.odb $(SLICE)/final.gds $(SCRIPTS)/gds.sh,$(CELL_GDS)))
$(TOP)/final.gds: $(TOP)/gds.sha256
	env DESIGN=rga_top BLOCK_LEFS=$(SLICE)/rga_slice.lef $(SCRIPTS)/gds.sh $(TOP) $(CELL_GDS) $(SLICE)/final.gds > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }

$(eval $(call stamp,$(TOP)/image.sha256,$(TOP)/final.odb $(SLICE)/rga_slice.lef $(SCRIPTS)/image.py,))
$(TOP)/routed.png: $(TOP)/image.sha256
	klayout -b -r $(SCRIPTS)/image.py -rd def_file=$(TOP)/final.def \
	  -rd lefs="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(SLICE)/rga_slice.lef" -rd size=900 -rd image=$@

# BUMPS
# signoff feeds the top's IR analysis at the bump sites, which the committed
# signoff/rga_top_bumps.toml lists. It is generated from the floorplan, and a
# sign-off run fails if the floorplan has moved away from it.
# The lattice puts a column on the centre line of the middle slice column
# (x = 300.07 um on the 545.40 x 357.48 um die), VDD on the site at (50.07,
# 28.74) and rows centred as before. Centred on the die, two columns ran along
# the middle slices' edges, so those copies drew on a lopsided set of their
# rail's bumps: the worst copy read 8.27 mV on VSS in an exploration model
# against 7.10 mV with this origin (run record top-ir-plan).
BUMP_SETTINGS := BUMP_PITCH=50 BUMP_PAD=20 BUMP_LAYER=M9 BUMP_ORIGIN="50.07 28.74"

$(TOP)/bumps.toml: $(TOP)/2_floorplan.odb $(SCRIPTS)/bumps.tcl
	env BUMP_DB=$< BUMP_TOML=$@ $(TOP_BLOCKS) $(BUMP_SETTINGS) $(OPENROAD) $(SCRIPTS)/bumps.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }
	@grep '^BUMPS' $@.log

bumps-top: $(TOP)/bumps.toml
	cp $< signoff/rga_top_bumps.toml

bumps-check: $(TOP)/bumps.toml
	cmp $< signoff/rga_top_bumps.toml

$(eval $(call stamp,$(TOP)/views.sha256,$(TOP)/final.odb $(TOP_SDC) $(SCRIPTS)/views.tcl $(SCRIPTS)/via_rc.tcl $(SCRIPTS)/libraries.tcl $(SLICE)/rga_slice.lef $(SLICE)/rga_slice_SS.lib $(SLICE)/rga_slice_TT.lib $(SLICE)/rga_slice_FF.lib $(SETTINGS),))
$(TOP)/rga_top_%.lib: $(TOP)/views.sha256
	env DESIGN=rga_top THREADS=$(TOP_THREADS) OUT_DIR=$(TOP) SDC_FILE=$(TOP_SDC) TIMING_VIEW=1 CORNER=$* BLOCK_LEFS=$(SLICE)/rga_slice.lef \
	  BLOCK_LIBS=$(SLICE)/rga_slice_$*.lib LIB_FILES="$(call corner_libs,$*)" $(call run_openroad,$(SCRIPTS)/views.tcl)

# HAND-OFF
# The views of both levels for chip integration, taken from the databases
# that the last make signoff built and judged (handoff.mk). No flow stage or
# sign-off run is made from here: a missing input fails its copy.
include flow/handoff.mk

synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_floorplan.odb
place-top: $(TOP)/3_4_dpl.odb
cts-top: $(TOP)/4_cts.odb
grt-top: $(TOP)/5_1_grt.odb
route-top: $(TOP)/5_2_route.odb
eco-top: $(TOP)/5_4_eco.odb
slew-top: $(TOP)/5_6_slew.odb
vt-top: $(TOP)/5_7_vt.odb
final-top: $(TOP)/final.gds $(TOP)/routed.png

# CONTINUOUS INTEGRATION
test-model:
	$(PYTHON) -m pytest -q tests/test_model.py

# Proofs for mutant survivors that the top's ports cannot show (outside CI)
.PHONY: mutant-proofs
mutant-proofs:
	$(PYTHON) tests/formal/mutant_proofs.py

# Readout rate rule on a bad design (outside CI). The patch holds a tile's
# readout one cycle past its update's last write. The bench is built on a
# patched copy of the RTL as signoff builds it, and every run must fail on
# late beats and on nothing else. The clock gate takes its four-state model.
RULE_OUT ?= build/readout_rule_negative
RULE_PATCH ?= tests/cases/readout_rate_late.patch
RULE_TESTS ?= frames aborts
TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/rga_top.json"))["files"]))')
BENCH_FILES := tb/rga_tb_pkg.sv tb/macros/fakeram_256x128.sv tb/macros/fakeregfile_128x64.sv tb/rga_tb.sv

.PHONY: readout-rule-negative
readout-rule-negative: $(CHECKS_OUT)/cells.v
	rm -rf $(RULE_OUT)
	mkdir -p $(RULE_OUT)
	cp -r rtl $(RULE_OUT)/rtl
	patch -s -d $(RULE_OUT) -p1 < $(RULE_PATCH)
	sed -n '/^module ICGx1_ASAP7_75t_R /,/^endmodule/p' $(CHECKS_OUT)/cells.v > $(RULE_OUT)/icg.v
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --cc --main --exe --prefix Vbench --top-module rga_tb -o bench \
	  --x-initial unique --x-assign unique --Mdir $(RULE_OUT)/obj -Itb -Itb/macros $(RULE_OUT)/icg.v \
	  $(addprefix $(RULE_OUT)/,$(TOP_RTL)) $(BENCH_FILES) > $(RULE_OUT)/verilator.log 2>&1 \
	  || { tail -20 $(RULE_OUT)/verilator.log; exit 1; }
	$(MAKE) -s -C $(RULE_OUT)/obj -f Vbench.mk -j 3 OPT_FAST=-O1 OPT_GLOBAL=-O1 > $(RULE_OUT)/build.log 2>&1 \
	  || { tail -20 $(RULE_OUT)/build.log; exit 1; }
	@status=0; \
	for test in $(RULE_TESTS); do \
	  timeout 600 $(RULE_OUT)/obj/bench +verilator+seed+1 +test=$$test +period_ns=1 > $(RULE_OUT)/$$test.log 2>&1; \
	  grep -E '^(ERROR|BENCH)' $(RULE_OUT)/$$test.log; \
	  errors=$$(grep -c '^ERROR' $(RULE_OUT)/$$test.log); \
	  late=$$(grep -cE '^ERROR.* late by ' $(RULE_OUT)/$$test.log); \
	  if grep -q '^BENCH FAIL' $(RULE_OUT)/$$test.log && test $$late -gt 0 && test $$late -eq $$errors; then \
	    echo "READOUT RULE $$test: caught, $$late late-beat errors"; \
	  else \
	    echo "READOUT RULE $$test: FAIL, $$late late-beat errors of $$errors"; status=1; \
	  fi; \
	done; \
	exit $$status

# Header cuts at SLICES = 6 and 8 (outside CI). One case for each kind of
# header that cuts a group straight after row 31 of its first one or two
# slices, written by make_cases.py into the build folder. The bench is built
# from a copy with its SLICES and the dut's parameter set, and runs from that
# folder so that it finds the cases. Every run must pass.
CUT_OUT ?= build/header_cuts

.PHONY: header-cuts header-cuts-6 header-cuts-8
header-cuts: header-cuts-6 header-cuts-8

header-cuts-6 header-cuts-8: header-cuts-%: $(CHECKS_OUT)/cells.v
	rm -rf $(CUT_OUT)/$*
	mkdir -p $(CUT_OUT)/$*/tb
	sed -e 's/^  localparam int SLICES = 6;$$/  localparam int SLICES = $*;/' \
	  -e 's/^  rga_top dut ($$/  rga_top #(.SLICES($*)) dut (/' tb/rga_tb.sv > $(CUT_OUT)/$*/tb/rga_tb.sv
	grep -qx '  localparam int SLICES = $*;' $(CUT_OUT)/$*/tb/rga_tb.sv
	grep -qx '  rga_top #(.SLICES($*)) dut (' $(CUT_OUT)/$*/tb/rga_tb.sv
	$(PYTHON) model/make_cases.py --slices $* --header-cuts $(CUT_OUT)/$*/tests/cases > $(CUT_OUT)/$*/cases.log
	sed -n '/^module ICGx1_ASAP7_75t_R /,/^endmodule/p' $(CHECKS_OUT)/cells.v > $(CUT_OUT)/$*/icg.v
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --cc --main --exe --prefix Vbench --top-module rga_tb -o bench \
	  --x-initial unique --x-assign unique --Mdir $(CUT_OUT)/$*/obj -Itb/macros $(CUT_OUT)/$*/icg.v $(TOP_RTL) \
	  $(filter-out tb/rga_tb.sv,$(BENCH_FILES)) $(CUT_OUT)/$*/tb/rga_tb.sv > $(CUT_OUT)/$*/verilator.log 2>&1 \
	  || { tail -20 $(CUT_OUT)/$*/verilator.log; exit 1; }
	$(MAKE) -s -C $(CUT_OUT)/$*/obj -f Vbench.mk -j 3 OPT_FAST=-O1 OPT_GLOBAL=-O1 > $(CUT_OUT)/$*/build.log 2>&1 \
	  || { tail -20 $(CUT_OUT)/$*/build.log; exit 1; }
	@cd $(CUT_OUT)/$* && passed=0; failed=0; \
	for command in tests/cases/*.cmd; do \
	  test=$$(basename $$command .cmd); \
	  timeout 600 obj/bench +verilator+seed+1 +test=$$test +period_ns=1 > $$test.log 2>&1; \
	  if test "$$(grep -v '^- ' $$test.log | tail -n 1)" = "BENCH PASS" && ! grep -qE '^(BENCH FAIL|%Error)' $$test.log; then \
	    echo "HEADER CUT SLICES=$* $$test: PASS, $$(grep -c 'readout [0-9]* complete' $$test.log) readouts"; \
	    passed=$$((passed + 1)); \
	  else \
	    echo "HEADER CUT SLICES=$* $$test: FAIL, $$(grep -c '^ERROR' $$test.log) errors"; \
	    grep -m 3 '^ERROR' $$test.log | cut -c 1-300; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "header-cuts-$*: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -gt 0 && test $$passed -eq $$(wc -l < cases.log)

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
	$(MAKE) -j 2 --no-print-directory header-cuts interface-figures

clean-flow:
	rm -rf $(BUILD)

# SIGN-OFF
# Every level is built to GDS and judged by signoff, the slice first, since
# the top's levels check reads its run. The project's own checks follow.
# Each part runs even when an earlier one fails, and make reports the failure.
signoff-slice: $(SLICE)/final.gds $(SLICE_VIEWS)
	signoff run signoff/rga_slice.toml -j $(SLICE_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/rga_slice

signoff-top: $(TOP)/final.gds bumps-check
	signoff run signoff/rga_top.toml -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/rga_top

targets: $(SLICE)/final.odb $(TOP)/final.odb checks/targets.tcl
	env SLICE_DB=$(SLICE)/final.odb TOP_DB=$(TOP)/final.odb UTILIZATION=54 UTILIZATION_TOLERANCE=1 \
	  SLVT_MAX=32 CHANNEL_MAX=12 $(OPENROAD) checks/targets.tcl

OWN_CHECKS := targets scan-flush-slice scan-flush-top reset-x flat-timing clock-ir ir-drop

# The slice's sign-off runs beside the top's flow, which needs only the
# slice's views; the top's sign-off waits for both.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory final-slice || status=1; \
	$(MAKE) --no-print-directory signoff-slice & slice=$$!; \
	$(MAKE) --no-print-directory final-top || status=1; \
	wait $$slice || status=1; \
	$(MAKE) -k --no-print-directory signoff-top $(OWN_CHECKS) || status=1; \
	exit $$status

# POWER AND IR MAPS
# Pictures of the virus power density and the static drop from each level's
# signoff run, kept with the run records.
TOP_IR_RUN ?= build/signoff/rga_top

maps:
	$(PYTHON) flow/scripts/maps.py build/signoff/rga_slice --power-map runs/slice_power.png --ir-map runs/slice_ir.png
	$(PYTHON) flow/scripts/maps.py $(TOP_IR_RUN) --bin 4 --scale 2 --power-map runs/top_power.png --ir-map runs/top_ir.png

# ROUTING TRACK USAGE
# The top's routed wires against its tracks, in 5 um bins, as a picture kept
# with the run records, and the usage of each layer over the spine strip: from
# the west strip's edge (60 um) to the die's east edge, between the north
# row of slices (from 199.12 um) and the south row (to 158.36 um).
SPINE_BOX := 60 158.36 545.40 199.12
congestion-top: $(TOP)/final.odb
	$(PYTHON) flow/scripts/congestion_map.py $(TOP)/final.def --scale 4 --box "$(SPINE_BOX)" --image runs/top_congestion.png

# WIRING OF THE WHOLE DIE
# The top's and the six slices' routed wires against their tracks, in 2.5 um
# bins, with the slices' edges in white: the README's picture.
DENSITY_IMAGE ?= runs/top_density.png
density-top: $(TOP)/final.odb $(SLICE)/final.odb
	$(PYTHON) flow/scripts/congestion_map.py $(TOP)/final.def --block rga_slice=$(SLICE)/final.def --outline \
	  --bin 2.5 --scale 2 --box "$(SPINE_BOX)" --image $(DENSITY_IMAGE)
