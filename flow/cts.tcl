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
    [output_pin $inst] connect $output
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {[um $x] - $width / 2}] [um $y]
    $inst setPlacementStatus PLACED
    return $inst
}

proc output_pin {inst} {
    set pin [$inst findITerm X]
    return [expr {$pin eq "NULL" ? [$inst findITerm Y] : $pin}]
}

proc output_net {inst} {
    return [[output_pin $inst] getNet]
}

set clock_buffer sky130_fd_sc_hd__clkbuf_16
set clock_gates {}
foreach inst [$block getInsts] {
    if {[regexp {dlclkp} [[$inst getMaster] getName]]} {
        lappend clock_gates $inst
    }
}

# Size the dividers and the clock muxes
# Every divided clock starts with a divider's clock-to-output delay. At
# its 10 fF load sdfxtp_2 is the fastest scan flop at ss (0.68 ns, against
# 0.71 ns for sdfxtp_4). The mux's output NAND drives the first trunk
# inverter (41 fF), and a nand2_8 there brings the latest divided sink
# 0.03 ns earlier than the netlist's nand2_4 (run r18's placement, ss).
foreach pattern {u_clocks?div_mem_q* u_clocks?div_out_q*} {
    [find_inst $pattern] swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__sdfxtp_2]
}
foreach pattern {u_clocks?u_mem_mux?u_cell u_clocks?u_out_mux?u_cell} {
    [find_inst $pattern] swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__nand2_8]
}

# Split clk_bx below the dividers
# The dividers and the lockup latch that follows them in their scan chain
# hang on a clkbuf_8 beside the pin, since sign-off wants a tree between a
# clock port and its registers. Every other clk_bx sink moves behind a
# clkbuf_16 of its own at the pin, the root of the clk_bx tree.
set bx_net [[$block findBTerm clk_bx] getNet]
set bx_pin [[lindex [[$block findBTerm clk_bx] getBPins] 0] getBBox]
set bx_x [expr {[microns [$bx_pin xMin]] - 30.0}]
set bx_y [microns [$bx_pin yMin]]
set hub_cells {}
foreach pattern {u_clocks?div_mem_q* u_clocks?div_out_q*} {
    set divider [find_inst $pattern]
    lappend hub_cells [$divider getName]
    foreach iterm [[[$divider findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [regexp {dlx} [[[$iterm getInst] getMaster] getName]]} {
            lappend hub_cells [[$iterm getInst] getName]
        }
    }
}
set hub_buffer [add_buffer sky130_fd_sc_hd__clkbuf_8 clk_bx_hub $bx_net [expr {$bx_x + 15.0}] $bx_y]
set bx_first [add_buffer $clock_buffer clk_bx_delay_0 $bx_net $bx_x $bx_y]
set bx_root [output_net $bx_first]
foreach iterm [$bx_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || $inst eq $bx_first || $inst eq $hub_buffer} continue
    $iterm disconnect
    $iterm connect [expr {[$inst getName] in $hub_cells ? [output_net $hub_buffer] : $bx_root}]
}

# Free the muxes' test inputs
# They are fed later by chains of their own, and until then their wires
# would load the clk_bx root and upset the balance.
foreach pattern {u_clocks?u_mem_mux?u_select1 u_clocks?u_out_mux?u_select1 u_clocks?u_host_mux?u_select1} {
    [[find_inst $pattern] findITerm A] disconnect
}
puts "clk_bx: [expr {[$bx_root getITermCount] - 1}] sinks behind its root buffer"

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
# A breadth-first search from the tap reaches the trunk so far, and the path
# found becomes a new branch. The branch joins the nearest trunk cell whose
# path on to the hub, the search's own steps and the trunk's steps from that
# cell, is at most detour_steps longer than the shortest such path, so that
# branches still share the trunk. Joined at the first trunk cell reached, a
# tap west of the hub took a branch that ran 350 um north and back, seven
# inverters out, and the finder's registers were the latest of clk_mem at
# 4.11 ns before the balance (run r38's placement). tree(cell) is the cell's
# parent toward the hub and depth(cell) its steps to the hub.
set detour_steps 10

proc attach {start} {
    upvar #0 tree tree depth depth
    if {[info exists tree($start)]} {
        return
    }
    set previous($start) ""
    set frontier [list $start]
    set steps 0
    set reached {}
    set shortest ""
    while {[llength $frontier] && ($shortest eq "" || $steps < $shortest)} {
        incr steps
        set next {}
        foreach cell $frontier {
            lassign [split $cell ,] c r
            foreach {dc dr} {1 0 -1 0 0 1 0 -1} {
                set n "[expr {$c + $dc}],[expr {$r + $dr}]"
                if {[info exists previous($n)] || [info exists ::blocked($n)]} continue
                if {![inside_grid {*}[split $n ,]]} continue
                set previous($n) $cell
                if {[info exists tree($n)]} {
                    set cost [expr {$steps + $depth($n)}]
                    lappend reached [list $n $cost]
                    if {$shortest eq "" || $cost < $shortest} {
                        set shortest $cost
                    }
                    continue
                }
                lappend next $n
            }
        }
        set frontier $next
    }
    if {$shortest eq ""} {
        error "tap at $start can't reach the trunk"
    }

    # Take the first cell reached within the detour allowance
    foreach candidate $reached {
        lassign $candidate join cost
        if {$cost <= $shortest + $::detour_steps} break
    }
    set up $join
    set level $depth($join)
    for {set at $previous($join)} {$at ne ""} {set at $previous($at)} {
        incr level
        set tree($at) $up
        set depth($at) $level
        set up $at
    }
}

# Split sinks into clusters of at most limit
# Each list member is {iterm x y}. A group over the limit, or wider and
# taller together than span um, is cut across its longer side into two
# parts sized for whole clusters, so clusters stay compact and close to
# the limit.
proc split_sinks {members limit {span 1e9}} {
    set count [expr {([llength $members] + $limit - 1) / $limit}]
    set xs [lmap member $members {lindex $member 1}]
    set ys [lmap member $members {lindex $member 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count <= 1 && $width + $height > $span && [llength $members] > 1} {
        set count 2
    }
    if {$count <= 1} {
        return [list $members]
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $index $members]
    set cut [expr {round([llength $sorted] * ($count / 2) / double($count))}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $limit $span] \
        [split_sinks [lrange $sorted $cut end] $limit $span]]
}

proc centroid {members} {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
        set sum_x [expr {$sum_x + [lindex $member 1]}]
        set sum_y [expr {$sum_y + [lindex $member 2]}]
    }
    return [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

proc move_sinks {members net} {
    foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $net
    }
}

proc net_sinks {net} {
    set members {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend members [list $iterm {*}[pin_centre $iterm]]
    }
    return $members
}

# Split the clock gates
# A gate drives its registers directly, so that a gated register sits
# as many stages below its tap as a plain one below its leaf buffer. A
# gate with more registers than one sdlclkp_4 drives within the clock-pin
# slew limit is copied, each copy taking a compact group of them and the
# same clock, enable and test-enable nets. Up to ten registers within
# 70 um keep the slew at the typical corner under its 150 ps limit.
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set gate_sinks 10
set gate_span 70.0
set gate_copies 0
foreach gate $clock_gates {
    $gate swapMaster $gate_master
    set gated [[$gate findITerm GCLK] getNet]
    set clusters [split_sinks [net_sinks $gated] $gate_sinks $gate_span]
    [$gate findITerm GCLK] disconnect
    set count 0
    foreach cluster $clusters {
        set copy $gate
        if {$count > 0} {
            set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy_$count"]
            foreach pin {CLK GATE SCE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            incr gate_copies
        }
        set gclk [expr {$count == 0 ? $gated : [odb::dbNet_create $block "[$gate getName]_copy_${count}_gclk"]}]
        $gclk setSigType CLOCK
        [$copy findITerm GCLK] connect $gclk
        move_sinks $cluster $gclk
        lassign [centroid $cluster] x y
        $copy setLocation [expr {[um $x] - [[$copy getMaster] getWidth] / 2}] [um $y]
        $copy setPlacementStatus PLACED
        incr count
    }
}
puts "clock gates: [llength $clock_gates] in the netlist, $gate_copies copies added"

# Drive the leaves
# Plain sinks of each tap square are grouped into clusters, each driven
# by a leaf buffer at its centre. Gates and the SRAM clock pins hang one
# stage below the tap like a leaf buffer, the SRAM pins each through a
# driver of their own.
set tap_pitch 250.0
set leaf_sinks 24
set leaf_span 160.0
set leaf_buffer sky130_fd_sc_hd__clkbuf_16
set small_leaf sky130_fd_sc_hd__clkbuf_8
set small_cluster 8
set macro_driver sky130_fd_sc_hd__clkbuf_8
set leaf_count 0
proc build_leaves {clock root_net} {
    set squares {}
    foreach member [net_sinks $root_net] {
        set iterm [lindex $member 0]
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {dlclkp} $master]} continue
        if {[[$inst getMaster] isBlock]} {
            lassign [lrange $member 1 2] x y
            set driver [add_buffer $::macro_driver ${clock}_leaf_$::leaf_count $root_net $x $y]
            incr ::leaf_count
            move_sinks [list $member] [output_net $driver]
            continue
        }
        lassign [lrange $member 1 2] x y
        dict lappend squares "[expr {int($x / $::tap_pitch)}],[expr {int($y / $::tap_pitch)}]" $member
    }
    dict for {square members} $squares {
        foreach cluster [split_sinks $members $::leaf_sinks $::leaf_span] {
            set master [expr {[llength $cluster] <= $::small_cluster ? $::small_leaf : $::leaf_buffer}]
            set leaf [add_buffer $master ${clock}_leaf_$::leaf_count $root_net {*}[centroid $cluster]]
            incr ::leaf_count
            move_sinks $cluster [output_net $leaf]
        }
    }
}

