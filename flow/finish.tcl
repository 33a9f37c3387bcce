# Ludvika-RTAG final views

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set stage_input [expr {[info exists ::env(STAGE_INPUT)] ? $::env(STAGE_INPUT) : "$flow_dir/eco.odb"}]
set stage_corner slow
set ::clock_tree_built 1
source flow/load_corner.tcl
source flow/utilization.tcl

# Check the database before writing it out
check_placement -verbose
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected} {
    error "finish: $unconnected supply pins are unconnected"
}

# Write the views
# The netlist leaves out fill, decap and tap cells, which carry no logic.
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {__(decap|fill|tapvpwrvgnd)_} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $flow_dir/final.v
write_verilog -include_pwr_gnd $flow_dir/final_pg.v

set report [open $flow_dir/reports/finish.txt w]
puts $report "instances              [llength [$block getInsts]]"
puts $report "utilization            [format %.2f [utilization $block]] %"
close $report
puts [exec cat $flow_dir/reports/finish.txt]
