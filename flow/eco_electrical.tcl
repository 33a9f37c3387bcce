# Ludvika-RTAG slew and capacitance repair on extracted wires

# Resizing keeps every net, and so the wires that the SPEF gives it, while
# repair_design's buffers make nets that the SPEF does not hold and that it
# then sizes as if they had none (EST-0027). In run r05 a clkbuf_1 so
# placed drove 0.28 pF and cost 0.8 ns of setup. This repair therefore
# upsizes drivers, and buffers only a net that no size of its driver can
# drive, at the driver's pin.

# Find the nets near or over a limit, with their drivers
# The worst pins by slack are read from the check's report, and those
# within electrical_margin of their limit are traced to their net and to
# the net's driver, which is "port" for an input port. The margin covers
# what later passes and the antenna stage's reroutes add: in run r08 a
# nand3_1 that this pass saw under its limit ended 0.45 fF over it.
set electrical_margin 0.05
proc electrical_drivers {report_file} {
    report_check_types -max_slew -max_capacitance -max_count 5000 -digits 5 > $report_file
    set file [open $report_file]
    set text [read $file]
    close $file
    set drivers {}
    set lines 0
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+([-0-9.]+)\s+[-0-9.]+\s+([-0-9.]+) \((VIOLATED|MET)\)} $line -> name limit slack]} continue
        incr lines
        if {$slack >= $limit * $::electrical_margin} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        if {$pin eq ""} {
            error "eco: can't find the pin $name"
        }
        set net [get_nets -quiet -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {$driver eq ""} {
            dict set drivers [get_full_name $net] port
        } else {
            dict set drivers [get_full_name $net] [get_full_name [lindex $driver 0]]
        }
    }
    if {$lines == 0} {
        error "eco: no pin in the check's report $report_file"
    }
    return $drivers
}

# Free the test inputs
# Under case analysis the test nets would not be checked, while each
# sign-off mode checks its own.
unset_case_analysis [get_ports {test_mode scan_en}]

# Upsize the drivers
# Each round raises every listed driver one size within its family, up to
# four rounds. A driver that is a macro, a port, kept from repair (the
# strong SRAM pin drivers) or already the largest of its family is set aside.
set electrical_report $flow_dir/reports/eco_electrical.rpt
set set_aside {}
set upsized 0
for {set round 0} {$round < 4} {incr round} {
    set drivers [electrical_drivers $electrical_report]
    set resized 0
    dict for {net driver} $drivers {
        if {[dict exists $set_aside $net] || $driver eq "port"} {
            dict set set_aside $net $driver
            continue
        }
        set inst [get_cells -of_objects [get_pins $driver]]
        if {[[sta::sta_to_db_inst $inst] isDoNotTouch]} {
            dict set set_aside $net $driver
            continue
        }
        set master [get_property $inst ref_name]
        set larger {}
        if {[regexp {^(.*)_([0-9]+)$} $master -> family size]} {
            foreach cell [get_lib_cells -quiet */${family}_*] {
                if {[regexp "^${family}_(\[0-9\]+)\$" [get_name $cell] -> other] && $other > $size} {
                    lappend larger [list $other [get_name $cell]]
                }
            }
        }
        if {[llength $larger] == 0} {
            dict set set_aside $net $driver
            continue
        }
        replace_cell $inst [lindex [lsort -integer -index 0 $larger] 0 1]
        incr resized
    }
    puts "eco: electrical round $round, [dict size $drivers] nets over a limit, $resized drivers upsized"
    incr upsized $resized
    if {$resized == 0} break
}

# Set aside what the last round left over
# In a trial on run r14's database a buf_12 became a buf_16 in the last
# round and still drove 1.78 ns of slew.
dict for {net driver} [electrical_drivers $electrical_report] {
    if {![dict exists $set_aside $net]} {
        dict set set_aside $net $driver
    }
}

# Buffer what sizing can't repair
# A flop or gate that no size can drive gets a buffer at its pin, which
# takes every load, so that the driver sees only the short new net. A
# macro output is left as it is: a buffer beside bank 1's read pins was
# reached only over a 600 um detour through the full channel (about
# 90 fF, over three times the pin's limit). A net that already has the
# largest buffer and is still over is limited by its own wire. The pass
# check counts what stays over after extraction.
set buffered 0
dict for {net driver} $set_aside {
    if {$driver eq "port"} continue
    set iterm [sta::sta_to_db_pin [get_pins $driver]]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {__(buf|clkbuf|inv|clkinv)_[0-9]+$} [$master getName]]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        error "eco: no shape on $driver"
    }
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net $net \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_drive_$buffered
    incr buffered
}

