# Stage start

source flow/settings.tcl
set_thread_count 4

# Read the corners
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_libs [glob build/flow/views/*.lib]
define_corners slow fast
foreach lib [list $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib {*}$sram_libs] {
    read_liberty -corner slow $lib
}
foreach lib [list $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib {*}$sram_libs] {
    read_liberty -corner fast $lib
}

# Read the previous stage
read_db $stage_input
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
foreach pattern $dont_use_cells {
    set_dont_use [get_lib_cells */$pattern]
}

read_sdc constraints/ludvika_rtag_func.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

file mkdir build/flow/reports build/flow/images

# Measure utilization over the L core
# Cells, taps and macros count, as sign-off counts them, over the core
# polygon inside its margin.
proc core_figures {block} {
    set points [odb::Polygon_getPoints [$block getCoreAreaPolygon]]
    set count [$points size]
    set twice_area 0.0
    for {set i 0} {$i < $count} {incr i} {
        set a [$points get $i]
        set b [$points get [expr {($i + 1) % $count}]]
        set twice_area [expr {$twice_area + double([$a getX]) * [$b getY] - double([$b getX]) * [$a getY]}]
    }
    set figures [dict create core_area [expr {abs($twice_area) / 2.0 / $::dbu / $::dbu}] \
        cell_area 0.0 macro_area 0.0 cells 0 macros 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * double([$master getHeight]) / $::dbu / $::dbu}]
        set kind [expr {[$master isBlock] ? "macro" : "cell"}]
        dict set figures ${kind}_area [expr {[dict get $figures ${kind}_area] + $area}]
        dict incr figures ${kind}s
    }
    dict set figures utilization [expr {100.0 * ([dict get $figures cell_area] + \
        [dict get $figures macro_area]) / [dict get $figures core_area]}]
    return $figures
}
