# Stage start, one corner and one mode

# With both corners in one session, a divided clock takes the slow
# corner's latency up to its divider at the fast corner as well, which
# hides clk_mem to clk_bx hold misses. Stages after the tree therefore
# load one corner a session, as sign-off does.
source flow/settings.tcl
set_thread_count 4

if {![info exists flow_dir]} {
    set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
}
if {![info exists stage_mode]} {
    set stage_mode func
}
file mkdir $flow_dir/reports $flow_dir/images

# Read the corner
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corner_lib [dict get {slow sky130_fd_sc_hd__ss_100C_1v60.lib typical sky130_fd_sc_hd__tt_025C_1v80.lib
    fast sky130_fd_sc_hd__ff_n40C_1v95.lib} $stage_corner]
define_corners $stage_corner
foreach lib [list $cell_libs/$corner_lib {*}[glob build/flow/views/*.lib]] {
    read_liberty $lib
}

# Read the previous stage
read_db $stage_input
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
foreach pattern $dont_use_cells {
    set_dont_use [get_lib_cells */$pattern]
}

source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# Read the constraints
# A session that reads extracted parasitics reads the SDC after them,
# because the port budgets follow the clock arrivals at the registers.
set stage_sdc constraints/ludvika_rtag_$stage_mode.sdc
if {![info exists stage_sdc_after_parasitics]} {
    read_sdc $stage_sdc
}
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
