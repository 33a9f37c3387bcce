# Ludvika-RTAG route probe: a global route of a placed database
#
# Judges a placement before the routing stage is run: the route stage's
# layers and adjustments, three congestion iterations unless
# PROBE_ITERATIONS gives more, and the congestion report, which
# flow/congestion_map.py draws. Nothing is written back to the database.
# PROBE_DB names another database; the tree database (build/flow/cts.odb)
# carries the clock nets and gate copies that the placed one lacks. Three
# iterations did not separate the placements of run r28, and only the
# route stage's 50 did: 3 tracks of overflow on run r28's placed database
# against 4,106 on run r29's tree database.

set stage_input [expr {[info exists ::env(PROBE_DB)] ? $::env(PROBE_DB) : "build/flow/place.odb"}]
set probe_dir [expr {[info exists ::env(PROBE_DIR)] ? $::env(PROBE_DIR) : "build/probe"}]
set stage_corner slow
set ::clock_tree_built 0
source flow/load_corner.tcl
file mkdir $probe_dir

# The route stage's layers and adjustments (flow/route.tcl)
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set probe_iterations [expr {[info exists ::env(PROBE_ITERATIONS)] ? $::env(PROBE_ITERATIONS) : 3}]
if {![string is integer -strict $probe_iterations] || $probe_iterations < 1} {
    error "route probe: PROBE_ITERATIONS must be a positive whole number, not '$probe_iterations'"
}
global_route -congestion_iterations $probe_iterations -congestion_report_file $probe_dir/congestion.rpt -allow_congestion -verbose

# Macro outlines for the map
set file [open $probe_dir/macros.txt w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $file [format "%s %.1f %.1f %.1f %.1f" [$inst getName] [expr {[$box xMin] / double($dbu)}] \
            [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
close $file
puts "route probe: wrote $probe_dir/congestion.rpt and $probe_dir/macros.txt"
