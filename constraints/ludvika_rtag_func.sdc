# Ludvika-RTAG functional mode

# Names below use '?' where flat synthesis leaves a hierarchy separator,
# which may be '.' or '/'.

# Bunch-crossing clock
create_clock -name clk_bx -period 10.152 [get_ports clk_bx]
set_clock_uncertainty -setup 0.305 [get_clocks clk_bx]
set_clock_uncertainty -hold 0.050 [get_clocks clk_bx]

# Divided clocks
# Created on the clock-mux outputs, the first cells after the dividers,
# because a generated clock on a divider's own output stops the tree builder.
create_generated_clock -name clk_mem -source [get_ports clk_bx] -divide_by 2 \
    [get_pins u_clocks?u_mem_mux?u_cell/Y]
create_generated_clock -name clk_out -source [get_ports clk_bx] -divide_by 4 \
    [get_pins u_clocks?u_out_mux?u_cell/Y]
set_clock_uncertainty -setup 0.610 [get_clocks clk_mem]
set_clock_uncertainty -setup 1.219 [get_clocks clk_out]
set_clock_uncertainty -hold 0.050 [get_clocks {clk_mem clk_out}]

# Forwarded output clock
# The output bus is timed against the clock as it leaves the block.
create_generated_clock -name out_clk -source [get_pins u_clocks?u_out_mux?u_cell/Y] \
    -master_clock clk_out -divide_by 1 [get_ports out_clk]
set_clock_uncertainty -setup 1.219 [get_clocks out_clk]
set_clock_uncertainty -hold 0.050 [get_clocks out_clk]

# AHB clock
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.600 [get_clocks hclk]
set_clock_uncertainty -hold 0.050 [get_clocks hclk]

# Propagate clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Functional mode
# Hold the clock muxes on the dividers and hclk, the reset synchronisers
# in use and the scan flops on their data inputs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# Hit port and frame sync
set bx_outside [at_mean_arrival clk_bx]
set hit_inputs [get_ports {hit_valid hit_data[*] bx_sync}]
set_input_delay {*}$bx_outside -max 4.6 $hit_inputs
set_input_delay {*}$bx_outside -min 0.0 $hit_inputs
set_output_delay {*}$bx_outside -max 4.1 [get_ports hit_ready]
set_output_delay {*}$bx_outside -min 0.0 [get_ports hit_ready]

# Calorimeter port
set calo_inputs [get_ports {calo_valid calo_data[*]}]
set_input_delay {*}$bx_outside -max 5.1 $calo_inputs
set_input_delay {*}$bx_outside -min 0.0 $calo_inputs

# Output bus, against the forwarded clock at its pin
set bus_outputs [get_ports {out_valid out_data[*] out_mask[*] out_last}]
set_output_delay -clock out_clk -max 22.0 $bus_outputs
set_output_delay -clock out_clk -min 0.0 $bus_outputs
set_input_delay -clock out_clk -max 20.0 [get_ports out_ready]
set_input_delay -clock out_clk -min 0.0 [get_ports out_ready]

# AHB-Lite
# hresetn is released on an hclk edge, as AHB-Lite defines HRESETn, and the
# register side takes it without a synchroniser, so its recovery and removal
# are timed against hclk with the budget of the other inputs.
set host_outside [at_mean_arrival hclk]
set host_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set host_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$host_outside -max 9.0 $host_inputs
set_input_delay {*}$host_outside -min 0.0 $host_inputs
set_output_delay {*}$host_outside -max 9.0 $host_outputs
set_output_delay {*}$host_outside -min 0.0 $host_outputs

# Test ports, at 30% of clk_bx
set test_budget [expr {0.30 * [get_property [get_clocks clk_bx] period]}]
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$bx_outside -max $test_budget $test_inputs
set_input_delay {*}$bx_outside -min 0.0 $test_inputs
set_output_delay {*}$bx_outside -max $test_budget [get_ports {scan_out[*]}]
set_output_delay {*}$bx_outside -min 0.0 [get_ports {scan_out[*]}]

# Crossings between hclk and the readout clocks
set readout_clocks [get_clocks {clk_bx clk_mem clk_out}]

# hclk is asynchronous to clk_bx, clk_mem and clk_out. Every crossing goes
# through a synchroniser or a held register that a synchronised handshake
# qualifies, so the data path is bounded below one period of either clock
# and hold is not checked.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks hclk] -to $readout_clocks
set_max_delay 10.0 -ignore_clock_latency -from $readout_clocks -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to $readout_clocks
set_false_path -hold -from $readout_clocks -to [get_clocks hclk]

# Readout reset
set reset_port [get_ports rst_n]

# rst_n asserts asynchronously and is released through a synchroniser in
# each readout domain, so it is bounded like a crossing and carries no hold
# check.
set_max_delay 10.0 -ignore_clock_latency -from $reset_port
set_false_path -hold -from $reset_port
