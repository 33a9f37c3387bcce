# Ludvika-RTAG floorplan

set stage_input build/flow/synth.odb
source flow/load.tcl

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

# Draw the L
# The notch's inner corner is where clk_bx enters and the hub sits.
set notch_x [expr {$die_width - $notch_width}]
set notch_y $notch_height
set m $core_margin
set die_outline [list 0 0 $notch_x 0 $notch_x $notch_y $die_width $notch_y \
    $die_width $die_height 0 $die_height]
set core_outline [list $m $m [expr {$notch_x - $m}] $m [expr {$notch_x - $m}] [expr {$notch_y + $m}] \
    [expr {$die_width - $m}] [expr {$notch_y + $m}] [expr {$die_width - $m}] [expr {$die_height - $m}] \
    $m [expr {$die_height - $m}]]
initialize_floorplan -die_area $die_outline -core_area $core_outline -site unithd
source $::env(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Keep the notch empty
# No rows reach it, so a hard placement blockage stops the global placer
# and obstructions on every routing layer stop the routers.
create_blockage -region [list $notch_x 0 $die_width $notch_y]
foreach layer {li1 met1 met2 met3 met4 met5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
        [um $notch_x] 0 [um $die_width] [um $notch_y]
}

# Place the pins by edge
# Each pin sits on a routing track of its layer, at the die edge.
proc track {value offset pitch} {
    return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc expand_ports {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        set glob [string map {[ \\[ ] \\]} $pattern]
        foreach bterm [$::block getBTerms] {
            if {[string match $glob [$bterm getName]]} {
                lappend matched [$bterm getName]
            }
        }
        if {![llength $matched]} {
            error "pin group entry $pattern matches no port"
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

set placed_ports {}
foreach group $pin_groups {
    lassign $group edge from to patterns
    set names [expand_ports $patterns]
    set step [expr {($to - $from) / max(1, [llength $names] - 1)}]
    set position $from
    foreach name $names {
        switch $edge {
            west  { set layer $horizontal_pin_layer; set x 0.5; set y [track $position 0.34 0.68] }
            notch { set layer $horizontal_pin_layer; set x [expr {$notch_x - 0.5}]; set y [track $position 0.34 0.68] }
            east  { set layer $horizontal_pin_layer; set x [expr {$die_width - 0.5}]; set y [track $position 0.34 0.68] }
            north { set layer $vertical_pin_layer; set x [track $position 0.23 0.46]; set y [expr {$die_height - 0.5}] }
            south { set layer $vertical_pin_layer; set x [track $position 0.23 0.46]; set y 0.5 }
        }
        set size [expr {$layer eq $horizontal_pin_layer ? {1.0 0.3} : {0.14 1.0}}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
        lappend placed_ports $name
        set position [expr {$position + $step}]
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed_ports} {
        error "port [$bterm getName] has no pin group"
    }
}

# Put the dividers and clock muxes beside clk_bx
# They are fixed for global placement, so that the divided trees start at
# the inner corner, and legalised with the rest afterwards.
set clock_pin [[lindex [[$block findBTerm clk_bx] getBPins] 0] getBBox]
set divider_x [expr {$notch_x - $m - 40.0}]
set divider_y [expr {[$clock_pin yMin] / double($dbu)}]
set clock_cells {}
foreach pattern {u_clocks?div_mem_q* u_clocks?u_mem_mux?u_select0 u_clocks?u_mem_mux?u_cell
        u_clocks?div_out_q* u_clocks?u_out_mux?u_select0 u_clocks?u_out_mux?u_cell} {
    set found [get_cells -quiet $pattern]
    if {[llength $found] != 1} {
        error "expected one clock cell for $pattern, found [llength $found]"
    }
    lappend clock_cells [$block findInst [get_full_name $found]]
}
set x $divider_x
foreach inst $clock_cells {
    $inst setOrient R0
    $inst setLocation [um [track $x 0 0.46]] [um [track $divider_y $core_bottom 2.72]]
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu) + 1.0}]
}
set divider_point [list [expr {$divider_x + 10.0}] $divider_y]

# Find the macros
# Banks and lanes, and tower maps, come from the instance names that the
# hit store and tower path give their SRAMs.
set banks {}
set maps {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {u_bank(\d+).u_lane(\d+).u_macro$} $name -> bank lane]} {
        dict set banks $bank $lane $inst
    } elseif {[regexp {u_map(\d+).u_macro$} $name -> map]} {
        dict set maps $map $inst
    } else {
        error "macro $name is neither a bank lane nor a tower map"
    }
}
if {[dict size $banks] != 4 || [dict size $maps] != 2} {
    error "expected 4 banks and 2 tower maps, found [dict size $banks] and [dict size $maps]"
}

