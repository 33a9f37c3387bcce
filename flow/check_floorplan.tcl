# Ludvika-RTAG floorplan and scan check

set stage_input [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/place.odb"}]
source flow/load.tcl
source flow/clock_sinks.tcl

# Apply known faults when asked
# The check is shown to fail on a placed design with faults put in.
if {[info exists ::env(CHECK_FAULTS)]} {
    puts "check: applying faults from $::env(CHECK_FAULTS)"
    source $::env(CHECK_FAULTS)
}

set misses 0
proc miss {message} {
    puts "MISS  $message"
    incr ::misses
}
proc pass {message} {
    puts "ok    $message"
}
proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# Targets of the specification
# Starting utilization 45%, eight scan chains, signals on met1 to met4,
# and the port edges of the plan's port table.
set spec_utilization 45.0
set spec_chains 8
set spec_top_layer met4
set spec_edges {
    notch {clk_bx rst_n bx_sync}
    west {hit_valid hit_data* hit_ready}
    north {calo_valid calo_data* hclk hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready
           hrdata* hreadyout hresp}
    east {out_clk out_valid out_data* out_mask* out_last out_ready}
    south {test_mode scan_en scan_in* scan_out*}
}

# Check the settings against the targets
puts "check: settings"
if {$target_utilization != $spec_utilization} {
    miss "settings aim at $target_utilization % utilization, not $spec_utilization %"
}
if {$scan_chains != $spec_chains} {
    miss "settings make $scan_chains scan chains, not $spec_chains"
}
set limits [open signoff/ludvika_rtag.limits.toml]
set limit_text [read $limits]
close $limits
if {![regexp {top_layer\s*=\s*"(\w+)"} $limit_text -> limit_layer] || $limit_layer ne $spec_top_layer} {
    miss "the locked limits give no top routing layer of $spec_top_layer"
}
if {$top_signal_layer ne $spec_top_layer || [lindex [split $signal_layers -] end] ne $spec_top_layer} {
    miss "settings route signals up to $top_signal_layer ($signal_layers), not $spec_top_layer"
} else {
    pass "signals route on $signal_layers"
}

# Check the outline
puts "check: outline"
set notch_x [expr {$die_width - $notch_width}]
set notch_y $notch_height
set expected [list 0 0 0 $die_height $die_width $die_height $die_width $notch_y $notch_x $notch_y $notch_x 0]
set points [odb::Polygon_getPoints [$block getDieAreaPolygon]]
set outline {}
for {set i 0} {$i < [$points size]} {incr i} {
    lappend outline [microns [[$points get $i] getX]] [microns [[$points get $i] getY]]
}
set differs [expr {[llength $outline] < 12}]
foreach have [lrange $outline 0 11] want $expected {
    if {$have eq "" || abs($have - $want) > 0.001} {
        set differs 1
    }
}
if {$differs} {
    miss "die outline $outline is not the L $expected"
} else {
    pass "die is the L of $die_width x $die_height um less a $notch_width x $notch_height um notch"
}

# Check utilization
# The floorplan's figure is held to the target; the placed one is reported.
puts "check: utilization"
set floorplan_db [odb::read_db [odb::dbDatabase_create] build/flow/floorplan.odb]
set floorplan [core_figures [[$floorplan_db getChip] getBlock]]
set placed [core_figures $block]
set at_floorplan [dict get $floorplan utilization]
if {abs($at_floorplan - $spec_utilization) > $utilization_tolerance} {
    miss [format "utilization at the floorplan %.2f %%, target %.1f +- %.1f %%" \
        $at_floorplan $spec_utilization $utilization_tolerance]
} else {
    pass [format "utilization at the floorplan %.2f %% (target %.1f %%)" $at_floorplan $spec_utilization]
}
puts [format "      utilization placed %.2f %% (%d cells and taps, L core %.0f um2)" \
    [dict get $placed utilization] [dict get $placed cells] [dict get $placed core_area]]

# Check the keep-outs
# Nothing may enter the notch: no row, cell, pin, grid or wire. No cell may
# sit within a macro's halo.
puts "check: keep-outs"
set notch [odb::Rect]
$notch init [expr {round($notch_x * $dbu)}] 0 [expr {round($die_width * $dbu)}] [expr {round($notch_y * $dbu)}]
proc in_notch {box} {
    return [expr {[$box xMax] > [$::notch xMin] && [$box yMin] < [$::notch yMax]}]
}
set intruders {}
foreach row [$block getRows] {
    if {[in_notch [$row getBBox]]} {
        lappend intruders "row [$row getName]"
    }
}
set macros {}
foreach inst [$block getInsts] {
    if {[in_notch [$inst getBBox]]} {
        lappend intruders "instance [$inst getName]"
    }
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[in_notch $box]} {
                lappend intruders "pin [$bterm getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[in_notch $box]} {
                lappend intruders "grid of [$net getName]"
                break
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && [in_notch [$wire getBBox]]} {
        lappend intruders "wire of [$net getName]"
    }
}
if {[llength $intruders]} {
    miss "[llength $intruders] objects in the notch, first [lrange $intruders 0 4]"
} else {
    pass "notch is empty"
}
set halo_intruders {}
set halo [expr {round($macro_halo * $dbu) - 1}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo && \
                [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            lappend halo_intruders [$inst getName]
        }
    }
}
if {[llength $halo_intruders]} {
    miss "[llength $halo_intruders] cells inside a macro halo, first [lrange $halo_intruders 0 4]"
} else {
    pass "no cell inside the $macro_halo um macro halos"
}

