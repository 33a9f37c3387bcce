# Ludvika-RTAG build

SHELL := /bin/bash
.DEFAULT_GOAL := help

CONFIG := signoff/ludvika_rtag.toml
JOBS ?= 4
SIGNOFF := signoff run $(CONFIG) -j $(JOBS)
RTL := rtl/ludvika_pkg.sv $(filter-out rtl/ludvika_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
TEST ?= workload
SEED ?= 1

include flow/flow.mk

.PHONY: help lint sim bench mutants coverage ci ci-flow early docs signoff handoff

help:
	@echo "make lint        Verilator lint of the RTL"
	@echo "make sim TEST=x  one bench run in Verilator (quick, outside sign-off)"
	@echo "make bench       sign-off: lock, design and bench"
	@echo "make mutants     sign-off: mutants"
	@echo "make coverage    sign-off: line and branch coverage"
	@echo "make ci          what CI runs"
	@echo "make place       synthesis to detailed placement"
	@echo "make route-probe global route of the placement (PROBE_DB, PROBE_ITERATIONS), with a congestion map"
	@echo "make signoff     the whole flow, the project's own checks, hand-off views and the full sign-off run"
	@echo "make scan-flush  shift a pattern through every scan chain of the final netlist"
	@echo "make xcheck      four-state reset check of the final netlist (xcheck-rtl: of the RTL)"
	@echo "make handoff     LEF, Liberty, netlist, SPEF, SDC and GDS into build/handoff"

# Simulation models of the kit, as run-time copies
SIM_MODELS := build/sim/models
SRAM_MODELS := $(foreach sram,$(SRAMS),$(SIM_MODELS)/$(sram).v)
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

# Declare the array ahead of its use and silence the per-access print
$(SIM_MODELS)/%.v: $(SRAM_KIT)/verilog/%.v
	@mkdir -p $(@D)
	{ echo '`timescale 1ns/1ps'; \
	  awk '/^reg \[DATA_WIDTH-1:0\] +mem \[0:RAM_DEPTH-1\];/ {next} \
	       /parameter VERBOSE = 1/ {sub(/VERBOSE = 1/, "VERBOSE = 0")} {print} \
	       /output \[DATA_WIDTH-1:0\] dout1;/ {print "  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];"}' $<; } > $@

# Gate-level checks of the project's own
include tb/scan_flush.mk
include tb/xcheck.mk

VERILATOR_SIM := verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Wno-UNOPTFLAT -Wno-TIMESCALEMOD -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique

# Warnings in the kit's models are left out; an error fails the target
lint: $(SRAM_MODELS)
	set -o pipefail; verilator --lint-only -Wall -Wno-fatal -Wno-UNUSEDPARAM -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps \
		$(CELL_MODELS) $(SRAM_MODELS) $(RTL) --top-module ludvika_rtag 2>&1 | { grep -v "sky130_fd_sc_hd.v\|primitives.v\|sky130_sram_" || true; }

build/sim/obj/bench: $(RTL) $(BENCH) $(SRAM_MODELS)
	@mkdir -p build/sim
	$(VERILATOR_SIM) --Mdir build/sim/obj -o bench --top-module ludvika_rtag_tb \
		$(CELL_MODELS) $(SRAM_MODELS) $(RTL) $(BENCH) > build/sim/build.log 2>&1 || { tail -30 build/sim/build.log; exit 1; }

sim: build/sim/obj/bench
	build/sim/obj/bench +test=$(TEST) +seed=$(SEED) +period_ns=10.152

# Sign-off groups while working, each with its own output folder
bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) --only mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) --only coverage --out build/signoff/coverage

early: $(FLOW)/place.odb
	$(SIGNOFF) --early $(FLOW)/place.odb --out build/signoff/early

