# Parasitics for the session's corner

# Extract the routed wires with the kit's rules, max RC at the slow corner,
# nominal at the typical one and min RC at the fast one. A database
# without routed wires gets the placement estimate instead.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
# A SPEF written from the same database in an earlier session is read
# again instead of extracting twice.
set spef_file $flow_dir/[file rootname [file tail $stage_input]]_$stage_corner.spef
if {$routed && [file exists $spef_file] && [file mtime $spef_file] >= [file mtime $stage_input]} {
    read_spef $spef_file
    puts "parasitics: read $spef_file"
} elseif {$routed} {
    set rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get {slow max typical nom fast min} $stage_corner].calibre
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rc_rules
    write_spef $spef_file
    read_spef $spef_file
    puts "parasitics: extracted with [file tail $rc_rules]"
} else {
    estimate_parasitics -placement
    puts "parasitics: placement estimate"
}