# Split the wires that the largest driver can't drive
# A buffer or inverter that is already the largest of its family and
# still over a limit drives a long wire. In run r14 a buf_16 drove one scan
# input 1.9 mm away (2.40 ns at ss), and a clkbuf_16 drove 55 clock-gate
# test enables spread over 1.5 mm (1.59 ns). The loads are first gathered
# into groups no wider than group_span, each group behind a buf_8 at its
# centre, and the groups again at three times the span, until one group
# is left. Repeaters then go on the straight line from the driver to the
# centre of what it drives, at most repeater_spacing apart.
set group_span 300.0
set repeater_spacing 450.0

proc net_loads {iterm} {
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
        if {[$load isOutputSignal]} continue
        lassign [$load getAvgXY] found x y
        if {!$found} {
            error "eco: no shape on [[$load getInst] getName]"
        }
        lappend loads [list $load [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
    }
    return $loads
}

proc load_groups {loads span} {
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] < 2 || $width + $height <= $span} {
        return [list $loads]
    }
    # Cut at the widest gap along the longer side
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $loads]
    set cut 1
    set widest -1.0
    for {set index 1} {$index < [llength $sorted]} {incr index} {
        set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted $index-1 $axis]}]
        if {$gap > $widest} {
            set widest $gap
            set cut $index
        }
    }
    return [concat [load_groups [lrange $sorted 0 $cut-1] $span] [load_groups [lrange $sorted $cut end] $span]]
}

proc load_centre {loads} {
    set x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / [llength $loads]}]
    return [list $x $y]
}

set repeaters 0
dict for {net driver} $set_aside {
    if {$driver eq "port"} continue
    set iterm [sta::sta_to_db_pin [get_pins $driver]]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![regexp {__(buf|clkbuf|inv|clkinv)_[0-9]+$} [$master getName]]} continue
    if {[[$iterm getNet] getSigType] eq "CLOCK"} continue
    set loads [net_loads $iterm]
    if {[llength $loads] == 0} continue

    # Gather the loads into groups
    set span $group_span
    set grouped 0
    while {[llength [set groups [load_groups $loads $span]]] > 1} {
        foreach group $groups {
            if {[llength $group] < 2} continue
            set pins [lmap load $group {get_pins "[[[lindex $load 0] getInst] getName]/[[[lindex $load 0] getMTerm] getName]"}]
            insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $pins \
                -location [load_centre $group] -buffer_name eco_repeater_$repeaters
            incr repeaters
            incr grouped
        }
        set loads [net_loads $iterm]
        set span [expr {$span * 3.0}]
    }

    # Repeat along the line to the rest
    lassign [$iterm getAvgXY] found driver_x driver_y
    set driver_x [expr {double($driver_x) / $dbu}]
    set driver_y [expr {double($driver_y) / $dbu}]
    lassign [load_centre $loads] load_x load_y
    set length [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
    set count [expr {int(ceil($length / $repeater_spacing)) - 1}]
    if {$grouped == 0} {
        set count [expr {max(1, $count)}]
    }
    puts [format "eco: %s from %s, %d group buffers, then %.0f um to the loads' centre with %d repeaters" \
        $net $driver $grouped $length [expr {max(0, $count)}]]
    # Insert from the loads back to the driver, each on the driver's net
    for {set step $count} {$step >= 1} {incr step -1} {
        set fraction [expr {double($step) / ($count + 1)}]
        set x [expr {$driver_x + ($load_x - $driver_x) * $fraction}]
        set y [expr {$driver_y + ($load_y - $driver_y) * $fraction}]
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [[$iterm getNet] getName] \
            -location [list $x $y] -buffer_name eco_repeater_$repeaters
        incr repeaters
    }
}
set_case_analysis 0 [get_ports {test_mode scan_en}]
puts "eco: $upsized drivers upsized, $buffered nets buffered at their driver, $repeaters repeaters"
puts $report "drivers upsized              $upsized"
puts $report "nets buffered at the driver  $buffered"
puts $report "repeaters on long wires      $repeaters"