# Build a clock's trunk
# The first-level loads (leaf buffers, gates and SRAM drivers) are grouped
# into taps on a square pitch, at most tap_loads to a tap. The trunk runs
# from its root through the channels to every tap, with a clkinv_16
# repeater wherever the net reaches trunk_load pF or trunk_spacing um of
# wire, and one clkbuf_16 or clkinv_8 at each tap. A side branch longer
# than branch_steps grid cells, but shorter than the main branch, starts
# with a clkinv_16 of its own, so that its wire does not load the path to
# the farthest taps, which sets the insertion delay of the whole tree.
# Two long branches whose reach is within tie_steps grid cells each start
# with a clkinv_16 where they part.
# A clkbuf_16 there cost 0.46 ns at ss against 0.22 ns for the inverter,
# and put the finder's registers, about 1.1 mm from the dividers, latest
# of all clk_mem sinks at 3.896 ns before balancing (run r27's placement).
set tap_loads 12
set trunk_cell sky130_fd_sc_hd__clkinv_16
set tap_inverter sky130_fd_sc_hd__clkinv_8
set trunk_spacing 500.0
set trunk_load 0.12
set branch_steps 10
set tie_steps 10
set branch_cell sky130_fd_sc_hd__clkinv_16
set step_load [expr {$grid_pitch * 0.000215}]

proc input_load {master} {
    set pin [get_lib_pins -quiet */$master/A]
    if {[llength $pin] == 0} {
        error "no input pin A on $master"
    }
    return [get_property [lindex $pin 0] capacitance]
}

