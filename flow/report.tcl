# Ludvika-RTAG placed timing

set stage_input build/flow/place.odb
source flow/load.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
estimate_parasitics -placement

# Sum setup slack by path group at the slow corner
# Clocks are ideal until the tree is built. Groups are the capture clocks,
# and the bounded crossings and resets fall in the path delay group.
set summary {}
foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} continue
    set worst [find_timing_paths -path_delay max -scenes slow -path_group [list $group] -group_path_count 1]
    if {![llength $worst]} continue
    set wns [get_property [lindex $worst 0] slack]
    set tns 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay max -scenes slow -path_group [list $group] \
            -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        set tns [expr {$tns + [get_property $path slack]}]
        incr failing
    }
    set clocks [get_clocks -quiet $group]
    set share [expr {[llength $clocks] ? [format "%5.1f %%" [expr {100.0 * $wns / [get_property $clocks period]}]] : ""}]
    lappend summary [format "%-14s %9.3f %10.3f %8d   %s" $group $wns $tns $failing $share]
}

# Measure the slew at the SRAM address and mask pins
# The kit's limit there is 0.04 ns, which the pin drivers aim at.
set sram_slews {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![regexp {^(addr[01]|wmask0)\[} $name] || [$iterm getNet] eq "NULL"} continue
        set slew [get_property [get_pins "[$inst getName]/$name"] slew_max]
        lappend sram_slews [list $slew "[$inst getName]/$name"]
    }
}
set sram_slews [lsort -real -decreasing -index 0 $sram_slews]
set over 0
foreach entry $sram_slews {
    if {[lindex $entry 0] > 0.04} {
        incr over
    }
}

set report build/flow/reports/timing_slow.txt
set file [open $report w]
puts $file "setup at ss_100C_1v60, placed, ideal clocks"
puts $file ""
puts $file [format "%-14s %9s %10s %8s   %s" group "WNS ns" "TNS ns" failing "WNS of period"]
puts $file [join $summary \n]
puts $file ""
puts $file [format "SRAM address and mask pins: %d, %d over 0.04 ns, worst %.3f ns at %s" \
    [llength $sram_slews] $over {*}[lindex $sram_slews 0]]
puts $file ""
close $file

# Add the worst paths of each group
report_checks -path_delay max -scenes slow -group_path_count 2 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 >> $report
puts [exec head -n [expr {[llength $summary] + 4}] $report]
