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

# CLOCK TREE PATHS
# write_timing_model picks a view's earliest and latest clock sink by latency
# with a block's own clock tree counted, and writes the sink's network
# latency alone. The top's SS view came out with a rising min clock tree path
# of 403.5 ps over a max of 262.3 ps, the slices' own tree left out of the
# max (run record views-clock-tree). view_clock_tree.tcl writes each figure
# again in the view's own session as report_clock_latency gives it with the
# internal latency, as a table over the input transition at the clock pins
# (CLOCK_TREE_SLEWS, ps), and the hand-off ships those copies. The slice's
# views are written the same way first, and the top's session reads them.
# At a sharp edge the slice's figures stay as OpenSTA wrote them, since no
# sink of the slice has a tree of its own.
CLOCK_TREE_DIR := $(HANDOFF_WORK)/clock_tree
CLOCK_TREE_SLEWS := 0 20 40 80 160
CLOCK_TREE_SCRIPTS := $(SCRIPTS)/view_clock_tree.tcl $(SCRIPTS)/clock_tree_paths.tcl $(SCRIPTS)/libraries.tcl

clock_tree = env DESIGN=$(1) CORNER=$(2) CLOCK_TREE_SLEWS="$(CLOCK_TREE_SLEWS)" VIEW_DB=$(3) VIEW_SPEF=$(4) VIEW_IN=$(5) VIEW_OUT=$$@ SDC_FILE=$(6) TIMING_VIEW=1 \
  THREADS=$(HANDOFF_THREADS) LIB_FILES="$(call corner_libs,$(2))" $(7) \
  $(OPENROAD) $(SCRIPTS)/view_clock_tree.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }; grep '^VIEWS' $$@.log

define clock_tree_views
$(eval $(call handoff_stamp,$(CLOCK_TREE_DIR)/rga_slice_$(1).sha256,$(SLICE)/final.odb $(SLICE)/rga_slice_$(1).spef \
  $(SLICE)/rga_slice_$(1).lib $(SLICE_SDC) $(CLOCK_TREE_SCRIPTS) $(SETTINGS),$(CLOCK_TREE_SLEWS)))
$(CLOCK_TREE_DIR)/rga_slice_$(1).lib: $(CLOCK_TREE_DIR)/rga_slice_$(1).sha256
	$(call clock_tree,rga_slice,$(1),$(SLICE)/final.odb,$(SLICE)/rga_slice_$(1).spef,$(SLICE)/rga_slice_$(1).lib,$(SLICE_SDC),)

$(eval $(call handoff_stamp,$(CLOCK_TREE_DIR)/rga_top_$(1).sha256,$(TOP)/final.odb $(SLICE)/rga_slice.lef \
  $(TOP_SDC) $(CLOCK_TREE_SCRIPTS) $(SETTINGS),$(CLOCK_TREE_SLEWS)))
$(CLOCK_TREE_DIR)/rga_top_$(1).lib: $(CLOCK_TREE_DIR)/rga_top_$(1).sha256 $(TOP_VIEW_DIR)/rga_top_$(1).lib \
    $(CLOCK_TREE_DIR)/rga_slice_$(1).lib
	$(call clock_tree,rga_top,$(1),$(TOP)/final.odb,$(TOP_VIEW_DIR)/rga_top_$(1).spef,$(TOP_VIEW_DIR)/rga_top_$(1).lib,$(TOP_SDC),\
	  BLOCK_LEFS=$(SLICE)/rga_slice.lef BLOCK_LIBS=$(CLOCK_TREE_DIR)/rga_slice_$(1).lib)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call clock_tree_views,$(corner))))

handoff-views: $(foreach corner,$(HANDOFF_CORNERS),$(CLOCK_TREE_DIR)/rga_top_$(corner).lib $(CLOCK_TREE_DIR)/rga_slice_$(corner).lib)

