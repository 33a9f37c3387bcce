# Ludvika-RTAG clock trees

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set stage_input [expr {[info exists ::env(STAGE_INPUT)] ? $::env(STAGE_INPUT) : "$flow_dir/place.odb"}]
set stage_corner slow
source flow/load_corner.tcl
source flow/clock_sinks.tcl
estimate_parasitics -placement

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc find_inst {pattern} {
    set found [get_cells -quiet $pattern]
    if {[llength $found] != 1} {
        error "expected one instance for $pattern, found [llength $found]"
    }
    return [$::block findInst [get_full_name $found]]
}

# Add a clock buffer on a net
# The buffer drives a new net named after it with _out, since Verilog keeps
# cells and nets in one name space; the caller moves the sinks onto it.
proc add_buffer {master name input x y} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $::block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {[um $x] - $width / 2}] [um $y]
    $inst setPlacementStatus PLACED
    return $inst
}

proc output_net {inst} {
    return [[$inst findITerm X] getNet]
}

set clock_buffer sky130_fd_sc_hd__clkbuf_16
set clock_gates {}
foreach inst [$block getInsts] {
    if {[regexp {dlclkp} [[$inst getMaster] getName]]} {
        lappend clock_gates $inst
    }
}

# Split clk_bx below the dividers
# The dividers and the two hub clock muxes stay on the pin's own net. Every
# other clk_bx sink moves behind a delay chain at the pin, which is later
# set to the divider and mux delay, so that clk_bx and the divided clocks
# arrive together at the crossing registers.
set bx_net [[$block findBTerm clk_bx] getNet]
set hub_cells {}
foreach pattern {u_clocks?div_mem_q* u_clocks?div_out_q* u_clocks?u_mem_mux?u_cell u_clocks?u_out_mux?u_cell} {
    lappend hub_cells [[find_inst $pattern] getName]
}
set bx_pin [[lindex [[$block findBTerm clk_bx] getBPins] 0] getBBox]
set bx_x [expr {[microns [$bx_pin xMin]] - 30.0}]
set bx_y [microns [$bx_pin yMin]]
set bx_first [add_buffer $clock_buffer clk_bx_delay_0 $bx_net $bx_x $bx_y]
set bx_root [output_net $bx_first]
foreach iterm [$bx_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [$inst getName] in $hub_cells || $inst eq $bx_first} continue
    $iterm disconnect
    $iterm connect $bx_root
}
puts "clk_bx: [expr {[$bx_root getITermCount] - 1}] sinks behind the delay chain"

