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

# Write the timing model on extracted parasitics
read_spef [file join [file dirname $stage_input] final_$stage_corner.spef]
read_sdc $stage_sdc
write_timing_model -library_name ludvika_rtag_$stage_corner $handoff_dir/ludvika_rtag_$stage_corner.lib

# Report the output bus at its pins
# The model relates a path only to a clock defined on a port. The bus is
# launched and captured by clk_out, which is defined on its clock mux, so
# the model has no arcs for it, and its timing against out_clk at the pin
# is reported here instead.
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
puts "handoff: wrote the $stage_corner views in $handoff_dir"