# FLAT CLOCK ARRIVALS
# The clock arrivals that the views' figures are held to: each level timed
# flat from the netlists that signoff wrote out, with the SPEF of the
# corner, as make flat-timing times them, at every corner of the hand-off
# (view_clock_range.tcl). The SPEF files are the hand-off's own, so that a
# corner that signoff did not extract is covered.
clock_range = env DESIGN=$(1) CORNER=$(2) CLOCK_TREE_SLEWS="$(CLOCK_TREE_SLEWS)" RANGE_OUT=$$@ TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v \
  SLICE_NETLIST=$(SLICE_SIGNOFF)/layout/final.v TOP_SPEF=$(HANDOFF)/rga_top_$(2).spef SLICE_SPEF=$(HANDOFF)/rga_slice_$(2).spef \
  SDC_FILE=$(3) LIB_FILES="$(call corner_libs,$(2))" MACRO_LIBS="$(MACRO_LIBS)" \
  timeout 3600 sta -no_init -exit -threads $(HANDOFF_THREADS) checks/view_clock_range.tcl > $$@.log 2>&1 \
  || { tail -20 $$@.log; exit 1; }; grep '^RANGE .* nominal' $$@.log

define clock_range_target
$(eval $(call handoff_stamp,$(CLOCK_TREE_DIR)/flat_$(1)_$(2).sha256,$(4) $(3) \
  checks/view_clock_range.tcl $(SCRIPTS)/clock_tree_paths.tcl $(SETTINGS),$(CLOCK_TREE_SLEWS)))
$(CLOCK_TREE_DIR)/flat_$(1)_$(2).sha256: | $(filter %.spef,$(4))
$(CLOCK_TREE_DIR)/flat_$(1)_$(2).txt: $(CLOCK_TREE_DIR)/flat_$(1)_$(2).sha256
	$(call clock_range,$(1),$(2),$(3))
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call clock_range_target,rga_slice,$(corner),$(SLICE_SDC),\
  $(SLICE_SIGNOFF)/layout/final.v $(HANDOFF)/rga_slice_$(corner).spef)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call clock_range_target,rga_top,$(corner),$(TOP_SDC),\
  $(TOP_SIGNOFF)/layout/final.v $(SLICE_SIGNOFF)/layout/final.v $(HANDOFF)/rga_top_$(corner).spef $(HANDOFF)/rga_slice_$(corner).spef)))

# CLOCK TREE CHECK
# Every view that the hand-off ships, both levels at every corner and input
# transition, against the flat arrivals of its level and corner: per edge,
# min must not exceed max, and each must lie within the tolerance of the
# earliest and latest flat arrival. The top's figures come from its session
# with the slices' views, whose tables are read at the edge that the trunk
# delivers, and the flat run sees the slices' own clock nets. Release 1.0
# differed by 2.0 ps at most (SS, rising max), and 5 ps, about 1% of the
# insertion delay, leaves room for that while the v1.0 view was 229.7 ps off
# (run record views-clock-tree).
VIEW_CLOCK_TOLERANCE ?= 5
VIEW_CLOCK_PAIRS := $(foreach level,rga_top rga_slice,$(foreach corner,$(HANDOFF_CORNERS),\
  $(CLOCK_TREE_DIR)/$(level)_$(corner).lib $(CLOCK_TREE_DIR)/flat_$(level)_$(corner).txt))

.PHONY: handoff-clock-check
handoff-clock-check: $(VIEW_CLOCK_PAIRS)
	@tclsh checks/view_clock_check.tcl $(VIEW_CLOCK_TOLERANCE) $(VIEW_CLOCK_PAIRS) > $(CLOCK_TREE_DIR)/check.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|view clock check)' $(CLOCK_TREE_DIR)/check.log; \
	  test $$status -eq 0 && grep -q '^view clock check: PASS' $(CLOCK_TREE_DIR)/check.log
	@$(call scan_arcs,$(foreach corner,$(HANDOFF_CORNERS),$(CLOCK_TREE_DIR)/rga_top_$(corner).lib),$(CLOCK_TREE_DIR)/scan_arcs.log)

# SCAN ARCS
# Every scan_in pin and scan_en of the top's views must carry a setup and a
# hold check against clk, and every scan_out pin its delay from clk. The SDC
# false-paths the setup of scan_in outside shift mode, and write_timing_model
# leaves out the setup check of an input whose setup is false-pathed.
scan_arcs = tclsh checks/view_scan_arcs.tcl $(1) > $(2) 2>&1; \
  status=$$?; grep -E '^(FAIL|view scan arcs)' $(2); \
  test $$status -eq 0 && grep -q '^view scan arcs: PASS' $(2)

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
handoff: handoff-views handoff-clock-check handoff-sdc $(HANDOFF_SPEF) $(HANDOFF_WORK)/rga_top/pins.csv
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
	cp $(foreach corner,$(HANDOFF_CORNERS),$(CLOCK_TREE_DIR)/rga_top_$(corner).lib $(CLOCK_TREE_DIR)/rga_slice_$(corner).lib) $(HANDOFF)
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

