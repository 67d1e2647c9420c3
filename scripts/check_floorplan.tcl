source [file join [file dirname [info script]] .. flow common.tcl]

# A check that cannot run still ends on the verdict line.
proc fail {message} {
    puts "FLOW-ERROR: $message"
    puts "FLOORPLAN CHECK FAILED: the check could not run"
    exit 1
}

# DATABASE

# CHECK_ODB names another database. CHECK_FINAL=1 judges it as the final layout, with its clock tree and routing.
set database [expr {[info exists ::env(CHECK_ODB)] ? [file normalize $::env(CHECK_ODB)] : "$build_dir/place.odb"}]
set final [expr {[info exists ::env(CHECK_FINAL)] && $::env(CHECK_FINAL) eq "1"}]
if {![file exists $database]} { fail "no database at $database" }
read_db $database
read_views
if {$final} { set ::clock_tree_built 1 }
read_constraints func
puts "Database: $database[expr {$final ? ", judged as the final layout" : ""}]"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc result {name figure passed} {
    puts [format "%-44s %-34s %s" $name $figure [expr {$passed ? "PASS" : "FAIL"}]]
    if {!$passed} { incr ::failures }
}

proc microns {value} { return [expr {$value / double($::dbu)}] }

proc pin_box {bterm} {
    return [[lindex [$bterm getBPins] 0] getBBox]
}

# DELIBERATE BREAKS

# CHECK_BREAK moves one macro off the south edge or one pixel pin to the south edge, and the check must fail.
set break [expr {[info exists ::env(CHECK_BREAK)] ? $::env(CHECK_BREAK) : ""}]
switch $break {
    "" {}
    macro {
        set inst [lindex [sram_instances] 0]
        $inst setPlacementStatus PLACED
        $inst setLocation [[$inst getBBox] xMin] [expr {[[$inst getBBox] yMin] + 50 * $dbu}]
        puts "Broken copy: [$inst getName] moved 50 um north"
    }
    pin {
        set bpin [lindex [[$block findBTerm {pix_data[0]}] getBPins] 0]
        set box [$bpin getBBox]
        set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
        foreach shape [$bpin getBoxes] { odb::dbBox_destroy $shape }
        odb::dbBox_create $bpin $layer [$box xMin] 0 [$box xMax] [expr {[$box yMax] - [$box yMin]}]
        puts "Broken copy: pix_data\[0\] moved to the south edge"
    }
    default { fail "CHECK_BREAK is macro or pin, not $break" }
}

# OUTLINE

set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set die_ratio [expr {$die_width / $die_height}]
result "die aspect ratio (4.99 to 5.01)" [format "%.2f x %.2f um, %.4f" $die_width $die_height $die_ratio] \
    [expr {$die_ratio >= 4.99 && $die_ratio <= 5.01}]
set core_ratio [expr {$core_width / $core_height}]
result "core aspect ratio (4.99 to 5.01)" [format "%.2f x %.2f um, %.4f" $core_width $core_height $core_ratio] \
    [expr {$core_ratio >= 4.99 && $core_ratio <= 5.01}]
set west [microns [expr {[$core xMin] - [$die xMin]}]]
set east [microns [expr {[$die xMax] - [$core xMax]}]]
set south [microns [expr {[$core yMin] - [$die yMin]}]]
set north [microns [expr {[$die yMax] - [$core yMax]}]]
set margin_ratio [expr {($west + $east) / ($south + $north)}]
result "core margins 5:1, equal on opposite sides" [format "%.2f %.2f / %.2f %.2f um, %.4f" $west $east $south $north $margin_ratio] \
    [expr {$margin_ratio >= 4.99 && $margin_ratio <= 5.01 && abs($west - $east) < 0.01 && abs($south - $north) < 0.01}]

# UTILIZATION

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {$core_width * $core_height}]
set entry [odb::dbDoubleProperty_find $block floorplan_cell_area_um2]
if {$entry eq "NULL"} { fail "the database does not record the cell area that entered the floorplan" }
set plan_utilization [expr {100 * [$entry getValue] / ($core_area - $macro_area)}]
result "utilization, plan (52 to 54%)" [format "%.0f / (%.0f - %.0f) um2, %.2f%%" [$entry getValue] $core_area $macro_area $plan_utilization] \
    [expr {$plan_utilization >= 52 && $plan_utilization <= 54}]
