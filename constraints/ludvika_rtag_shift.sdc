# Ludvika-RTAG scan shift mode

# Shift clock on the clk_bx pin
create_clock -name scan_clk -period 40.0 [get_ports clk_bx]
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [get_clocks scan_clk]

# Propagate clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift mode
# Turn every clock mux to the clk_bx pin, bypass the reset synchronisers
# and select the scan inputs of every flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 1.5 [current_design]

# Derates
# The SRAMs have a typical view only, so they carry twice the cell derate.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set sram_cells [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set shift_outside [at_mean_arrival scan_clk]

# Every port
set shift_inputs [all_inputs -no_clocks]
set_input_delay {*}$shift_outside -max 10.0 $shift_inputs
set_input_delay {*}$shift_outside -min 0.0 $shift_inputs
set_output_delay {*}$shift_outside -max 10.0 [all_outputs]
set_output_delay {*}$shift_outside -min 0.0 [all_outputs]
