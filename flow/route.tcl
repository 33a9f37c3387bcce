# Ludvika-RTAG routing

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set stage_input [expr {[info exists ::env(STAGE_INPUT)] ? $::env(STAGE_INPUT) : "$flow_dir/cts.odb"}]
set stage_corner slow
set ::clock_tree_built 1
source flow/load_corner.tcl
source flow/utilization.tcl

# Set the routing resources
# Signals and clocks use met1 to met4, and met5 carries only the grid.
# Trunk nets of the clock trees keep to met3 and met4.
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Keep the trunk rule on the divided trunks
# The clock stage marks these nets with the rule, and global and detailed
# routing read it from the database. A trunk net found without it gets it
# here. A database without the rule stops the stage, because its trunks
# were built to be routed with it.
set trunk_rule [$block findNonDefaultRule $clock_trunk_rule]
if {$trunk_rule eq "NULL"} {
    error "route: no $clock_trunk_rule rule in $stage_input"
}
set ruled 0
set marked 0
foreach net [$block getNets] {
    foreach clock $clock_trunk_rule_clocks {
        if {[regexp "^${clock}_trunk_\\d+_out\$" [$net getName]]} {
            if {[$net getNonDefaultRule] eq "NULL"} {
                $net setNonDefaultRule $trunk_rule
                incr marked
            }
            incr ruled
        }
    }
}
if {$ruled == 0} {
    error "route: no trunk net of [join $clock_trunk_rule_clocks {, }] for $clock_trunk_rule"
}
puts "route: $clock_trunk_rule on $ruled trunk nets, $marked of them marked here"

# Read the congestion report
# Returns the number of congested gcells and the largest overflow in
# tracks at any of them. A marker without its overflow line stops the
# stage, since the report would then be misread.
proc read_congestion {report} {
    if {![file exists $report]} {
        return {0 0}
    }
    set file [open $report]
    set text [read $file]
    close $file
    set gcells [regexp -all -line {^violation type} $text]
    set overflows [regexp -all -inline -line {overflow:(\d+)} $text]
    if {[llength $overflows] != 2 * $gcells} {
        error "route: $gcells congestion markers but [expr {[llength $overflows] / 2}] overflow figures in $report"
    }
    set worst 0
    foreach {match tracks} $overflows {
        set worst [expr {max($worst, $tracks)}]
    }
    return [list $gcells $worst]
}

# Route globally
# Overflow is judged here, before any detailed routing. The stage stops
# where more than congestion_limit gcells overflow, or any gcell by more
# than one track, because detailed routing then runs for hours: run r29's
# tree database kept 3,492 congested gcells. Fewer gcells, each one track
# over, are left to the detailed router, whose remaining markers the
# report counts and sign-off judges. With the hub in two rectangles, a
# global route of the tree database kept 11 such gcells (run r30).
set congestion_limit 50
set congestion_report $flow_dir/reports/congestion.rpt
file delete $congestion_report
global_route -congestion_iterations 50 -congestion_report_file $congestion_report -allow_congestion -verbose
lassign [read_congestion $congestion_report] overflow_markers worst_overflow
puts "global route: $overflow_markers congested gcells, at most $worst_overflow tracks over"

# Count the detours on the guides
# A net of up to six pins whose guides run over twice its pins' span plus
# 50 um, and over 300 um beyond it, went around congested gcells or a
# macro. The repairs on the guides buffer such a net along its detour: in
# run r33 a 350 um net in the hub got six buf_16 cells on a route of
# several millimetres. The count is reported after the first global route
# and again before detailed routing.
proc detour_figures {block} {
    set dbu [$block getDbUnitsPerMicron]
    set nets 0
    set excess 0.0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set guides [$net getGuides]
        if {![llength $guides]} continue
        set points {}
        foreach iterm [$net getITerms] {
            lappend points [[$iterm getInst] getLocation]
        }
        if {[llength $points] < 2 || [llength $points] > 6} continue
        set xs [lmap point $points {lindex $point 0}]
        set ys [lmap point $points {lindex $point 1}]
        set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
        set length 0.0
        foreach guide $guides {
            set box [$guide getBox]
            set length [expr {$length + max([$box dx], [$box dy]) / double($dbu)}]
        }
        if {$length > 2.0 * ($span + 50.0) && $length - $span > 300.0} {
            incr nets
            set excess [expr {$excess + $length - $span}]
        }
    }
    return [list $nets [expr {$excess / 1000.0}]]
}
lassign [detour_figures $block] first_detours first_detour_mm
puts [format "global route: %d nets of up to six pins on detours, %.2f mm beyond their spans" \
    $first_detours $first_detour_mm]