proc build_trunk {clock root_net {pitch ""}} {
    global tree depth children below reach
    set pitch [expr {$pitch eq "" ? $::tap_pitch : $pitch}]
    array unset tree
    array unset depth
    array unset children
    array unset below
    array unset reach
    lassign [pin_centre [$root_net getFirstOutput]] x y
    set hub [free_cell $x $y]
    set tree($hub) ""
    set depth($hub) 0

    set squares {}
    foreach member [net_sinks $root_net] {
        lassign [lrange $member 1 2] sx sy
        dict lappend squares "[expr {int($sx / $pitch)}],[expr {int($sy / $pitch)}]" $member
    }

    # Place the taps at their loads' centroids, nearest first
    set taps {}
    dict for {square members} $squares {
        foreach cluster [split_sinks $members $::tap_loads] {
            set cell [free_cell {*}[centroid $cluster]]
            lassign [cell_point $cell] px py
            lappend taps [list [expr {abs($px - $x) + abs($py - $y)}] $cell $cluster]
        }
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

    # Measure each subtree
    # below is the trunk length under a cell and reach its longest path
    # down, both in grid cells.
    set order [list $hub]
    for {set i 0} {$i < [llength $order]} {incr i} {
        set cell [lindex $order $i]
        if {[info exists children($cell)]} {
            lappend order {*}$children($cell)
        }
    }
    foreach cell [lreverse $order] {
        set below($cell) 0
        set reach($cell) 0
        if {![info exists children($cell)]} continue
        foreach kid $children($cell) {
            set below($cell) [expr {$below($cell) + $below($kid) + 1}]
            set reach($cell) [expr {max($reach($cell), $reach($kid) + 1)}]
        }
        set children($cell) [lsort -command {apply {{a b} {expr {$::reach($b) - $::reach($a)}}}} $children($cell)]
    }
    set tap_at {}
    foreach tap $taps {
        dict lappend tap_at [lindex $tap 1] [lindex $tap 2]
    }

    # Walk the trunk from the hub, placing repeaters and taps
    # The repeaters are inverters, which switch faster than a two-stage
    # buffer of the same drive. A repeater starts where the net so far
    # (wire and pins) reaches trunk_load pF or the wire from the last one
    # reaches trunk_spacing um. A tap behind an odd number of inverters is
    # an inverter too, so that every leaf sees the clock's own polarity.
    # The walk follows each net's longest branch first, so that the path to
    # the farthest taps takes the net's budget, and a side branch that
    # comes later, with the net already full, starts with a repeater of its
    # own. Walked shortest first, two 500 um branches along the notch edge
    # used up the root net, the path north took a second inverter 25 um
    # from the first, and the farthest taps sat seven inverters out (run
    # r27's placement).
    set count 0
    set root [add_buffer $::trunk_cell ${clock}_trunk_$count $root_net {*}[cell_point $hub]]
    set stack [list [list $hub [output_net $root] 0.0 1]]
    set load [dict create [[output_net $root] getName] 0.0]
    set tap_count 0
    set tap_sinks {}
    while {[llength $stack]} {
        lassign [lindex $stack end] cell net distance inverted
        set stack [lrange $stack 0 end-1]
        set kids [expr {[info exists children($cell)] ? $children($cell) : {}}]
        dict set load [$net getName] [expr {[dict get $load [$net getName]] + $::step_load}]
        if {([dict get $load [$net getName]] >= $::trunk_load || $distance >= $::trunk_spacing) && [llength $kids]} {
            incr count
            dict set load [$net getName] [expr {[dict get $load [$net getName]] + [input_load $::trunk_cell]}]
            set net [output_net [add_buffer $::trunk_cell ${clock}_trunk_$count $net {*}[cell_point $cell]]]
            dict set load [$net getName] 0.0
            set distance 0.0
            set inverted [expr {!$inverted}]
        }
        if {[dict exists $tap_at $cell]} {
            foreach members [dict get $tap_at $cell] {
                set master [expr {$inverted ? $::tap_inverter : $::clock_buffer}]
                dict set load [$net getName] [expr {[dict get $load [$net getName]] + [input_load $master]}]
                set tap [add_buffer $master ${clock}_tap_$tap_count $net {*}[cell_point $cell]]
                set tap_net [output_net $tap]
                foreach member $members {
                    move_sinks [list $member] $tap_net
                    dict set tap_sinks "[[[lindex $member 0] getInst] getName]/[[[lindex $member 0] getMTerm] getName]" [$tap getName]
                }
                incr tap_count
            }
        }
        # Continue the longest branch on this net, and drive long side
        # branches through a repeater placed here, if they are shorter
        # than the longest by a repeater spacing, so that the repeater's
        # delay does not make them the latest
        # A long branch whose reach comes within tie_steps of the longest
        # is a second main branch: each of them then starts with a repeater
        # of its own here, as a side branch does. On run r27's placement
        # with padding (run r28) the two branches from the root reached
        # 2,300 and 2,240 um; the second took a repeater 17 um out, on a
        # root net that the first had filled, and did the same again 80 um
        # on, so bank 0's registers sat seven inverters out at 3.91 ns
        # before the balance, against 3.73 ns with the split.
        set first 1
        set spacing_steps [expr {$::trunk_spacing / $::grid_pitch}]
        set pushes {}
        set tied 0
        foreach kid [lrange $kids 1 end] {
            if {$below($kid) + 1 >= $::branch_steps && $reach($kid) + $::tie_steps >= $reach([lindex $kids 0])} {
                set tied 1
            }
        }
        foreach kid $kids {
            set long [expr {$below($kid) + 1 >= $::branch_steps}]
            if {($tied && $long && $reach($kid) + $::tie_steps >= $reach([lindex $kids 0])) || \
                    (!$first && $long && $reach($kid) + $spacing_steps <= $reach([lindex $kids 0]))} {
                incr count
                dict set load [$net getName] [expr {[dict get $load [$net getName]] + [input_load $::branch_cell]}]
                set side [output_net [add_buffer $::branch_cell ${clock}_trunk_$count $net {*}[cell_point $cell]]]
                dict set load [$side getName] 0.0
                lappend pushes [list $kid $side $::grid_pitch [expr {!$inverted}]]
            } else {
                lappend pushes [list $kid $net [expr {$distance + $::grid_pitch}] $inverted]
            }
            set first 0
        }
        lappend stack {*}[lreverse $pushes]
    }
    foreach cell [array names tree] {
        set ::trunk_cells($cell) 1
    }
    puts "$clock: [llength [array names tree]] trunk cells, [expr {$count + 1}] repeaters, $tap_count taps"
    return $tap_sinks
}

# Give the hub its own branch
# Both registers of every crossing sit in the hub region, near the root,
# and every one of them is lifted later. On a buffer of their own from the
# root they no longer load the trunks that reach the far sinks. In run r20,
# with them on the main trunks, the latest divided sink before lifting was
# 4.03 ns, against 3.91 ns on run r18's placement, and a clk_bx trunk to
# the west of the hub took ten stages.

# Hub taps
# The hub is dense with crossing ends, so its taps are drawn on half the
# pitch, which keeps the spread of arrivals under each tap smaller.
set hub_tap_pitch 125.0
set tap_sinks {}
set tap_clock {}
foreach {clock pattern} {clk_mem u_clocks?u_mem_mux?u_cell clk_out u_clocks?u_out_mux?u_cell
                         hclk u_clocks?u_host_mux?u_cell clk_bx ""} {
    set root_net [expr {$pattern eq "" ? $bx_root : [output_net [find_inst $pattern]]}]
    build_leaves $clock $root_net

    # Hold the hub's leaves aside while the main trunk is built
    set feed ""
    if {$clock ne "hclk"} {
        set feed [odb::dbNet_create $block ${clock}_hub_feed]
        foreach member [net_sinks $root_net] {
            lassign $member iterm x y
            if {[in_hub $x $y]} {
                $iterm disconnect
                $iterm connect $feed
            }
        }
    }
    set sinks [build_trunk $clock $root_net]
    set tap_sinks [dict merge $tap_sinks $sinks]
    foreach tap [lsort -unique [dict values $sinks]] {
        dict set tap_clock $tap $clock
    }

    # Build the hub's branch from its own buffer at the root
    if {$feed ne "" && ![llength [$feed getITerms]]} {
        odb::dbNet_destroy $feed
        set feed ""
    }
    if {$feed ne ""} {
        lassign [pin_centre [$root_net getFirstOutput]] x y
        set hub_root [add_buffer $clock_buffer ${clock}_hub_root $root_net $x $y]
        foreach iterm [$feed getITerms] {
            $iterm disconnect
            $iterm connect [output_net $hub_root]
        }
        odb::dbNet_destroy $feed
        set sinks [build_trunk ${clock}_hub [output_net $hub_root] $hub_tap_pitch]
        set tap_sinks [dict merge $tap_sinks $sinks]

        # Feed a divided hub branch from the mux itself
        # The divided hub taps carry crossing ends, which are lifted into a
        # window that their clk_bx partners follow, so a late hub tap sets
        # the clk_bx latest. Behind the hub root buffer the clk_mem hub taps
        # arrived at 3.16 to 3.53 ns before lifting, and clk_bx ended at
        # 3.463 ns; fed from the mux, with the hub's taps on hub_tap_pitch,
        # clk_bx ended at 3.382 ns (run r30). The hub trunk's first inverter
        # then loads the mux output beside the main trunk's.
        if {$clock ne "clk_bx"} {
            set hub_net [output_net $hub_root]
            foreach iterm [$hub_net getITerms] {
                if {[$iterm isOutputSignal]} continue
                $iterm disconnect
                $iterm connect $root_net
            }
            odb::dbInst_destroy $hub_root
            odb::dbNet_destroy $hub_net
        }
        foreach tap [lsort -unique [dict values $sinks]] {
            dict set tap_clock $tap $clock
        }
    }
}
puts "leaves: $leaf_count leaf buffers and SRAM drivers"

# Split the heavy gate copies
# On one tap a copy with ten registers switched about 0.06 ns later than
# one with five at ss, and such copies held the latest divided sinks of
# run r40's tree. Every copy with more than late_gate_sinks
# registers is split in two on its own tap net. This is done after the
# trunks, so that the taps keep the loads that they were grouped from:
# with smaller copies from the start, the taps were grouped anew and the
# divided latest before the balance was 3.897 ns, against 3.789 ns with
# the late split (run r41, on run r40's placement).
set late_gate_sinks 6
set late_copies 0
set heavy_gates {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $gate_master && [llength [net_sinks [[$inst findITerm GCLK] getNet]]] > $late_gate_sinks} {
        lappend heavy_gates $inst
    }
}
foreach gate $heavy_gates {
    set members [net_sinks [[$gate findITerm GCLK] getNet]]
    lassign [split_sinks $members [expr {([llength $members] + 1) / 2}]] kept moved
    set copy [odb::dbInst_create $block $gate_master "[$gate getName]_split"]
    foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set gclk [odb::dbNet_create $block "[$gate getName]_split_gclk"]
    $gclk setSigType CLOCK
    [$copy findITerm GCLK] connect $gclk
    move_sinks $moved $gclk
    foreach {inst part} [list $gate $kept $copy $moved] {
        lassign [centroid $part] x y
        $inst setLocation [expr {[um $x] - [$gate_master getWidth] / 2}] [um $y]
        $inst setPlacementStatus PLACED
    }
    incr late_copies
}
puts "clock gates: $late_copies heavy copies split in two"

# Mark the divided trunks for the trunk rule
# The rule is kept in the database, so that global and detailed routing
# draw these nets at twice the width and spacing on the trunk layers.
# Placement estimates do not see it, so the balance below does not count
# on it. On run r18's placement it brought the latest divided sink 0.035 ns
# earlier after detailed routing, by lower coupling capacitance.
create_ndr -name $clock_trunk_rule -width [list [string map {- :} $clock_trunk_layers] *2] \
    -spacing [list [string map {- :} $clock_trunk_layers] *2]
set ruled 0
foreach net [$block getNets] {
    foreach clock $clock_trunk_rule_clocks {
        if {[regexp "^${clock}_trunk_\\d+_out\$" [$net getName]]} {
            assign_ndr -ndr $clock_trunk_rule -net [$net getName]
            incr ruled
        }
    }
}
if {$ruled == 0} {
    error "no trunk net of [join $clock_trunk_rule_clocks {, }] found for $clock_trunk_rule"
}
puts "trunk rule: $clock_trunk_rule on $ruled nets of [join $clock_trunk_rule_clocks {, }]"

# Propagate the clocks and set the port budgets on the tree
set ::clock_tree_built 1
read_sdc $stage_sdc

# Legalise the tree
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# Feed the test clocks
# In scan shift each clock mux passes the clk_bx pin from its test input.
# Each test input gets a chain of delay cells of its own from the pin,
# placed at its mux, so that in shift its tree arrives with the clk_bx
# registers. A mux far from the pin is reached through a clkbuf_16 at the
# pin, whose input loads the pin least, and a clkinv_16 every
# trunk_spacing um along a grid path to the mux, an even number of
# inverters in all. With a single clkbuf_16 for the
# 1.9 mm to the hclk mux, run r05 had 1.7 ns of slew at ss on that wire,
# and in shift the routed hclk tree arrived 0.6 to 1.0 ns after clk_bx.
# Repeated with clkbuf_16 cells, the wire still reached the hclk mux
# 0.34 ns later than its target once clk_bx was balanced to its windows,
# and a chain can only add delay. The wires are drawn before the balance,
# because they load the pin: drawn after it, in run r21, they made every
# tree 0.09 ns later than the balance had left it.
proc pin_arrival {iterm} {
    set vertex [lindex [[get_pins [db_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]] vertices] 0]
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        set time [$path arrival]
        if {$latest eq "" || $time > $latest} {
            set latest $time
        }
    }
    $paths finish
    if {$latest eq ""} {
        error "no arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [expr {$latest * 1e9}]
}