# Turn each macro so that its busier clock pin faces the dividers
# The busier port is the read port: its data leaves on the falling edge and
# has half a clk_mem period, so its clock pin must arrive earliest.
proc pin_point {inst mterm_name orient x y} {
    set master [$inst getMaster]
    set box [lindex [[lindex [[$master findMTerm $mterm_name] getMPins] 0] getGeometry] 0]
    set px [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    set py [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    set width [expr {[$master getWidth] / double($::dbu)}]
    set height [expr {[$master getHeight] / double($::dbu)}]
    switch $orient {
        R0   { return [list [expr {$x + $px}] [expr {$y + $py}]] }
        R180 { return [list [expr {$x + $width - $px}] [expr {$y + $height - $py}]] }
        MX   { return [list [expr {$x + $px}] [expr {$y + $height - $py}]] }
        MY   { return [list [expr {$x + $width - $px}] [expr {$y + $py}]] }
    }
}

proc reach {point target} {
    return [expr {abs([lindex $point 0] - [lindex $target 0]) + abs([lindex $point 1] - [lindex $target 1])}]
}

# The busier clock pin first picks the side that the read port faces. Of
# the two images that keep that side, the macro then takes the one whose
# farther clock pin lies nearer the dividers, since both pins are divided
# sinks and the farthest sets the insertion delay. In run r10 bank 0 lane
# 0's write clock pin lay 2.7 mm from the dividers, its read pin 1.7 mm.
proc best_orient {inst x y} {
    set pin [dict get $::busier_clock [[$inst getMaster] getName]]
    set best R0
    set best_reach 1e12
    foreach orient {R0 R180 MX MY} {
        set distance [reach [pin_point $inst $pin $orient $x $y] $::divider_point]
        if {$distance < $best_reach - 1e-6} {
            set best $orient
            set best_reach $distance
        }
    }
    set family [expr {$best in {R0 MY} ? {R0 MY} : {R180 MX}}]
    set best_reach 1e12
    foreach orient $family {
        set farther 0.0
        foreach clock_pin {clk0 clk1} {
            set farther [expr {max($farther, [reach [pin_point $inst $clock_pin $orient $x $y] $::divider_point])}]
        }
        if {$farther < $best_reach - 1e-6} {
            set best $orient
            set best_reach $farther
        }
    }
    return $best
}

# Size channels from the nets that cross them
# A channel between two macros takes the connected signal pins of both
# facing edges, each net on its own met3 track, at the track share that
# routing leaves free.
proc edge_nets {inst orient side} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        if {[$net getITermCount] + [$net getBTermCount] < 2} continue
        set box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
        set edges [dict create left [$box xMin] right [expr {$width - [$box xMax]}] \
            bottom [$box yMin] top [expr {$height - [$box yMax]}]]
        set nearest [lindex [lsort -stride 2 -index 1 -integer $edges] 0]
        switch $orient {
            R180 { set nearest [string map {left right right left bottom top top bottom} $nearest] }
            MX   { set nearest [string map {bottom top top bottom} $nearest] }
            MY   { set nearest [string map {left right right left} $nearest] }
        }
        if {$nearest eq $side} {
            incr count
        }
    }
    return $count
}

proc channel {nets} {
    set width [expr {$nets * 0.68 / $::channel_track_share}]
    return [expr {ceil(max($::min_channel, $width))}]
}

