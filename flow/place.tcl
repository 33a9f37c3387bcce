# Ludvika-RTAG placement

set stage_input build/flow/scan.odb
source flow/load.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
source flow/clock_sinks.tcl

# Note the dividers
# The dividers and clock muxes are already fixed beside the clk_bx pin.
# The dividers' places and cells are noted, so that they can be kept
# through legalisation (see Release the held registers).
set dividers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM" && [$inst findITerm CLK] ne "NULL"} {
        lappend dividers [list $inst [$inst getMaster]]
    }
}

# Find both registers of every crossing
set crossing_cells {}
dict for {name inst} [crossing_instances] {
    if {[$inst getPlacementStatus] eq "NONE"} {
        dict set crossing_cells $name $inst
    }
}

# Find the host registers that load the hub's registers
# The configuration is written in hclk into staging registers and copied
# into hold registers, which the hub's crossing registers read. Held by
# the AHB-Lite pins on the north edge with the rest of the port's
# registers, the staging registers sent about 220 nets across the row of
# tower maps between those pins and the hub, where the macros leave two
# 60 um channels (run r27). They are therefore placed with the hub's
# registers, so that only the AHB-Lite buses cross that row: every hclk
# register within three cells of a crossing register's data input, and
# every hclk register within three cells of one of those.
set host_registers {}
foreach inst [get_cells [all_registers -clock hclk -cells]] {
    dict set host_registers [string map {\[ \\\[ \] \\\]} [get_full_name $inst]] 1
}
proc loading_registers {targets registers depth} {
    set found {}
    dict for {name inst} $targets {
        set front [list $inst]
        for {set level 0} {$level < $depth} {incr level} {
            set next {}
            foreach cell $front {
                foreach iterm [$cell getITerms] {
                    if {![$iterm isInputSignal]} continue
                    if {[[$iterm getMTerm] getName] in {CLK GATE SCD SCE}} continue
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                    set driver [$net getFirstOutput]
                    if {$driver eq "NULL"} continue
                    set source [$driver getInst]
                    if {[dict exists $registers [$source getName]]} {
                        if {[$source getPlacementStatus] eq "NONE"} {
                            dict set found [$source getName] $source
                        }
                    } elseif {[$source findITerm CLK] eq "NULL" && ![[$source getMaster] isBlock]} {
                        lappend next $source
                    }
                }
            }
            set front [lsort -unique $next]
        }
    }
    return $found
}
set companions [loading_registers $crossing_cells $host_registers 3]
set companions [dict merge $companions [loading_registers $companions $host_registers 3]]
foreach name [dict keys $crossing_cells] {
    dict unset companions $name
}
puts "hub: [dict size $companions] hclk registers load the crossing registers, directly or through another"

