# Utilization over the L core

# Cells, taps and macros over the core polygon inside its margin, as
# sign-off counts them. Fill and decap cells are left out.
proc utilization {block} {
    set dbu [$block getDbUnitsPerMicron]
    set points [odb::Polygon_getPoints [$block getCoreAreaPolygon]]
    set count [$points size]
    set twice_area 0.0
    for {set i 0} {$i < $count} {incr i} {
        set a [$points get $i]
        set b [$points get [expr {($i + 1) % $count}]]
        set twice_area [expr {$twice_area + double([$a getX]) * [$b getY] - double([$b getX]) * [$a getY]}]
    }
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {__(decap|fill)_} [$master getName]]} continue
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    return [expr {100.0 * $used / (abs($twice_area) / 2.0)}]
}
