# Ludvika-RTAG detailed routing of an ECO

# Route the changed nets in detail
# On a routed database the router can stop on a pin that it finds no
# access point for (DRT-1231), on a net that the ECO did not touch. A
# second detailed_route in the same session then routes the whole block
# again, so the session instead notes the pins in access_file and exits
# with code 3. The stage then runs the pass again in a new session, which
# makes the same repair and also reroutes the noted pins' nets.
proc route_changes {drc_report access_file} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
        return
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {[llength $pins] == 0} {
        error "detailed routing failed: $message"
    }
    set file [open $access_file a]
    foreach {match pin} $pins {
        puts $file $pin
    }
    close $file
    puts "reroute: stopped on [expr {[llength $pins] / 2}] pins without access, noted in $access_file"
    exit 3
}

# Return the nets of the pins noted by earlier sessions, by name
proc access_nets {access_file} {
    set nets {}
    if {![file exists $access_file]} {
        return $nets
    }
    set file [open $access_file]
    foreach pin [split [string trim [read $file]] \n] {
        set split [string last / $pin]
        set name [string range $pin 0 [expr {$split - 1}]]
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$::block findInst [string map {\\[ [ \\] ]} $name]]
        }
        if {$inst eq "NULL"} {
            error "reroute: no instance for the noted pin $pin"
        }
        set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
        if {$net ne "NULL"} {
            dict set nets [$net getName] $net
        }
    }
    close $file
    return $nets
}
