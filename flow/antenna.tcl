# Ludvika-RTAG antenna repair on the routed database

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set stage_input $::env(STAGE_INPUT)
set stage_output $::env(STAGE_OUTPUT)
set stage_corner slow
set ::clock_tree_built 1
source flow/load_corner.tcl
source flow/reroute.tcl
set access_file $flow_dir/reports/antenna_eco_access.txt

# Find the gates that still break a rule
# Nets that the routing stage's rounds left get diodes placed right at the
# gate, where the router's own repair had stopped (GRT-0243, a net that
# already has diodes).
proc antenna_pins {report} {
    file delete $report
    check_antennas -report_file $report
    set pins {}
    if {![file exists $report]} {
        return $pins
    }
    set file [open $report]
    set net ""
    set pin ""
    foreach line [split [read $file] \n] {
        if {[regexp {^Net: (\S+)} $line -> net]} continue
        if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
        if {[string match *VIOLATED* $line] && $pin ne ""} {
            dict set pins $pin $net
        }
    }
    close $file
    return $pins
}

# Add diodes at each listed gate and route its net again
proc repair_round {pins round} {
    global block flow_dir
    set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
    set added {}
    set nets {}
    dict for {pin net_name} $pins {
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        set net [$block findNet $net_name]
        if {$inst eq "NULL" || $net eq "NULL"} {
            error "antenna: can't find $pin on $net_name"
        }
        set location [$inst getLocation]
        for {set i 0} {$i < 2} {incr i} {
            set diode [odb::dbInst_create $block $diode_master antenna_diode_${round}_[llength $added]]
            [$diode findITerm DIODE] connect $net
            $diode setLocation [lindex $location 0] [lindex $location 1]
            $diode setPlacementStatus PLACED
            lappend added $diode
        }
        dict set nets $net_name $net
    }

    # Legalise the diodes alone
    # Fill and decap come out, every other cell is locked, and only the
    # new diodes move into the rows.
    foreach inst [$block getInsts] {
        if {[regexp {__(decap|fill)_[0-9]+$} [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    set status {}
    foreach inst [$block getInsts] {
        if {$inst in $added} continue
        dict set status [$inst getName] [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[dict exists $status [$inst getName]]} {
            $inst setPlacementStatus [dict get $status [$inst getName]]
        }
    }

    # Route the nets again
    foreach {layer adjustment} $::routing_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
    set nets [dict merge $nets [access_nets $::access_file]]
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -allow_congestion
    route_changes $flow_dir/reports/antenna_eco_drc.rpt $::access_file

    # Fill again
    filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
        sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
    global_connect
    check_placement -verbose
    return [llength $added]
}

# Repair in up to three rounds
set report $flow_dir/reports/antenna_eco.rpt
set pins [antenna_pins $report]
set file [open $flow_dir/reports/antenna_eco.txt w]
puts $file "gate pins over the antenna rule before  [dict size $pins]"
set diodes 0
for {set round 0} {$round < 3 && [dict size $pins] > 0} {incr round} {
    puts "antenna round $round: [dict size $pins] gate pins over the rule"
    incr diodes [repair_round $pins $round]
    set pins [antenna_pins $report]
}
set drc_markers 0
if {[file exists $flow_dir/reports/antenna_eco_drc.rpt]} {
    set drc_file [open $flow_dir/reports/antenna_eco_drc.rpt]
    set drc_markers [regexp -all -line {^violation type} [read $drc_file]]
    close $drc_file
}
puts $file "rounds                                  $round"
puts $file "diodes added                            $diodes"
puts $file "gate pins over the antenna rule after   [dict size $pins]"
puts $file "router DRC markers                      $drc_markers"
close $file
puts [exec cat $flow_dir/reports/antenna_eco.txt]
write_db $stage_output