# Find a grid path for a test wire
# A least-cost search from the pin's cell to the mux's cell, off the
# macros, in which a grid cell next to a trunk costs test_trunk_cost
# times a free one, so that the wire crosses trunks but does not run
# along them. In run r08 the hclk test wire, drawn straight, took the
# channel that carries the clk_mem trunk to bank 3, and that trunk
# arrived 0.17 ns later than in r07.
proc test_path {from to} {
    set cost($from) 0
    set previous($from) ""
    set buckets(0) [list $from]
    set level 0
    set last 0
    while {$level <= $last && ![info exists done($to)]} {
        if {![info exists buckets($level)]} {
            incr level
            continue
        }
        set cells $buckets($level)
        unset buckets($level)
        foreach cell $cells {
            if {[info exists done($cell)] || $cost($cell) != $level} continue
            set done($cell) 1
            lassign [split $cell ,] c r
            foreach {dc dr} {1 0 -1 0 0 1 0 -1} {
                set n "[expr {$c + $dc}],[expr {$r + $dr}]"
                if {[info exists done($n)] || [info exists ::blocked($n)]} continue
                if {![inside_grid {*}[split $n ,]]} continue
                set step [expr {[near_trunk $n] ? $::test_trunk_cost : 1}]
                set new [expr {$level + $step}]
                if {[info exists cost($n)] && $cost($n) <= $new} continue
                set cost($n) $new
                set previous($n) $cell
                lappend buckets($new) $n
                set last [expr {max($last, $new)}]
            }
        }
        incr level
    }
    if {![info exists done($to)]} {
        error "no grid path from $from to $to"
    }
    set path {}
    for {set at $to} {$at ne ""} {set at $previous($at)} {
        set path [linsert $path 0 $at]
    }
    return $path
}

proc near_trunk {cell} {
    lassign [split $cell ,] c r
    foreach {dc dr} {0 0 1 0 -1 0 0 1 0 -1 1 1 1 -1 -1 1 -1 -1} {
        if {[info exists ::trunk_cells([expr {$c + $dc}],[expr {$r + $dr}])]} {
            return 1
        }
    }
    return 0
}

set test_clocks {clk_mem u_clocks?u_mem_mux clk_out u_clocks?u_out_mux hclk u_clocks?u_host_mux}
set test_reach 300.0
set test_trunk_cost 4
foreach {clock pattern} $test_clocks {
    set input [[find_inst $pattern?u_select1] findITerm A]
    lassign [pin_centre $input] x y
    set distance [expr {abs($x - $bx_x) + abs($y - $bx_y)}]
    if {$distance > $test_reach} {
        set drive [add_buffer $clock_buffer ${clock}_test_drive $bx_net $bx_x [expr {$bx_y + 10.0}]]
        set path [test_path [free_cell $bx_x [expr {$bx_y + 10.0}]] [free_cell $x $y]]
        set spacing_steps [expr {int($trunk_spacing / $grid_pitch)}]
        set stage 0
        for {set step $spacing_steps} {$step < [llength $path] - $spacing_steps / 2} {incr step $spacing_steps} {
            incr stage
            set drive [add_buffer $trunk_cell ${clock}_test_drive_$stage [output_net $drive] \
                {*}[cell_point [lindex $path $step]]]
        }
        if {$stage % 2} {
            incr stage
            set drive [add_buffer $tap_inverter ${clock}_test_drive_$stage [output_net $drive] $x $y]
        }
        puts "test wire for $clock: [expr {[llength $path] * $grid_pitch}] um on the grid, $stage inverters"
        $input connect [output_net $drive]
    } else {
        $input connect $bx_net
    }
}
detailed_placement
estimate_parasitics -placement

