# Ludvika-RTAG route probe: a short global route of a placed database
#
# Judges a placement before the tree and routing stages are run: the route
# stage's layers and adjustments, three congestion iterations, and the
# congestion report, which flow/congestion_map.py draws. Nothing is
# written back to the database.

set stage_input [expr {[info exists ::env(PROBE_DB)] ? $::env(PROBE_DB) : "build/flow/place.odb"}]
set probe_dir [expr {[info exists ::env(PROBE_DIR)] ? $::env(PROBE_DIR) : "build/probe"}]
set stage_corner slow
set ::clock_tree_built 0
source flow/load_corner.tcl
file mkdir $probe_dir

# The route stage's layers and adjustments (flow/route.tcl)
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.10
global_route -congestion_iterations 3 -congestion_report_file $probe_dir/congestion.rpt -allow_congestion -verbose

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