set signoff_utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
# CHECK_RELEASED lists the cells of release 1.0 in an ECO's database. The ECO adds cells to a frozen outline, so
# its utilization and the densest 50 um bin that holds a new cell are only reported; the ECO's global routes
# allow no overflow and sign-off judges its routing (specification, "Floorplan").
if {[info exists ::env(CHECK_RELEASED)]} {
    set channel [open $::env(CHECK_RELEASED)]
    set released {}
    foreach name [split [string trim [read $channel]] \n] { dict set released $name 1 }
    close $channel
    puts [format "%-44s %s" "utilization, signoff's (release 1.0: at most 70%)" \
        [format "(%.0f + %.0f) / %.0f um2, %.2f%%, not held for the ECO" $cell_area $macro_area $core_area $signoff_utilization]]
    set bin [expr {50 * [$block getDbUnitsPerMicron]}]
    set all {}
    set old {}
    set new_bins {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER" || [$master isBlock]} continue
        set box [$inst getBBox]
        set key [list [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $bin}] [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $bin}]]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        dict set all $key [expr {[dict exists $all $key] ? [dict get $all $key] + $area : $area}]
        if {[dict exists $released [$inst getName]]} {
            dict set old $key [expr {[dict exists $old $key] ? [dict get $old $key] + $area : $area}]
        } else {
            dict set new_bins $key 1
        }
    }
    if {![dict size $new_bins]} { fail "CHECK_RELEASED names every cell of the database" }
    # Macros take their share of a bin out of the area that cells can use.
    proc free_area {key} {
        lassign $key column row
        set x0 [expr {[$::core xMin] + $column * $::bin}]
        set y0 [expr {[$::core yMin] + $row * $::bin}]
        set x1 [expr {min($x0 + $::bin, [$::core xMax])}]
        set y1 [expr {min($y0 + $::bin, [$::core yMax])}]
        set free [expr {double($x1 - $x0) * ($y1 - $y0)}]
        foreach inst [srams_west_to_east] {
            set box [$inst getBBox]
            set width [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
            set height [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
            if {$width > 0 && $height > 0} { set free [expr {$free - double($width) * $height}] }
        }
        return $free
    }
    set peak_old 0.0
    dict for {key area} $old {
        set free [free_area $key]
        if {$free > 0.1 * $bin * $bin} { set peak_old [expr {max($peak_old, 100 * $area / $free)}] }
    }
    set peak_new 0.0
    foreach key [dict keys $new_bins] {
        set free [free_area $key]
        if {$free > 0.1 * $bin * $bin} { set peak_new [expr {max($peak_new, 100 * [dict get $all $key] / $free)}] }
    }
    puts [format "%-44s %s" "densest 50 um bin with new cells" \
        [format "%.1f%% over %d bins, release 1.0's cells at most %.1f%%" $peak_new [dict size $new_bins] $peak_old]]
} else {
    result "utilization, signoff's (at most 70%)" [format "(%.0f + %.0f) / %.0f um2, %.2f%%" $cell_area $macro_area $core_area $signoff_utilization] \
        [expr {$signoff_utilization <= 70}]
}

# MACROS

set macros [srams_west_to_east]
set order [lmap inst $macros { regexp -inline {u_bank_a|u_bank_b|u_queue_low|u_queue_high} [$inst getName] }]
result "SRAM row west to east" [join $order " "] [expr {$order eq {u_bank_a u_bank_b u_queue_low u_queue_high}}]

foreach inst $macros {
    set name [lindex [regexp -inline {u_bank_a|u_bank_b|u_queue_low|u_queue_high} [$inst getName]] 0]
    set box [$inst getBBox]
    result "$name on the south core edge" [format "y %.2f um" [microns [$box yMin]]] [expr {[$box yMin] == [$core yMin]}]

    # The pins face north when every signal pin lies in the upper half of the placed macro.
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set south_pins 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        if {[[$iterm getBBox] yMin] < $middle} { incr south_pins }
    }
    result "$name pins face north" "[$inst getOrient], $south_pins pins in the south half" [expr {$south_pins == 0}]

    set halo [$inst getHalo]
    set kept 0
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set area [$blockage getBBox]
        if {[$area xMin] < [$box xMin] && [$area xMax] > [$box xMax] && [$area yMax] > [$box yMax] && [$area yMin] <= [$box yMin]} {
            set kept 1
        }
    }
    result "$name halo and keep-out" [expr {$halo eq "NULL" ? "no halo" : "halo [microns [$halo xMin]] [microns [$halo yMax]] um"}] \
        [expr {$halo ne "NULL" && $kept}]
}