# Balance the taps to the skew windows
# A tap is only ever made later, by clock buffers ahead of it, never
# earlier, so the latest sinks stay where the trunks put them. The test
# inputs use plain clkbuf_4 chains, whose step is the delay of one
# clkbuf_4 driving another at the slow corner.
set delay_cell sky130_fd_sc_hd__clkbuf_4
set delay_step 0.22
set delay_count 0
proc delay_pin {input count} {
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

# Lift steps
# Each cell in a chain ahead of a tap adds its step, measured in place at
# ss on run r18's placement over 28 taps of all four clocks, at the
# outputs of the taps' loads. The cells at the two ends of a chain add
# more, by an amount of the tap's own. The first takes the slow edge of
# the trunk wire that the tap cell took before, 0.02 to 0.06 ns more on
# average and 0.15 to 0.30 ns at a far tap. The last drives the tap cell,
# and a clkbuf_2 there added about 0.08 ns more than a clkbuf_16 on run
# r21's placement. Mixing the three sizes gives lifts 0.05 ns apart or
# closer from 0.5 ns up. No lift under 0.17 ns can be made this way. A tap
# cell swapped to clkbuf_8 or clkinv_4 would lift by 0.03 to 0.05 ns, but
# it raised the slew at the gate clock pins behind it from 0.23 to
# 0.35 ns at ss, so taps keep their cells.
set lift_cells {
    sky130_fd_sc_hd__clkbuf_2 0.174
    sky130_fd_sc_hd__clkbuf_4 0.222
    sky130_fd_sc_hd__clkbuf_16 0.231
}
set lift_longest 16

# Single cells
# A hub tap that needs about 0.3 ns gets 0.20 to 0.25 ns from one clock
# buffer and 0.36 ns or more from two (run r21's placement), so a clkbuf_1
# or a clkdlybuf4s15_2 alone is offered as well. Their steps are first
# guesses, not measurements, and the rounds replace them with the
# landings that they measure at each tap.
set lift_singles {
    sky130_fd_sc_hd__clkbuf_1 0.25
    sky130_fd_sc_hd__clkdlybuf4s15_2 0.33
}

# Order the cells of a chain by strength
proc stronger_first {a b} {
    return [expr {[dict get $::lift_cells $b] > [dict get $::lift_cells $a] ? 1 : ([dict get $::lift_cells $b] < [dict get $::lift_cells $a] ? -1 : 0)}]
}

# List every lift that the steps can make
# Each entry is {shift cells}: a whole number of the longest step and up
# to three other cells, sorted by shift. A chain starts with one of its
# strongest cells and, where it has two, ends with another, so that most
# lifts of a tap share their two ends and the offset measured for them.
proc lift_options {} {
    set cells [dict keys $::lift_cells]
    set longest [lindex $cells 0]
    foreach cell $cells {
        if {[dict get $::lift_cells $cell] > [dict get $::lift_cells $longest]} {
            set longest $cell
        }
    }
    set options {}
    for {set count 0} {$count <= $::lift_longest} {incr count} {
        foreach first [concat {{}} $cells] {
            foreach second [concat {{}} $cells] {
                foreach third [concat {{}} $cells] {
                    set chain [lrepeat $count $longest]
                    foreach cell [list $first $second $third] {
                        if {$cell ne ""} {
                            lappend chain $cell
                        }
                    }
                    set shift 0.0
                    foreach cell $chain {
                        set shift [expr {$shift + [dict get $::lift_cells $cell]}]
                    }
                    set chain [lsort -command stronger_first $chain]
                    if {$count >= 2} {
                        set chain [concat [lrange $chain 0 0] [lrange $chain $count end] [lrange $chain 1 [expr {$count - 1}]]]
                    }
                    lappend options [list $shift $chain]
                }
            }
        }
    }
    dict for {cell shift} $::lift_singles {
        lappend options [list $shift [list $cell]]
    }
    return [lsort -real -index 0 -unique $options]
}

# Name a chain by its two end cells
proc chain_ends {chain} {
    return "[lindex $chain 0] [lindex $chain end]"
}

# Estimate the extra delay of a chain's ends at a tap
# Returns {offset measured}. A tap's own figure for the two end cells is
# used once a round has measured it. Otherwise its figure for other ends
# is moved by the difference of the two means over all taps, or the mean
# is used alone.
proc end_offset {tap ends} {
    if {[dict exists $::lift_offset $tap $ends]} {
        return [list [dict get $::lift_offset $tap $ends] 1]
    }
    set mean [expr {[dict exists $::offset_mean $ends] ? [dict get $::offset_mean $ends] : $::offset_default}]
    if {[dict exists $::lift_offset $tap]} {
        set other [lindex [dict keys [dict get $::lift_offset $tap]] 0]
        set offset [dict get $::lift_offset $tap $other]
        if {[dict exists $::offset_mean $ends]} {
            set offset [expr {$offset + $mean - [dict get $::offset_mean $other]}]
        }
        return [list $offset 0]
    }
    return [list $mean 0]
}

# Weigh where a tap's earliest sink lands against its window
proc landing_cost {land aim low high} {
    return [expr {abs($land - $aim) + 3.0 * (max(0.0, $low - $land) + max(0.0, $land - $high))}]
}

# Choose the lift that lands a tap nearest its aim
# Returns {option landing cost}. A lift that an earlier round built at the
# tap lands where it was measured. Any other lands at the tap's unlifted
# earliest sink plus the steps and the offset of the chain's ends there,
# and costs 0.02 ns more where no round has measured that offset at the
# tap. The middle cells of a chain do not add their steps exactly, so a
# tap could otherwise swap between two lifts that each look better from
# the other.
proc choose_lift {tap aim low high} {
    set base [dict get $::tap_base $tap]
    set seen [expr {[dict exists $::lift_seen $tap] ? [dict get $::lift_seen $tap] : {}}]
    set best {0.0 {}}
    set best_land $base
    set best_cost [landing_cost $base $aim $low $high]
    set stop [expr {max($aim, $high) + 0.5}]
    foreach option $::lift_menu {
        lassign $option shift chain
        if {![llength $chain]} continue
        if {$base + $shift > $stop} break
        if {[dict exists $seen [format %.3f $shift]]} {
            set land [dict get $seen [format %.3f $shift]]
            set cost [expr {[landing_cost $land $aim $low $high] + 0.001 * [llength $chain]}]
        } else {
            set ends [chain_ends $chain]
            if {![info exists offset($ends)]} {
                lassign [end_offset $tap $ends] offset($ends) measured($ends)
            }
            set land [expr {$base + $shift + $offset($ends)}]
            set cost [expr {[landing_cost $land $aim $low $high] + ($measured($ends) ? 0.0 : 0.02) + 0.001 * [llength $chain]}]
        }
        if {$cost < $best_cost} {
            set best $option
            set best_land $land
            set best_cost $cost
        }
    }
    return [list $best $best_land $best_cost]
}

# Replace a tap's lift
# The tap keeps its own chain in lift_chain, so that a later round can
# take the lift out and build another.
set lift_menu [lift_options]
set lift_chain {}
set lift_plan {}
set lift_ends {}
set lift_count 0
proc set_lift {tap option} {
    set inst [$::block findInst $tap]
    set input [$inst findITerm A]
    if {[dict exists $::lift_chain $tap] && [llength [dict get $::lift_chain $tap]]} {
        set head [$::block findInst [lindex [dict get $::lift_chain $tap] 0]]
        set net [[$head findITerm A] getNet]
        $input disconnect
        foreach name [dict get $::lift_chain $tap] {
            set cell [$::block findInst $name]
            set output [output_net $cell]
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $output
        }
        $input connect $net
    }
    lassign $option shift chain
    set net [$input getNet]
    lassign [pin_centre $input] x y
    set names {}
    if {[llength $chain]} {
        $input disconnect
        set i 0
        foreach cell $chain {
            incr i
            set buffer [add_buffer $cell clock_lift_$::lift_count $net [expr {$x - 4.0 * $i}] $y]
            lappend names [$buffer getName]
            set net [output_net $buffer]
            incr ::lift_count
        }
        $input connect $net
    }
    dict set ::lift_chain $tap $names
    dict set ::lift_plan $tap $shift
    dict set ::lift_ends $tap [chain_ends $chain]
}

# Find the crossing pairs
# Every functional setup and hold path between clk_bx and a divided clock
# gives the clock pins of its two registers, with each distinct launch
# register of every capture register, as the project's clock check pairs
# them. A path from an SRAM starts at its dout pins, whose port names the
# clock pin. Scan shift paths, which end at a scan input or a lockup
# latch, are left out.
set clock_pin_of {}
dict for {clock pins} [sink_latencies] {
    dict for {pin latency} $pins {
        dict set clock_pin_of [string range $pin 0 [expr {[string last / $pin] - 1}]] $pin
    }
}
set crossing_pairs {}
foreach divided {clk_mem clk_out} {
    foreach {from to} [list clk_bx $divided $divided clk_bx] {
        foreach side {max min} {
            foreach path_end [find_timing_paths -path_delay $side -from [get_clocks $from] -to [get_clocks $to] \
                    -group_path_count 1000000 -endpoint_path_count 400 -unique_paths_to_endpoint] {
                if {[scan_path_end [get_property $path_end endpoint]]} continue
                set start [db_name [get_full_name [get_property $path_end startpoint]]]
                set split [string last / $start]
                set launch_inst [string range $start 0 [expr {$split - 1}]]
                if {[regexp {^dout(\d)} [string range $start [expr {$split + 1}] end] -> port]} {
                    set launch $launch_inst/clk$port
                } elseif {[dict exists $clock_pin_of $launch_inst]} {
                    set launch [dict get $clock_pin_of $launch_inst]
                } else {
                    continue
                }
                set capture [db_name [get_full_name [get_property $path_end endpoint_clock_pin]]]
                set pair [expr {$from eq "clk_bx" ? [list $launch $capture] : [list $capture $launch]}]
                dict set crossing_pairs $pair 1
            }
        }
    }
}
set crossing_pairs [dict keys $crossing_pairs]
puts "crossings: [llength $crossing_pairs] pairs of clk_bx and divided clock pins"

# Find the input registers
# The first clk_bx registers behind the hit and calorimeter ports sit at
# the west and north edges, where routing moved the taps most (0.1 to
# 0.3 ns in run r10, 0.4 ns in run r15), so their taps are kept near the
# bottom of the clk_bx window.
set input_taps {}
foreach path_end [find_timing_paths -path_delay max -from [get_ports {hit_valid hit_data[*] calo_valid calo_data[*]}] \
        -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint_clock_pin]
    if {$pin eq ""} continue
    set tap [tap_of [db_name [get_full_name $pin]] $tap_sinks]
    if {$tap ne "" && [dict get $tap_clock $tap] eq "clk_bx"} {
        dict set input_taps $tap 1
    }
}
puts "input registers: [dict size $input_taps] clk_bx taps"
if {![dict size $input_taps]} {
    error "no clk_bx taps found behind the hit and calorimeter ports"
}

# Lift each tap to its own target
# The limits allow 0.6 ns of skew within a domain and 0.4 ns between the
# two clock pins of a crossing path, and 3.5 ns of insertion for clk_bx.
# Sinks are judged on estimated wires against windows that keep 0.15 ns
# of each limit for routing. The divided latest sink stays where the
# trunks put it, and every other divided tap is lifted to within
# skew_window of it. Each clk_bx crossing tap is held within
# crossing_window of where its divided partners will land after this
# round's lifts, and the clk_bx latest is aimed from those taps, so the
# rest of clk_bx follows the crossings. The input register taps sit
# input_offset higher in the clk_bx window. hclk taps are lifted to within
# hclk_window below the latest hclk tap, since hclk has no insertion limit.
set skew_window 0.45
set crossing_window 0.25
set bx_ceiling 3.35
set input_offset 0.03
set hclk_window 0.2
proc amount_of {values key} {
    return [expr {[dict exists $values $key] ? [dict get $values $key] : 0.0}]
}

# Aims and landings
# Each tap is aimed lift_margin above the bottom of its window and left
# alone anywhere inside it. A crossing tap's window is crossing_band deep,
# so that the partners of its pins are not pushed later than they need
# to be. A divided crossing tap gets divided_band instead, because one
# near the pin can have no lift that lands within crossing_band. Every
# round measures where each lift landed against the tap's unlifted
# latency, and the next lift is chosen from those landings. With lifts
# sized from their nominal steps alone, on run r21's placement, the lifts
# that missed by the end-cell offset were shrunk and grown in turn, and
# about 47 taps were rebuilt in every round.
set lift_margin 0.04
set lift_slack 0.02
set crossing_band 0.07
set divided_band 0.10
set wide_margin 0.06
set wide_slack 0.025
set latest_slack 0.035
set offset_default 0.04
set lift_rounds 12
set tap_base {}
set lift_offset {}
set lift_seen {}
set offset_mean {}

