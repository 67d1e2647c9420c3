source [file join [file dirname [info script]] common.tcl]

load_stage floorplan
set block [ord::get_db_block]
set core [$block getCoreArea]

# FIND THE SRAMS

proc find_sram {master wrapper} {
    set found {}
    foreach inst [sram_instances] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {[regexp "(^|\[./\])$wrapper\[./\]" [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { fail "found [llength $found] instances of $master under $wrapper" }
    return [lindex $found 0]
}

set bank_a [find_sram RM_IHPSG13_1P_256x48_c2_bm_bist u_bank_a]
set bank_b [find_sram RM_IHPSG13_1P_256x48_c2_bm_bist u_bank_b]
set queue_low [find_sram RM_IHPSG13_1P_256x32_c2_bm_bist u_queue_low]
set queue_high [find_sram RM_IHPSG13_1P_256x32_c2_bm_bist u_queue_high]

# ROW ON THE SOUTH EDGE

# Halos in um: the pin side gets two rows for pin access and the tie cells of the BIST inputs.
set halo_side 9.6
set halo_north 7.56
set pair_gap 4.8
set site 0.48

# The width left beside the macros goes to the three pin gaps in proportion to the ports that leave through them.
set drive_pins [llength [get_ports drv_*]]
set profile_pins [llength [get_ports prof_*]]
set record_pins [llength [get_ports rec_*]]
set macro_width 0.0
foreach inst [list $bank_a $bank_b $queue_low $queue_high] {
    set macro_width [expr {$macro_width + [[$inst getMaster] getWidth] / 1000.0}]
}
set core_width [expr {([$core xMax] - [$core xMin]) / 1000.0}]
set free_width [expr {$core_width - $macro_width - 2 * $pair_gap}]
if {$free_width < 3 * (2 * $halo_side + 20)} { fail "the core leaves only $free_width um beside the macros" }
set per_pin [expr {$free_width / ($drive_pins + $profile_pins + $record_pins)}]
set drive_gap [expr {$site * floor($per_pin * $drive_pins / $site)}]
set profile_gap [expr {$site * floor($per_pin * $profile_pins / $site)}]

set core_west [expr {[$core xMin] / 1000.0}]
set x [expr {$core_west + $drive_gap}]
set y [expr {[$core yMin] / 1000.0}]
foreach inst [list $bank_a $bank_b $queue_low $queue_high] gap [list $pair_gap $profile_gap $pair_gap 0] {
    set x [expr {$core_west + $site * ceil(($x - $core_west) / $site - 1e-6)}]

    # Mirrored about the x axis, so that the pins on the bottom edge of the LEF face the logic to the north.
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MX -exact
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth] / 1000.0 + $gap}]
}

# KEEP-OUTS AND PIN GAPS

foreach inst [sram_instances] {
    set box [$inst getBBox]
    odb::dbBox_create $inst [expr {round($halo_side * 1000)}] 0 [expr {round($halo_side * 1000)}] [expr {round($halo_north * 1000)}]
    odb::dbBlockage_create $block [expr {[$box xMin] - round($halo_side * 1000)}] [$box yMin] \
        [expr {[$box xMax] + round($halo_side * 1000)}] [expr {[$box yMax] + round($halo_north * 1000)}]
}
cut_rows -halo_width_x $halo_side -halo_width_y $halo_north

# Soft blockages keep global placement out of the gap mouths, where the port wires climb to the logic. Buffers
# that repair and the tree add may still go there.
set row_top [expr {[[$bank_a getBBox] yMax] + round($halo_north * 1000)}]
set gaps [list \
    [$core xMin] [expr {[[$bank_a getBBox] xMin] - round($halo_side * 1000)}] \
    [expr {[[$bank_b getBBox] xMax] + round($halo_side * 1000)}] [expr {[[$queue_low getBBox] xMin] - round($halo_side * 1000)}] \
    [expr {[[$queue_high getBBox] xMax] + round($halo_side * 1000)}] [$core xMax]]
foreach {west east} $gaps {
    set blockage [odb::dbBlockage_create $block $west [$core yMin] $east $row_top]
    $blockage setSoft
}

# REPORT AND CHECKS

foreach inst [list $bank_a $bank_b $queue_low $queue_high] {
    set box [$inst getBBox]
    puts [format "Macro %-40s %-8s %8.2f %8.2f  %8.2f %8.2f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
}
foreach {west east} $gaps name {drive profile record} {
    puts [format "Pin gap %-8s %8.2f to %8.2f um" $name [expr {$west / 1000.0}] [expr {$east / 1000.0}]]
}

check_macros
check_constrained
save_stage macros
