# Four-state reset check

XCHECK_OUT ?= build/sim/xcheck
XCHECK_NETLIST ?= build/flow/final.v
XCHECK_TIMEOUT ?= 600
XCHECK_CASE := tests/cases/xcheck_hreadyout_no_reset.patch
XCHECK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
XCHECK_BAD_RTL := $(patsubst rtl/%,$(XCHECK_OUT)/bad/rtl/%,$(XCHECK_RTL))
XCHECK_IVERILOG := iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s xcheck_tb

# Flops and latches of a netlist get a 1 ns clock-to-output delay, as in
# the scan flush, because a zero-delay clock tree races. The RTL keeps
# zero delay, since its own registers have none.
XCHECK_RTL_DELAY := -DUNIT_DELAY=
XCHECK_NETLIST_DELAY := -DUNIT_DELAY=\#1

.PHONY: xcheck-rtl xcheck xcheck-bad

# Build the bench around one design ($(1) folder, $(2) design files,
# $(3) delay define)
define xcheck_compile
	@mkdir -p $(1)
	@echo "xcheck: compiling into $(1)"
	@$(XCHECK_IVERILOG) $(3) -o $(1)/xcheck.vvp $(CELL_MODELS) $(SRAM_MODELS) $(2) tb/xcheck_tb.sv \
		> $(1)/compile.log 2>&1 || { cat $(1)/compile.log; echo "xcheck: compile failed"; exit 1; }
endef

# Run the bench and require its PASS line, because a $finish from
# elsewhere also exits with 0
define xcheck_run
	@set -o pipefail; timeout $(XCHECK_TIMEOUT) vvp -n $(1)/xcheck.vvp 2>&1 | tee $(1)/run.log
	@grep -q "^xcheck: PASS" $(1)/run.log
endef

xcheck-rtl: $(XCHECK_RTL) tb/xcheck_tb.sv $(SRAM_MODELS)
	$(call xcheck_compile,$(XCHECK_OUT)/rtl,$(XCHECK_RTL),$(XCHECK_RTL_DELAY))
	$(call xcheck_run,$(XCHECK_OUT)/rtl)

xcheck: $(XCHECK_NETLIST) tb/xcheck_tb.sv $(SRAM_MODELS)
	$(call xcheck_compile,$(XCHECK_OUT)/netlist,$(XCHECK_NETLIST),$(XCHECK_NETLIST_DELAY))
	$(call xcheck_run,$(XCHECK_OUT)/netlist)

# The check must fail on a copy of the RTL with the fault case applied
xcheck-bad: $(XCHECK_RTL) $(XCHECK_CASE) tb/xcheck_tb.sv $(SRAM_MODELS)
	@rm -rf $(XCHECK_OUT)/bad
	@mkdir -p $(XCHECK_OUT)/bad/rtl
	@cp $(XCHECK_RTL) $(XCHECK_OUT)/bad/rtl/
	patch --batch --no-backup-if-mismatch -p1 -d $(XCHECK_OUT)/bad -i $(CURDIR)/$(XCHECK_CASE)
	$(call xcheck_compile,$(XCHECK_OUT)/bad,$(XCHECK_BAD_RTL),$(XCHECK_RTL_DELAY))
	@if timeout $(XCHECK_TIMEOUT) vvp -n $(XCHECK_OUT)/bad/xcheck.vvp > $(XCHECK_OUT)/bad/run.log 2>&1; then \
		cat $(XCHECK_OUT)/bad/run.log; echo "xcheck-bad: the check passed a design with a known fault"; exit 1; \
	fi
	@grep "^xcheck: " $(XCHECK_OUT)/bad/run.log | head -n 6
	@grep -E "^xcheck: (.* more unknown|.* unknown in|FAIL)" $(XCHECK_OUT)/bad/run.log
	@if ! grep -q "^xcheck: hreadyout unknown in" $(XCHECK_OUT)/bad/run.log; then \
		echo "xcheck-bad: the check failed, but not on hreadyout"; exit 1; \
	fi
	@echo "xcheck-bad: the check failed as expected"