# Report the crossing registers' share of the hub
set crossing_area 0.0
dict for {name inst} $crossing_cells {
    set master [$inst getMaster]
    set crossing_area [expr {$crossing_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
set hub_area 0.0
foreach box $hub_region {
    lassign $box left bottom right top
    set hub_area [expr {$hub_area + ($right - $left) * ($top - $bottom)}]
}
set hub_share [expr {$crossing_area / $hub_area}]
puts [format "hub: %d crossing registers, %.0f um2, %.0f%% of the hub region" \
    [dict size $crossing_cells] $crossing_area [expr {100.0 * $hub_share}]]
if {$hub_share > 0.5} {
    error "hub: the crossing registers fill more than half of the hub region"
}

set row_height 2.72
set row_origin [expr {[[$block getCoreArea] yMin] / double($dbu)}]

# Hold the port registers at their pins
# The registers of the output bus and of the AHB-Lite port are fixed
# beside their pins for global placement, so that these buses leave from
# and arrive at registers at the edge. Left free, the placer drew the
# output registers 1.5 mm into the hub, next to the FIFO read register
# that feeds them (run r20), and spread the AHB address registers from the
# north pins 1.1 mm down toward the hub (run r21), where scan shift needed
# more hold delay on them than func setup could spare. On the east edge a
# register takes its pin's row and moves west past those already there,
# on the north edge it takes its pin's 12 um column and moves down.
set core_box [$block getCoreArea]
set core_right [expr {[$core_box xMax] / double($dbu)}]
set core_top [expr {[$core_box yMax] / double($dbu)}]
set top_row [expr {floor(($core_top - $row_origin) / $row_height) - 1}]
set edge_next {}
set edge_registers {}
proc hold_beside_pin {inst bterm} {
    if {[dict exists $::edge_registers [$inst getName]] || [$inst getPlacementStatus] ne "NONE"} return
    # The configuration's registers go to the hub (see above)
    if {[dict exists $::companions [$inst getName]]} return
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set width [expr {[[$inst getMaster] getWidth] / double($::dbu)}]
    if {[$box xMax] / double($::dbu) > $::core_right} {
        set row [expr {round(([$box yMin] / double($::dbu) - $::row_origin) / $::row_height)}]
        set key east,$row
        set right [expr {[dict exists $::edge_next $key] ? [dict get $::edge_next $key] : $::core_right - 5.0}]
        set x [expr {floor(($right - $width) / 0.46) * 0.46}]
        dict set ::edge_next $key [expr {$x - 1.0}]
    } else {
        set column [expr {int([$box xMin] / double($::dbu) / 12.0)}]
        set key north,$column
        set row [expr {[dict exists $::edge_next $key] ? [dict get $::edge_next $key] : $::top_row}]
        set x [expr {floor($column * 12.0 / 0.46) * 0.46}]
        dict set ::edge_next $key [expr {$row - 1}]
    }
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round(($row * $::row_height + $::row_origin) * $::dbu)}]
    $inst setPlacementStatus FIRM
    dict set ::edge_registers [$inst getName] 1
}

# Hold each output's register
foreach port [get_ports {out_valid out_data[*] out_mask[*] out_last hrdata[*] hreadyout hresp}] {
    set bterm [$block findBTerm [get_full_name $port]]
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm CLK] eq "NULL"} {
        error "output [get_full_name $port] is not driven by a register"
    }
    hold_beside_pin [$driver getInst] $bterm
}

# Hold the registers that take each AHB-Lite input
foreach path_end [find_timing_paths -from [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}] \
        -group_path_count 100000 -endpoint_path_count 1] {
    set end [db_name [get_full_name [get_property $path_end endpoint]]]
    set inst [$block findInst [string range $end 0 [expr {[string last / $end] - 1}]]]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [string match *dlclkp* [[$inst getMaster] getName]]} continue
    hold_beside_pin $inst [$block findBTerm [get_full_name [get_property $path_end startpoint]]]
}
puts "port registers held at their pins: [dict size $edge_registers]"

