# Ludvika-RTAG routed timing

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set stage_input [expr {[info exists ::env(STAGE_INPUT)] ? $::env(STAGE_INPUT) : "$flow_dir/final.odb"}]
set stage_corner $::env(TIMING_CORNER)
set stage_mode $::env(TIMING_MODE)
set ::clock_tree_built 1
set stage_sdc_after_parasitics 1
source flow/load_corner.tcl
source flow/parasitics.tcl
read_sdc $stage_sdc

# Sum slack by path group
# Groups are the capture clocks, and the bounded crossings and resets fall
# in the path delay group.
proc group_slack {group side} {
    set worst [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1]
    if {![llength $worst]} {
        return ""
    }
    set wns [get_property [lindex $worst 0] slack]
    set tns 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay $side -path_group [list $group] \
            -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        set tns [expr {$tns + [get_property $path slack]}]
        incr failing
    }
    return [list $wns $tns $failing]
}

set corner_name [dict get {slow ss_100C_1v60 fast ff_n40C_1v95} $stage_corner]
set lines {}
foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} continue
    set setup [group_slack $group max]
    set hold [group_slack $group min]
    if {$setup eq "" && $hold eq ""} continue
    set row [format "%-14s" $group]
    foreach figures [list $setup $hold] {
        if {$figures eq ""} {
            append row [format " %9s %10s %8s" - - -]
        } else {
            append row [format " %9.3f %10.3f %8d" {*}$figures]
        }
    }
    lappend lines $row
}

set report $flow_dir/reports/timing_routed_${stage_mode}_$stage_corner.txt
set file [open $report w]
puts $file "timing at $corner_name, mode $stage_mode, [file tail $stage_input], extracted parasitics"
puts $file ""
puts $file [format "%-14s %9s %10s %8s %9s %10s %8s" group "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing]
puts $file [join $lines \n]
puts $file ""
puts $file [format "worst setup %.3f ns, TNS %.3f ns; worst hold %.3f ns, TNS %.3f ns" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
puts $file ""
close $file

# Add the worst paths
report_checks -path_delay max -group_path_count 1 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 1 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 >> $report
puts [exec head -n [expr {[llength $lines] + 6}] $report]
