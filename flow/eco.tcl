# Ludvika-RTAG timing ECO on the routed database

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set stage_input $::env(STAGE_INPUT)
set stage_output $::env(STAGE_OUTPUT)
set stage_corner $::env(ECO_CORNER)
set stage_mode $::env(ECO_MODE)
set ::clock_tree_built 1
set stage_sdc_after_parasitics 1
source flow/load_corner.tcl

# Read the parasitics that flow/extract.tcl wrote for this database
set spef_file $flow_dir/[file rootname [file tail $stage_input]]_$stage_corner.spef
if {![file exists $spef_file]} {
    error "eco: no extracted parasitics in $spef_file"
}
read_spef $spef_file
read_sdc $stage_sdc
source flow/utilization.tcl

# Decide the repair
# The fast corner repairs hold, the slow corner setup and hold. The
# functional pass at the slow corner also repairs slew and capacitance,
# which the extracted wires can raise over the estimates of the routing
# stage. A session with nothing to repair writes the database unchanged.
set hold_wns [worst_slack -min]
set setup_wns [worst_slack -max]
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts [format "eco: %s at %s, setup WNS %.3f ns, hold WNS %.3f ns, %d slew and %d capacitance misses" \
    $stage_mode $stage_corner $setup_wns $hold_wns $slew_misses $cap_misses]
set repair_hold [expr {$hold_wns < 0.0}]
set repair_setup [expr {$stage_corner eq "slow" && $setup_wns < 0.0}]
set repair_electrical [expr {$stage_corner eq "slow" && $stage_mode eq "func" && $slew_misses + $cap_misses > 0}]
set report [open $flow_dir/reports/eco_${stage_mode}_$stage_corner.txt w]
puts $report "ECO in $stage_mode at the $stage_corner corner, extracted parasitics"
puts $report [format "before: setup WNS %.3f ns, hold WNS %.3f ns, %d slew and %d capacitance misses" \
    $setup_wns $hold_wns $slew_misses $cap_misses]
set hold_cells_file $flow_dir/reports/eco_${stage_mode}_${stage_corner}_hold_cells.txt
if {!$repair_hold && !$repair_setup && !$repair_electrical} {
    puts $report "nothing to repair"
    close $report
    close [open $hold_cells_file w]
    write_db $stage_output
    exit
}