# Routing grid for the trunks
# A coarse grid over the die, blocked over the macros with their halo and
# outside the L core. Trunks run in the channels and the central band.
set grid_pitch 20.0
set grid_columns [expr {int(ceil($die_width / $grid_pitch))}]
set grid_rows [expr {int(ceil($die_height / $grid_pitch))}]
set notch_x [expr {$die_width - $notch_width}]
array set blocked {}
for {set c 0} {$c < $grid_columns} {incr c} {
    for {set r 0} {$r < $grid_rows} {incr r} {
        set x [expr {($c + 0.5) * $grid_pitch}]
        set y [expr {($r + 0.5) * $grid_pitch}]
        set outside [expr {$x < $core_margin || $y < $core_margin || $x > $die_width - $core_margin || \
            $y > $die_height - $core_margin || ($x > $notch_x - $core_margin && $y < $notch_height + $core_margin)}]
        if {$outside} {
            set blocked($c,$r) 1
        }
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set left [expr {int(floor(([microns [$box xMin]] - $macro_halo) / $grid_pitch))}]
    set right [expr {int(floor(([microns [$box xMax]] + $macro_halo) / $grid_pitch))}]
    set bottom [expr {int(floor(([microns [$box yMin]] - $macro_halo) / $grid_pitch))}]
    set top [expr {int(floor(([microns [$box yMax]] + $macro_halo) / $grid_pitch))}]
    for {set c $left} {$c <= $right} {incr c} {
        for {set r $bottom} {$r <= $top} {incr r} {
            set blocked($c,$r) 1
        }
    }
}

proc grid_cell {x y} {
    return "[expr {int($x / $::grid_pitch)}],[expr {int($y / $::grid_pitch)}]"
}

proc cell_point {cell} {
    lassign [split $cell ,] c r
    return [list [expr {($c + 0.5) * $::grid_pitch}] [expr {($r + 0.5) * $::grid_pitch}]]
}

proc inside_grid {c r} {
    return [expr {$c >= 0 && $r >= 0 && $c < $::grid_columns && $r < $::grid_rows}]
}

# Move a point off the macros to the nearest free grid cell
proc free_cell {x y} {
    set start [grid_cell $x $y]
    set seen($start) 1
    set frontier [list $start]
    while {[llength $frontier]} {
        set next {}
        foreach cell $frontier {
            if {![info exists ::blocked($cell)]} {
                return $cell
            }
            lassign [split $cell ,] c r
            foreach {dc dr} {1 0 -1 0 0 1 0 -1} {
                set n "[expr {$c + $dc}],[expr {$r + $dr}]"
                if {[info exists seen($n)] || ![inside_grid {*}[split $n ,]]} continue
                set seen($n) 1
                lappend next $n
            }
        }
        set frontier $next
    }
    error "no free grid cell near $x $y"
}

# Join a tap to the trunk
# A breadth-first search from the tap reaches the nearest cell of the trunk
# so far; the path found becomes a new branch. tree(cell) is the cell's
# parent toward the hub.
proc attach {start} {
    upvar #0 tree tree
    if {[info exists tree($start)]} {
        return
    }
    set previous($start) ""
    set frontier [list $start]
    while {[llength $frontier]} {
        set next {}
        foreach cell $frontier {
            lassign [split $cell ,] c r
            foreach {dc dr} {1 0 -1 0 0 1 0 -1} {
                set n "[expr {$c + $dc}],[expr {$r + $dr}]"
                if {[info exists previous($n)] || [info exists ::blocked($n)]} continue
                if {![inside_grid {*}[split $n ,]]} continue
                set previous($n) $cell
                if {[info exists tree($n)]} {
                    set at $cell
                    set up $n
                    while {$at ne ""} {
                        set tree($at) $up
                        set up $at
                        set at $previous($at)
                    }
                    return
                }
                lappend next $n
            }
        }
        set frontier $next
    }
    error "tap at $start can't reach the trunk"
}

# Build a clock's trunk
# Sinks are grouped into taps on a square pitch, with the clock gates of
# each square on a tap of their own, because the tree below a gate makes
# its registers later than the plain ones beside it and only whole taps
# can be balanced. The trunk runs from its
# root through the channels to every tap, with a clkbuf_16 repeater every
# trunk_spacing um of wire and one clkbuf_16 at each tap, which the tree
# builder then drives its leaves from. At the slow corner a clkbuf_16 stage
# costs about 0.3 ns before any load, so the repeaters stand far apart.
set tap_pitch 250.0
set trunk_spacing 600.0
set driver_wire 1000.0
proc build_trunk {clock root_net} {
    global tree children
    array unset tree
    array unset children
    lassign [pin_centre [$root_net getFirstOutput]] x y
    set hub [free_cell $x $y]
    set tree($hub) ""

    set groups {}
    foreach iterm [$root_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [pin_centre $iterm] sx sy
        set key "[expr {int($sx / $::tap_pitch)}],[expr {int($sy / $::tap_pitch)}]"
        if {[regexp {dlclkp} [[[$iterm getInst] getMaster] getName]]} {
            append key ",gated"
        }
        dict lappend groups $key [list $iterm $sx $sy]
    }

    # Place the taps at their sinks' centroids, nearest first
    set taps {}
    dict for {key members} $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach member $members {
            set sum_x [expr {$sum_x + [lindex $member 1]}]
            set sum_y [expr {$sum_y + [lindex $member 2]}]
        }
        set cx [expr {$sum_x / [llength $members]}]
        set cy [expr {$sum_y / [llength $members]}]
        set cell [free_cell $cx $cy]
        lassign [cell_point $cell] px py
        lappend taps [list [expr {abs($px - $x) + abs($py - $y)}] $cell $members]
    }
    set taps [lsort -real -index 0 $taps]
    foreach tap $taps {
        attach [lindex $tap 1]
    }
    foreach cell [array names tree] {
        if {$tree($cell) ne ""} {
            lappend children($tree($cell)) $cell
        }
    }
    set tap_at {}
    foreach tap $taps {
        dict lappend tap_at [lindex $tap 1] [lindex $tap 2]
    }

    # Walk the trunk from the hub, placing repeaters and tap buffers
    set count 0
    set root [add_buffer $::clock_buffer ${clock}_trunk_$count $root_net {*}[cell_point $hub]]
    set stack [list [list $hub [output_net $root] 0.0]]
    set wire [dict create [[output_net $root] getName] 0.0]
    set tap_count 0
    set tap_nets {}
    set tap_sinks {}
    while {[llength $stack]} {
        lassign [lindex $stack end] cell net distance
        set stack [lrange $stack 0 end-1]
        set kids [expr {[info exists children($cell)] ? $children($cell) : {}}]
        dict set wire [$net getName] [expr {[dict get $wire [$net getName]] + $::grid_pitch}]
        set loaded [expr {[dict get $wire [$net getName]] >= $::driver_wire && $distance >= $::trunk_spacing / 3}]
        if {($distance >= $::trunk_spacing || $loaded) && [llength $kids]} {
            incr count
            set net [output_net [add_buffer $::clock_buffer ${clock}_trunk_$count $net {*}[cell_point $cell]]]
            dict set wire [$net getName] 0.0
            set distance 0.0
        }
        if {[dict exists $tap_at $cell]} {
            foreach members [dict get $tap_at $cell] {
                set tap [add_buffer $::clock_buffer ${clock}_tap_$tap_count $net {*}[cell_point $cell]]
                set tap_net [output_net $tap]
                foreach member $members {
                    set iterm [lindex $member 0]
                    $iterm disconnect
                    $iterm connect $tap_net
                    dict set tap_sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$tap getName]
                }
                lappend tap_nets [$tap_net getName]
                incr tap_count
            }
        }
        foreach kid $kids {
            lappend stack [list $kid $net [expr {$distance + $::grid_pitch}]]
        }
    }
    puts "$clock: [llength [array names tree]] trunk cells, [expr {$count + 1}] repeaters, $tap_count taps"
    return [list $tap_nets $tap_sinks]
}