# Plan a tap's lift into its window
# Returns {option landing}, or nothing where the tap stays. A tap keeps
# its lift inside the window, and where a new lift would not land at
# least 0.01 ns nearer, so that a round does not chase noise.
proc plan_lift {tap bottom top {margin ""} {slack ""}} {
    set low [dict get $::tap_low $tap]
    dict unset ::trim_requests $tap
    set margin [expr {$margin eq "" ? $::lift_margin : $margin}]
    set slack [expr {$slack eq "" ? $::lift_slack : $slack}]
    set aim [expr {$bottom + $margin}]
    if {$top < $aim} {
        set aim [expr {($bottom + $top) / 2.0}]
        set bottom $aim
        set top $aim
    } else {
        set bottom [expr {$bottom + $slack}]
    }
    set plan [amount_of $::lift_plan $tap]
    if {$low >= $bottom && $low <= $top} {
        return {}
    }
    set divided [expr {[dict get $::tap_clock $tap] in {clk_mem clk_out}}]
    if {[dict exists $::trimmed $tap]} {
        if {$divided} {
            dict set ::trim_requests $tap [list $aim $bottom $top]
        }
        return {}
    }
    if {$plan == 0.0 && $low > $aim} {
        return {}
    }
    lassign [choose_lift $tap $aim $bottom $top] option land cost
    if {$cost < [landing_cost $low $aim $bottom $top] - 0.01 && abs([lindex $option 0] - $plan) > 0.001} {
        return [list $option $land]
    }
    if {$divided} {
        dict set ::trim_requests $tap [list $aim $bottom $top]
    }
    return {}
}

# Lifted taps
# A trimmed tap counts as lifted, whatever its plan, because its cells
# no longer match the menu.
proc lifted {tap} {
    return [expr {[amount_of $::lift_plan $tap] != 0.0 || [dict exists $::trimmed $tap]}]
}

# Trims
# Where no lift in the menu lands a divided tap inside its window, the
# masters of its chain cells and of the tap cell are swapped in place.
# On run r34's tree stage the menu's landings at three clk_mem hub taps
# lay 0.12 to 0.14 ns apart (one chain cell more or less) around windows
# of 0.08 ns, and another tap needed 0.05 to 0.15 ns, less than the
# shortest chain gives. There a chain cell swap moved a landing by 0.01
# to 0.2 ns, and a tap cell one size down by 0.04 ns. Each swap is timed
# in place on estimated wires, for all requested taps at once, and is
# kept only if the tap lands at least trim_gain nearer its aim with no
# clock pin below it over trim_slew. Tap cells are only sized down, two
# sizes below a clkbuf_16 or one below a clkinv_8. Trims start once a
# round rebuilds fewer than trim_start taps, because the clk_bx windows
# still move before that. clk_bx taps are not trimmed, since their
# chains are long and the menu's steps fine there.
set trim_cells {
    sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkdlybuf4s15_2
}
set trim_tap_cells {
    sky130_fd_sc_hd__clkbuf_16 {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4}
    sky130_fd_sc_hd__clkinv_8 {sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4}
}
set trim_start 50
set trim_gain 0.005
set trim_slew 0.5
set trim_sweeps 2
set trimmed {}
set trim_requests {}
set trim_cone {}
set trim_count 0

# List the clock pins below a tap
# Returns {sinks inputs}: the register and SRAM clock pins, and the input
# pins of every cell on the way, for the slew guard.
proc tap_cone {net} {
    set sinks {}
    set inputs {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        lappend inputs $name
        if {[regexp {clkbuf|clkinv|dlclkp|clkdlybuf} [[$inst getMaster] getName]]} {
            set output [output_pin $inst]
            if {[regexp {dlclkp} [[$inst getMaster] getName]]} {
                set output [$inst findITerm GCLK]
            }
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lassign [tap_cone [$output getNet]] more more_inputs
                lappend sinks {*}$more
                lappend inputs {*}$more_inputs
            }
        } else {
            lappend sinks $name
        }
    }
    return [list $sinks $inputs]
}

# Measure a tap's earliest and latest sink and its worst clock slew
proc trim_measure {tap} {
    if {![dict exists $::trim_cone $tap]} {
        dict set ::trim_cone $tap [tap_cone [output_net [$::block findInst $tap]]]
    }
    lassign [dict get $::trim_cone $tap] sinks inputs
    set values {}
    foreach name $sinks {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set vertex [lindex [$pin vertices] 0]
        set edge [::clock_arrival::active_edge $vertex]
        if {$edge ne ""} {
            set found [::clock_arrival::at_vertex $vertex $edge]
        } elseif {[[[$::block findInst [string range $name 0 [expr {[string last / $name] - 1}]]] getMaster] isBlock]} {
            set found [::clock_arrival::at_vertex $vertex rise 1]
        } else {
            continue
        }
        dict for {clock corners} $found {
            lappend values [expr {[lindex [dict values $corners] 0] * 1e9}]
        }
    }
    if {![llength $values]} {
        error "trim: no clock arrival below $tap"
    }
    set slew 0.0
    set chain [expr {[dict exists $::lift_chain $tap] ? [dict get $::lift_chain $tap] : {}}]
    foreach name [concat [lmap cell $chain {string cat $cell/A}] [list $tap/A] $inputs] {
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
    }
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $slew]
}

# Swap masters by coordinate search
# cells gives each tap's chain cells and, last, the tap cell. Every sweep
# tries each position's masters in turn, with the other positions at
# their best so far, for all taps at once. cost and changed are updated
# in the caller.
proc trim_search {cells cost_name changed_name} {
    upvar $cost_name cost $changed_name changed
    for {set sweep 0} {$sweep < $::trim_sweeps} {incr sweep} {
        for {set position 0} {$position < 4} {incr position} {
            set options {}
            dict for {tap names} $cells {
                if {$position >= [llength $names]} continue
                set name [lindex $names $position]
                set master [[[$::block findInst $name] getMaster] getName]
                if {$name eq $tap} {
                    if {![dict exists $::trim_tap_original $tap]} {
                        if {![dict exists $::trim_tap_cells $master]} continue
                        dict set ::trim_tap_original $tap $master
                    }
                    set menu [dict get $::trim_tap_cells [dict get $::trim_tap_original $tap]]
                } else {
                    set menu $::trim_cells
                }
                dict set options $tap [list $name $master [lsearch -all -inline -not -exact $menu $master]]
            }
            set best {}
            for {set k 0} {$k < [llength $::trim_cells]} {incr k} {
                set tried {}
                dict for {tap option} $options {
                    lassign $option name master menu
                    if {$k >= [llength $menu]} continue
                    [$::block findInst $name] swapMaster [[ord::get_db] findMaster [lindex $menu $k]]
                    dict set tried $tap [lindex $menu $k]
                }
                if {![dict size $tried]} break
                estimate_parasitics -placement
                sta::worst_slack_cmd max
                dict for {tap candidate} $tried {
                    lassign [dict get $::trim_requests $tap] aim bottom top
                    lassign [trim_measure $tap] low high slew
                    set candidate_cost [landing_cost $low $aim $bottom $top]
                    set limit [expr {[dict exists $best $tap] ? [lindex [dict get $best $tap] 1] : [lindex [dict get $cost $tap] 0] - $::trim_gain}]
                    if {$candidate_cost < $limit && $slew <= $::trim_slew} {
                        dict set best $tap [list $candidate $candidate_cost $low]
                    }
                    lassign [dict get $options $tap] name master
                    [$::block findInst $name] swapMaster [[ord::get_db] findMaster $master]
                }
            }
            dict for {tap choice} $best {
                lassign $choice master new_cost low
                [$::block findInst [lindex [dict get $options $tap] 0]] swapMaster [[ord::get_db] findMaster $master]
                dict set cost $tap [list $new_cost $low]
                dict set changed $tap 1
            }
        }
    }
}

# Measure every requested tap on fresh estimates
proc trim_costs {taps} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set cost {}
    foreach tap $taps {
        lassign [dict get $::trim_requests $tap] aim bottom top
        lassign [trim_measure $tap] low high slew
        dict set cost $tap [list [landing_cost $low $aim $bottom $top] $low]
    }
    return $cost
}

