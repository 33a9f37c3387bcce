# Ludvika-RTAG removal of rejected hold cells

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set stage_input $::env(STAGE_INPUT)
set stage_output $::env(STAGE_OUTPUT)
set stage_corner $::env(HOLD_CORNER)
set stage_mode $::env(HOLD_MODE)
set pass_report $::env(PASS_REPORT)
set ::clock_tree_built 1
set stage_sdc_after_parasitics 1
source flow/load_corner.tcl

# Read the rejected cells from the pass's report
set file [open $pass_report]
set rejected [lsort -unique [regexp -all -inline -line {^rejected \S+} [read $file]]]
close $file
set names {}
foreach line $rejected {
    lappend names [lindex $line 1]
}
if {![llength $names]} {
    error "hold reject: no rejected cell in $pass_report"
}

# Check for routed wires
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# Open the guides of a routed database
# The routing stage's layer adjustments apply, and only the joined nets
# are routed again.
if {$routed} {
    foreach {layer adjustment} $routing_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
}

# Remove each cell and join its two nets
# The loads move to the input net and the output net goes. This is done
# in the database, because remove_buffers stops on the open guides
# (GRT-0703).
set joined {}
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "hold reject: $name is not in $stage_input"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input_net [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
            set output_net [$iterm getNet]
        }
    }
    if {[llength [$output_net getBTerms]] && [llength [$input_net getBTerms]]} {
        error "hold reject: removing $name would join two ports"
    }
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input_net
        }
    }
    foreach bterm [$output_net getBTerms] {
        $bterm disconnect
        $bterm connect $input_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    lappend joined [$input_net getName]
}
puts "hold reject: [llength $names] cells removed"

if {!$routed} {
    set report [open $pass_report a]
    puts $report "hold cells removed           [llength $names]"
    close $report
    write_db $stage_output
    exit
}

# Reroute the joined nets
source flow/reroute.tcl
set access_file $flow_dir/reports/[file rootname [file tail $pass_report]]_reject_access.txt
set touched [access_nets $access_file]
foreach name $joined {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -allow_congestion
set drc_report $flow_dir/reports/[file rootname [file tail $pass_report]]_reject_drc.rpt
route_changes $drc_report $access_file

# Fill the freed sites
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
set report [open $pass_report a]
puts $report "hold cells removed           [llength $names]"
puts $report "nets rerouted after removal  [dict size $touched]"
puts $report "router DRC markers           $drc_markers"
close $report
write_db $stage_output