set tap_nets {}
set tap_sinks {}
set tap_clock {}
foreach {clock pattern} {clk_mem u_clocks?u_mem_mux?u_cell clk_out u_clocks?u_out_mux?u_cell clk_bx ""} {
    set root_net [expr {$pattern eq "" ? $bx_root : [[[find_inst $pattern] findITerm X] getNet]}]
    lassign [build_trunk $clock $root_net] nets sinks
    lappend tap_nets {*}$nets
    set tap_sinks [dict merge $tap_sinks $sinks]
    foreach tap [lsort -unique [dict values $sinks]] {
        dict set tap_clock $tap $clock
    }
}

# Build the leaves
# Only the listed nets get a tree: taps and gated clocks with more sinks
# than a clkbuf_16 or an sdlclkp_4 drives within the slew limit, and hclk
# from its mux. Smaller ones are driven directly, which saves the tree
# builder's root and level buffers. The trunks are left as placed.
set direct_sinks 32
set strong_gate [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set host_net [[[find_inst u_clocks?u_host_mux?u_cell] findITerm X] getNet]
set leaf_nets [list [$host_net getName]]
set direct 0
foreach name $tap_nets {
    if {[[$block findNet $name] getITermCount] - 1 > $direct_sinks} {
        lappend leaf_nets $name
    } else {
        incr direct
    }
}
foreach gate $clock_gates {
    $gate swapMaster $strong_gate
    set gated [[$gate findITerm GCLK] getNet]
    if {[$gated getITermCount] - 1 > $direct_sinks} {
        lappend leaf_nets [$gated getName]
    } else {
        incr direct
    }
}
puts "leaves: [llength $leaf_nets] nets for the tree builder, $direct driven directly"
clock_tree_synthesis -clk_nets [join $leaf_nets " "] -root_buf $clock_buffer \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable -apply_ndr none

# Propagate the clocks and set the port budgets on the tree
set ::clock_tree_built 1
read_sdc $stage_sdc

# Legalise the tree
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# Balance the taps
# Within clk_bx and within the divided clocks together, each tap whose
# mean sink latency lies more than one delay step below the latest tap
# gets clkbuf_4 cells ahead of its buffer. The step is measured again
# after each round.
set delay_cell sky130_fd_sc_hd__clkbuf_4
set delay_step 0.30
set delay_count 0
proc tap_means {} {
    set sums {}
    dict for {clock pins} [sink_latencies] {
        dict for {pin latency} $pins {
            set tap [tap_of $pin $::tap_sinks]
            if {$tap ne ""} {
                dict lappend sums $tap $latency
            }
        }
    }
    return [dict map {tap values} $sums {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

proc delay_ahead {inst count} {
    set input [$inst findITerm A]
    set net [$input getNet]
    lassign [pin_centre $input] x y
    $input disconnect
    for {set i 0} {$i < $count} {incr i} {
        set buffer [add_buffer $::delay_cell clock_delay_$::delay_count $net [expr {$x - 4.0 * ($i + 1)}] $y]
        set net [output_net $buffer]
        incr ::delay_count
    }
    $input connect $net
}

set added {}
for {set round 0} {$round < 3} {incr round} {
    set means [tap_means]
    if {[dict size $added]} {
        set shifts {}
        dict for {tap count} $added {
            lappend shifts [expr {([dict get $means $tap] - [dict get $previous $tap]) / $count}]
        }
        set delay_step [expr {max(0.1, [tcl::mathop::+ {*}$shifts] / [llength $shifts])}]
    }
    set previous $means
    set added {}
    foreach group {{clk_mem clk_out} {clk_bx}} {
        set latest 0.0
        dict for {tap mean} $means {
            if {[dict get $tap_clock $tap] in $group} {
                set latest [expr {max($latest, $mean)}]
            }
        }
        dict for {tap mean} $means {
            if {[dict get $tap_clock $tap] ni $group} continue
            set count [expr {int(($latest - $mean) / $delay_step)}]
            if {$count > 0} {
                delay_ahead [$block findInst $tap] $count
                dict set added $tap $count
            }
        }
        puts "balance round $round, [join $group {, }]: latest tap [format %.3f $latest] ns, step [format %.3f $delay_step] ns"
    }
    if {![dict size $added]} break
    detailed_placement
    estimate_parasitics -placement
}

# Set the clk_bx delay chain
# The chain grows until the mean clk_bx latency reaches the mean of the
# divided clocks' registers.
proc domain_mean {latencies patterns} {
    set values {}
    dict for {clock pins} $latencies {
        foreach pattern $patterns {
            if {[string match $pattern $clock]} {
                dict for {pin latency} $pins {
                    if {![string match *u_macro* $pin]} {
                        lappend values $latency
                    }
                }
            }
        }
    }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

for {set round 0} {$round < 3} {incr round} {
    set latencies [sink_latencies]
    set target [domain_mean $latencies {clk_mem* clk_out*}]
    set bx_mean [domain_mean $latencies clk_bx]
    puts "clk_bx chain round $round: clk_bx mean [format %.3f $bx_mean] ns, divided mean [format %.3f $target] ns"
    set count [expr {int(($target - $bx_mean) / $delay_step + 0.5)}]
    if {$count <= 0} break
    delay_ahead $bx_first $count
    detailed_placement
    estimate_parasitics -placement
}

# Repair setup at the slow corner
# Clock nets are left as built.
repair_timing -setup -setup_margin 0.0 -repair_tns 100
detailed_placement
check_placement -verbose
global_connect

# Report the trees
set latencies [sink_latencies]
set report [open $flow_dir/reports/cts.txt w]
puts $report "clock latency at ss_100C_1v60 after setup repair, estimated wires"
puts $report [format "%-10s %7s %9s %9s %9s" clock sinks "min ns" "mean ns" "max ns"]
dict for {clock pins} $latencies {
    set values [dict values $pins]
    puts $report [format "%-10s %7d %9.3f %9.3f %9.3f" $clock [llength $values] [tcl::mathfunc::min {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}
puts $report ""
puts $report "trunk and tap buffers  [llength [get_cells -quiet {clk_mem_t* clk_out_t*}]]"
puts $report "delay buffers          $delay_count"
puts $report "setup WNS              [format %.3f [worst_slack -max]] ns"
puts $report "setup TNS              [format %.3f [total_negative_slack -max]] ns"
close $report
puts [exec cat $flow_dir/reports/cts.txt]

write_db $flow_dir/tree.odb
