# Ludvika-RTAG detailed routing of an ECO

# Route the changed nets in detail
# On a routed database the router can stop on a pin that it finds no
# access point for (DRT-1231), on a net that the ECO did not touch. A
# second detailed_route in the same session then routes the whole block
# again, so the session instead notes the pins in access_file and exits
# with code 3. The stage then runs the pass again in a new session, which
# makes the same repair and also reroutes the noted pins' nets.
proc route_changes {drc_report access_file} {
    set held [hold_ruled_wires]
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]
    set log [utl::teeStringEnd]
    release_ruled_wires $held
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

# Hold the wires of nets with a non-default rule
# The detailed router reads a routed net's wires back from the database at
# the layer's default width, since it skips the rule that each path
# carries. A net with a rule then looks too narrow, and the router rips it
# up and routes it again among wires that are already in place. In run r33
# the first ECO route changed all 42 trunk-rule nets and left 17 of them
# open while reporting no marker, and the later passes stopped on them
# with DRT-0206. Each such net is therefore marked FIXED for the ECO
# route, which the router neither reroutes nor writes back, and an
# obstruction with the paths' real width stands on each of its segments
# on the trunk layers, so that new wires keep their spacing from the wide
# metal. After the route each net is marked ROUTED again, the
# obstructions are removed, and a net whose wires changed stops the
# stage.

# Decode a wire into a list of steps
proc wire_steps {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set steps {}
    while 1 {
        set op [$decoder next]
        set id [$decoder getJunctionId]
        if {$op == $::odb::dbWireDecoder_END_DECODE} break
        if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION} {
            set rule NULL
            if {[$decoder peek] == $::odb::dbWireDecoder_RULE} {
                $decoder next
                set rule [$decoder getRule]
            }
            if {$op == $::odb::dbWireDecoder_PATH} {
                lappend steps [list path [$decoder getLayer] $rule]
                continue
            }
            set junction [$decoder getJunctionValue]
            set start [$decoder next]
            if {$start == $::odb::dbWireDecoder_POINT_EXT} {
                lappend steps [list junction $junction $rule [lindex [$decoder getPoint_ext] 2] [$decoder getJunctionId]]
            } elseif {$start == $::odb::dbWireDecoder_POINT} {
                lappend steps [list junction $junction $rule {} [$decoder getJunctionId]]
            } else {
                error "reroute: junction without its start point in [[$wire getNet] getName]"
            }
        } elseif {$op == $::odb::dbWireDecoder_POINT} {
            lappend steps [list point $id {*}[$decoder getPoint]]
        } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
            lappend steps [list point_ext $id {*}[$decoder getPoint_ext]]
        } elseif {$op == $::odb::dbWireDecoder_VIA} {
            lappend steps [list via $id [$decoder getVia]]
        } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
            lappend steps [list tech_via $id [$decoder getTechVia]]
        } elseif {$op == $::odb::dbWireDecoder_RECT} {
            # The decoder's getRect takes references, which Tcl can't
            # pass, so the four offsets are read from the wire's data.
            set offsets {}
            for {set i 0} {$i < 4} {incr i} {
                lappend offsets [$wire getData [expr {$id + $i}]]
            }
            lappend steps [list rect {*}$offsets]
        } elseif {$op == $::odb::dbWireDecoder_ITERM} {
            lappend steps [list iterm [$decoder getITerm]]
        } elseif {$op == $::odb::dbWireDecoder_BTERM} {
            lappend steps [list bterm [$decoder getBTerm]]
        } else {
            error "reroute: wire step $op not handled in [[$wire getNet] getName]"
        }
    }
    return $steps
}

