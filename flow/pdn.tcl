# Ludvika-RTAG power grid

set stage_input build/flow/floorplan.odb
source flow/load.tcl

# Join the cells' and the SRAMs' supplies
# The SRAM supply pins are vccd1 and vssd1, so the block's nets take the
# same names.
add_global_connection -net vccd1 -pin_pattern {^VPWR$} -power
add_global_connection -net vccd1 -pin_pattern {^VPB$}
add_global_connection -net vccd1 -pin_pattern {^vccd1$}
add_global_connection -net vssd1 -pin_pattern {^VGND$} -ground
add_global_connection -net vssd1 -pin_pattern {^VNB$}
add_global_connection -net vssd1 -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name Core -power vccd1 -ground vssd1

# Build the core grid
# met1 rails, met4 straps and met5 straps; the met5 straps are the block's
# supply pins, which the chip's met5 straps join.
define_pdn_grid -name core -voltage_domains Core -pins $supply_layer
add_pdn_stripe -grid core -layer met1 -width 0.48 -pitch 5.44 -offset 0 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Strap every SRAM
# Their supply pins are met4 bars along two edges, which the met5 straps
# cross and take with vias.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams [$inst getName]
    }
}
define_pdn_grid -name sram -voltage_domains Core -macro -instances $srams \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Report the grid
set report [open build/flow/reports/pdn.txt w]
foreach net {vccd1 vssd1} {
    set counts {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            dict incr counts [[$box getTechLayer] getName]
        }
    }
    puts $report "$net shapes by layer: $counts"
    set pins [llength [[$block findBTerm $net] getBPins]]
    puts $report "$net block pins: $pins"
}
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
puts $report "unconnected supply pins: $unconnected"
close $report
puts [exec cat build/flow/reports/pdn.txt]
if {$unconnected} {
    error "$unconnected supply pins are not connected"
}

foreach net {vccd1 vssd1} {
    check_power_grid -net $net
}

write_db build/flow/pdn.odb
write_def build/flow/pdn.def
exec klayout -zz -rd layout=build/flow/pdn.def -rd image=build/flow/images/pdn.png \
    -r flow/layout_image.py