# Choose the repairs' wire estimates
# On congested guides every cell that a repair adds makes the global
# router reroute the nets through the congested gcells: in run r31, with
# 18 of them, repair_design reported nothing past its first progress line
# in 30 minutes. The repairs then work on placement estimates, and the nets that
# they change are rerouted once at the end of each repair.
set repair_estimate [expr {$overflow_markers > 0 ? "-placement" : "-global_routing"}]
puts "route: repairs on [expr {$overflow_markers > 0 ? {placement estimates} : {the guides}}]"

# Repair on the guides
# Slew, capacitance and setup are repaired again with wire estimates from
# the guides, and the guides are mended around the changed cells. Clock
# nets are left as built. The test inputs are freed for repair_design,
# which leaves nets under case analysis alone.
# The guides underestimate the routed wires. On the 68 nets over the slew
# limit after r05's detailed routing, the guide estimate of the worst slew
# was 0.62 to 1.20 times the extracted one, 0.79 or more on nine in ten of
# them, so repair_design works to limits 20% below the Liberty's.
set electrical_margin 20
estimate_parasitics $repair_estimate
global_route -start_incremental
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin \
    -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports {test_mode scan_en}]
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
estimate_parasitics $repair_estimate
global_route -start_incremental
repair_timing -setup -setup_margin 0.0 -repair_tns 100
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
lassign [read_congestion $congestion_report] overflow_markers worst_overflow
puts "global route after repair: $overflow_markers congested gcells, at most $worst_overflow tracks over"

# Repair antennas on the guides
# The SRAM LEF copies carry a gate area on every input, so nets into the
# macros are seen too.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose

# Repair slew, capacitance and setup again
# Diodes load and jumpers lengthen the nets that they protect, so the
# nets are repaired once more on the guides before detailed routing.
# The antenna passes leave the estimator holding invalid parasitics, and
# in run r14 the repair stopped at once with EST-0104 (inconsistent
# parasitics state), which a full global route did not clear. Placement
# estimates come first because they clear that state. Should the repair
# still stop, it runs on placement estimates, and if it stops again it is
# left to the ECO stage, which repairs slew, capacitance and setup on
# extracted wires. The report says which was done.
set repair_after_antennas "on the guides"
estimate_parasitics -placement
estimate_parasitics $repair_estimate
global_route -start_incremental
unset_case_analysis [get_ports {test_mode scan_en}]
if {[catch {repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin \
        -max_wire_length $max_wire_length} message]} {
    puts "route: repair after the antenna passes stopped: $message"
    estimate_parasitics -placement
    set repair_after_antennas "on placement estimates"
    if {[catch {repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin \
            -max_wire_length $max_wire_length} message]} {
        puts "route: repair after the antenna passes stopped again: $message"
        set repair_after_antennas "not run, left to the ECO stage"
    }
}
set_case_analysis 0 [get_ports {test_mode scan_en}]
if {$repair_after_antennas ne "not run, left to the ECO stage"} {
    repair_timing -setup -setup_margin 0.0 -repair_tns 100
}
puts "route: repair after the antenna passes $repair_after_antennas"
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
lassign [read_congestion $congestion_report] overflow_markers worst_overflow
set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
        incr diodes
    }
}

lassign [detour_figures $block] detours detour_mm

