# Ludvika-RTAG hand-off views

# The LEF abstract and the timing model of one corner. Each corner is
# written in a session of its own: with several corners loaded the fast
# model takes the slow clock-to-output and hides hold misses at the top.
set stage_corner $::env(HANDOFF_CORNER)
set stage_input $::env(HANDOFF_DB)
set handoff_dir build/handoff

# Propagate the clocks
# The SDC sets propagated clocks only once the tree is built. Without it
# the model would leave out the tree's insertion delay at every port.
set ::clock_tree_built 1
source flow/load_corner.tcl
file mkdir $handoff_dir

# Write the abstract once, from the slow session
if {$stage_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/ludvika_rtag.lef

    # Cut the notch out of the obstructions
    # The abstract obstructs the whole bounding box on every layer. The
    # block owns only the L, so each layer's rectangle becomes the west arm
    # and the upper arm, and the notch stays free for the timing receiver.
    # The kit's technology LEF has no OVERLAP layer, so SIZE remains the
    # bounding box.
    set notch_x [expr {$die_width - $notch_width}]
    set whole [format "RECT  0 0 %g %g ;" $die_width $die_height]
    set arms [format "RECT  0 0 %g %g ;\n     RECT  %g %g %g %g ;" $notch_x $die_height \
        $notch_x $notch_height $die_width $die_height]
    set file [open $handoff_dir/ludvika_rtag.lef]
    set lef [read $file]
    close $file
    set cuts [regsub -all -- [string map {. \\.} $whole] $lef [subst $arms] lef]
    if {$cuts == 0} {
        error "handoff: no bounding-box obstruction found in the abstract"
    }
    set file [open $handoff_dir/ludvika_rtag.lef w]
    puts -nonewline $file $lef
    close $file
    puts "handoff: notch cut from $cuts obstruction layers"
    write_verilog -remove_cells {*fill* *tap* *decap*} $handoff_dir/ludvika_rtag.v
}

# Read the extracted parasitics
read_spef [file join [file dirname $stage_input] final_$stage_corner.spef]
read_sdc $stage_sdc

# Report the output bus at its pins
# The model writer relates a path only to a clock defined on a port. The
# bus is launched and captured by clk_out, which is defined on its clock
# mux, so the writer leaves it out. Its timing against out_clk at the pin
# is reported here, and its arcs are added to the model below.
set bus_outputs [get_ports {out_valid out_data[*] out_mask[*] out_last}]
set bus_report $handoff_dir/ludvika_rtag_bus_$stage_corner.txt
set file [open $bus_report w]
puts $file "output bus against out_clk at the pin, func at [file rootname $corner_lib]"
close $file
sta::redirect_file_append_begin $bus_report
report_checks -to $bus_outputs -path_delay min_max -format full_clock_expanded -digits 3
report_checks -from [get_ports out_ready] -path_delay min_max -format full_clock_expanded -digits 3
sta::redirect_file_end
puts "handoff: wrote [file tail $bus_report]"

# Measure the bus from the clk_bx pin
# Late arrival at each output and at out_clk, from the clk_bx edge that
# launches clk_out, and setup and hold of out_ready against that edge. A
# path's own arrival counts from its launching edge. The derates are
# dropped first, as the model writer drops them for every other port.
unset_timing_derate
set bus_arcs {}
foreach port [get_ports {out_clk out_valid out_data[*] out_mask[*] out_last}] {
    set name [get_full_name $port]
    if {$name eq "out_clk"} {
        set path_end [lindex [find_timing_paths -to [get_ports out_valid] -path_delay max] 0]
        set arrival [$path_end target_clk_delay]
    } else {
        set path_end [lindex [find_timing_paths -to $port -path_delay max] 0]
        set arrival [[$path_end path] arrival]
    }
    dict set bus_arcs $name [list rising_edge [expr {$arrival * 1e9}] [get_property $port slew_max]]
}
unset_input_delay -clock out_clk [get_ports out_ready]
set_input_delay 0.0 -clock clk_bx [get_ports out_ready]
set path_end [lindex [find_timing_paths -from [get_ports out_ready] -path_delay max] 0]
set setup [expr {([[$path_end path] arrival] + [$path_end margin] - [$path_end target_clk_delay]) * 1e9}]
set path_end [lindex [find_timing_paths -from [get_ports out_ready] -path_delay min] 0]
set hold [expr {([$path_end target_clk_delay] + [$path_end margin] - [[$path_end path] arrival]) * 1e9}]
dict set bus_arcs out_ready [list setup_rising $setup 0.0 hold_rising $hold 0.0]

# Write the timing model
# The forwarded clock is removed first, since on its own port it would
# give out_clk an arc from itself.
delete_generated_clock [get_clocks out_clk]
set model $handoff_dir/ludvika_rtag_$stage_corner.lib
write_timing_model -library_name ludvika_rtag_$stage_corner $model

# Add the bus to the model
# Each arc starts at clk_bx, and out_clk is declared as clk_bx divided by
# four, so that a top-level tool can create the forwarded clock at the pin
# and time the bus against it.
set file [open $model]
set text [read $file]
close $file
foreach {name arcs} $bus_arcs {
    set lines {}
    foreach {type value slew} $arcs {
        if {[string match *_rising $type]} {
            lappend lines "      timing() {" "        related_pin : \"clk_bx\";" "        timing_type : $type;" \
                "        rise_constraint(scalar) { values(\"[format %.5f $value]\"); }" \
                "        fall_constraint(scalar) { values(\"[format %.5f $value]\"); }" "      }"
        } else {
            lappend lines "      timing() {" "        related_pin : \"clk_bx\";" "        timing_type : $type;" \
                "        cell_rise(scalar) { values(\"[format %.5f $value]\"); }" \
                "        rise_transition(scalar) { values(\"[format %.5f $slew]\"); }" \
                "        cell_fall(scalar) { values(\"[format %.5f $value]\"); }" \
                "        fall_transition(scalar) { values(\"[format %.5f $slew]\"); }" "      }"
        }
    }
    set start [string first "pin(\"$name\") \{" $text]
    set at [string first "capacitance" $text $start]
    set at [expr {[string first "\n" $text $at] + 1}]
    if {$start < 0 || $at <= 0} {
        error "handoff: pin $name not found in the model"
    }
    set text "[string range $text 0 [expr {$at - 1}]][join $lines \n]\n[string range $text $at end]"
}
set start [string first "    pin(\"out_clk\") \{" $text]
set clock "    generated_clock(out_clk) {\n      clock_pin : \"out_clk\";\n      master_pin : \"clk_bx\";\n      divided_by : 4;\n    }\n"
set text "[string range $text 0 [expr {$start - 1}]]$clock[string range $text $start end]"
set file [open $model w]
puts -nonewline $file $text
close $file
puts "handoff: added out_clk and [expr {[dict size $bus_arcs] - 1}] bus pins to [file tail $model]"
puts "handoff: wrote the $stage_corner views in $handoff_dir"