# Trim the requested taps
# A tap that still lands above its aim with two chain cells or more is
# tried again with its first cell bypassed, and keeps the shorter chain
# only if that lands nearer. One cell fewer lowers a landing by 0.12 to
# 0.17 ns, more than any swap.
proc trim_taps {} {
    if {![dict size $::trim_requests]} {
        return 0
    }
    set cells {}
    dict for {tap window} $::trim_requests {
        set chain [expr {[dict exists $::lift_chain $tap] ? [dict get $::lift_chain $tap] : {}}]
        dict set cells $tap [concat $chain [list $tap]]
    }
    set cost [trim_costs [dict keys $cells]]
    set start $cost
    set changed {}
    trim_search $cells cost changed

    # Try one chain cell fewer
    set shorter {}
    set saved {}
    dict for {tap names} $cells {
        lassign [dict get $::trim_requests $tap] aim
        lassign [dict get $cost $tap] tap_cost low
        if {[llength $names] < 3 || $low <= $aim + $::trim_gain} continue
        dict set saved $tap [lmap name $names {string cat [[[$::block findInst $name] getMaster] getName]}]
        set first [$::block findInst [lindex $names 0]]
        set second [[$::block findInst [lindex $names 1]] findITerm A]
        $second disconnect
        $second connect [[$first findITerm A] getNet]
        dict set shorter $tap [lrange $names 1 end]
    }
    if {[dict size $shorter]} {
        set short_cost [trim_costs [dict keys $shorter]]
        set short_changed {}
        trim_search $shorter short_cost short_changed
        dict for {tap names} $shorter {
            set first [$::block findInst [lindex [dict get $cells $tap] 0]]
            set second [[$::block findInst [lindex $names 0]] findITerm A]
            if {[lindex [dict get $short_cost $tap] 0] < [lindex [dict get $cost $tap] 0] - $::trim_gain} {
                set output [output_net $first]
                odb::dbInst_destroy $first
                odb::dbNet_destroy $output
                dict set ::lift_chain $tap [lrange $names 0 end-1]
                dict set cost $tap [dict get $short_cost $tap]
                dict set changed $tap 1
            } else {
                $second disconnect
                $second connect [output_net $first]
                foreach name [dict get $cells $tap] master [dict get $saved $tap] {
                    [$::block findInst $name] swapMaster [[ord::get_db] findMaster $master]
                }
            }
        }
    }

    dict for {tap flag} $changed {
        dict set ::trimmed $tap 1
        incr ::trim_count
        lassign [dict get $::trim_requests $tap] aim bottom top
        set names [concat [expr {[dict exists $::lift_chain $tap] ? [dict get $::lift_chain $tap] : {}}] [list $tap]]
        puts "trim: $tap from [format %.3f [lindex [dict get $start $tap] 1]] to [format %.3f [lindex [dict get $cost $tap] 1]] ns\
            (aim [format %.3f $aim], window [format %.3f $bottom] to [format %.3f $top]),\
            [lmap name $names {string range [[[$::block findInst $name] getMaster] getName] 16 end}]"
    }
    return [dict size $changed]
}
set trim_tap_original {}

# Find the forwarding tap
# The output registers and the out_clk forwarding cell share a leaf at the
# east edge. In scan shift out_clk is an output like any other, timed
# against a register at the mean clock arrival, and with the early derate
# on the forwarded clock and the late one on the register its hold check
# needs the forwarded clock well after the mean (see flow/hold.tcl). Their
# tap is therefore aimed within forward_band of the top of the divided
# window, which moves the output registers with it, so that the shift
# pass needs fewer delay cells ahead of the whole clk_out tree.
set forward_band 0.1
set forward_tap ""
set net [[[find_inst u_clocks?u_forward?u_cell] findITerm A] getNet]
for {set hop 0} {$hop < 4 && $forward_tap eq ""} {incr hop} {
    set driver [[$net getFirstOutput] getInst]
    if {[string match *_tap_* [$driver getName]]} {
        set forward_tap [$driver getName]
    } else {
        set net [[$driver findITerm A] getNet]
    }
}
if {$forward_tap eq ""} {
    error "no tap found ahead of the out_clk forwarding cell"
}
puts "forwarding tap: $forward_tap"

