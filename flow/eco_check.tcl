# Ludvika-RTAG check of one ECO pass

# Extract the pass's output at its corner, time it in its mode, and fail
# if setup or hold ended worse than before the pass and below zero. The
# stage then keeps the database from before the pass.
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set stage_input $::env(STAGE_OUTPUT)
set stage_corner $::env(ECO_CORNER)
set stage_mode $::env(ECO_MODE)
set ::clock_tree_built 1
set stage_sdc_after_parasitics 1
source flow/load_corner.tcl
source flow/parasitics.tcl
read_sdc $stage_sdc

# Read the figures from before the pass
set report_file $flow_dir/reports/eco_${stage_mode}_$stage_corner.txt
set file [open $report_file]
set text [read $file]
close $file
if {![regexp {before: setup WNS (-?[0-9.]+) ns, hold WNS (-?[0-9.]+) ns} $text -> setup_before hold_before]} {
    error "eco check: no figures from before the pass in $report_file"
}

# Compare
set setup_after [worst_slack -max]
set hold_after [worst_slack -min]
set file [open $report_file a]
puts $file [format "after: setup WNS %.3f ns, hold WNS %.3f ns, %d slew and %d capacitance misses" \
    $setup_after $hold_after [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
close $file
puts [format "eco check: %s at %s, setup %.3f to %.3f ns, hold %.3f to %.3f ns" \
    $stage_mode $stage_corner $setup_before $setup_after $hold_before $hold_after]
if {$setup_after < min($setup_before, 0.0) - 0.005 || $hold_after < min($hold_before, 0.0) - 0.005} {
    puts "eco check: the pass made timing worse"
    exit 1
}