# Repair on the extracted wires
# Fill and decap come out first, so that new cells find room. Unchanged
# cells are locked during legalisation, so only new and resized cells move.
set fill_cells 0
foreach inst [$block getInsts] {
    if {[regexp {__(decap|fill)_[0-9]+$} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr fill_cells
    }
}
puts "eco: $fill_cells fill and decap cells removed"

# Note where every cell stands
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair, then legalise only what changed
# The guides take the routing stage's layer adjustments. Pin swaps, gate
# clones and buffer removal are left out, because they move the pins of
# cells that stay where they are, and those wires would not be rerouted.
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
if {$repair_electrical} {
    source flow/eco_electrical.tcl
}
set keep_wires {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal}
# Setup is repaired by sizing alone, since a buffer's new net would be
# timed without wires. A resized cell keeps its old extracted wires until
# its nets are routed again, and the new wires cost slack: on the routed
# database of a trial of run r34, sizing two cells took setup at ss from
# -0.575 to +0.113 ns in the session and to -0.020 ns once the pass was
# routed and extracted. The repair therefore works to setup_margin above
# zero; at 0.2 ns it sized three cells and ended at +0.119 ns extracted.
set setup_margin 0.2
if {$repair_setup} {
    repair_timing -setup -setup_margin $setup_margin -skip_buffering {*}$keep_wires
}

# Drive the long nets that sizing left on failing paths
# A cell already at its largest size can't be sized out of a setup miss.
# In run r15 a scan lockup latch (dlxtn_4) took 1.55 ns to drive 0.20 pF
# of wire toward bank 0. Each stage on a failing path that takes over
# 1 ns to drive over 0.05 pF, other than a buffer, gets a buf_16 at its
# output pin, which takes every load.
set stage_buffers 0
if {$repair_setup && [worst_slack -max] < 0.0} {
    set path_report $flow_dir/reports/eco_${stage_mode}_${stage_corner}_paths.rpt
    report_checks -path_delay max -slack_max 0.0 -group_path_count 50 -endpoint_path_count 1 \
        -fields {cap slew fanout} -digits 3 > $path_report
    set file [open $path_report]
    set text [read $file]
    close $file
    set slow_stages {}
    foreach line [split $text \n] {
        if {![regexp {^\s+[0-9]+\s+([0-9.]+)\s+[0-9.]+\s+([0-9.]+)\s+[0-9.]+\s+[\^v]\s+(\S+)\s+\((\S+)\)} \
                $line -> cap delay pin cell]} continue
        if {$delay <= 1.0 || $cap <= 0.05 || [regexp {__(buf|clkbuf)_[0-9]+$} $cell]} continue
        dict set slow_stages $pin $cell
    }
    dict for {pin cell} $slow_stages {
        set iterm [sta::sta_to_db_pin [get_pins $pin]]
        lassign [$iterm getAvgXY] found x y
        puts "eco: $pin ($cell) is a slow stage of a failing path, buffered"
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -net [[$iterm getNet] getName] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_stage_$stage_buffers
        incr stage_buffers
    }
}
if {$repair_hold} {
    repair_timing -hold -hold_margin 0.02 -max_buffer_percent 5 {*}$keep_wires
}

# List the new hold cells
# The stage times setup through each of them in every mode and corner
# after the pass, and removes those on a failing path.
set file [open $hold_cells_file w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] && [string match hold* $name]} {
        puts $file $name
    }
}
close $file

# Lock every unchanged cell
# New and resized cells get a site of padding on each side, so that they
# never abut a pin of a cell that is already routed.
set moving {}
set moving_masters {}
set status {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
        lappend moving $inst
        dict set moving_masters [[$inst getMaster] getName] 1
        continue
    }
    dict set status $name [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
if {[dict size $moving_masters]} {
    set_placement_padding -masters [dict keys $moving_masters] -left 1 -right 1
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name]} {
        $inst setPlacementStatus [dict get $status $name]
    }
}

# Reroute the nets of changed cells
proc net_names {insts} {
    set names {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set names [$net getName] $net
            }
        }
    }
    return $names
}

proc destroy_wires {nets} {
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    lappend changed $inst
}
set touched [net_names $changed]
source flow/reroute.tcl
set access_file $flow_dir/reports/eco_${stage_mode}_${stage_corner}_access.txt
set touched [dict merge $touched [access_nets $access_file]]
destroy_wires $touched
puts "eco: [llength $changed] cells new, resized or moved; [dict size $touched] nets rerouted"

# Route the changed nets
# The guides of the changed nets may cross a full gcell, which detailed
# routing resolves, so congestion stops nothing here; the router's markers
# are counted below.
global_route -end_incremental -allow_congestion
set drc_report $flow_dir/reports/eco_${stage_mode}_${stage_corner}_drc.rpt
route_changes $drc_report $access_file

# Fill again
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
if {[dict size $moving_masters]} {
    set_placement_padding -masters [dict keys $moving_masters] -left 0 -right 0
}
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

set drc_markers 0
if {[file exists $drc_report]} {
    set file [open $drc_report]
    set drc_markers [regexp -all -line {^violation type} [read $file]]
    close $file
}
puts $report "slow stages buffered         $stage_buffers"
puts $report "cells new, resized or moved  [llength $changed]"
puts $report "nets rerouted                [dict size $touched]"
puts $report "router DRC markers           $drc_markers"
puts $report "utilization                  [format %.2f [utilization $block]] %"
close $report
puts [exec cat $flow_dir/reports/eco_${stage_mode}_$stage_corner.txt]
write_db $stage_output
