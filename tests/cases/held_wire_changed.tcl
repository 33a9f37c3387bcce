# Failing case of the held-wire check in flow/reroute.tcl
# On the routed database, the trunk-rule nets are held as for an ECO
# route, and then, in place of the router, one held net loses its last
# segment. Releasing the nets must stop with the check's error. A hold and
# release with nothing in between must pass first, so that the case fails
# on the planted change alone.

source flow/settings.tcl
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
source flow/reroute.tcl

release_ruled_wires [hold_ruled_wires]
puts "held wire case: a hold and release without a change passed"

set hold [hold_ruled_wires]
set name [lindex [dict keys [lindex $hold 0]] 0]
set wire [[$block findNet $name] getWire]
set steps [wire_steps $wire]
set last [lsearch -all -index 0 $steps path]
encode_wire $wire [lrange $steps 0 [expr {[lindex $last end] - 1}]] FIXED
puts "held wire case: the last segment of $name removed"
if {[catch {release_ruled_wires $hold} message]} {
    puts "held wire case: release stopped: $message"
    exit 0
}
puts "held wire case: release passed a changed wire"
exit 1