# PORT PATHS THROUGH THE VIEWS
# An ingress, a readout and both JTAG data paths between SoC registers
# (tests/cases/soc_wrapper.v), timed through each corner's hand-off view and
# through the netlists with their SPEF, for the integration notes, and
# through the view with ideal clocks. The difference is the view's slack
# less the flat one. In shift mode the SoC's registers drive scan_en and
# every scan_in bit (tests/cases/soc_scan_wrapper.v), and a pin without a
# setup or hold path stops the session.
VIEW_PATHS_DIR := $(HANDOFF_WORK)/paths
VIEW_PATHS_WRAPPER_func := tests/cases/soc_wrapper.v
VIEW_PATHS_WRAPPER_shift := tests/cases/soc_scan_wrapper.v

view_paths = env CORNER=$(1) MODEL=$(2) MODE=$(3) PATHS_OUT=$(5) VIEW_LIB=$(4) WRAPPER=$(VIEW_PATHS_WRAPPER_$(3)) \
  TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v SLICE_NETLIST=$(SLICE_SIGNOFF)/layout/final.v \
  TOP_SPEF=$(HANDOFF)/rga_top_$(1).spef SLICE_SPEF=$(HANDOFF)/rga_slice_$(1).spef \
  LIB_FILES="$(call corner_libs,$(1))" MACRO_LIBS="$(MACRO_LIBS)" \
  timeout 3600 sta -no_init -exit -threads $(HANDOFF_THREADS) checks/view_paths.tcl > $(5).log 2>&1

define view_path_target
$(VIEW_PATHS_DIR)/$(2)$(3)_$(1).txt: $(CLOCK_TREE_DIR)/rga_top_$(1).lib $(HANDOFF)/rga_top_$(1).spef $(HANDOFF)/rga_slice_$(1).spef \
    checks/view_paths.tcl $(VIEW_PATHS_WRAPPER_$(if $(3),shift,func))
	@mkdir -p $$(@D)
	$(call view_paths,$(1),$(2),$(if $(3),shift,func),$(CLOCK_TREE_DIR)/rga_top_$(1).lib,$$@) || { tail -20 $$@.log; exit 1; }
endef
$(foreach corner,$(HANDOFF_CORNERS),$(foreach model,view flat ideal,$(eval $(call view_path_target,$(corner),$(model),))))
$(foreach corner,$(HANDOFF_CORNERS),$(foreach model,view flat,$(eval $(call view_path_target,$(corner),$(model),_shift))))

.PHONY: view-paths
view-paths: $(foreach corner,$(HANDOFF_CORNERS),$(foreach model,view flat ideal,$(VIEW_PATHS_DIR)/$(model)_$(corner).txt) \
    $(foreach model,view flat,$(VIEW_PATHS_DIR)/$(model)_shift_$(corner).txt))
	@for corner in $(HANDOFF_CORNERS); do \
	  awk -v corner=$$corner '/^#/ { next } FILENAME ~ /view_/ { view[$$1 " " $$3] = $$4; next } \
	    FILENAME ~ /ideal_/ { ideal[$$1 " " $$3] = $$4; next } \
	    { key = $$1 " " $$3; printf "PATHS %s %-8s %-5s view %9.2f flat %9.2f difference %+7.2f ps, ideal %9.2f\n", \
	      corner, $$1, $$3, view[key], $$4, view[key] - $$4, ideal[key] }' \
	    $(VIEW_PATHS_DIR)/view_$$corner.txt $(VIEW_PATHS_DIR)/ideal_$$corner.txt $(VIEW_PATHS_DIR)/flat_$$corner.txt; done
	@for corner in $(HANDOFF_CORNERS); do \
	  awk -v corner=$$corner '/^#/ { next } FILENAME ~ /view_/ { view[$$2 " " $$3] = $$4; next } \
	    !(($$2 " " $$3) in view) { printf "PATHS %s shift %s %s missing in the view\n", corner, $$2, $$3; failed = 1; next } \
	    { difference = view[$$2 " " $$3] - $$4 } \
	    $$1 == "scan_en" { printf "PATHS %s shift %-11s %-5s view %9.2f flat %9.2f difference %+7.2f ps\n", \
	      corner, $$2, $$3, view[$$2 " " $$3], $$4, difference; next } \
	    !($$3 in worst) || $$4 < worst[$$3] { worst[$$3] = $$4; pin[$$3] = $$2; seen[$$3] = view[$$2 " " $$3] } \
	    !($$3 in widest) || (difference < 0 ? -difference : difference) > (widest[$$3] < 0 ? -widest[$$3] : widest[$$3]) { widest[$$3] = difference } \
	    { count[$$3]++ } \
	    END { for (check in worst) printf "PATHS %s shift %-11s %-5s view %9.2f flat %9.2f (worst of %d scan_in pins), difference up to %+7.2f ps\n", \
	      corner, pin[check], check, seen[check], worst[check], count[check], widest[check]; exit failed }' \
	    $(VIEW_PATHS_DIR)/view_shift_$$corner.txt $(VIEW_PATHS_DIR)/flat_shift_$$corner.txt || exit 1; done

