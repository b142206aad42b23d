HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

.PHONY: handoff handoff-views handoff-sdc

# INPUT STAMPS
# A generator here reruns when the hash of its inputs changes. The inputs are
# hashed and never made, since each is a product of make signoff, whose
# stamps would otherwise be judged again.
define handoff_stamp
$(1): FORCE
	@mkdir -p $$(@D)
	@for file in $(2); do test -f $$$$file || { echo "HANDOFF FAIL missing $$$$file"; exit 1; }; done
	@tmp=$$$$(mktemp $$@.XXXXXX) && { sha256sum $(2); echo '$(3)'; } > $$$$tmp && \
	  if cmp -s $$$$tmp $$@; then rm $$$$tmp; else mv $$$$tmp $$@; fi
endef

# TOP TIMING VIEWS
# The flow writes the slice's views for the top's own stages. The top's are
# written here by the same script, one corner a session, on the final
# database and the slice's view of that corner.
TOP_VIEW_DIR := $(HANDOFF_WORK)/rga_top
TOP_VIEW_INPUTS := $(TOP)/final.odb $(TOP_SDC) $(SCRIPTS)/views.tcl $(SCRIPTS)/via_rc.tcl $(SCRIPTS)/libraries.tcl \
  $(SLICE)/rga_slice.lef $(foreach corner,$(HANDOFF_CORNERS),$(SLICE)/rga_slice_$(corner).lib) $(SETTINGS)
$(eval $(call handoff_stamp,$(TOP_VIEW_DIR)/views.sha256,$(TOP_VIEW_INPUTS),))

$(TOP_VIEW_DIR)/rga_top_%.lib: $(TOP_VIEW_DIR)/views.sha256
	ln -sfn $(abspath $(TOP)/final.odb) $(@D)/final.odb
	env DESIGN=rga_top THREADS=$(HANDOFF_THREADS) OUT_DIR=$(@D) SDC_FILE=$(TOP_SDC) TIMING_VIEW=1 CORNER=$* \
	  BLOCK_LEFS=$(SLICE)/rga_slice.lef BLOCK_LIBS=$(SLICE)/rga_slice_$*.lib LIB_FILES="$(call corner_libs,$*)" \
	  $(call run_openroad,$(SCRIPTS)/views.tcl)
	@grep '^VIEWS' $@.log

handoff-views: $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEW_DIR)/rga_top_$(corner).lib)

# MODE CONSTRAINTS
# Each mode's SDC as a plain file, written by OpenSTA from the project's SDC
# on the final database with the SS parasitics, so that it needs neither
# SIGNOFF_MODE nor the sign-off helper. A second session reads the written
# file back: it must give no error or warning and the same slack on every
# path listed (mode_sdc.tcl). The two lists are compared sorted, since paths
# of near-equal slack may come in another order (the top's shift mode, with
# scan_en to some 5,000 SE pins, listed 7 of 2,697 paths a few lines apart).
mode_sdc = env DESIGN=$(1) SIGNOFF_MODE=$(2) MODE_DB=$(3)/layout/final.odb SPEF=$(3)/parasitics/SS.spef \
  LIB_FILES="$(call corner_libs,SS)" MACRO_LIBS="$(MACRO_LIBS)" BLOCK_LIBS="$(4)" $(5) \
  $(OPENROAD) -threads $(HANDOFF_THREADS) $(SCRIPTS)/mode_sdc.tcl

define handoff_sdc
$(eval $(call handoff_stamp,$(HANDOFF_WORK)/$(1)/$(2).sdc.sha256,$(3)/layout/final.odb $(3)/parasitics/SS.spef $(5) $(4) $(SCRIPTS)/mode_sdc.tcl,))
$(HANDOFF_WORK)/$(1)/$(1)_$(2).sdc: $(HANDOFF_WORK)/$(1)/$(2).sdc.sha256
	$(call mode_sdc,$(1),$(2),$(3),$(4),SDC_FILE=$(5) SDC_OUT=$$@.written SLACK_OUT=$$@.slack) \
	  > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
	$(call mode_sdc,$(1),$(2),$(3),$(4),SDC_FILE=$$@.written SLACK_OUT=$$@.readback) \
	  > $$@.readback.log 2>&1 || { tail -20 $$@.readback.log; exit 1; }
	@if grep -E '^\[?(Error|Warning|ERROR|WARNING)' $$@.readback.log | grep -v 'STA-1212\|^Warning 1212'; then \
	  echo "HANDOFF FAIL $$@ read back with the messages above"; exit 1; fi
	@sort $$@.slack > $$@.slack.sorted && sort $$@.readback > $$@.readback.sorted
	@cmp -s $$@.slack.sorted $$@.readback.sorted || { diff $$@.slack.sorted $$@.readback.sorted | head; \
	  echo "HANDOFF FAIL $$@ read back with other slacks"; exit 1; }
	@echo "HANDOFF $(1) $(2): $$$$(wc -l < $$@.slack) paths with the same slack read back"
	mv $$@.written $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,rga_top,$(mode),$(TOP_SIGNOFF),$(SLICE)/rga_slice_SS.lib,$(TOP_SDC))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,rga_slice,$(mode),$(SLICE_SIGNOFF),,$(SLICE_SDC))))

HANDOFF_SDC := $(foreach level,rga_top rga_slice,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(level)/$(level)_$(mode).sdc))
handoff-sdc: $(HANDOFF_SDC)

