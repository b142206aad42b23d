FLOW_HOME ?= /opt/orfs/flow
ifeq ($(origin corner_libs),undefined)
include flow/platform.mk
endif

# SIGN-OFF OUTPUTS
SLICE_SIGNOFF ?= build/signoff/rga_slice
TOP_SIGNOFF ?= build/signoff/rga_top
CHECKS_OUT ?= build/checks
CHECK_THREADS ?= 4
CHECK_SLICES ?= 6
PHYSICAL_CELLS ?= TAPCELL_* FILLER* DECAP*

# LIMITS
FLAT_LATENCY_MAX ?= 600
FLAT_SKEW_MAX ?= 100
CLOCK_IR_SUPPLY ?= 0.7
CLOCK_IR_MAX_MV ?= 11.2

CHECK_ENV = TOP_SIGNOFF=$(TOP_SIGNOFF) SLICE_SIGNOFF=$(SLICE_SIGNOFF) SDC_FILE=constraints/rga_top.sdc \
  MACRO_LIBS="$(MACRO_LIBS)" SLICES=$(CHECK_SLICES) PHYSICAL_CELLS="$(PHYSICAL_CELLS)"

.PHONY: flat-timing flat-timing-SS flat-timing-FF clock-ir

# FLAT TIMING
# One session a corner, with the slices linked from their netlists. Both
# corners run even when the first fails.
flat_timing = mkdir -p $(CHECKS_OUT)/flat_timing/$(1); \
  env $(CHECK_ENV) CORNER=$(1) LIB_FILES="$(call corner_libs,$(1))" REPORT_DIR=$(CHECKS_OUT)/flat_timing/$(1) \
    LATENCY_MAX=$(FLAT_LATENCY_MAX) SKEW_MAX=$(FLAT_SKEW_MAX) \
    timeout 3600 sta -no_init -exit -threads $(CHECK_THREADS) checks/flat_timing.tcl \
    > $(CHECKS_OUT)/flat_timing/$(1).log 2>&1; \
  status=$$?; grep -E '^(PASS|FAIL|Error|  |flat timing)' $(CHECKS_OUT)/flat_timing/$(1).log; \
  test $$status -eq 0 && grep -q '^flat timing $(1): PASS' $(CHECKS_OUT)/flat_timing/$(1).log

flat-timing:
	@failed=0; \
	{ $(call flat_timing,SS); } || failed=1; \
	{ $(call flat_timing,FF); } || failed=1; \
	exit $$failed

flat-timing-SS flat-timing-FF: flat-timing-%:
	@$(call flat_timing,$*)

# CLOCK IR DROP
# The slice's drop at each of its clock cells adds to the top's at that
# slice copy. The SS view serves only to trace the clock network.
clock-ir:
	@mkdir -p $(CHECKS_OUT)/clock_ir
	env $(CHECK_ENV) LIB_FILES="$(call corner_libs,SS)" REPORT_DIR=$(CHECKS_OUT)/clock_ir \
	  SUPPLY_V=$(CLOCK_IR_SUPPLY) CLOCK_IR_MAX_MV=$(CLOCK_IR_MAX_MV) \
	  timeout 3600 sta -no_init -exit -threads $(CHECK_THREADS) checks/clock_ir.tcl \
	  > $(CHECKS_OUT)/clock_ir.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|Error|  |clock IR)' $(CHECKS_OUT)/clock_ir.log; \
	  test $$status -eq 0 && grep -q '^clock IR: PASS' $(CHECKS_OUT)/clock_ir.log