# SCAN ARCS NEGATIVE TEST
# The scan arcs check and the shift paths on a view of the top (VIEW_SCAN_LIB,
# by default the hand-off's SS view) and on a copy without the setup checks
# of scan_in, as the views were written before the SDC kept them. It passes
# only when both pass on the view and both fail on the copy.
VIEW_SCAN_LIB ?= $(CLOCK_TREE_DIR)/rga_top_SS.lib
VIEW_SCAN_CORNER ?= SS
VIEW_SCAN_DIR := $(HANDOFF_WORK)/scan_negative

.PHONY: view-scan-in-negative
view-scan-in-negative:
	@test -f $(VIEW_SCAN_LIB) || { echo "NEGATIVE FAIL missing $(VIEW_SCAN_LIB)"; exit 1; }
	@mkdir -p $(VIEW_SCAN_DIR)
	@$(call scan_arcs,$(VIEW_SCAN_LIB),$(VIEW_SCAN_DIR)/arcs.log)
	@$(call view_paths,$(VIEW_SCAN_CORNER),view,shift,$(VIEW_SCAN_LIB),$(VIEW_SCAN_DIR)/paths.txt) \
	  || { tail -20 $(VIEW_SCAN_DIR)/paths.txt.log; exit 1; }
	@echo "NEGATIVE $(VIEW_SCAN_LIB): $$(grep -c ' setup ' $(VIEW_SCAN_DIR)/paths.txt) setup paths in shift mode"
	@tclsh checks/view_strip_setup.tcl 'scan_in\[*\]' $(VIEW_SCAN_LIB) $(VIEW_SCAN_DIR)/stripped.lib
	@if { $(call scan_arcs,$(VIEW_SCAN_DIR)/stripped.lib,$(VIEW_SCAN_DIR)/stripped_arcs.log); }; then \
	  echo "NEGATIVE FAIL the scan arcs check passed the copy"; exit 1; fi
	@grep -q '^FAIL .*scan_in\[\*\] clk/setup_rising' $(VIEW_SCAN_DIR)/stripped_arcs.log \
	  || { echo "NEGATIVE FAIL the scan arcs check failed the copy for another reason"; exit 1; }
	@if $(call view_paths,$(VIEW_SCAN_CORNER),view,shift,$(VIEW_SCAN_DIR)/stripped.lib,$(VIEW_SCAN_DIR)/stripped_paths.txt); then \
	  echo "NEGATIVE FAIL the shift paths passed the copy"; exit 1; fi
	@grep '^Error' $(VIEW_SCAN_DIR)/stripped_paths.txt.log
	@grep -q 'PATHS no setup path through u_block/scan_in' $(VIEW_SCAN_DIR)/stripped_paths.txt.log \
	  || { echo "NEGATIVE FAIL the shift paths failed the copy for another reason"; exit 1; }
	@echo "NEGATIVE PASS both checks failed the copy without the setup checks of scan_in"