# Place globally in two passes
# A first pass, driven by wirelength, places every cell freely, the hub's
# registers too. They are then spread evenly over the hub region, 30 um
# inside its outer edges: sorted by x into 20 um columns, each column
# taking a share of them in proportion to its height, and each column by
# y, so that they keep their order from the first pass. They are held
# there, and a second pass, driven by timing, places the rest around
# them. Held instead in columns at 85% in the order of their names, the
# registers filled the hub on their own and pushed the logic that joins
# them out of it (runs r24 and r26). The installed global placer can't
# take the hub as a placement region (GPL-0305, run r26).
set_placement_padding -global -right $place_padding
global_placement -density $place_density -pad_left 0 -pad_right $place_padding
set hub_margin 30.0
set hub_left [tcl::mathfunc::min {*}[lmap box $hub_region {lindex $box 0}]]
set hub_right [tcl::mathfunc::max {*}[lmap box $hub_region {lindex $box 2}]]
set hub_columns {}
set hub_height 0.0
for {set x [expr {$hub_left + $hub_margin + 10.0}]} {$x < $hub_right - $hub_margin} {set x [expr {$x + 20.0}]} {
    set bottom {}
    set top {}
    foreach box $hub_region {
        lassign $box left low right high
        if {$x >= $left && $x < $right} {
            set bottom [expr {$bottom eq "" ? $low : min($bottom, $low)}]
            set top [expr {$top eq "" ? $high : max($top, $high)}]
        }
    }
    if {$bottom eq ""} continue
    lappend hub_columns [list $x [expr {$bottom + $hub_margin}] [expr {$top - $hub_margin}]]
    set hub_height [expr {$hub_height + $top - $bottom - 2 * $hub_margin}]
}
set hub_cells [dict merge $crossing_cells $companions]
set keyed {}
dict for {name inst} $hub_cells {
    set box [$inst getBBox]
    lappend keyed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $name]
}
set keyed [lsort -integer -index 0 $keyed]
set count [llength $keyed]
set first 0
set height 0.0
foreach column $hub_columns {
    lassign $column x bottom top
    set height [expr {$height + $top - $bottom}]
    set last [expr {round($count * $height / $hub_height) - 1}]
    set members [lsort -integer -index 1 [lrange $keyed $first $last]]
    set size [llength $members]
    set rank 0
    foreach entry $members {
        dict set spread [lindex $entry 2] x $x
        dict set spread [lindex $entry 2] y [expr {$bottom + ($rank + 0.5) / $size * ($top - $bottom)}]
        incr rank
    }
    set first [expr {$last + 1}]
}
set bins {}
dict for {name inst} $hub_cells {
    set x [dict get $spread $name x]
    set y [dict get $spread $name y]
    set master [$inst getMaster]
    set x [expr {$x - [$master getWidth] / 2.0 / $dbu}]
    $inst setLocation [expr {round($x / 0.46) * round(0.46 * $dbu)}] \
        [expr {round((round(($y - $row_origin) / $row_height) * $row_height + $row_origin) * $dbu)}]
    $inst setPlacementStatus FIRM
    dict incr bins "[expr {int($x / 20.0)}],[expr {int($y / 20.0)}]"
}
set fullest [tcl::mathfunc::max {*}[dict values $bins]]
puts "hub: [dict size $hub_cells] registers spread over [llength $hub_columns] columns and [dict size $bins] bins of 20 um, at most $fullest in one"
global_placement -timing_driven -density $place_density -pad_left 0 -pad_right $place_padding

# Release the held cells
# The hub's and the ports' registers and the clock muxes are legalised with
# everything else. The dividers stay where the floorplan put them until the
# design is legalised: the scan stage gives each a wider scan flop, which
# then overlaps the mux cell beside it, and the legaliser moved the clk_mem
# divider 8 um east, 2,304 um from bank 0's far clock pin, over the
# 2,300 um reach (run r27).
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM" && $inst ni [lmap cell $dividers {lindex $cell 0}]} {
        $inst setPlacementStatus PLACED
    }
}

# Stitch the scan chains
source flow/scan_stitch.tcl

# Give every tied input its own tie cell
foreach port {HI LO} {
    set library [get_name [get_property [lindex [get_lib_cells */sky130_fd_sc_hd__conb_1] 0] library]]
    repair_tie_fanout -separation 5 $library/sky130_fd_sc_hd__conb_1/$port
}

