# Ludvika-RTAG synthesis settings

export DESIGN_NAME = ludvika_rtag
export PLATFORM = sky130hd

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
VIEWS_DIR ?= $(PROJECT_DIR)/build/flow/views

# Sources and constraints
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/ludvika_rtag_func.sdc
export SYNTH_HDL_FRONTEND = slang

# SRAM views
# Both are run-time copies: the Liberty without its 0.04 ns pin slew limit,
# which stops repair at the slow corner, and the LEF with a gate area on
# every input, which the kit's abstract lacks, so that antenna repair sees it.
SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(VIEWS_DIR)/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(VIEWS_DIR)/$(sram)_TT_1p8V_25C.lib)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_KIT)/gds/$(sram).gds)

# Corners
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# Mapping for speed
# The area script of ABC maps for delay. Without the adder map and with
# Yosys's own ABC pass left out, the slow-corner logic depth drops by about
# a third for some 10% more area.
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 10152

# Isolation cells
# The platform bars most lpflow cells but not the isolation ones, which ABC
# otherwise picks as plain gates. They belong to power domains this block
# does not have, so they are barred too.
export DONT_USE_CELLS = sky130_fd_sc_hd__lpflow_inputiso0n_1 sky130_fd_sc_hd__lpflow_inputiso0p_1 \
	sky130_fd_sc_hd__lpflow_inputiso1n_1 sky130_fd_sc_hd__lpflow_inputiso1p_1 \
	sky130_fd_sc_hd__lpflow_inputisolatch_1 sky130_fd_sc_hd__lpflow_isobufsrc_1 \
	sky130_fd_sc_hd__lpflow_isobufsrc_2 sky130_fd_sc_hd__lpflow_isobufsrc_4 \
	sky130_fd_sc_hd__lpflow_isobufsrc_8 sky130_fd_sc_hd__lpflow_isobufsrc_16 \
	sky130_fd_sc_hd__lpflow_isobufsrckapwr_16

export NUM_CORES = 4