docs:
	@for file in doc/*.rst; do \
		echo "checking $$file"; \
		python3 -m docutils --halt=warning $$file /dev/null || exit 1; \
	done

ci-flow: place check check-bad early

ci: bench mutants coverage ci-flow

# Hand-off views from the final database, one corner a session, then read
# back as the top level reads them
HANDOFF_DB ?= $(FLOW)/final.odb
HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS := slow fast
HANDOFF_CASE := tests/cases/handoff_pin_moved.awk

# Show a session's own lines from its log
handoff_lines = sed -n '/^handoff/,$$p' $(1) | grep -v '^\['

.PHONY: handoff-check handoff-check-bad

handoff: $(HANDOFF_DB)
	@mkdir -p $(HANDOFF_DIR)/check
	@for corner in $(HANDOFF_CORNERS); do \
		log=$(HANDOFF_DIR)/check/views_$$corner.log; \
		HANDOFF_CORNER=$$corner HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR) \
			$(OPENROAD) flow/handoff.tcl > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
		$(call handoff_lines,$$log); \
		cp $(dir $(HANDOFF_DB))final_$$corner.spef $(HANDOFF_DIR)/ludvika_rtag_$$corner.spef; \
	done
	cp $(dir $(HANDOFF_DB))final.gds $(HANDOFF_DIR)/ludvika_rtag.gds
	cp constraints/ludvika_rtag_func.sdc constraints/ludvika_rtag_shift.sdc $(HANDOFF_DIR)/
	cp $(dir $(HANDOFF_DB))scan_chains.txt $(HANDOFF_DIR)/ludvika_rtag_scan_chains.txt
	$(MAKE) handoff-check handoff-check-bad HANDOFF_DIR=$(HANDOFF_DIR)

# A trial top in OpenROAD at each corner, and the layout against the abstract
handoff-check:
	@test -n "$(PYTHON_EXE)" || { echo "handoff-check: PYTHON_EXE is not set"; exit 1; }
	@failed=0; \
	for corner in $(HANDOFF_CORNERS); do \
		log=$(HANDOFF_DIR)/check/top_$$corner.log; \
		HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) $(OPENROAD) flow/handoff_top.tcl > $$log 2>&1 || failed=1; \
		$(call handoff_lines,$$log); \
		grep -q "^handoff check: PASS" $$log || failed=1; \
	done; \
	$(PYTHON_EXE) flow/handoff_gds.py $(HANDOFF_DIR)/ludvika_rtag.gds $(HANDOFF_DIR)/ludvika_rtag.lef || failed=1; \
	if [ $$failed -ne 0 ]; then echo "handoff-check: failed"; exit 1; fi

# Both checks must fail on an abstract with one pin moved
handoff-check-bad: $(HANDOFF_CASE)
	@test -n "$(PYTHON_EXE)" || { echo "handoff-check-bad: PYTHON_EXE is not set"; exit 1; }
	@mkdir -p $(HANDOFF_DIR)/bad
	awk -f $(HANDOFF_CASE) $(HANDOFF_DIR)/ludvika_rtag.lef > $(HANDOFF_DIR)/bad/ludvika_rtag.lef
	@log=$(HANDOFF_DIR)/bad/gds.log; \
	if $(PYTHON_EXE) flow/handoff_gds.py $(HANDOFF_DIR)/ludvika_rtag.gds $(HANDOFF_DIR)/bad/ludvika_rtag.lef > $$log 2>&1; then \
		cat $$log; echo "handoff-check-bad: the layout check passed a moved pin"; exit 1; \
	elif grep -q "^handoff gds: hit_valid:" $$log && grep -q "^handoff gds: FAIL, [0-9]* faults" $$log; then \
		cat $$log; echo "handoff-check-bad: the layout check failed as expected"; \
	else \
		cat $$log; echo "handoff-check-bad: the layout check ended without finding the moved pin"; exit 1; \
	fi
	@log=$(HANDOFF_DIR)/bad/top.log; \
	if HANDOFF_CORNER=slow HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_LEF=$(HANDOFF_DIR)/bad/ludvika_rtag.lef \
			HANDOFF_READBACK_DIR=$(HANDOFF_DIR)/bad $(OPENROAD) flow/handoff_top.tcl > $$log 2>&1; then \
		$(call handoff_lines,$$log); echo "handoff-check-bad: the trial top passed a moved pin"; exit 1; \
	elif grep -q "^handoff check: hit_valid is on" $$log && grep -q "^handoff check: FAIL at" $$log; then \
		grep "^handoff check: \(hit_valid\|FAIL\)" $$log; echo "handoff-check-bad: the trial top failed as expected"; \
	else \
		$(call handoff_lines,$$log); echo "handoff-check-bad: the trial top ended without finding the moved pin"; exit 1; \
	fi

# The whole flow, the project's own checks and the full sign-off run
# Every check runs even when an earlier one fails, and the target fails
# at the end if any did.
signoff: finish timing
	@failed=0; \
	for check in check check-bad hold-wires-bad scan-flush scan-flush-bad xcheck-rtl xcheck xcheck-bad; do \
		$(MAKE) $$check || failed=1; \
	done; \
	$(MAKE) check-clocks CLOCK_DB=$(FLOW)/final.odb || failed=1; \
	$(MAKE) check-clocks-bad CLOCK_DB=$(FLOW)/final.odb || failed=1; \
	$(MAKE) handoff || failed=1; \
	signoff run $(CONFIG) -j $(JOBS) --record || failed=1; \
	if [ $$failed -ne 0 ]; then echo "signoff: some checks failed"; exit 1; fi