# Lay out a block of macro rows
# Rows are listed bottom up, macros west to east. The block hangs from its
# anchor corner, and returns {inst orient x y} for every macro.
proc lay_out {rows anchor_x anchor_y from_right from_top orients} {
    set row_heights {}
    set row_widths {}
    set gaps {}
    foreach row $rows {
        set height 0
        set width 0
        set previous ""
        foreach inst $row {
            set master [$inst getMaster]
            set height [expr {max($height, [$master getHeight] / double($::dbu))}]
            if {$previous ne ""} {
                set nets [expr {[edge_nets $previous [dict get $orients $previous] right] + \
                    [edge_nets $inst [dict get $orients $inst] left]}]
                set width [expr {$width + [channel $nets]}]
            }
            set width [expr {$width + [$master getWidth] / double($::dbu)}]
            set previous $inst
        }
        lappend row_heights $height
        lappend row_widths $width
    }
    for {set r 1} {$r < [llength $rows]} {incr r} {
        set nets 0
        foreach inst [lindex $rows [expr {$r - 1}]] {
            incr nets [edge_nets $inst [dict get $orients $inst] top]
        }
        foreach inst [lindex $rows $r] {
            incr nets [edge_nets $inst [dict get $orients $inst] bottom]
        }
        lappend gaps [channel $nets]
    }
    set total_height [expr {[tcl::mathop::+ {*}$row_heights] + [tcl::mathop::+ 0 {*}$gaps]}]
    set y [expr {$from_top ? $anchor_y - $total_height : $anchor_y}]
    set result {}
    for {set r 0} {$r < [llength $rows]} {incr r} {
        set row [lindex $rows $r]
        set x [expr {$from_right ? $anchor_x - [lindex $row_widths $r] : $anchor_x}]
        set previous ""
        foreach inst $row {
            if {$previous ne ""} {
                set nets [expr {[edge_nets $previous [dict get $orients $previous] right] + \
                    [edge_nets $inst [dict get $orients $inst] left]}]
                set x [expr {$x + [channel $nets]}]
            }
            lappend result [list $inst [dict get $orients $inst] $x $y]
            set x [expr {$x + [[$inst getMaster] getWidth] / double($::dbu)}]
            set previous $inst
        }
        set y [expr {$y + [lindex $row_heights $r]}]
        if {$r < [llength $gaps]} {
            set y [expr {$y + [lindex $gaps $r]}]
        }
    }
    return $result
}

# Arrange the data flow around the hub
# Banks 0 and 1 fill the west arm under the hub band, bank 0 lowest and so
# farthest. Banks 2 and 3 sit in the upper arm east of the inner corner,
# and the tower maps west of them, their read ports facing the cluster
# finder in the band below. A block stays flush with the core's edge unless
# more than a few pins face it, when it keeps a channel there too.
proc in_order {items} {
    return [lmap key [lsort -integer [dict keys $items]] {dict get $items $key}]
}
set west_rows [list [in_order [dict get $banks 0]] [in_order [dict get $banks 1]]]
set east_rows [list [in_order [dict get $banks 2]] [in_order [dict get $banks 3]]]
set map_rows [list [in_order $maps]]
set orients {}
foreach inst [concat {*}$west_rows {*}$east_rows {*}$map_rows] {
    dict set orients $inst R0
}
proc edge_gap {rows side} {
    set nets 0
    foreach inst $rows {
        incr nets [edge_nets $inst [dict get $::orients $inst] $side]
    }
    return [expr {$nets > $::edge_pin_limit ? [channel $nets] : 0}]
}
for {set pass 0} {$pass < 2} {incr pass} {
    set west_left [expr {$core_left + [edge_gap [lmap row $west_rows {lindex $row 0}] left]}]
    set west [lay_out $west_rows $west_left [expr {$notch_y - $hub_band}] 0 1 $orients]
    set east_right [expr {$core_right - [edge_gap [lmap row $east_rows {lindex $row end}] right]}]
    set east_top [expr {$core_top - [edge_gap [lindex $east_rows end] top]}]
    set east [lay_out $east_rows $east_right $east_top 1 1 $orients]
    set east_left [lindex [lsort -real -index 2 $east] 0 2]
    set east_bottom [lindex [lsort -real -index 3 $east] 0 3]
    set map_right [expr {$east_left - [channel [expr {[edge_nets [lindex $east_rows 0 0] \
        [dict get $orients [lindex $east_rows 0 0]] left] + [edge_nets [lindex $map_rows 0 end] \
        [dict get $orients [lindex $map_rows 0 end]] right]}]]}]
    set tower [lay_out $map_rows $map_right $east_bottom 1 0 $orients]
    foreach placement [concat $west $east $tower] {
        lassign $placement inst orient x y
        dict set orients $inst [best_orient $inst $x $y]
    }
}

