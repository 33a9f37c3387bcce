# Ludvika-RTAG clock insertion and skew check

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set stage_input [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/cts.odb"}]
set stage_corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
set stage_mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set ::clock_tree_built 1
set stage_sdc_after_parasitics 1
source flow/load_corner.tcl
source flow/clock_sinks.tcl
source flow/parasitics.tcl
read_sdc $stage_sdc

# Targets
# Insertion from the clk_bx pin, skew within a tree, and skew between
# clk_bx and a divided clock at the two registers of each crossing path.
set insertion_limit {clk_bx 3.5 clk_mem 4.0 clk_out 4.0}
set skew_limit 0.6
set crossing_limit 0.4
if {[info exists ::env(CHECK_LIMITS)]} {
    puts "check_clocks: limits from $::env(CHECK_LIMITS)"
    source $::env(CHECK_LIMITS)
}

# Sort the sinks by tree
# In func the clock names the tree. In shift every sink carries scan_clk,
# and the tree is found by walking up to the clk_bx delay chain or to the
# clock mux that feeds it.
set tree_roots {}
foreach {tree pattern} {clk_mem u_clocks?u_mem_mux?u_cell clk_out u_clocks?u_out_mux?u_cell hclk u_clocks?u_host_mux?u_cell} {
    dict set tree_roots [get_full_name [get_cells $pattern]] $tree
}
dict set tree_roots clk_bx_delay_0 clk_bx

proc tree_of {pin_name} {
    set split [string last / $pin_name]
    set inst [$::block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
            return ""
        }
        set inst [[$net getFirstOutput] getInst]
        if {[dict exists $::tree_roots [$inst getName]]} {
            return [dict get $::tree_roots [$inst getName]]
        }
        set iterm ""
        foreach name {A CLK} {
            if {[$inst findITerm $name] ne "NULL"} {
                set iterm [$inst findITerm $name]
                break
            }
        }
        if {$iterm eq ""} {
            return ""
        }
    }
}

set latencies [sink_latencies]
set trees {}
set tree_pins {}
set clock_pin_of {}
set latency_of {}
dict for {clock pins} $latencies {
    dict for {pin latency} $pins {
        set tree [expr {$stage_mode eq "func" ? $clock : [tree_of $pin]}]
        if {$tree eq ""} {
            set tree "$clock (no root)"
        }
        dict lappend trees $tree $latency
        dict lappend tree_pins $tree [list $latency $pin]
        dict set latency_of $pin $latency
        dict set clock_pin_of [string range $pin 0 [expr {[string last / $pin] - 1}]] $pin
    }
}

# Measure insertion and skew by tree
set failures 0
set lines {}
foreach tree [lsort [dict keys $trees]] {
    set values [dict get $trees $tree]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set skew [expr {$high - $low}]
    set limit [expr {[dict exists $insertion_limit $tree] ? [dict get $insertion_limit $tree] : ""}]
    set status ok
    if {($limit ne "" && $high > $limit) || $skew > $skew_limit} {
        set status FAIL
        incr failures
    }
    lappend lines [format "%-12s %6d %9.3f %9.3f %7s %9.3f %7.2f   %s" $tree [llength $values] $low $high \
        [expr {$limit eq "" ? "-" : [format %.2f $limit]}] $skew $skew_limit $status]
}

# Measure skew at crossing registers
# Every functional setup and hold path between clk_bx and a divided clock,
# in either direction, gives one pair of launch and capture clock pins,
# with each distinct launch register of every capture register. A path
# from an SRAM starts at its dout pins, whose port names the clock pin.
# Scan shift paths between trees are left out, since their clocks in func
# differ from chain to chain.
set paths_per_end 400
set crossing_lines {}
set crossing_pairs {}
if {$stage_mode eq "func"} {
    foreach divided {clk_mem clk_out} {
        set worst 0.0
        set worst_pair ""
        set pairs {}
        set capped 0
        foreach {from to} [list clk_bx $divided $divided clk_bx] {
            foreach side {max min} {
                set per_end {}
                foreach path_end [find_timing_paths -path_delay $side -from [get_clocks $from] -to [get_clocks $to] \
                        -group_path_count 1000000 -endpoint_path_count $paths_per_end -unique_paths_to_endpoint] {
                    if {[scan_path_end [get_property $path_end endpoint]]} continue
                    set start [db_name [get_full_name [get_property $path_end startpoint]]]
                    set split [string last / $start]
                    set launch_inst [string range $start 0 [expr {$split - 1}]]
                    if {[regexp {^dout(\d)} [string range $start [expr {$split + 1}] end] -> port]} {
                        set launch $launch_inst/clk$port
                    } elseif {[dict exists $clock_pin_of $launch_inst]} {
                        set launch [dict get $clock_pin_of $launch_inst]
                    } else {
                        continue
                    }
                    set capture [db_name [get_full_name [get_property $path_end endpoint_clock_pin]]]
                    if {![dict exists $latency_of $launch] || ![dict exists $latency_of $capture]} continue
                    dict incr per_end $capture
                    if {[dict get $per_end $capture] >= $paths_per_end} {
                        incr capped
                    }
                    set skew [expr {abs([dict get $latency_of $launch] - [dict get $latency_of $capture])}]
                    dict set pairs [list $launch $capture] $skew
                    if {$skew > $worst} {
                        set worst $skew
                        set worst_pair "$launch -> $capture"
                    }
                }
            }
        }
        set status ok
        if {![dict size $pairs] || $capped || $worst > $crossing_limit} {
            set status FAIL
            incr failures
        }
        if {$capped} {
            puts "check_clocks: $capped capture pins reached $paths_per_end launch paths, so the pairs may be incomplete"
        }
        lappend crossing_lines [format "%-16s %6d %9.3f %7.2f   %s   %s" "clk_bx/$divided" [dict size $pairs] $worst $crossing_limit $status $worst_pair]
        dict for {pair skew} $pairs {
            dict set crossing_pairs [list clk_bx/$divided {*}$pair] $skew
        }
    }
}

