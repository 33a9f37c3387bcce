# Ludvika-RTAG hand-off read-back at the top level

set stage_corner $::env(HANDOFF_CORNER)
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set lef_file [expr {[info exists ::env(HANDOFF_LEF)] ? $::env(HANDOFF_LEF) : "$handoff_dir/ludvika_rtag.lef"}]
set check_dir $handoff_dir/check
set readback_dir [expr {[info exists ::env(HANDOFF_READBACK_DIR)] ? $::env(HANDOFF_READBACK_DIR) : $check_dir}]
set corner_name [dict get {slow ss_100C_1v60 fast ff_n40C_1v95} $stage_corner]
source flow/settings.tcl
set_thread_count 4

# List each fault, and fail at the end
set faults {}
proc fault {message} {
    lappend ::faults $message
    puts "handoff check: $message"
}

# Fail at once
proc stop {message} {
    fault $message
    puts "handoff check: FAIL at $::corner_name, [llength $::faults] faults"
    exit 1
}

# Read a table of the hand-off, one row a line, without its comments
proc read_rows {path} {
    if {![file exists $path]} {
        stop "$path is missing"
    }
    set file [open $path]
    set rows {}
    foreach line [split [read $file] \n] {
        if {[string trim $line] ne "" && ![string match #* $line]} {
            lappend rows [regexp -all -inline {\S+} $line]
        }
    }
    close $file
    return $rows
}

# Read the kit and the views
set model $handoff_dir/ludvika_rtag_$stage_corner.lib
foreach path [list $lef_file $model] {
    if {![file exists $path]} {
        stop "$path is missing"
    }
}
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $lef_file
set corner_lib [dict get {slow sky130_fd_sc_hd__ss_100C_1v60.lib fast sky130_fd_sc_hd__ff_n40C_1v95.lib} $stage_corner]
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/$corner_lib
read_liberty $model
puts "handoff check: $corner_name, [file tail $lef_file] and [file tail $model]"

# Compare the abstract with the floorplan
set master [[ord::get_db] findMaster ludvika_rtag]
if {$master eq "NULL"} {
    stop "the abstract has no macro ludvika_rtag"
}
set lef_dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($lef_dbu)}]
set height [expr {[$master getHeight] / double($lef_dbu)}]
if {$width != $die_width || $height != $die_height} {
    fault "the abstract is $width x $height um, the floorplan $die_width x $die_height um"
}

# Check that the obstructions cover the L and leave the notch free
set notch_x [expr {$die_width - $notch_width}]
set arm_area [expr {$die_width * $die_height - $notch_width * $notch_height}]
set covered {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    set x_min [expr {[$box xMin] / double($lef_dbu)}]
    set x_max [expr {[$box xMax] / double($lef_dbu)}]
    set y_min [expr {[$box yMin] / double($lef_dbu)}]
    set y_max [expr {[$box yMax] / double($lef_dbu)}]
    if {$x_max > $notch_x && $y_min < $notch_height} {
        fault "an obstruction on $layer reaches into the notch ($x_min $y_min $x_max $y_max)"
    }
    if {![dict exists $covered $layer]} {
        dict set covered $layer 0.0
    }
    dict set covered $layer [expr {[dict get $covered $layer] + ($x_max - $x_min) * ($y_max - $y_min)}]
}
dict for {layer area} $covered {
    if {abs($area - $arm_area) > 1e-3} {
        fault "the obstructions on $layer cover [format %.1f $area] um2 of the L's [format %.1f $arm_area] um2"
    }
}

