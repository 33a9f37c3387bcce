# Ludvika-RTAG detailed routing of an ECO

# Route the changed nets in detail
# On a routed database the router can stop on a pin that it finds no
# access point for (DRT-1231), on a net that the ECO did not touch. The
# wires of each such pin's net are removed, the net gets new guides, and
# the routing starts again, up to three times.
proc route_changes {drc_report} {
    for {set attempt 0} {$attempt < 4} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]
        set log [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
        if {$attempt == 3 || [llength $pins] == 0} {
            error "detailed routing failed: $message"
        }
        set nets {}
        foreach {match pin} $pins {
            set split [string last / $pin]
            set name [string range $pin 0 [expr {$split - 1}]]
            set inst [$::block findInst $name]
            if {$inst eq "NULL"} {
                set inst [$::block findInst [string map {\\[ [ \\] ]} $name]]
            }
            if {$inst eq "NULL"} {
                error "detailed routing failed on $pin, an instance that the database does not hold"
            }
            set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
            if {$net ne "NULL"} {
                dict set nets [$net getName] $net
            }
        }
        puts "reroute: attempt $attempt stopped on [expr {[llength $pins] / 2}] pins without access, rerouting [dict size $nets] nets"
        global_route -start_incremental
        dict for {name net} $nets {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        global_route -end_incremental -allow_congestion
    }
}
