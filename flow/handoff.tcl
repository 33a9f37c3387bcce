# Ludvika-RTAG hand-off views

# The LEF abstract and the timing model of one corner. Each corner is
# written in a session of its own: with several corners loaded the fast
# model takes the slow clock-to-output and hides hold misses at the top.
set stage_corner $::env(HANDOFF_CORNER)
set stage_input $::env(HANDOFF_DB)
set handoff_dir build/handoff
source flow/load_corner.tcl
file mkdir $handoff_dir

# Write the abstract once, from the slow session
if {$stage_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/ludvika_rtag.lef
    write_verilog -remove_cells {*fill* *tap* *decap*} $handoff_dir/ludvika_rtag.v
    write_sdc -no_timestamp $handoff_dir/ludvika_rtag_func.sdc
}

# Write the timing model on extracted parasitics
read_spef [file join [file dirname $stage_input] final_$stage_corner.spef]
read_sdc $stage_sdc
write_timing_model -library_name ludvika_rtag_$stage_corner $handoff_dir/ludvika_rtag_$stage_corner.lib
puts "handoff: wrote the $stage_corner views in $handoff_dir"
