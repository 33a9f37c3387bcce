# Scan shift flush

SCAN_NETLIST ?= $(FLOW)/final.v
SCAN_REPORT ?= $(REPORTS)/scan_chains.txt
SCAN_SIM ?= build/sim/scan
SCAN_CASE := tests/cases/scan_chain_skip.awk
SCAN_TIMEOUT ?= 1800

# Give every flop and latch a 1 ns clock to output delay and leave the gates
# at zero. A flop whose clock passes more buffers than its neighbour's then
# still samples the neighbour's old value, where zero delay would race.
SCAN_IVERILOG := iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=\#1 -s scan_flush_tb

# Compile one netlist with the bench and shift it
# The run passes only on the bench's PASS line, so that a crash or a
# time-out fails it. Arguments: netlist, output folder.
scan_flush_run = mkdir -p $(2) && \
	echo "scan flush: compiling $(1) into $(2)" && \
	{ $(SCAN_IVERILOG) -o $(2)/flush.vvp $(CELL_MODELS) $(SRAM_MODELS) $(1) tb/scan_flush_tb.sv \
		> $(2)/compile.log 2>&1 || { tail -n 20 $(2)/compile.log; false; }; } && \
	echo "scan flush: shifting with $(SCAN_REPORT)" && \
	{ timeout $(SCAN_TIMEOUT) vvp -n $(2)/flush.vvp +scan_report=$(SCAN_REPORT) 2>&1 | tee $(2)/flush.log; } && \
	grep -q "^scan flush: PASS" $(2)/flush.log

.PHONY: scan-flush scan-flush-bad

scan-flush: $(SCAN_NETLIST) $(SRAM_MODELS) tb/scan_flush_tb.sv
	@set -o pipefail; $(call scan_flush_run,$(SCAN_NETLIST),$(SCAN_SIM))

# The same check must fail on a netlist with one chain a flop short
scan-flush-bad: $(SCAN_NETLIST) $(SRAM_MODELS) tb/scan_flush_tb.sv $(SCAN_CASE)
	@mkdir -p $(SCAN_SIM)/bad
	awk -f $(SCAN_CASE) $(SCAN_NETLIST) $(SCAN_NETLIST) > $(SCAN_SIM)/bad/netlist.v
	@set -o pipefail; if $(call scan_flush_run,$(SCAN_SIM)/bad/netlist.v,$(SCAN_SIM)/bad); then \
		echo "scan-flush-bad: the check passed a damaged netlist"; exit 1; \
	elif grep -q "^scan flush: FAIL" $(SCAN_SIM)/bad/flush.log; then \
		echo "scan-flush-bad: the check failed as expected"; \
	else \
		echo "scan-flush-bad: the check ended without a verdict"; exit 1; \
	fi