set gaps [list drive [$core xMin] [[[lindex $macros 0] getBBox] xMin] \
    profile [[[lindex $macros 1] getBBox] xMax] [[[lindex $macros 2] getBBox] xMin] \
    record [[[lindex $macros 3] getBBox] xMax] [$core xMax]]
foreach {name west east} $gaps {
    set covered 0
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} continue
        set area [$blockage getBBox]
        if {[$area xMin] >= $west && [$area xMax] <= $east && [$area yMin] == [$core yMin]} { set covered 1 }
    }
    result "$name pin gap soft blockage" [format "%.2f to %.2f um" [microns $west] [microns $east]] $covered
}

# PINS

proc edge_of {bterm} {
    set box [pin_box $bterm]
    set die [[ord::get_db_block] getDieArea]
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}

set sides {pix_ north prof_ south rec_ south drv_ south reg_ west scan_ west clk_ west rst_ west}
foreach {prefix side} $sides {
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
        if {![string match $prefix* [$bterm getName]]} continue
        incr count
        if {[edge_of $bterm] ne $side} { lappend wrong [$bterm getName] }
    }
    result "${prefix}* pins on the $side edge" "$count pins, [llength $wrong] elsewhere [lrange $wrong 0 2]" \
        [expr {$count > 0 && ![llength $wrong]}]
}

foreach {prefix gap} {drv_ drive prof_ profile rec_ record} {
    set west [lindex $gaps [expr {[lsearch $gaps $gap] + 1}]]
    set east [lindex $gaps [expr {[lsearch $gaps $gap] + 2}]]
    set outside 0
    foreach bterm [$block getBTerms] {
        if {![string match $prefix* [$bterm getName]]} continue
        set box [pin_box $bterm]
        if {[$box xMin] < $west || [$box xMax] > $east} { incr outside }
    }
    result "${prefix}* pins inside the $gap gap" "$outside outside" [expr {$outside == 0}]
}

set lane_west [[[lindex $macros 0] getBBox] xMin]
set pixel_bits [llength [lsearch -all [lmap bterm [$block getBTerms] { $bterm getName }] pix_data*]]
set lanes [expr {$pixel_bits / 12}]
set slice [expr {double([$core xMax] - $lane_west) / $lanes}]
set misplaced 0
for {set bit 0} {$bit < $pixel_bits} {incr bit} {
    set box [pin_box [$block findBTerm "pix_data\[$bit\]"]]
    set lane [expr {$bit / 12}]
    if {[$box xMin] < $lane_west + $lane * $slice || [$box xMax] > $lane_west + ($lane + 1) * $slice} { incr misplaced }
}
result "pix_data bits above their lane" "$lanes lanes, $misplaced bits outside" [expr {$misplaced == 0}]

# SCAN

set plain 0
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $scan_twins $master]} { incr plain }
    if {$master in [dict values $scan_twins]} { lappend scan_flops $inst }
}
result "every flop a scan flop" "[llength $scan_flops] scan flops, $plain plain" [expr {$plain == 0 && [llength $scan_flops]}]

# Each chain is traced from its scan_in port through SCD and Q to the scan_out port. Repair buffers and hold
# delay cells on the way are followed.
proc loads_through_buffers {net} {
    set loads {}
    set waiting [list $net]
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set output [$inst findITerm X]
            if {[regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]] && [$output getNet] ne "NULL"} {
                lappend waiting [$output getNet]
            } else {
                lappend loads $iterm
            }
        }
        foreach bterm [$net getBTerms] { lappend loads "port [$bterm getName]" }
    }
    return $loads
}

proc clock_of {inst} {
    set clocks [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] clocks]
    return [lsort -unique [lmap clock $clocks { get_name $clock }]]
}