# PARASITICS
# signoff extracts each level once and writes that SPEF for every corner,
# since the kit has one set of extraction rules. A corner that it did not
# write is extracted here from the database that signoff wrote out, whose
# names match its netlist (spef.tcl).
define handoff_spef
$(HANDOFF)/$(1)_$(2).spef: FORCE
	@mkdir -p $$(@D) $(HANDOFF_WORK)/$(1)
	if test -f $(3)/parasitics/$(2).spef; then cp $(3)/parasitics/$(2).spef $$@; else \
	  env SPEF_DB=$(3)/layout/final.odb SPEF_OUT=$$@ $(OPENROAD) $(SCRIPTS)/spef.tcl > $(HANDOFF_WORK)/$(1)/$(2).spef.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/$(1)/$(2).spef.log; exit 1; }; grep '^SPEF' $(HANDOFF_WORK)/$(1)/$(2).spef.log; fi
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef,rga_top,$(corner),$(TOP_SIGNOFF))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef,rga_slice,$(corner),$(SLICE_SIGNOFF))))
HANDOFF_SPEF := $(foreach level,rga_top rga_slice,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)_$(corner).spef))

# PIN TABLE
# Every signal pin of the final top database: edge, layer and offset.
$(eval $(call handoff_stamp,$(HANDOFF_WORK)/rga_top/pins.sha256,$(TOP)/final.odb $(SCRIPTS)/pin_map.tcl,))
$(HANDOFF_WORK)/rga_top/pins.csv: $(HANDOFF_WORK)/rga_top/pins.sha256
	env PIN_DB=$(TOP)/final.odb PIN_CSV=$@ $(OPENROAD) $(SCRIPTS)/pin_map.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@grep '^PINS' $@.log

# INTEGRATION TABLES
# The pin map, port budgets, scan chains and bump map of the integration
# notes, written into doc/generated/ and committed. INTEGRATION_RUN names the
# runs that they come from.
INTEGRATION_RUN ?= release-1.0
.PHONY: integration-tables
integration-tables: $(HANDOFF_WORK)/rga_top/pins.csv $(HANDOFF_WORK)/rga_top/rga_top_func.sdc $(HANDOFF_WORK)/rga_top/rga_top_shift.sdc
	$(PYTHON) $(SCRIPTS)/integration_tables.py --pins $(HANDOFF_WORK)/rga_top/pins.csv \
	  --sdc func $(HANDOFF_WORK)/rga_top/rga_top_func.sdc --sdc shift $(HANDOFF_WORK)/rga_top/rga_top_shift.sdc \
	  --chains $(CHECKS_OUT)/scan_top/chains.hex --bumps signoff/rga_top_bumps.toml --run "$(INTEGRATION_RUN)" \
	  --out doc/generated

# GATHERING
# Netlists are those that signoff wrote out of the final databases and timed:
# without fill and tap cells, and with supply pins for LVS (_pg). The IR
# maps and tables come from make ir-drop, which make signoff runs. The
# testbench reads its cases from tests/cases/ below the folder it runs in.
handoff: handoff-views handoff-sdc $(HANDOFF_SPEF) $(HANDOFF_WORK)/rga_top/pins.csv
	mkdir -p $(HANDOFF)/tb/macros $(HANDOFF)/tb/tests/cases $(HANDOFF)/ir
	cp $(TOP)/final.gds $(HANDOFF)/rga_top.gds
	cp $(SLICE)/final.gds $(HANDOFF)/rga_slice.gds
	cp $(TOP)/final.odb $(HANDOFF)/rga_top.odb
	cp $(SLICE)/final.odb $(HANDOFF)/rga_slice.odb
	cp $(TOP)/rga_top.lef $(SLICE)/rga_slice.lef $(HANDOFF)
	cp $(TOP_SIGNOFF)/layout/final.v $(HANDOFF)/rga_top.v
	cp $(TOP_SIGNOFF)/layout/final.pg.v $(HANDOFF)/rga_top_pg.v
	cp $(SLICE_SIGNOFF)/layout/final.v $(HANDOFF)/rga_slice.v
	cp $(SLICE_SIGNOFF)/layout/final.pg.v $(HANDOFF)/rga_slice_pg.v
	cp $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEW_DIR)/rga_top_$(corner).lib $(SLICE)/rga_slice_$(corner).lib) $(HANDOFF)
	cp $(HANDOFF_SDC) $(HANDOFF)
	cp $(HANDOFF_WORK)/rga_top/pins.csv $(HANDOFF)/rga_top_pins.csv
	cp tb/rga_tb.sv tb/rga_tb_pkg.sv $(HANDOFF)/tb
	cp tb/macros/*.sv $(HANDOFF)/tb/macros
	cp tests/cases/workload.cmd tests/cases/workload.exp $(HANDOFF)/tb/tests/cases
	cp $(TOP_SIGNOFF)/activity/activity.tcl $(HANDOFF)/tb/rga_top_activity.tcl
	cp $(TOP_SIGNOFF)/activity/run.log $(HANDOFF)/tb/rga_top_workload.log
	cp $(SLICE_SIGNOFF)/activity/activity.tcl $(HANDOFF)/tb/rga_slice_activity.tcl
	cp $(TOP_SIGNOFF)/power/power.log $(HANDOFF)/tb/rga_top_power.log
	cp $(SLICE_SIGNOFF)/power/power.log $(HANDOFF)/tb/rga_slice_power.log
	cp $(IR_OUT)/summary.csv $(IR_OUT)/clock_cells.csv $(IR_OUT)/*_bins.csv $(IR_OUT)/*_ir.png $(IR_OUT).log $(HANDOFF)/ir
	@ls $(HANDOFF) | grep -v '^work$$' | sed 's/^/HANDOFF /'
