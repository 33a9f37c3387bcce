# Ludvika-RTAG hold repair

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set stage_input $::env(STAGE_INPUT)
set stage_output $::env(STAGE_OUTPUT)
set stage_corner $::env(HOLD_CORNER)
set stage_mode $::env(HOLD_MODE)
set ::clock_tree_built 1
source flow/load_corner.tcl
source flow/utilization.tcl
estimate_parasitics -placement

# Free the scan enable in functional mode
# Held at 0, it would hide every shift path from hold repair, while the
# sign-off modes hold it again. test_mode stays held, so that the clock
# muxes keep the divided clocks. The shift pass then repairs the chains
# on the trees as scan shift runs them.
if {$stage_mode eq "func"} {
    unset_case_analysis [get_ports scan_en]
}

# Repair hold
# Crossings between clk_bx and the divided clocks are repaired in both
# directions like any other path.
set hold_margin 0.1

# Hold the forwarded clock in shift
# In scan shift out_clk is an output like any other, timed against a
# register at the mean clock arrival, and its hold check needs the
# forwarded clock to leave after that register's clock. The resizer can't
# delay a clock net, so the clk_out tree's test input gets clkbuf_4 cells
# at its mux, one at a time, until out_clk meets hold with the pass's
# margin; in func the mux passes the divided clock and the cells are idle.
# On run r28's placement out_clk missed hold in shift by 0.150 ns at ff and
# 0.171 ns at ss after the tree stage, which set the test input's chain
# from the tree means alone: the hclk tree arrives 0.58 ns late in shift
# through its 2 mm test wire, the chain is cut to whole clkbuf_4 steps,
# and the forwarded clock takes the early derate against the register's
# late one.
proc out_clk_hold_slack {} {
    set paths [find_timing_paths -to [get_ports out_clk] -path_delay min]
    if {[llength $paths] == 0} {
        error "no hold path to out_clk"
    }
    return [get_property [lindex $paths 0] slack]
}
if {$stage_mode eq "shift"} {
    set select [$block findInst [get_full_name [get_cells u_clocks?u_out_mux?u_select1]]]
    set input [$select findITerm A]
    set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
    set shift_delays 0
    while {[set slack [out_clk_hold_slack]] < $hold_margin} {
        if {$shift_delays >= 8} {
            error "out_clk still misses hold in shift by [format %.3f [expr {$hold_margin - $slack}]] ns after $shift_delays cells"
        }
        set name clk_out_shift_delay_${stage_corner}_$shift_delays
        set buffer [odb::dbInst_create $block $delay_master $name]
        set net [$input getNet]
        set delayed [odb::dbNet_create $block ${name}_out]
        $input disconnect
        $input connect $delayed
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $delayed
        lassign [$select getLocation] x y
        $buffer setLocation [expr {$x - 4 * ($shift_delays + 1) * [$block getDefUnits]}] $y
        $buffer setPlacementStatus PLACED
        incr shift_delays
        estimate_parasitics -placement
    }
    puts "out_clk: hold slack [format %.3f $slack] ns in shift after $shift_delays clkbuf_4 cells at the clk_out test input"
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
if {$stage_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# List the new hold cells
# The stage times setup through each of them in every mode and corner
# after the pass, and removes those on a failing path.
set file [open $flow_dir/reports/hold_${stage_mode}_${stage_corner}_hold_cells.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] && [string match hold* $name]} {
        puts $file $name
    }
}
close $file

# Legalise
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

# Report the stage
estimate_parasitics -placement
set report [open $flow_dir/reports/hold_${stage_mode}_$stage_corner.txt w]
puts $report "hold in $stage_mode at the $stage_corner corner after repair, estimated wires, margin $hold_margin ns"
puts $report "hold WNS               [format %.3f [worst_slack -min]] ns"
puts $report "hold TNS               [format %.3f [total_negative_slack -min]] ns"
puts $report "hold buffers           [llength [get_cells -quiet hold*]]"
puts $report "utilization            [format %.2f [utilization $block]] %"
close $report
puts [exec cat $flow_dir/reports/hold_${stage_mode}_$stage_corner.txt]

write_db $stage_output
if {[info exists ::env(STAGE_IMAGE)]} {
    write_def $flow_dir/cts.def
    exec klayout -zz -rd layout=$flow_dir/cts.def -rd image=$flow_dir/images/cts.png \
        -r flow/layout_image.py
}
