source [file join [file dirname [info script]] common.tcl]

load_stage pins
set block [ord::get_db_block]

# SWAP

# The swap runs ahead of the power grid, because scan_replace crashes on this kit once the grid is built.
scan_replace

# SCAN ENABLE

# Every scan flop shifts on scan_en. The chains themselves are stitched by location after global placement.
set scan_enable [$block findNet scan_en]
set plain {}
set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $scan_twins $master]} { lappend plain [$inst getName] }
    if {$master ni [dict values $scan_twins]} continue
    [$inst findITerm SCE] connect $scan_enable
    incr scan_flops
}
if {[llength $plain]} { fail "[llength $plain] flops kept no scan twin: [lrange $plain 0 4]" }
puts "Scan: $scan_flops flops swapped for scan flops, enables on scan_en"

check_macros
check_constrained
save_stage scan
