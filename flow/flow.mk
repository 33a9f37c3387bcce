# Ludvika-RTAG implementation flow

SHELL := /bin/bash

FLOW := build/flow
REPORTS := $(FLOW)/reports
LOGS := $(FLOW)/logs
OPENROAD := openroad -no_init -threads 4 -exit

VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))
FUNC_SDC := constraints/ludvika_rtag_func.sdc

# SRAM views, as run-time copies of the kit's
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
VIEWS := $(FLOW)/views
VIEW_FILES := $(foreach sram,$(SRAMS),$(VIEWS)/$(sram).lef $(VIEWS)/$(sram)_TT_1p8V_25C.lib)

# ORFS synthesis
ORFS_WORK := $(CURDIR)/$(FLOW)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/sky130hd/ludvika_rtag/base
ORFS_REPORTS := $(ORFS_WORK)/reports/sky130hd/ludvika_rtag/base
ORFS_MAKE := $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(ORFS_WORK) VERILOG_FILES="$(abspath $(VERILOG_FILES))"

# Stage inputs
COMMON := flow/settings.tcl flow/load.tcl flow/layout_image.py $(VIEW_FILES)
SYNTH_INPUTS := $(VERILOG_FILES) $(FUNC_SDC) flow/config.mk $(VIEW_FILES)
FLOORPLAN_INPUTS := $(FLOW)/synth.odb flow/floorplan.tcl $(FUNC_SDC) $(COMMON)
PDN_INPUTS := $(FLOW)/floorplan.odb flow/pdn.tcl $(COMMON)
SCAN_INPUTS := $(FLOW)/pdn.odb flow/scan_swap.tcl $(COMMON)
PLACE_INPUTS := $(FLOW)/scan.odb flow/place.tcl flow/scan_stitch.tcl $(FUNC_SDC) $(COMMON)
REPORT_INPUTS := $(FLOW)/place.odb flow/report.tcl $(FUNC_SDC) $(COMMON)

.PHONY: views synth units floorplan pdn scan place report check check-bad FORCE

views: $(VIEW_FILES)
synth: $(FLOW)/synth.odb
units: $(REPORTS)/synth_units.txt
floorplan: $(FLOW)/floorplan.odb
pdn: $(FLOW)/pdn.odb
scan: $(FLOW)/scan.odb
place: $(FLOW)/place.odb
report: $(REPORTS)/timing_slow.txt

# Drop the SRAM pin slew limit from the Liberty copy
$(VIEWS)/%_TT_1p8V_25C.lib: $(SRAM_KIT)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

# Give every SRAM input a gate area in the LEF copy
$(VIEWS)/%.lef: $(SRAM_KIT)/lef/%.lef
	@mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

# Write a stage's stamp when the hash of its inputs changes
# A stage's outputs depend on its stamp alone, and the stamp is rewritten
# only when the content of an input changes, so a new date alone reruns
# nothing. Inputs are order-only, which builds them first.
define stamp
$(FLOW)/$(1).inputs: FORCE | $(2)
	@mkdir -p $$(@D) $(REPORTS) $(LOGS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call stamp,synth,$(SYNTH_INPUTS)))
$(eval $(call stamp,floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call stamp,pdn,$(PDN_INPUTS)))
$(eval $(call stamp,scan,$(SCAN_INPUTS)))
$(eval $(call stamp,place,$(PLACE_INPUTS)))
$(eval $(call stamp,report,$(REPORT_INPUTS)))

# Synthesis in ORFS, started clean so that its own date checks don't apply
$(FLOW)/synth.odb: $(FLOW)/synth.inputs
	$(ORFS_MAKE) clean_synth
	set -o pipefail; $(ORFS_MAKE) synth 2>&1 | tee $(LOGS)/synth.log
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW)/synth.v
	cp $(ORFS_REPORTS)/synth_stat.txt $(REPORTS)/synth_stat.txt
	cp $(ORFS_RESULTS)/1_synth.odb $@

# Cell count by unit from a hierarchical pass
$(REPORTS)/synth_units.txt: $(FLOW)/synth.inputs flow/synth_units.tcl
	set -o pipefail; VERILOG_FILES="$(VERILOG_FILES)" yosys -c flow/synth_units.tcl 2>&1 | tee $(LOGS)/synth_units.log

# OpenROAD stages
$(FLOW)/floorplan.odb: $(FLOW)/floorplan.inputs
	set -o pipefail; $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/floorplan.log

$(FLOW)/pdn.odb: $(FLOW)/pdn.inputs
	set -o pipefail; $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/pdn.log

$(FLOW)/scan.odb: $(FLOW)/scan.inputs
	set -o pipefail; $(OPENROAD) flow/scan_swap.tcl 2>&1 | tee $(LOGS)/scan.log

$(FLOW)/place.odb: $(FLOW)/place.inputs
	set -o pipefail; $(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/place.log

$(REPORTS)/timing_slow.txt: $(FLOW)/report.inputs
	set -o pipefail; $(OPENROAD) flow/report.tcl 2>&1 | tee $(LOGS)/report.log

# Floorplan and scan targets on the placed design
check: $(FLOW)/place.odb
	$(OPENROAD) flow/check_floorplan.tcl

# The same check must fail on a placed design with known faults
check-bad: $(FLOW)/place.odb
	@if CHECK_FAULTS=tests/cases/floorplan_faults.tcl $(OPENROAD) flow/check_floorplan.tcl; then \
		echo "check-bad: the check passed a faulty floorplan"; exit 1; \
	else \
		echo "check-bad: the check failed as expected"; \
	fi