set chained 0
for {set index 0} {$index < 9} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set chain {}
    set reaches_port 0
    while {1} {
        set next {}
        foreach load [loads_through_buffers $net] {
            if {[lindex $load 0] eq "port"} {
                if {[lindex $load 1] eq "scan_out\[$index\]"} { set reaches_port 1 }
            } elseif {[[$load getMTerm] getName] eq "SCD"} {
                set next [$load getInst]
            }
        }
        if {$next eq "" || $next in $chain} break
        lappend chain $next
        set net [[$next findITerm Q] getNet]
    }
    set clocks [lsort -unique [concat {*}[lmap inst $chain { clock_of $inst }]]]
    set ends_badly [expr {[llength $chain] && [string match *stage1_q* [[lindex $chain end] getName]]}]
    set expected [expr {$index < 8 ? "clk_core" : "clk_reg"}]
    result "scan chain $index" "[llength $chain] flops on [join $clocks ,]" \
        [expr {[llength $chain] && $reaches_port && $clocks eq $expected && !$ends_badly}]
    incr chained [llength $chain]
}
result "every scan flop on a chain" "$chained of [llength $scan_flops]" [expr {$chained == [llength $scan_flops]}]

# LAYERS

set tech [ord::get_db_tech]
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
result "signal routing layers within Metal1 to Metal5" "$lowest to $highest" \
    [expr {$lowest in {Metal1 Metal2} && $highest eq "Metal5"}]

# Every wire, via and pin is counted, special and routed alike. A final layout must hold routed nets.
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
set outside 0
set top_shapes 0
set routed 0

proc count_layers {signal layers} {
    foreach layer $layers {
        if {$signal && $layer ni $::allowed} { incr ::outside }
        if {$layer eq "TopMetal2"} { incr ::top_shapes }
    }
}

proc via_layers {via} {
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net [$block getNets] {
    set signal [expr {[$net getSigType] ni {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                count_layers $signal [via_layers [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]]
            } else {
                count_layers $signal [[$shape getTechLayer] getName]
            }
        }
    }

    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {[$shape isVia]} {
                count_layers $signal [via_layers [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]]
            } else {
                count_layers $signal [[$shape getTechLayer] getName]
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    set signal [expr {[$bterm getSigType] ni {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] { count_layers $signal [[$shape getTechLayer] getName] }
    }
}
result "signal shapes within Metal1 to Metal5" "$routed routed nets, $outside shapes outside" \
    [expr {$outside == 0 && ($routed || !$final)}]
result "nothing on TopMetal2" "$top_shapes wires, vias or pins" [expr {$top_shapes == 0}]

# CLOCK TREE

# Arrivals are the ones that the port budgets use, midway between early and late at each register's active edge,
# with clock gates and SRAMs left out. The SRAM clock pins are fed early on purpose, so their lead is only reported.
if {$final} {
    set report_dir [file normalize [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "$project_root/build/check_final"}]]
    file mkdir $report_dir
    if {$routed} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $report_dir/final.spef
        if {[catch {read_spef $report_dir/final.spef} message]} { fail "the extracted parasitics do not read: $message" }
    } else {
        estimate_parasitics -placement
    }

    lassign [::clock_arrival::measure clk_core] name pins means
    if {![dict size $pins]} { fail "clk_core reaches no register through a propagated clock" }
    set arrivals [lsort -real [lmap {pin corners} $pins { expr {1e9 * [dict get $corners slow]} }]]
    set earliest [lindex $arrivals 0]
    set latest [lindex $arrivals end]
    set mean [expr {1e9 * [dict get $means slow]}]
    result "clk_core insertion delay, slow" [format "%.3f to %.3f ns, mean %.3f" $earliest $latest $mean] 1
    set skew [expr {1000 * ($latest - $earliest)}]
    result "clk_core skew, slow (at most 200 ps)" [format "%.0f ps over %d registers" $skew [llength $arrivals]] \
        [expr {$skew <= 200}]

    set leads {}
    foreach inst [srams_west_to_east] {
        set pin [sta::find_pin "[$inst getName]/A_CLK"]
        set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk_core slow]
        lappend leads [format %.3f [expr {$mean - 1e9 * $arrival}]]
    }
    puts [format "%-44s %s" "SRAM clocks ahead of the register mean" "[join $leads {, }] ns, west to east"]
}

puts ""
if {$failures} {
    puts "FLOORPLAN CHECK FAILED: $failures items"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