# Place the macros on the manufacturing grid
# x lies on the site grid. The top edge lies 0.8 um above a multiple of
# 6.9 um, where the SRAMs' pins meet the tracks, and a macro against the
# core's top edge stays flush with it within its halo.
set grid [$tech getManufacturingGrid]
set macro_report {}
foreach placement [concat $west $east $tower] {
    lassign $placement inst orient x y
    set master [$inst getMaster]
    set height [expr {[$master getHeight] / double($dbu)}]
    set x [expr {floor($x / 0.46 + 1e-6) * 0.46}]
    set top [expr {floor(($y + $height - 0.8) / 6.9) * 6.9 + 0.8}]
    set y [expr {$top - $height}]
    set x_dbu [expr {[um $x] / $grid * $grid}]
    set y_dbu [expr {[um $y] / $grid * $grid}]
    $inst setOrient $orient
    $inst setLocation $x_dbu $y_dbu
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set reaches {}
    foreach pin {clk0 clk1} {
        lappend reaches [reach [pin_point $inst $pin $orient [expr {[$box xMin] / double($dbu)}] \
            [expr {[$box yMin] / double($dbu)}]] $divider_point]
    }
    lappend macro_report [format "%-45s %-5s %8.2f %8.2f %7.0f %7.0f" [$inst getName] $orient \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] {*}$reaches]
}

# Keep logic out of the channels
# A soft blockage between facing macros keeps the global placer from
# filling a channel, whose mouth the routes need, and still takes buffers.
set channel_count 0
set macros [concat $west $east $tower]
foreach first $macros {
    foreach second $macros {
        set a [[lindex $first 0] getBBox]
        set b [[lindex $second 0] getBBox]
        set x_gap [expr {[$b xMin] - [$a xMax]}]
        set y_gap [expr {[$b yMin] - [$a yMax]}]
        if {$x_gap >= 0 && $x_gap <= [um 200] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            set box [list [$a xMax] [expr {max([$a yMin], [$b yMin])}] [$b xMin] [expr {min([$a yMax], [$b yMax])}]]
        } elseif {$y_gap >= 0 && $y_gap <= [um 200] && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]} {
            set box [list [expr {max([$a xMin], [$b xMin])}] [$a yMax] [expr {min([$a xMax], [$b xMax])}] [$b yMin]]
        } else {
            continue
        }
        set blockage [odb::dbBlockage_create $block {*}$box]
        $blockage setSoft
        incr channel_count
    }
}

# Insert taps
# Rows within a halo of a macro are cut, so no short row is left without a tap.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Report the floorplan
set figures [core_figures $block]
set report [open build/flow/reports/floorplan.txt w]
puts $report "L core area           [format %.0f [dict get $figures core_area]] um2"
puts $report "cell and tap area     [format %.0f [dict get $figures cell_area]] um2"
puts $report "macro area            [format %.0f [dict get $figures macro_area]] um2"
puts $report "utilization           [format %.2f [dict get $figures utilization]] % (target $target_utilization %)"
puts $report "rows                  [llength [$block getRows]]"
puts $report "channel blockages     $channel_count"
puts $report "dividers at           $divider_point"
puts $report ""
puts $report [format "%-45s %-5s %8s %8s %7s %7s" macro orient x y "clk0 um" "clk1 um"]
puts $report [join $macro_report \n]
close $report
puts [exec cat build/flow/reports/floorplan.txt]

write_db build/flow/floorplan.odb
write_def build/flow/floorplan.def
exec klayout -zz -rd layout=build/flow/floorplan.def -rd image=build/flow/images/floorplan.png \
    -r flow/layout_image.py
