source [file join [file dirname [info script]] common.tcl]

load_stage synth
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETLIST CLEAN-UP

# ABC's buffers are sized for a wire load that no longer exists, so they go now and repair_design buffers the
# placed nets instead.
remove_buffers

# A keep attribute on a register whose value synthesis stored inverted leaves an inverter that drives nothing.
# Beside a synchronizer's first stage it would be a second load, so dead cells go too.
eliminate_dead_logic

repair_tie_fanout -separation 10 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 10 [get_lib_pins */sg13g2_tiehi/L_HI]

# CELL AREA

# Flops are counted at the area of the scan twin that replaces them before the grid is built.
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        continue
    }
    if {[dict exists $scan_twins [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
        incr flop_count
    } elseif {[$master isSequential] && [$master findMTerm GCLK] eq "NULL"} {
        fail "[$inst getName] is a [$master getName], which has no scan twin"
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# The check after placement reads the entry area from the database.
odb::dbDoubleProperty_create $block floorplan_cell_area_um2 $cell_area

# CORE AND DIE

# The core holds a whole number of rows and is exactly five times as wide as it is tall. Its width then steps by
# 18.9 um, so the row count nearest the target is taken, and the rows stop up to one site short of its east edge.
set target_utilization 0.53
set row_height 3.78
set site_width 0.48
set required_area [expr {$macro_area + $cell_area / $target_utilization}]
set row_count [expr {int(round(sqrt($required_area / 5) / $row_height))}]
set core_height [expr {$row_count * $row_height}]
set core_width [expr {5 * $core_height}]
set utilization [expr {$cell_area / ($core_width * $core_height - $macro_area)}]

# Margins of 35 sites and 8 horizontal tracks keep the ratio of 5 and put the rows on both track grids.
set margin_x [expr {35 * $site_width}]
set margin_y [expr {8 * 0.42}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

puts "Floorplan derivation"
puts [format "  standard cells, flops as scan flops  %10.0f um2 (%d flops)" $cell_area $flop_count]
puts [format "  SRAM macros                         %10.0f um2" $macro_area]
puts [format "  macros + cells / %.2f               %10.0f um2" $target_utilization $required_area]
puts [format "  core %d rows: %.2f x %.2f um = %.0f um2, %.4f:1" $row_count $core_width $core_height \
    [expr {$core_width * $core_height}] [expr {$core_width / $core_height}]]
puts [format "  margins %.2f (west, east) and %.2f (south, north) um, %.4f:1" $margin_x $margin_y [expr {$margin_x / $margin_y}]]
puts [format "  die %.2f x %.2f um, %.4f:1" $die_width $die_height [expr {$die_width / $die_height}]]
puts [format "  utilization of the core less the macros  %.2f%%" [expr {100 * $utilization}]]

# The die, core and rows are made directly, because initialize_floorplan snaps the core to whole rows counted
# from the die's edge, which would lose the margin ratio.
proc to_dbu {microns} { return [expr {round($microns * 1000)}] }
$block setDieArea [odb::Rect x 0 0 [to_dbu $die_width] [to_dbu $die_height]]
$block setCoreArea [odb::Rect x [to_dbu $margin_x] [to_dbu $margin_y] \
    [to_dbu [expr {$margin_x + $core_width}]] [to_dbu [expr {$margin_y + $core_height}]]]
foreach library [[ord::get_db] getLibs] {
    if {[set site [$library findSite CoreSite]] ne "NULL"} break
}
set site_count [expr {int(floor($core_width / $site_width + 1e-6))}]
for {set row 0} {$row < $row_count} {incr row} {
    odb::dbRow_create $block ROW_$row $site [to_dbu $margin_x] [to_dbu [expr {$margin_y + $row * $row_height}]] \
        [expr {$row % 2 ? "MX" : "R0"}] HORIZONTAL $site_count [to_dbu $site_width]
}

# TRACKS

# The kit's tracks miss the cell grid, so the signal layers take the site width and a ninth of the row height.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28

set_routing_layers -signal Metal2-Metal5

# CHECKS

check_constrained
save_stage floorplan
