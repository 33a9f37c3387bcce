# Ludvika-RTAG cell count by unit

yosys -import

# Read the design with every unit kept whole
# Units are the top's own instances. Mapping follows the flow's synthesis
# settings, so counts come near the flat netlist's, less what flattening
# shares between units.
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set sram_libs [glob build/flow/views/*.lib]
read_liberty -overwrite -setattr liberty_cell -lib $cell_lib {*}$sram_libs
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top ludvika_rtag \
    {*}$::env(VERILOG_FILES)
hierarchy -check -top ludvika_rtag
setattr -mod -set keep_hierarchy 1 {*$ludvika_rtag.u_*} {*$ludvika_rtag.u_*.*} %d

# Map as the flow does
synth -top ludvika_rtag -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge
techmap -map $::env(FLOW_HOME)/platforms/sky130hd/cells_latch_hd.v
dfflibmap -liberty $cell_lib
opt
setundef -zero
set constraints [open build/flow/units.constr w]
puts $constraints "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $constraints "set_load 5"
close $constraints
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $cell_lib -constr build/flow/units.constr
splitnets
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO

tee -o build/flow/reports/synth_units.txt stat -liberty $cell_lib
