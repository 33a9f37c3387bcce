# Ludvika-RTAG placement

set stage_input build/flow/scan.odb
source flow/load.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers

# Place globally, driven by timing
global_placement -timing_driven -density $place_density

# Release the clock cells
# The dividers and clock muxes were held beside clk_bx for the global
# placer and are legalised with everything else.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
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
detailed_placement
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