# Buffer the ports
# buffer_ports leaves out inputs under case analysis, so test_mode and
# scan_en get their buffers one by one.
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4
foreach port {test_mode scan_en} {
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [[[$block findBTerm $port] getNet] getName] \
        -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Find the site beside a macro pin
# It lies off the pin's nearest edge, just outside the halo.
proc beside_pin {iterm} {
    set keep [[$iterm getInst] getBBox]
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set offset [expr {round(($::macro_halo + 3.0) * $::dbu)}]
    set edges [list left [expr {$x - [$keep xMin]}] right [expr {[$keep xMax] - $x}] \
        bottom [expr {$y - [$keep yMin]}] top [expr {[$keep yMax] - $y}]]
    switch [lindex [lsort -stride 2 -index 1 -integer $edges] 0] {
        left   { set x [expr {[$keep xMin] - $offset}] }
        right  { set x [expr {[$keep xMax] + $offset}] }
        bottom { set y [expr {[$keep yMin] - $offset}] }
        top    { set y [expr {[$keep yMax] + $offset}] }
    }
    return [list $x $y]
}

# Drive the SRAM address and mask pins
# A register can't meet their 0.04 ns slew limit. Each pin that switches
# gets a strong inverter beside it, fed by a smaller one so that the
# polarity holds. The strong one and both of its nets are kept from later
# sizing and buffering; the net into the smaller one is repaired as usual.
set drivers 0
set kept {}
foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    foreach iterm [$sram getITerms] {
        if {![regexp {^(addr[01]|wmask0)\[} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
        if {[regexp {conb} [[[[$net getFirstOutput] getInst] getMaster] getName]]} continue
        lassign [beside_pin $iterm] x y
        set first [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $sram_pin_drivers 0]] "sram_driver_${drivers}_a"]
        set second [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $sram_pin_drivers 1]] "sram_driver_${drivers}_b"]
        # Name the nets apart from the cells: Verilog puts both in one name space
        set middle [odb::dbNet_create $block "sram_drive_${drivers}_middle"]
        set output [odb::dbNet_create $block "sram_drive_${drivers}_pin"]
        $iterm disconnect
        [$first findITerm A] connect $net
        [$first findITerm Y] connect $middle
        [$second findITerm A] connect $middle
        [$second findITerm Y] connect $output
        $iterm connect $output
        $first setLocation $x $y
        $second setLocation $x $y
        $first setPlacementStatus PLACED
        $second setPlacementStatus PLACED
        lappend kept [$second getName] [$middle getName] [$output getName]
        incr drivers
    }
}
global_connect
foreach {second middle output} $kept {
    set_dont_touch [list [get_cells $second] [get_nets $middle] [get_nets $output]]
}
puts "placed $drivers SRAM pin drivers"

# Receive the SRAM read data at the pins
# A read pin may drive only 27.6 fF. Left to repair_design, the first
# buffer of a read net stood about 100 um from its pin, and in run r14 the
# router reached five of them along the macro's edge to its corner (up to
# 68 fF). Each read pin with a load therefore gets a buffer beside it.
# Neither the buffer nor its pin net is kept from later repairs: the
# antenna repair puts a diode on every read net, because the macro's
# outputs carry no diffusion area, and on the guides repair_design
# buffered one pin net, which it can't do at a kept cell (RSZ-3006).
set receivers 0
foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    foreach iterm [$sram getITerms] {
        if {![regexp {^dout[01]\[} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        lassign [beside_pin $iterm] x y
        set receiver [odb::dbInst_create $block [[ord::get_db] findMaster $sram_read_receiver] "sram_receiver_$receivers"]
        set pin_net [odb::dbNet_create $block "sram_receive_${receivers}_pin"]
        $iterm disconnect
        $iterm connect $pin_net
        [$receiver findITerm A] connect $pin_net
        [$receiver findITerm X] connect $net
        $receiver setLocation $x $y
        $receiver setPlacementStatus PLACED
        incr receivers
    }
}
global_connect
puts "placed $receivers SRAM read receivers"

# Repair slew, capacitance and fanout
# The test inputs are freed first: held by case analysis, their nets would
# be left out, while the sign-off modes hold them again.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length

# Legalise
# conb_1 beside some cells breaks npc.2, so it keeps a site free each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# Should a repair have resized a divider, it gets its cell from the scan
# stage back, which fits its place; the tree stage sizes the dividers.
foreach cell $dividers {
    lassign $cell inst master
    $inst swapMaster $master
}
detailed_placement
foreach cell $dividers {
    [lindex $cell 0] setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Report the placement
set figures [core_figures $block]
set report [open build/flow/reports/place.txt w]
puts $report "cells and taps        [dict get $figures cells]"
puts $report "cell and tap area     [format %.0f [dict get $figures cell_area]] um2"
puts $report "macro area            [format %.0f [dict get $figures macro_area]] um2"
puts $report "utilization           [format %.2f [dict get $figures utilization]] %"
close $report
puts [exec cat build/flow/reports/place.txt]

write_db build/flow/place.odb
write_def build/flow/place.def
exec klayout -zz -rd layout=build/flow/place.def -rd image=build/flow/images/place.png \
    -r flow/layout_image.py
