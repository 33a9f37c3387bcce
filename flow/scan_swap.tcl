# Ludvika-RTAG scan flops

set stage_input build/flow/pdn.odb
source flow/load.tcl

# Swap every flop for its scan twin
# odb can't swap to a master with more pins, so each flop is replaced by a
# new instance that takes its name, place and nets. SCE joins scan_en, and
# SCD is left for the chains, which are stitched after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} [$master getName] -> kind]} continue
    set twin [[ord::get_db] findMaster sky130_fd_sc_hd__s$kind]
    if {$twin eq "NULL"} {
        error "[$master getName] has no scan twin"
    }
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $twin "${name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    $scan_inst setOrient [$inst getOrient]
    $scan_inst setLocation {*}[$inst getLocation]
    $scan_inst setPlacementStatus [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    dict incr swapped [$twin getName]
}
global_connect

# Report the swap
set report [open build/flow/reports/scan.txt w]
dict for {master count} $swapped {
    puts $report [format "%-32s %6d" $master $count]
}
puts $report [format "%-32s %6d" total [tcl::mathop::+ {*}[dict values $swapped]]]
close $report
puts [exec cat build/flow/reports/scan.txt]

write_db build/flow/scan.odb
write_def build/flow/scan.def
exec klayout -zz -rd layout=build/flow/scan.def -rd image=build/flow/images/scan.png \
    -r flow/layout_image.py
