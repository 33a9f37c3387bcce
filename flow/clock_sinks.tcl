# Clock sink latencies

# Give a timer pin name as the database spells it, with escaped brackets
proc db_name {sta_name} {
    set split [string last / $sta_name]
    set inst [string range $sta_name 0 [expr {$split - 1}]]
    return "[string map {\[ \\\[ \] \\\]} $inst][string range $sta_name $split end]"
}

# Return {clock {pin latency}} for every register and SRAM clock pin, in ns
# at the session's one corner. Each latency is the mean of its early and
# late arrival, measured from the clock's source pin, so a divided clock
# counts from the clk_bx pin. The dividers themselves are left out, with
# the lockup latch that follows them in their scan chain, because both
# hang on the pin's own net as the root of the divided trees.
proc sink_latencies {} {
    set hub {}
    foreach inst [$::block getInsts] {
        if {![regexp {^u_clocks.div_(mem|out)_q} [$inst getName]]} continue
        foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "D" && [regexp {dlx} [[[$iterm getInst] getMaster] getName]]} {
                lappend hub [[$iterm getInst] getName]
            }
        }
    }
    set found [::clock_arrival::latencies {}]
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach name {clk0 clk1} {
            set pin [get_pins [$inst getName]/$name]
            dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
                dict set found $clock $pin $corners
            }
        }
    }
    set result {}
    dict for {clock pins} $found {
        dict for {pin corners} $pins {
            set name [sta::get_full_name $pin]
            if {[regexp {^u_clocks.div_(mem|out)_q} $name] || [string range $name 0 [expr {[string last / $name] - 1}]] in $hub} continue
            dict set result $clock [db_name [sta::get_full_name $pin]] [expr {[lindex [dict values $corners] 0] * 1e9}]
        }
    }
    return $result
}

# Find the tap that a clock pin hangs from
# Walks up through buffers and clock gates to the first pin that names a
# tap in taps, a dict keyed by full pin name.
proc tap_of {pin_name taps} {
    while {![dict exists $taps $pin_name]} {
        set split [string last / $pin_name]
        set inst [$::block findInst [string range $pin_name 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} {
            return ""
        }
        set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            return ""
        }
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input ""
        foreach name {A CLK} {
            if {[$inst findITerm $name] ne "NULL"} {
                set input $name
                break
            }
        }
        if {$input eq ""} {
            return ""
        }
        set pin_name [$inst getName]/$input
    }
    return [dict get $taps $pin_name]
}
