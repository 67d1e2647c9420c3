source [file join [file dirname [info script]] common.tcl]

load_stage pdn
set block [ord::get_db_block]

# GLOBAL PLACEMENT

# Timing-driven mode stays off, the setting that has worked with scan flops on this kit.
set start [clock seconds]
global_placement -density 0.65
puts "Global placement took [expr {[clock seconds] - $start}] s"

# SCAN CHAINS

# Chains never mix clocks or edges. Eight share the clk_core flops by height bands, and each runs east along the
# lower half of its band and back west along the upper half, so that both ends lie near the west scan pins.
proc scan_flops {clock} {
    set flops {}
    foreach cell [all_registers -rise_clock $clock -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] getName] in [dict values $::scan_twins]} { lappend flops $inst }
    }
    return $flops
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc serpentine {flops} {
    set placed [lmap inst $flops { list $inst {*}[center $inst] }]
    set placed [lsort -integer -index 2 $placed]
    set half [expr {[llength $placed] / 2}]
    set east [lsort -integer -index 1 [lrange $placed 0 [expr {$half - 1}]]]
    set west [lsort -integer -decreasing -index 1 [lrange $placed $half end]]
    return [lmap entry [concat $east $west] { lindex $entry 0 }]
}

# A synchronizer's first stage is followed at once by its second, so that its output feeds that stage alone and
# no chain ends on it. The second stages are taken out before the chains are formed and put back behind their first.
proc synchronizer_pairs {flops} {
    set pairs {}
    foreach inst $flops {
        if {![string match *stage1_q* [$inst getName]]} continue
        set loads {}
        foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
            if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
        }
        if {[llength $loads] != 1} { fail "synchronizer stage [$inst getName] drives [llength $loads] pins" }
        dict set pairs $inst [lindex $loads 0]
    }
    return $pairs
}

proc without_second_stages {flops pairs} {
    set second [dict values $pairs]
    set kept {}
    foreach inst $flops {
        if {$inst ni $second} { lappend kept $inst }
    }
    return $kept
}

proc with_second_stages {chain pairs} {
    set ordered {}
    foreach inst $chain {
        lappend ordered $inst
        if {[dict exists $pairs $inst]} { lappend ordered [dict get $pairs $inst] }
    }
    return $ordered
}

proc stitch {chain index} {
    set block [ord::get_db_block]
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${index}_[llength [$block getNets]]"]
            [$inst findITerm Q] connect $previous
        }
    }

    # The RTL ties the chain output low. The tie goes, and a buffer from the last flop drives the port.
    set output [[$block findBTerm "scan_out\[$index\]"] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} { odb::dbInst_destroy [$iterm getInst] }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $output
    $buffer setLocation {*}[center [lindex $chain end]]
    $buffer setPlacementStatus PLACED
}

set core_flops [scan_flops clk_core]
set register_flops [scan_flops clk_reg]
set all_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [dict values $scan_twins]} { incr all_flops }
}
if {[llength [all_registers -fall_clock {clk_core clk_reg} -edge_triggered -cells]]} {
    fail "falling-edge registers need chains of their own"
}
if {[llength $core_flops] + [llength $register_flops] != $all_flops} {
    fail "[expr {$all_flops - [llength $core_flops] - [llength $register_flops]}] scan flops are on neither clock"
}

set core_chains 8
set pairs [synchronizer_pairs $core_flops]
set by_height [lsort -integer -index 2 [lmap inst [without_second_stages $core_flops $pairs] { list $inst {*}[center $inst] }]]
set per_chain [expr {double([llength $by_height]) / $core_chains}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {round($chain * $per_chain)}]
    set last [expr {round(($chain + 1) * $per_chain) - 1}]
    set members [lmap entry [lrange $by_height $first $last] { lindex $entry 0 }]
    set ordered [with_second_stages [serpentine $members] $pairs]
    stitch $ordered $chain
    puts "Scan chain $chain on clk_core: [llength $ordered] flops"
}
set pairs [synchronizer_pairs $register_flops]
set ordered [with_second_stages [serpentine [without_second_stages $register_flops $pairs]] $pairs]
stitch $ordered $core_chains
puts "Scan chain $core_chains on clk_reg: [llength $ordered] flops"

# REPAIR AND DETAILED PLACEMENT

# The functional constraints hold scan_en at 0, and repair_design leaves a constant net alone. It is freed for the
# repair, so that its thousands of loads get a buffer tree for shift mode.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
global_connect
detailed_placement

# TIMING REPAIR

# Setup only: hold waits for the clock tree. A small margin covers the step from placement estimates to routed wires.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -max_passes 10
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS

estimate_parasitics -placement
puts "Setup at the slow corner, functional mode, ideal clocks"
proc worst_path {args} {
    set paths [find_timing_paths {*}$args -scenes slow -path_delay max -sort_by_slack]
    if {![llength $paths]} { fail "no timed endpoint for $args" }
    set path [lindex $paths 0]
    return [format "%8.3f ns  %s" [expr {[$path slack] * 1e9}] [get_full_name [$path pin]]]
}
puts "  worst slack       [worst_path]"
report_tns -max -digits 3
foreach group {s6_ s7_ s8_} {
    set pins [get_pins -of_objects [get_cells *${group}*] -filter "direction == input && name == D"]
    puts "  worst slack $group  [worst_path -to $pins]"
}

set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set entry_area [[odb::dbDoubleProperty_find $block floorplan_cell_area_um2] getValue]
puts [format "  standard cells %d, %.0f um2" $cells $cell_area]
puts [format "  utilization, cells entering the floorplan over the core less the macros  %.1f%%" \
    [expr {100 * $entry_area / ($core_area - $macro_area)}]]
puts [format "  utilization, placed cells over the core less the macros  %.1f%%" [expr {100 * $cell_area / ($core_area - $macro_area)}]]
puts [format "  utilization, placed cells and macros over the core  %.1f%%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# CHECKS

check_supplies
check_power_grid -net VDD
check_power_grid -net VSS
check_macros
check_constrained
save_stage place
write_def $build_dir/place.def

# ROUTING ESTIMATE

# A global route that is not saved estimates the overflow, with the Metal2 to Metal5 adjustments that eased
# detailed routing on this kit.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -allow_congestion -verbose