# Compare the pins of the abstract, the model and the pin order
set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies $name
        continue
    }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    dict set lef_pins $name [list [string tolower [$mterm getIoType]] [[$box getTechLayer] getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $lef_dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $lef_dbu}]]
}
set lib_pins {}
set lib_buses {}
foreach pin [get_lib_pins ludvika_rtag_$stage_corner/ludvika_rtag/*] {
    if {[regexp {^(.*)\[\d+\]$} [get_name $pin] -> base]} {
        dict set lib_buses $base 1
    }
}
foreach pin [get_lib_pins ludvika_rtag_$stage_corner/ludvika_rtag/*] {
    set direction [get_property $pin direction]
    if {$direction ne "internal" && ![dict exists $lib_buses [get_name $pin]]} {
        dict set lib_pins [get_name $pin] $direction
    }
}
set order_rows [read_rows $handoff_dir/ludvika_rtag_pins.txt]
set ordered {}
foreach row $order_rows {
    lassign $row edge name direction layer x y
    dict set ordered $name [list $direction $layer $x $y]
}
dict for {name figures} $lef_pins {
    lassign $figures direction layer x y
    if {![dict exists $lib_pins $name]} {
        fault "$name is in the abstract but not in the model"
    } elseif {[dict get $lib_pins $name] ne $direction} {
        fault "$name is an $direction in the abstract and an [dict get $lib_pins $name] in the model"
    }
    if {![dict exists $ordered $name]} {
        fault "$name is in the abstract but not in the pin order"
        continue
    }
    lassign [dict get $ordered $name] order_direction order_layer order_x order_y
    if {$order_layer ne $layer || abs($order_x - $x) > 0.0005 || abs($order_y - $y) > 0.0005} {
        fault "$name is on $layer at ($x, $y) in the abstract and on $order_layer at ($order_x, $order_y) in the pin order"
    }
}
foreach name [concat [dict keys $lib_pins] [dict keys $ordered]] {
    if {![dict exists $lef_pins $name]} {
        fault "$name is in the model or the pin order but not in the abstract"
    }
}
puts "handoff check: [dict size $lef_pins] signal pins and [llength $supplies] supply pins in the abstract"

# Write the trial top
# Every signal pin of the block goes to a top-level port of the same name.
set buses {}
foreach name [dict keys $lef_pins] {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        set range [expr {[dict exists $buses $base] ? [dict get $buses $base] : [list $bit $bit]}]
        dict set buses $base [list [expr {max([lindex $range 0], $bit)}] [expr {min([lindex $range 1], $bit)}]]
    } else {
        dict set buses $name {}
    }
}
set declarations {}
set connections {}
foreach base [lsort [dict keys $buses]] {
    set range [dict get $buses $base]
    set direction [lindex [dict get $lef_pins [expr {$range eq "" ? $base : "$base\[[lindex $range 1]\]"}]] 0]
    lappend declarations "  $direction [expr {$range eq "" ? "" : "\[[join $range :]\] "}]$base;"
    lappend connections "    .$base\($base\)"
}
file mkdir $readback_dir
set top_netlist $readback_dir/trial_top_$stage_corner.v
set file [open $top_netlist w]
puts $file "module trial_top ([join [lsort [dict keys $buses]] {, }]);"
puts $file [join $declarations \n]
puts $file "  ludvika_rtag u_rtag (\n[join $connections ,\n]\n  );"
puts $file "endmodule"
close $file
read_verilog $top_netlist
link_design trial_top

# Place the block in a larger die
# The block sits at a fixed origin in R0, and a placement blockage keeps
# the notch free for the timing receiver.
set margin 100.0
initialize_floorplan -die_area [list 0 0 [expr {$die_width + 2 * $margin}] [expr {$die_height + 2 * $margin}]] \
    -core_area [list 10 10 [expr {$die_width + 2 * $margin - 10}] [expr {$die_height + 2 * $margin - 10}]] -site unithd
place_inst -name u_rtag -location [list $margin $margin] -orientation R0 -status FIRM
create_blockage -region [list [expr {$margin + $notch_x}] $margin [expr {$margin + $die_width}] [expr {$margin + $notch_height}]]
set top_block [ord::get_db_block]
set box [[$top_block findInst u_rtag] getBBox]
set die [$top_block getDieArea]
if {[$box xMin] <= [$die xMin] || [$box yMin] <= [$die yMin] || [$box xMax] >= [$die xMax] || [$box yMax] >= [$die yMax]} {
    fault "the block does not lie inside the trial die"
}
puts "handoff check: block placed at ($margin, $margin) in a die of [expr {$die_width + 2 * $margin}] x [expr {$die_height + 2 * $margin}] um"

# Read the clock insertion
# Registers at the top that exchange data with the block are clocked this
# much after the clock pin, which the port budgets assume.
set insertion {}
foreach row [read_rows $handoff_dir/ludvika_rtag_clocks_$stage_corner.txt] {
    dict set insertion [lindex $row 0] [lindex $row 3]
}

# Apply the block's constraints at the top
# Clocks and budgets come from the block's constraints as the timer wrote
# them. A budget against a reference register goes on a virtual clock of
# the same name with _top added, whose latency is the clock's mean
# insertion, derated like a top-level tree. clk_mem and clk_out have no pin
# at the top, so out_clk is made from clk_bx through both dividers.
set sdc_file $check_dir/ludvika_rtag_func_$stage_corner.sdc
if {![file exists $sdc_file]} {
    stop "$sdc_file is missing"
}
set file [open $sdc_file]
set sdc [string map [list "\\\n" " "] [read $file]]
close $file
set virtual {}
set hidden {}
set hidden_uncertainty {}
set forwarded {}
set budgeted {}
set clock_sources {}
set constants {}
set early 1.0
set late 1.0
set skipped 0
foreach line [split $sdc \n] {
    set line [regsub -all {\s+} [string trim $line] " "]
    if {$line eq "" || [string match #* $line] || [string match "current_design *" $line]} continue
    set clock ""
    regexp {^set_(?:clock_uncertainty \S+ \S+ |propagated_clock \[get_clocks \{)(\w+)} $line -> clock
    if {[dict exists $hidden $clock]} {
        if {[regexp {^set_clock_uncertainty (-setup|-hold) (\S+) } $line -> side value]} {
            dict set hidden_uncertainty $clock $side $value
        }
        incr skipped
    } elseif {[regexp {^create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]$} $line -> clock period port]} {
        create_clock -name $clock -period $period [get_ports $port]
        create_clock -name ${clock}_top -period $period
        dict set virtual $clock ${clock}_top
        lappend clock_sources $port
    } elseif {[regexp {^set_clock_uncertainty (-setup|-hold) (\S+) (\S+)$} $line -> side value clock]} {
        set twin [expr {[dict exists $virtual $clock] ? [dict get $virtual $clock] : ""}]
        set_clock_uncertainty $side $value [get_clocks [concat $clock $twin]]
    } elseif {[regexp {^set_propagated_clock \[get_clocks \{(\S+)\}\]$} $line -> clock]} {
        set_propagated_clock [get_clocks $clock]
    } elseif {[regexp {^create_generated_clock -name (\S+) -source \[get_(ports|pins) \{(\S+)\}\] (?:-master_clock \[get_clocks \{\S+\}\] )?-divide_by (\d+) (?:-add )?\[get_(ports|pins) \{(\S+)\}\]$} \
            $line -> clock source_kind source ratio target_kind target]} {
        if {$source_kind eq "pins"} {
            set master ""
            dict for {name figures} $hidden {
                if {[lindex $figures 2] eq $source} {
                    set master $figures
                    dict set forwarded $clock $name
                }
            }
            if {$master eq ""} {
                stop "$clock has its source at $source, where no clock is defined"
            }
            lassign $master source_kind source
            set ratio [expr {$ratio * [lindex $master 3]}]
        }
        if {$target_kind eq "pins"} {
            dict set hidden $clock [list $source_kind $source $target $ratio]
            continue
        }
        create_generated_clock -name $clock -source [get_pins u_rtag/$source] -divide_by $ratio [get_pins u_rtag/$target]
    } elseif {[regexp {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] (-min|-max) -add_delay( -reference_pin \[get_pins \{\S+\}\])? \[get_ports \{(\S+)\}\]$} \
            $line -> command value clock side reference port]} {
        if {$reference ne ""} {
            set clock [dict get $virtual $clock]
        }
        $command $value -clock [get_clocks $clock] $side -add_delay [get_ports $port]
        dict set budgeted $port 1
    } elseif {[regexp {^(set_max_delay|set_false_path) } $line -> command]} {
        if {$command eq "set_max_delay"} {
            foreach {match port} [regexp -all -inline {\[get_ports \{(\S+)\}\]} $line] {
                dict set budgeted $port 1
            }
        }
        dict for {clock twin} $virtual {
            set line [string map [list "\[get_clocks \{$clock\}\]" "\[get_clocks \{$clock $twin\}\]"] $line]
        }
        foreach clock [dict keys $hidden] {
            set line [string map [list "\[get_clocks \{$clock\}\]" ""] $line]
        }
        eval $line
    } elseif {[regexp {^set_case_analysis (\S+) \[get_ports \{(\S+)\}\]$} $line -> value port]} {
        set_case_analysis $value [get_ports $port]
        dict set constants $port $value
    } elseif {[regexp {^set_driving_cell .*\[get_ports \{(\S+)\}\]$} $line -> port] && $port in $clock_sources} {
        # The model's arcs already count the driver at a clock pin
        incr skipped
    } elseif {[regexp {^(set_load|set_driving_cell|set_max_transition) } $line]} {
        eval $line
    } elseif {[regexp {^set_timing_derate (-early|-late) (\S+)$} $line -> side value]} {
        set_timing_derate $side $value
        set [string range $side 1 end] $value
    } elseif {[regexp {^set_timing_derate -cell_delay (?:-early|-late) \S+ \[get_lib_cells \{\S+\}\]$} $line]} {
        incr skipped
    } else {
        stop "unparsed line in [file tail $sdc_file]: [string range $line 0 120]"
    }
}

# Derate the top but not the block
# The model has no derates, and the block's own sign-off already covers
# its variation against the same budgets. Derating the model again would
# add pessimism on the clock path that the bus shares with out_clk, which
# the block removes and the top cannot.
set_timing_derate -cell_delay -early 1.0 [get_cells u_rtag]
set_timing_derate -cell_delay -late 1.0 [get_cells u_rtag]
dict for {clock twin} $virtual {
    if {![dict exists $insertion $clock]} {
        stop "no insertion figure for $clock"
    }
    set mean [dict get $insertion $clock]
    set_clock_latency -min [expr {$early * $mean}] [get_clocks $twin]
    set_clock_latency -max [expr {$late * $mean}] [get_clocks $twin]
}

# Relate the bus to out_clk
# The model gives the bus arcs from every clk_bx edge, while the block
# launches and captures the bus only where clk_out rises, as the
# integration notes describe. out_ready is captured by clk_out in the
# block, so it keeps clk_out's uncertainty though the model relates it to
# clk_bx.
set_multicycle_path -setup -start 4 -from [get_clocks clk_bx] -to [get_clocks out_clk]
set_multicycle_path -hold -start 3 -from [get_clocks clk_bx] -to [get_clocks out_clk]
set_multicycle_path -setup -end 4 -from [get_clocks out_clk] -to [get_clocks clk_bx]
set_multicycle_path -hold -end 3 -from [get_clocks out_clk] -to [get_clocks clk_bx]
dict for {clock master} $forwarded {
    dict for {side value} [dict get $hidden_uncertainty $master] {
        set_clock_uncertainty $side $value -from [get_clocks $clock] -to [get_clocks clk_bx]
    }
}
puts "handoff check: applied [file tail $sdc_file] with derates $early and $late, $skipped lines for clocks, drivers and cells inside the block left out"
write_sdc -no_timestamp $readback_dir/trial_top_$stage_corner.sdc

# Time every port
set port_groups {
    hit {bx_sync hit_valid hit_data[*] hit_ready}
    calorimeter {calo_valid calo_data[*]}
    ahb {hsel hready hwrite htrans[*] hsize[*] hburst[*] hprot[*] haddr[*] hwdata[*] hreadyout hresp hrdata[*]}
    bus {out_ready out_valid out_last out_mask[*] out_data[*]}
    test {test_mode scan_en scan_in[*] scan_out[*]}
    reset {rst_n hresetn}
    clock {clk_bx hclk out_clk}
}
set block_slack {}
foreach row [read_rows $check_dir/ludvika_rtag_ports_$stage_corner.txt] {
    dict set block_slack [lindex $row 0] [lrange $row 1 2]
}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [regsub {^u_rtag/} [get_full_name $source] ""]
    }
}
set results {}
set grouped {}
foreach {group patterns} $port_groups {
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            set name [get_full_name $port]
            if {[dict exists $grouped $name]} {
                fault "$name is in two port groups"
            }
            dict set grouped $name $group
        }
    }
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![dict exists $grouped $name]} {
        fault "$name is in no port group"
        continue
    }
    set group [dict get $grouped $name]
    if {$name in $clock_ports} {
        dict lappend results $group [list $name clock]
        continue
    }
    if {[dict exists $constants $name]} {
        dict lappend results $group [list $name constant]
        continue
    }
    if {![dict exists $budgeted $name]} {
        fault "$name is unconstrained, with no budget at the top"
        continue
    }
    if {![dict exists $block_slack $name]} {
        fault "$name has no figure of the block's own"
        continue
    }
    set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set figures {}
    foreach side {max min} block_figure [dict get $block_slack $name] {
        set worst ""
        foreach path_end [find_timing_paths $direction $port -path_delay $side] {
            set slack [expr {[$path_end slack] * 1e9}]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        lappend figures $worst $block_figure
    }

    # Judge the port
    # A port without a path in the block, an input that no register reads,
    # has none at the top either.
    lassign $figures setup block_setup hold block_hold
    if {$setup eq "" && $hold eq "" && $block_setup eq "-" && $block_hold eq "-"} {
        dict lappend results $group [list $name unread]
        continue
    }
    foreach kind {setup hold} top [list $setup $hold] block [list $block_setup $block_hold] {
        if {$top eq "" && $block ne "-"} {
            fault "$name has no $kind path at the top, though the block times it"
        } elseif {$top ne "" && $block eq "-"} {
            fault "$name has a $kind path at the top, though the block times none"
        } elseif {$top ne "" && $top < 0} {
            fault "$name misses $kind by [format %.3f $top] ns"
        }
    }
    dict lappend results $group [list $name timed {*}$figures]
}

# Sum up by port group
proc worst_of {entries index} {
    set worst ""
    set port ""
    foreach entry $entries {
        set value [lindex $entry $index]
        if {$value ne "" && $value ne "-" && ($worst eq "" || $value < $worst)} {
            set worst $value
            set port [lindex $entry 0]
        }
    }
    return [list $worst $port]
}
proc figure {value} {
    if {$value eq ""} {
        return [format %8s -]
    }
    return [format %8.3f $value]
}
set lines {}
lappend lines "hand-off read-back at $corner_name: trial top with [file tail $model] and [file tail $lef_file]"
lappend lines "worst slack in ns, at the top through the model and in the block on its own layout"
lappend lines ""
lappend lines [format "%-12s %5s  %8s %8s %8s  %8s %8s %8s  %s" group ports "setup" "block" "change" "hold" "block" "change" "worst setup, worst hold"]
foreach {group patterns} $port_groups {
    set entries [expr {[dict exists $results $group] ? [dict get $results $group] : ""}]
    set timed [lsearch -all -inline -index 1 $entries timed]
    set others [lsearch -all -inline -index 1 -not $entries timed]
    if {[llength $timed]} {
        set row [format "%-12s %5d " $group [llength $timed]]
        set ports {}
        foreach {top block} {2 3 4 5} {
            lassign [worst_of $timed $top] worst port
            lassign [worst_of $timed $block] block_worst
            set change [expr {$worst eq "" || $block_worst eq "" ? "" : $worst - $block_worst}]
            append row " [figure $worst] [figure $block_worst] [figure $change] "
            lappend ports [expr {$port eq "" ? "-" : $port}]
        }
        lappend lines "$row [join $ports {, }]"
    }
    foreach kind {clock constant unread} {
        set names [lsearch -all -inline -index 1 $others $kind]
        if {[llength $names]} {
            set label [dict get {clock "clock ports" constant "held by case analysis" unread "no path in the block"} $kind]
            lappend lines [format "%-12s %5d   %s: %s" $group [llength $names] $label [join [lmap entry $names {lindex $entry 0}] " "]]
        }
    }
}
lappend lines ""
lappend lines "The model has no derates. The top derates its own tree, the latency of the virtual clocks, and"
lappend lines "not the block, whose own sign-off covers its side of every budget, so a change is mostly the"
lappend lines "block's derate on its side of the path. Output budgets in the block count from the reference"
lappend lines "register's late arrival, while the top derates its tree early for capture. The arcs are single"
lappend lines "late values, which hold uses as well, and figures through an SRAM rest on its typical-only view"
lappend lines "and are estimates."
set report $readback_dir/readback_$stage_corner.txt
set file [open $report w]
puts $file [join $lines \n]
if {[llength $faults]} {
    puts $file "\nfaults:\n[join $faults \n]"
}
close $file
puts [join $lines \n]

if {[llength $faults]} {
    puts "handoff check: FAIL at $corner_name, [llength $faults] faults"
    exit 1
}
puts "handoff check: PASS at $corner_name"