# Write a wire again from its steps with every path of the given type
proc encode_wire {wire steps type} {
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set ids {}
    foreach step $steps {
        set args [lassign $step kind]
        switch $kind {
            path {
                lassign $args layer rule
                if {$rule eq "NULL"} {
                    $encoder newPath $layer $type
                } else {
                    $encoder newPath $layer $type $rule
                }
            }
            junction {
                lassign $args junction rule ext id
                if {![dict exists $ids $junction]} {
                    error "reroute: junction to an unknown point in [[$wire getNet] getName]"
                }
                set from [dict get $ids $junction]
                if {$ext eq "" && $rule eq "NULL"} {
                    $encoder newPath $from $type
                } elseif {$ext eq ""} {
                    $encoder newPath $from $type $rule
                } elseif {$rule eq "NULL"} {
                    $encoder newPathExt $from $ext $type
                } else {
                    $encoder newPathExt $from $ext $type $rule
                }
                dict set ids $id $from
            }
            point {
                lassign $args id x y
                dict set ids $id [$encoder addPoint $x $y]
            }
            point_ext {
                lassign $args id x y ext
                dict set ids $id [$encoder addPoint $x $y $ext]
            }
            via {
                lassign $args id via
                dict set ids $id [$encoder addVia $via]
            }
            tech_via {
                lassign $args id via
                dict set ids $id [$encoder addTechVia $via]
            }
            rect {
                $encoder addRect {*}$args
            }
            iterm {
                $encoder addITerm [lindex $args 0]
            }
            bterm {
                $encoder addBTerm [lindex $args 0]
            }
        }
    }
    $encoder end
}

# The geometry of a wire's steps, without its junction numbers
proc wire_shapes {steps} {
    set shapes {}
    foreach step $steps {
        set args [lassign $step kind]
        switch $kind {
            path { lappend shapes [list path [[lindex $args 0] getName] [lindex $args 1]] }
            junction { lappend shapes [list junction [lindex $args 1] [lindex $args 2]] }
            point - point_ext { lappend shapes [list $kind {*}[lrange $args 1 end]] }
            via - tech_via { lappend shapes [list $kind [[lindex $args 1] getName]] }
            default { lappend shapes $step }
        }
    }
    return $shapes
}

# Rectangles of a wire's ruled segments, as layer x0 y0 x1 y1
proc ruled_segments {wire} {
    set rects {}
    set layer NULL
    set half 0
    set last {}
    foreach step [wire_steps $wire] {
        set args [lassign $step kind]
        switch $kind {
            path {
                lassign $args layer rule
                set half [expr {$rule eq "NULL" ? 0 : [$rule getWidth] / 2}]
                set last {}
            }
            junction {
                set half 0
                set last {}
            }
            point - point_ext {
                lassign $args id x y
                if {$half > 0 && [llength $last] == 2} {
                    lassign $last x0 y0
                    lappend rects [list $layer [expr {min($x0, $x) - $half}] [expr {min($y0, $y) - $half}] \
                        [expr {max($x0, $x) + $half}] [expr {max($y0, $y) + $half}]]
                }
                set last [list $x $y]
            }
            via - tech_via {
                set last {}
                set half 0
            }
        }
    }
    return $rects
}

proc hold_ruled_wires {} {
    set held {}
    set obstructions {}
    foreach net [$::block getNets] {
        if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
        set wire [$net getWire]
        set steps [wire_steps $wire]
        foreach rect [ruled_segments $wire] {
            lappend obstructions [odb::dbObstruction_create $::block {*}$rect]
        }
        encode_wire $wire $steps FIXED
        dict set held [$net getName] [wire_shapes $steps]
    }
    puts "reroute: [dict size $held] nets with a non-default rule held, [llength $obstructions] obstructions on their segments"
    return [list $held $obstructions]
}

proc release_ruled_wires {hold} {
    lassign $hold held obstructions
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    set changed {}
    dict for {name shapes} $held {
        set net [$::block findNet $name]
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            lappend changed $name
            continue
        }
        set steps [wire_steps $wire]
        if {[wire_shapes $steps] ne $shapes} {
            lappend changed $name
        }
        encode_wire $wire $steps ROUTED
    }
    if {[llength $changed]} {
        error "reroute: the detailed route changed the held wires of [llength $changed] nets: [lrange $changed 0 9]"
    }
    puts "reroute: [dict size $held] held nets unchanged and marked ROUTED again"
}
