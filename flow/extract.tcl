# Ludvika-RTAG extraction for one corner

# Extraction rewrites the wires that it reads and drops the router's
# patches, so it runs in a session of its own, which writes only the SPEF
# that the next session reads.
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set stage_input $::env(STAGE_INPUT)
set stage_corner $::env(ECO_CORNER)
set ::clock_tree_built 1
set stage_sdc_after_parasitics 1
source flow/load_corner.tcl
source flow/parasitics.tcl