set pin_tap {}
for {set round 0} {$round <= $lift_rounds} {incr round} {
    set latency_of {}
    set tap_low {}
    set tap_high {}
    dict for {clock pins} [sink_latencies] {
        dict for {pin latency} $pins {
            dict set latency_of $pin $latency
            if {![dict exists $pin_tap $pin]} {
                dict set pin_tap $pin [tap_of $pin $tap_sinks]
            }
            set tap [dict get $pin_tap $pin]
            if {$tap eq ""} continue
            dict set tap_low $tap [expr {[dict exists $tap_low $tap] ? min([dict get $tap_low $tap], $latency) : $latency}]
            dict set tap_high $tap [expr {[dict exists $tap_high $tap] ? max([dict get $tap_high $tap], $latency) : $latency}]
        }
    }

    # Report the trees
    foreach group {{clk_mem clk_out} {clk_bx} {hclk}} {
        set latest 0.0
        set earliest 1e9
        dict for {tap low} $tap_low {
            if {[dict get $tap_clock $tap] in $group} {
                set latest [expr {max($latest, [dict get $tap_high $tap])}]
                set earliest [expr {min($earliest, $low)}]
            }
        }
        puts "balance round $round, [join $group {, }]: sinks from [format %.3f $earliest] to [format %.3f $latest] ns"
    }
    set worst_pair 0.0
    set worst_pins {}
    foreach pair $crossing_pairs {
        lassign $pair bx_pin divided_pin
        if {![dict exists $latency_of $bx_pin] || ![dict exists $latency_of $divided_pin]} continue
        set skew [expr {abs([dict get $latency_of $divided_pin] - [dict get $latency_of $bx_pin])}]
        if {$skew > $worst_pair} {
            set worst_pair $skew
            set worst_pins $pair
        }
    }
    set worst_taps [lmap pin $worst_pins {expr {[dict get $pin_tap $pin] eq "" ? "no tap" : [dict get $pin_tap $pin]}}]
    puts "balance round $round: worst crossing pair [format %.3f $worst_pair] ns, taps [join $worst_taps { and }]"
    if {$round == $lift_rounds} break

    # Measure the offsets of the chain ends
    set trim_requests {}
    dict for {tap low} $tap_low {
        set plan [amount_of $lift_plan $tap]
        if {[dict exists $trimmed $tap]} continue
        if {$plan == 0.0} {
            dict set tap_base $tap $low
        } else {
            dict set lift_offset $tap [dict get $lift_ends $tap] [expr {$low - [dict get $tap_base $tap] - $plan}]
            dict set lift_seen $tap [format %.3f $plan] $low
        }
    }
    set offset_sum {}
    dict for {tap offsets} $lift_offset {
        dict for {ends offset} $offsets {
            dict lappend offset_sum $ends $offset
        }
    }
    set offset_mean {}
    dict for {ends values} $offset_sum {
        dict set offset_mean $ends [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }

    # Find the divided latest on taps without a lift
    # A lift that overshoots is then pulled back rather than followed.
    set divided_latest 0.0
    dict for {tap low} $tap_low {
        if {[dict get $tap_clock $tap] in {clk_mem clk_out} && ![lifted $tap]} {
            set divided_latest [expr {max($divided_latest, [dict get $tap_high $tap])}]
        }
    }

    # Find the divided taps of the crossings
    set divided_crossing {}
    foreach pair $crossing_pairs {
        set pin [lindex $pair 1]
        if {[dict exists $pin_tap $pin] && [dict get $pin_tap $pin] ne ""} {
            dict set divided_crossing [dict get $pin_tap $pin] 1
        }
    }

    # Plan the divided and clk_bx lifts together
    # The second pass lifts a divided tap whose clk_bx partner would
    # otherwise land more than crossing_window above it.
    set divided_raise {}
    for {set pass 0} {$pass < 2} {incr pass} {
        set pending {}
        set move {}
        dict for {tap low} $tap_low {
            if {[dict get $tap_clock $tap] ni {clk_mem clk_out}} continue
            set bottom [expr {max($divided_latest - $skew_window, [amount_of $divided_raise $tap])}]
            set top [expr {$divided_latest - [dict get $tap_high $tap] + $low}]
            if {[dict exists $divided_crossing $tap]} {
                set top [expr {min($top, $bottom + $divided_band)}]
            }
            if {$tap eq $forward_tap} {
                set bottom [expr {max($bottom, $top - $forward_band)}]
            }
            set lift [plan_lift $tap $bottom $top]
            if {[llength $lift]} {
                dict set pending $tap [lindex $lift 0]
                dict set move $tap [expr {[lindex $lift 1] - $low}]
            }
        }

        # Bound each clk_bx crossing tap by its partners
        # Both ends of a pin's window keep lift_slack inside crossing_window.
        # With the bottom at the full window, clk_bx hub taps that landed
        # just under their aim were 0.26 ns from their clk_out partners at
        # the end of the balance (run r41).
        set cross_bottom {}
        set cross_top {}
        foreach pair $crossing_pairs {
            lassign $pair bx_pin divided_pin
            if {![dict exists $latency_of $bx_pin] || ![dict exists $latency_of $divided_pin]} continue
            set bx_tap [dict get $pin_tap $bx_pin]
            if {$bx_tap eq ""} continue
            set divided [expr {[dict get $latency_of $divided_pin] + [amount_of $move [dict get $pin_tap $divided_pin]]}]
            set above [expr {[dict get $latency_of $bx_pin] - [dict get $tap_low $bx_tap]}]
            set bottom [expr {$divided - $crossing_window + $lift_slack - $above}]
            set top [expr {$divided + $crossing_window - $lift_slack - $above}]
            dict set cross_bottom $bx_tap [expr {[dict exists $cross_bottom $bx_tap] ? max([dict get $cross_bottom $bx_tap], $bottom) : $bottom}]
            dict set cross_top $bx_tap [expr {[dict exists $cross_top $bx_tap] ? min([dict get $cross_top $bx_tap], $top) : $top}]
        }

        # Aim the clk_bx latest from the crossing taps
        # A crossing tap counts at its aim plus latest_slack, which covers
        # a landing in the upper part of its window.
        set bx_latest 0.0
        dict for {tap low} $tap_low {
            if {[dict get $tap_clock $tap] ne "clk_bx"} continue
            set spread [expr {[dict get $tap_high $tap] - $low}]
            if {[dict exists $cross_bottom $tap]} {
                set land [expr {[dict get $cross_bottom $tap] + $lift_margin}]
                if {![lifted $tap]} {
                    set land [expr {max($land, $low)}]
                }
                set bx_latest [expr {max($bx_latest, $land + $spread + $latest_slack)}]
            } elseif {![lifted $tap]} {
                set bx_latest [expr {max($bx_latest, $low + $spread)}]
            }
        }

        # Aim the rest of clk_bx within its window
        # A tap that crosses no clock has room up to the latest, so it is
        # aimed deeper to stay inside after a landing that misses.
        dict for {tap low} $tap_low {
            if {[dict get $tap_clock $tap] ne "clk_bx"} continue
            set bottom [expr {$bx_latest - $skew_window + ([dict exists $input_taps $tap] ? $input_offset : 0.0)}]
            set top [expr {$bx_latest - [dict get $tap_high $tap] + $low}]
            if {[dict exists $cross_bottom $tap]} {
                set bottom [expr {max($bottom, [dict get $cross_bottom $tap])}]
                set top [expr {min($top, [dict get $cross_top $tap], $bottom + $crossing_band)}]
                set lift [plan_lift $tap $bottom $top]
            } else {
                set lift [plan_lift $tap $bottom $top $wide_margin $wide_slack]
            }
            if {[llength $lift]} {
                dict set pending $tap [lindex $lift 0]
                dict set move $tap [expr {[lindex $lift 1] - $low}]
            }
        }

        # Find divided taps that their partners would overtake
        set raised 0
        foreach pair $crossing_pairs {
            lassign $pair bx_pin divided_pin
            if {![dict exists $latency_of $bx_pin] || ![dict exists $latency_of $divided_pin]} continue
            set bx_tap [dict get $pin_tap $bx_pin]
            set divided_tap [dict get $pin_tap $divided_pin]
            if {$divided_tap eq ""} continue
            set bx [expr {[dict get $latency_of $bx_pin] + [amount_of $move $bx_tap]}]
            set divided [expr {[dict get $latency_of $divided_pin] + [amount_of $move $divided_tap]}]
            if {$bx - $divided <= $crossing_window - $lift_slack} continue
            set bottom [expr {[dict get $tap_low $divided_tap] + $bx - $crossing_window - [dict get $latency_of $divided_pin]}]
            if {$bottom > [amount_of $divided_raise $divided_tap]} {
                dict set divided_raise $divided_tap $bottom
                incr raised
            }
        }
        if {$raised == 0} break
        puts "balance round $round: $raised divided taps raised to their clk_bx partners"
    }
    if {$bx_latest > $bx_ceiling} {
        puts "balance round $round: clk_bx aimed to end at [format %.3f $bx_latest] ns, over its [format %.2f $bx_ceiling] ns ceiling"
    }

    # Lift hclk to its latest tap
    set hclk_latest 0.0
    dict for {tap low} $tap_low {
        if {[dict get $tap_clock $tap] eq "hclk" && [amount_of $lift_plan $tap] == 0.0} {
            set hclk_latest [expr {max($hclk_latest, [dict get $tap_high $tap])}]
        }
    }
    dict for {tap low} $tap_low {
        if {[dict get $tap_clock $tap] ne "hclk"} continue
        set top [expr {$hclk_latest - [dict get $tap_high $tap] + $low}]
        set lift [plan_lift $tap [expr {$top - $hclk_window}] $top]
        dict unset trim_requests $tap
        if {[llength $lift]} {
            dict set pending $tap [lindex $lift 0]
        }
    }

    # Rebuild the lifts that miss their windows
    dict for {tap option} $pending {
        set_lift $tap $option
        dict unset trim_requests $tap
    }
    set rebuilt [dict size $pending]
    set trims [expr {$rebuilt < $trim_start ? [trim_taps] : 0}]
    puts "balance round $round: divided aimed from [format %.3f [expr {$divided_latest - $skew_window + $lift_margin}]] ns,\
        clk_bx from [format %.3f [expr {$bx_latest - $skew_window + $lift_margin}]] to [format %.3f $bx_latest] ns"
    puts "balance round $round: $rebuilt taps lifted again, $trims trimmed, [llength [get_cells -quiet clock_lift_*]] lift cells,\
        offsets measured at [dict size $lift_offset] taps"
    if {$rebuilt == 0 && $trims == 0} break
    detailed_placement
    estimate_parasitics -placement
}

# Mean latency of a domain's registers, SRAM pins left out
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

# Delay the test clocks
# Each test input's chain is set so that, in scan shift, its tree
# arrives with the clk_bx registers. The input's target is the mux's
# functional input arrival plus the difference between the clk_bx mean
# and its own tree's mean.
detailed_placement
estimate_parasitics -placement
for {set round 0} {$round < 3} {incr round} {
    set latencies [sink_latencies]
    set bx_mean [domain_mean $latencies clk_bx]
    set added 0
    foreach {clock pattern} $test_clocks {
        set target [expr {[pin_arrival [[find_inst $pattern?u_select0] findITerm B]] + $bx_mean - [domain_mean $latencies $clock]}]
        set arrival [pin_arrival [[find_inst $pattern?u_select1] findITerm A]]
        puts "test clock for $clock, round $round: test path at [format %.3f $arrival] ns, target [format %.3f $target] ns"
        set count [expr {int(($target - $arrival) / $delay_step)}]
        if {$count > 0} {
            delay_pin [[find_inst $pattern?u_select1] findITerm A] $count
            incr added $count
        }
    }
    if {$added == 0} break
    detailed_placement
    estimate_parasitics -placement
}

# Repair slew, capacitance and fanout, then setup at the slow corner
# Clock nets are left as built. The test inputs are freed first, because
# nets held by case analysis are not repaired, and the clock-gate copies
# have just multiplied the loads of test_mode.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]
detailed_placement
estimate_parasitics -placement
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
puts $report "trunk cells            [llength [get_cells -quiet *_trunk_*]]"
puts $report "taps                   [llength [get_cells -quiet *_tap_*]]"
puts $report "leaf buffers           $leaf_count"
puts $report "clock gate copies      $gate_copies"
puts $report "lift cells             [llength [get_cells -quiet clock_lift_*]]"
puts $report "test clock delay cells $delay_count"
puts $report "setup WNS              [format %.3f [worst_slack -max]] ns"
puts $report "setup TNS              [format %.3f [total_negative_slack -max]] ns"
close $report
puts [exec cat $flow_dir/reports/cts.txt]

write_db $flow_dir/tree.odb