# Estimate timing on the guides
estimate_parasitics -global_routing
set global_wns [worst_slack -max]
set global_tns [total_negative_slack -max]

set report [open $flow_dir/reports/global_route.txt w]
puts $report "congested gcells       $overflow_markers"
puts $report "worst overflow         $worst_overflow tracks"
puts $report [format "detours, first route   %d nets, %.2f mm" $first_detours $first_detour_mm]
puts $report [format "detours, after repair  %d nets, %.2f mm" $detours $detour_mm]
puts $report "repair after antennas  $repair_after_antennas"
puts $report "repair estimates       [string range $repair_estimate 1 end]"
puts $report "antenna diodes         $diodes"
puts $report "setup WNS at ss        [format %.3f $global_wns] ns (guides, estimated)"
puts $report "setup TNS at ss        [format %.3f $global_tns] ns"
close $report
puts [exec cat $flow_dir/reports/global_route.txt]
write_db $flow_dir/global_route.odb
if {$overflow_markers > $congestion_limit || $worst_overflow > 1} {
    puts "route: global routing overflows, see $congestion_report; stopping before detailed routing"
    exit 1
}
if {$overflow_markers > 0} {
    puts "route: $overflow_markers gcells one track over, left to the detailed router"
}

# Route in detail
# Four threads, as the stage always runs.
detailed_route \
    -output_drc $flow_dir/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
write_db $flow_dir/detail_route.odb

# Check antennas on the wires
# Nets that still break the rule after routing get diodes on their wires
# and are routed again, up to three rounds.
proc count_antennas {report} {
    file delete $report
    check_antennas -report_file $report
    if {![file exists $report]} {
        return 0
    }
    set file [open $report]
    set nets [regexp -all -line {^Net:} [read $file]]
    close $file
    return $nets
}

set antenna_report $flow_dir/reports/antenna.rpt
set antenna_nets [count_antennas $antenna_report]
for {set round 0} {$round < 3 && $antenna_nets > 0} {incr round} {
    puts "antenna round $round: $antenna_nets nets"
    if {![repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30]} break
    detailed_route -output_drc $flow_dir/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
    set antenna_nets [count_antennas $antenna_report]
}
set drc_markers 0
if {[file exists $flow_dir/reports/route_drc.rpt]} {
    set file [open $flow_dir/reports/route_drc.rpt]
    set drc_markers [regexp -all -line {^violation type} [read $file]]
    close $file
}
set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
        incr diodes
    }
}

# Fill the rows
# Decap cells where they fit, plain fill in the rest. Neither reaches above met1, where
# they carry only the rails, so they leave the routing clean.
# Both go in one pass, because a decap-only pass leaves gaps narrower
# than the smallest decap and stops. The conb_1 padding is dropped first:
# antenna diodes placed during global routing may abut a tie cell, which
# the padding check counts, while fill and diodes carry no poly there.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# Report the routing
set logic 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {decap|fill_|tapvpwr} $name] && ![[$inst getMaster] isBlock]} {
        incr logic
    }
}
set report [open $flow_dir/reports/route.txt w]
puts $report "congested gcells       $overflow_markers"
puts $report "repair after antennas  $repair_after_antennas"
puts $report "router DRC markers     $drc_markers"
puts $report "antenna nets           $antenna_nets"
puts $report "antenna diodes         $diodes"
puts $report "cells without fill     $logic"
puts $report "utilization            [format %.2f [utilization $block]] %"
close $report
puts [exec cat $flow_dir/reports/route.txt]

write_db $flow_dir/route.odb
write_def $flow_dir/route.def
exec klayout -zz -rd layout=$flow_dir/route.def -rd image=$flow_dir/images/route.png \
    -r flow/layout_image.py

# Map the routed track use
exec klayout -zz -rd layout=$flow_dir/route.def -rd image=$flow_dir/images/routing_map.png \
    -rd report=$flow_dir/reports/routing_map.txt -r flow/routing_map.py
