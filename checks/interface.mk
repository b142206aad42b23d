# INTERFACE FIGURES
# Each case in tests/cases/interface is played into the RTL by
# checks/interface_tb.sv, and the figures it prints must match NAME.exp (at
# SLICES = 6) and NAME.slices8.exp (at SLICES = 8).
INTERFACE_OUT ?= build/checks/interface
INTERFACE_CASES := tests/cases/interface
INTERFACE_THREADS ?= 3
INTERFACE_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/rga_top.json"))["files"]))')
INTERFACE_BENCH := tb/rga_tb_pkg.sv tb/macros/fakeram_256x128.sv tb/macros/fakeregfile_128x64.sv checks/interface_tb.sv

.PHONY: interface-figures

# The kit's clock gate cell comes from the Liberty models of $(CHECKS_OUT)/cells.v.
$(INTERFACE_OUT)/slices%/Vinterface_tb: $(INTERFACE_RTL) $(INTERFACE_BENCH) $(CHECK_CELLS)
	@mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(INTERFACE_THREADS) -GSLICES=$* \
	  --top-module interface_tb -Mdir $(@D) -o Vinterface_tb $(INTERFACE_RTL) $(INTERFACE_BENCH) -v $(CHECKS_OUT)/cells.v \
	  > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; echo "INTERFACE FAIL verilator"; exit 1; }

interface-figures: $(INTERFACE_OUT)/slices6/Vinterface_tb $(INTERFACE_OUT)/slices8/Vinterface_tb
	@failed=0; found=0; \
	for expected in $(INTERFACE_CASES)/*.exp; do \
	  found=1; name=$$(basename $$expected .exp); slices=6; \
	  case $$name in *.slices8) name=$${name%.slices8}; slices=8;; esac; \
	  log=$(INTERFACE_OUT)/$$name.slices$$slices.log; \
	  timeout 600 $(INTERFACE_OUT)/slices$$slices/Vinterface_tb +case=$(INTERFACE_CASES)/$$name.cmd > $$log 2>&1; \
	  status=$$?; grep -E '^(FIGURE|CAPTURE) ' $$log > $$log.figures; \
	  if [ $$status -eq 0 ] && grep -qx 'MEASURE DONE' $$log && diff $$expected $$log.figures > $$log.diff; then \
	    echo "INTERFACE PASS $$name at SLICES = $$slices"; \
	  else \
	    echo "INTERFACE FAIL $$name at SLICES = $$slices (exit $$status, $$log)"; grep 'MEASURE FAIL' $$log; \
	    cat $$log.diff 2>/dev/null; failed=1; \
	  fi; \
	done; \
	test $$found -eq 1 || { echo "INTERFACE FAIL no cases in $(INTERFACE_CASES)"; exit 1; }; \
	exit $$failed
