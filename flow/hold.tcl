# Ludvika-RTAG hold repair

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set stage_input [expr {[info exists ::env(STAGE_INPUT)] ? $::env(STAGE_INPUT) : "$flow_dir/tree.odb"}]
set stage_corner fast
set ::clock_tree_built 1
source flow/load_corner.tcl
source flow/utilization.tcl
estimate_parasitics -placement

# Free the scan enable
# Held at 0, it would hide every shift path from hold repair, while the
# sign-off modes hold it again. test_mode stays held, so that the clock
# muxes keep the divided clocks.
unset_case_analysis [get_ports scan_en]

# Repair hold at the fast corner
# Crossings between clk_bx and the divided clocks are repaired in both
# directions like any other path.
set hold_margin 0.1
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
set_case_analysis 0 [get_ports scan_en]

# Legalise
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

# Report the stage
estimate_parasitics -placement
set report [open $flow_dir/reports/hold.txt w]
puts $report "hold at ff_n40C_1v95 after repair, estimated wires, margin $hold_margin ns"
puts $report "hold WNS               [format %.3f [worst_slack -min]] ns"
puts $report "hold TNS               [format %.3f [total_negative_slack -min]] ns"
puts $report "hold buffers           [llength [get_cells -quiet hold*]]"
puts $report "utilization            [format %.2f [utilization $block]] %"
close $report
puts [exec cat $flow_dir/reports/hold.txt]

write_db $flow_dir/cts.odb
write_def $flow_dir/cts.def
exec klayout -zz -rd layout=$flow_dir/cts.def -rd image=$flow_dir/images/cts.png \
    -r flow/layout_image.py