# Check the pin sides
puts "check: pin sides"
proc edge_of {box} {
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    if {$x < 2.0} { return west }
    if {$x > $::die_width - 2.0 && $y > $::notch_y} { return east }
    if {$y > $::die_height - 2.0} { return north }
    if {$y < 2.0 && $x < $::notch_x} { return south }
    if {abs($x - $::notch_x) < 2.0 && $y < $::notch_y} { return notch }
    return inside
}
set wrong {}
set sides {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set want ""
    dict for {edge patterns} $spec_edges {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set want $edge
            }
        }
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        lappend wrong "$name unplaced"
        continue
    }
    set have [edge_of [[lindex $bpins 0] getBBox]]
    dict incr sides $have
    if {$want eq "" || $have ne $want} {
        lappend wrong "$name on $have, wants [expr {$want eq {} ? {no edge} : $want}]"
    }
}
if {[llength $wrong]} {
    miss "[llength $wrong] pins off their edge: [lrange $wrong 0 4]"
} else {
    pass "every pin on its edge: $sides"
}

# Check the macros
# Each lies on the manufacturing grid inside the core, apart from the
# others, and is turned so that its busier clock pin is the nearest to the
# dividers that any turn of the same footprint gives.
puts "check: macros"
set divider [get_cells -quiet u_clocks?div_mem_q*]
if {[llength $divider] != 1} {
    miss "no single clk_mem divider found"
    set divider_point {0 0}
} else {
    set box [[$block findInst [get_full_name $divider]] getBBox]
    set divider_point [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set grid [$tech getManufacturingGrid]
proc clock_pin_at {inst pin orient} {
    set master [$inst getMaster]
    set box [lindex [[lindex [[$master findMTerm $pin] getMPins] 0] getGeometry] 0]
    set px [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set py [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set width [$master getWidth]
    set height [$master getHeight]
    set origin [$inst getBBox]
    switch $orient {
        R0   { set point [list $px $py] }
        R180 { set point [list [expr {$width - $px}] [expr {$height - $py}]] }
        MX   { set point [list $px [expr {$height - $py}]] }
        MY   { set point [list [expr {$width - $px}] $py] }
        default { return {} }
    }
    return [list [expr {[$origin xMin] + [lindex $point 0]}] [expr {[$origin yMin] + [lindex $point 1]}]]
}
proc reach {point} {
    return [expr {(abs([lindex $point 0] - [lindex $::divider_point 0]) + \
        abs([lindex $point 1] - [lindex $::divider_point 1])) / $::dbu}]
}
set core_box [$block getCoreArea]
set macro_misses {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend macro_misses "$name off the manufacturing grid"
    }
    if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] || \
            [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
        lappend macro_misses "$name outside the core"
    }
    foreach other $macros {
        set them [$other getBBox]
        if {$other ne $inst && [$box xMax] > [$them xMin] && [$box xMin] < [$them xMax] && \
                [$box yMax] > [$them yMin] && [$box yMin] < [$them yMax]} {
            lappend macro_misses "$name overlaps [$other getName]"
        }
    }
    set pin [dict get $busier_clock [[$inst getMaster] getName]]
    set here [clock_pin_at $inst $pin $orient]
    if {$here eq ""} {
        lappend macro_misses "$name turned $orient, which the floorplan does not use"
        continue
    }
    # Expect the busier pin's side, then the image whose farther clock pin
    # is nearer the dividers
    set nearest ""
    foreach turn {R0 R180 MX MY} {
        set distance [reach [clock_pin_at $inst $pin $turn]]
        if {$nearest eq "" || $distance < $nearest_reach - 1.0} {
            set nearest $turn
            set nearest_reach $distance
        }
    }
    set expected ""
    foreach turn [expr {$nearest in {R0 MY} ? {R0 MY} : {R180 MX}}] {
        set farther [expr {max([reach [clock_pin_at $inst clk0 $turn]], [reach [clock_pin_at $inst clk1 $turn]])}]
        if {$expected eq "" || $farther < $expected_reach - 1.0} {
            set expected $turn
            set expected_reach $farther
        }
    }
    if {$orient ne $expected} {
        lappend macro_misses [format "%s turned %s, expected %s (farther clock pin %.0f um from the dividers)" \
            $name $orient $expected $expected_reach]
    }
    set best [reach $here]
    if {$best > $clock_reach} {
        lappend macro_misses [format "%s %s is %.0f um from the dividers, over %.0f" $name $pin $best $clock_reach]
    }
    puts [format "      %-40s %-5s clk0 %6.0f um, clk1 %6.0f um from the dividers" $name $orient \
        [reach [clock_pin_at $inst clk0 $orient]] [reach [clock_pin_at $inst clk1 $orient]]]
}
if {[llength $macro_misses]} {
    foreach message $macro_misses {
        miss $message
    }
} else {
    pass "[llength $macros] macros on the grid, apart, turned to bring their clock pins toward the dividers"
}

# Check the routing layers
# No signal pin or wire may use a layer above the top signal layer.
puts "check: routing layers"
set top_level [[$tech findLayer $spec_top_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high "pin [$bterm getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [odb::getWireShapes $wire] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
            lappend high "wire [$net getName]"
            break
        }
    }
}
if {[llength $high]} {
    miss "[llength $high] signal objects above $spec_top_layer: [lrange $high 0 4]"
} else {
    pass "no signal pin or wire above $spec_top_layer"
}

# Check the scan chains
# Each chain is traced from scan_in through SCD pins, lockup latches and
# buffers to scan_out.
puts "check: scan chains"
proc clock_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return undriven
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {dlclkp} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?buf_} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [$inst getName]
        }
    }
    return undriven
}
proc tree_of {inst} {
    foreach name {CLK CLK_N GATE_N GATE} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return "[clock_root [$iterm getNet]]/$name"
        }
    }
}
proc scan_loads {net} {
    set found {}
    set ports {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach bterm [$net getBTerms] {
            lappend ports [$bterm getName]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SCD" || ([regexp {dlxt} $master] && $pin eq "D")} {
                lappend found $inst
            } elseif {[regexp {__(clk)?buf_} $master]} {
                lappend queue [[$inst findITerm X] getNet]
            }
        }
    }
    return [list $found $ports]
}
proc first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    set source ""
    while {$net ne "NULL" && $source eq ""} {
        set driver [$net getFirstOutput]
        if {[llength [$net getBTerms]] || $driver eq "NULL"} {
            set source port
        } elseif {[regexp {__(clk)?buf_} [[[$driver getInst] getMaster] getName]]} {
            set net [[[$driver getInst] findITerm A] getNet]
        } else {
            set source [$driver getInst]
        }
    }
    set foreign [expr {$source eq "port" || [regexp {conb} [[$source getMaster] getName]] || \
        ([$source findITerm SCD] ne "NULL" && [tree_of $source] ne [tree_of $inst])}]
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal] && ![regexp {__(clk)?buf_} [[[$iterm getInst] getMaster] getName]]} {
            lappend loads $iterm
        }
    }
    return [expr {$foreign && [llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D" && \
        [tree_of [[lindex $loads 0] getInst]] eq [tree_of $inst]}]
}
set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        dict set scan_flops $inst 0
    }
}
set lengths {}
for {set c 0} {$c < $spec_chains} {incr c} {
    set port [$block findBTerm "scan_in\[$c\]"]
    if {$port eq "NULL"} {
        miss "no port scan_in\[$c\]"
        continue
    }
    set net [$port getNet]
    set flops 0
    set last ""
    set tree ""
    set ended 0
    while {1} {
        lassign [scan_loads $net] found ports
        if {![llength $found]} {
            set ended [expr {"scan_out\[$c\]" in $ports}]
            break
        }
        if {[llength $found] > 1} {
            miss "chain $c branches after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
            break
        }
        set inst [lindex $found 0]
        if {[$inst findITerm SCD] ne "NULL"} {
            if {[dict get $scan_flops $inst]} {
                miss "chain $c passes [$inst getName] twice"
                break
            }
            dict set scan_flops $inst 1
            set here [tree_of $inst]
            if {$tree ne "" && $here ne $tree && ($last eq "" || [$last findITerm SCD] ne "NULL")} {
                miss "chain $c crosses from $tree to $here at [$inst getName] without a lockup latch"
            }
            set tree $here
            incr flops
        }
        set last $inst
        set net [[$inst findITerm Q] getNet]
    }
    if {!$ended} {
        miss "chain $c does not reach scan_out\[$c\]"
    }
    if {$last ne "" && [$last findITerm SCD] ne "NULL" && [first_stage $last]} {
        miss "chain $c ends on [$last getName], the first stage of a synchroniser"
    }
    lappend lengths $flops
    puts "      chain $c  $flops flops"
}
set unchained 0
dict for {inst on} $scan_flops {
    if {!$on} {
        incr unchained
    }
}
if {$unchained} {
    miss "$unchained scan flops are on no chain"
}
if {[llength $lengths] == $spec_chains} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    if {$spread > $chain_tolerance} {
        miss "chain lengths $lengths differ by $spread, over $chain_tolerance"
    } else {
        pass "$spec_chains chains of $lengths flops"
    }
}

# Check the hub
# Both registers of every path between clk_bx and a divided clock lie in
# the hub region.
# A box lies in the hub where its four corners do.
set crossing_cells [crossing_instances]
set far {}
dict for {name inst} $crossing_cells {
    set box [$inst getBBox]
    foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMin] [$box xMin] [$box yMax] [$box xMax] [$box yMax]] {
        if {![in_hub [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]} {
            lappend far $name
            break
        }
    }
}
if {![dict size $crossing_cells]} {
    miss "no crossing between clk_bx and a divided clock found"
} elseif {[llength $far]} {
    miss "[llength $far] of [dict size $crossing_cells] crossing registers lie outside the hub, for example [lindex $far 0]"
} else {
    pass "[dict size $crossing_cells] crossing registers inside the hub"
}

if {$misses} {
    puts "check: FAIL, $misses misses"
    exit 1
}
puts "check: PASS"