# Place every crossing register in the hub
# A planted case may move registers first, to show that the check fails.
if {[info exists ::env(CHECK_PLANT)]} {
    puts "check_clocks: planted case from $::env(CHECK_PLANT)"
    source $::env(CHECK_PLANT)
}
proc pin_location {pin_name} {
    set split [string last / $pin_name]
    set inst [$::block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        error "check_clocks: no instance for crossing pin $pin_name"
    }
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
set hub_lines {}
set outside 0
set pair_lines {}
dict for {key skew} $crossing_pairs {
    lassign $key crossing launch capture
    set ends {}
    set place ""
    foreach pin [list $launch $capture] {
        lassign [pin_location $pin] x y
        lappend ends $x $y
        if {![in_hub $x $y]} {
            set place "OUTSIDE"
        }
    }
    if {$place ne ""} {
        incr outside
    }
    lappend pair_lines [format "%-16s %7.3f %8.1f %8.1f %8.1f %8.1f  %-7s %s -> %s" $crossing $skew {*}$ends $place $launch $capture]
}
if {$stage_mode eq "func"} {
    set status ok
    if {$outside || ![dict size $crossing_pairs]} {
        set status FAIL
        incr failures
    }
    set hub_lines [list [format "hub %s um: %d crossing pairs, %d with an end outside   %s" [join $hub_region " and "] \
        [dict size $crossing_pairs] $outside $status]]
    set listed 0
    foreach line [lsort $pair_lines] {
        if {[string match "*OUTSIDE*" $line] && [incr listed] <= 10} {
            lappend hub_lines $line
        }
    }
    if {$listed > 10} {
        lappend hub_lines "[expr {$listed - 10}] more with an end outside, listed in crossings_${stage_mode}_$stage_corner.txt"
    }
}

# List the earliest and latest sinks of each tree
set extremes {}
dict for {tree entries} $tree_pins {
    set sorted [lsort -real -index 0 $entries]
    foreach entry [list {*}[lrange $sorted 0 2] {*}[lrange $sorted end-2 end]] {
        lappend extremes [format "%-12s %9.3f  %s" $tree {*}$entry]
    }
}

# Print the table
set title "clock insertion and skew, $stage_mode at [dict get {slow ss_100C_1v60 fast ff_n40C_1v95} $stage_corner], [file tail $stage_input]"
set table [list $title "" [format "%-12s %6s %9s %9s %7s %9s %7s   %s" tree sinks "min ns" "max ns" limit "skew ns" limit status] {*}$lines]
if {[llength $crossing_lines]} {
    lappend table "" [format "%-16s %6s %9s %7s   %s" crossing pairs "skew ns" limit status] {*}$crossing_lines
    lappend table "" {*}$hub_lines
}
lappend table "" "earliest and latest sinks" {*}$extremes
lappend table "" "check_clocks: $failures over target"
set suffix ""
foreach name {CHECK_LIMITS CHECK_PLANT} {
    if {[info exists ::env($name)]} {
        append suffix _[file rootname [file tail $::env($name)]]
    }
}
set report [open $flow_dir/reports/clocks_${stage_mode}_$stage_corner$suffix.txt w]
puts $report [join $table \n]
close $report
if {[llength $pair_lines]} {
    set report [open $flow_dir/reports/crossings_${stage_mode}_$stage_corner$suffix.txt w]
    puts $report "crossing pairs, $stage_mode at $stage_corner, [file tail $stage_input]: skew in ns, launch and capture register centres in um"
    puts $report [format "%-16s %7s %8s %8s %8s %8s  %-7s %s" crossing skew "x" "y" "x" "y" hub "launch -> capture"]
    puts $report [join [lsort $pair_lines] \n]
    close $report
}
puts [join $table \n]
exit [expr {$failures ? 1 : 0}]
