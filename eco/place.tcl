source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow backend.tcl]
source [file join [file dirname [info script]] common.tcl]

load_stage netlist
scale_estimates
set block [ord::get_db_block]
load_released
set die [$block getDieArea]

set new_cells {}
set released {}
foreach inst [$block getInsts] {
    if {[eco_cell $inst]} {
        lappend new_cells $inst
    } else {
        lappend released $inst
    }
}
foreach inst $new_cells {
    if {[$inst isPlaced]} { fail "new cell [$inst getName] is placed already" }
}
puts "ECO: [llength $new_cells] new cells to place among [llength $released] released ones"

# PLACEMENT

# Each tap starts beside the released register it buffers, so the released net gains only a short branch. The
# placer then spreads the other new cells among the locked released ones by their connections; the clock, reset
# and scan enable pins are still open and pull on nothing.
proc pin_point {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [dict get $::point $inst]
}

set point {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict set point $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The restored read registers are placed first, beside the macro pins they capture, with their tie cells,
# since a read data pin drives its register alone and the rows above the macros are nearly full. They stay
# locked while the placer spreads the rest.
set captures {}
foreach inst $new_cells {
    if {![string match {u_banks.capture_*$_DFF_P_} [$inst getName]]} continue
    set pin ""
    foreach iterm [[[$inst findITerm D] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set pin $iterm }
    }
    lassign [pin_point $pin] x y
    foreach cell [list $inst [clock_driver [[$inst findITerm RESET_B] getNet]]] {
        set master [$cell getMaster]
        $cell setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y + 8000}]
        $cell setPlacementStatus PLACED
        lappend captures $cell
    }
}
legalize
foreach cell $captures { $cell setPlacementStatus LOCKED }

foreach inst $released {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
# The placer can diverge among this many fixed cells; the next target density is tried where it does.
set placed ""
foreach density {0.75 0.7 0.8 0.65} {
    if {![catch {global_placement -density $density} message]} {
        set placed $density
        break
    }
    puts "ECO: global placement at a density of $density stopped: $message"
    foreach inst $new_cells {
        if {$inst ni $captures} { $inst setPlacementStatus NONE }
    }
}
if {$placed eq ""} { fail "global placement of the new cells diverged at every density" }
foreach inst [concat $released $captures] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
set taps 0
foreach inst $new_cells {
    if {![string match eco_tap_* [$inst getName]]} continue
    set driver [clock_driver [[$inst findITerm A] getNet]]
    set box [$driver getBBox]
    set master [$inst getMaster]
    $inst setLocation [expr {([$box xMin] + [$box xMax] - [$master getWidth]) / 2}] [expr {([$box yMin] + [$box yMax] - [$master getHeight]) / 2}]
    incr taps
}
# The OR gates in front of the read data registers go beside those registers, and the pixel abort gate beside
# the port buffer, so that the released paths through them gain no wire.
set gates 0
foreach inst $new_cells {
    set name [$inst getName]
    if {[string match eco_read_data_* $name]} {
        set target ""
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal]} { set target [$iterm getInst] }
        }
    } elseif {$name eq "eco_pixel_abort"} {
        set target [clock_driver [[$inst findITerm A] getNet]]
    } else {
        continue
    }
    set box [$target getBBox]
    set master [$inst getMaster]
    $inst setLocation [expr {([$box xMin] + [$box xMax] - [$master getWidth]) / 2}] [expr {([$box yMin] + [$box yMax] - [$master getHeight]) / 2}]
    incr gates
}

puts "ECO: [llength $new_cells] new cells placed at a density of $placed; [expr {[llength $captures] / 2}] read registers beside their pins, $taps taps and $gates gates moved beside the cells they serve"

legalize

# CLOCK, RESET AND SCAN ENABLE

proc attach {pins candidates} {
    set room {}
    foreach net $candidates { dict set room $net [expr {8 - [loads $net]}] }
    foreach iterm $pins {
        lassign [pin_point $iterm] x y
        set best ""
        set best_distance 0
        dict for {net free} $room {
            if {$free <= 0} continue
            set driver [clock_driver $net]
            if {$driver eq "NULL"} continue
            lassign [location $driver] driver_x driver_y
            set distance [expr {abs([to_dbu $driver_x] - $x) + abs([to_dbu $driver_y] - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} { fail "no tree net has room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
        $iterm disconnect
        $iterm connect $best
        dict incr room $best -1
        dict set ::touched [$best getName] 1
    }
}

set point {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict set point $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set touched {}

# Clock leaves of the ungated trunk: nets that drive only register clock pins under a trunk tap.
set clock_root_net [[$block findBTerm clk_core] getNet]
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq $clock_root_net} continue
    set driver [clock_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} continue
    set flops_only 1
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} { set flops_only 0 }
    }
    if {!$flops_only} continue
    if {![string match clock_tap_* [clock_root [$driver findITerm A]]]} continue
    lappend leaves $net
}
set clock_pins {}
foreach inst $new_cells {
    set iterm [$inst findITerm CLK]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} { lappend clock_pins $iterm }
}
attach $clock_pins $leaves
puts "ECO: [llength $clock_pins] new registers clocked from [llength $leaves] ungated leaves"

# The reset and scan enable trees were buffered to the fanout limit, so the new pins come in groups of eight
# along the strip, each behind a buffer of its own on the nearest net that has room.
# The core reset tree starts behind the synchronizer's scan bypass; its root is found from a released core
# register's reset pin, up through the tree's buffers.
set reset_net ""
foreach inst $released {
    if {[string match {u_reg_file.perform$*} [$inst getName]]} { set reset_net [[$inst findITerm RESET_B] getNet] }
}
if {$reset_net eq ""} { fail "the register file's perform register is missing" }
while {1} {
    set driver [clock_driver $reset_net]
    if {$driver eq "NULL" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} break
    set reset_net [[$driver findITerm A] getNet]
}
puts "ECO: core reset tree rooted at [$reset_net getName], driven by [[clock_driver $reset_net] getName]"
foreach {label root pin} [list reset $reset_net RESET_B scan_enable [$block findNet scan_en] SCE] {
    set pins {}
    foreach inst $new_cells {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} { lappend pins $iterm }
    }
    set pins [lsort -command {apply {{a b} {expr {[lindex [pin_point $a] 0] - [lindex [pin_point $b] 0]}}}} $pins]
    set groups 0
    for {set first 0} {$first < [llength $pins]} {incr first 8} {
        set group [lrange $pins $first [expr {$first + 7}]]
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $group {
            lassign [pin_point $iterm] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set x [microns [expr {$sum_x / [llength $group]}]]
        set y [microns [expr {$sum_y / [llength $group]}]]
        set name "eco_${label}_$groups"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
        set master [$buffer getMaster]
        $buffer setLocation [expr {[to_dbu $x] - [$master getWidth] / 2}] [expr {[to_dbu $y] - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        dict set point $buffer [list [to_dbu $x] [to_dbu $y]]
        lappend new_cells $buffer
        set output [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm X] connect $output
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $output
        }
        attach [list [$buffer findITerm A]] [tree_nets $root]
        dict set touched ${name}_net 1
        incr groups
    }
    puts "ECO: [llength $pins] $label pins joined to the $label tree behind $groups buffers"
}

# SCAN CHAIN

# The new registers join the end of the shortest core chain, in a nearest-neighbour order from its last flop, and
# the chain's output buffer moves to the last of them.
proc output_buffer {index} {
    foreach iterm [[[$::block findBTerm "scan_out\[$index\]"] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    fail "scan_out\[$index\] has no driver"
}

proc chain_length {index} {
    set output [output_buffer $index]
    set net [[$output findITerm A] getNet]
    set length 0
    while {$net ne "NULL"} {
        set driver [clock_driver $net]
        if {$driver eq "NULL"} break
        if {[$driver findITerm SCD] ne "NULL"} {
            incr length
            set net [[$driver findITerm SCD] getNet]
        } elseif {[$driver findITerm A] ne "NULL"} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    return $length
}
set shortest 0
for {set index 0} {$index < 8} {incr index} {
    set length($index) [chain_length $index]
    if {$length($index) < $length($shortest)} { set shortest $index }
}
set output [output_buffer $shortest]
set tail_net [[$output findITerm A] getNet]
set last [clock_driver $tail_net]
set remaining [lmap iterm $clock_pins { $iterm getInst }]
set order {}
lassign [dict get $point $last] x y
while {[llength $remaining]} {
    set best 0
    set best_distance -1
    foreach inst $remaining index [lsearch -all $remaining *] {
        lassign [dict get $point $inst] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    set inst [lindex $remaining $best]
    lappend order $inst
    set remaining [lreplace $remaining $best $best]
    lassign [dict get $point $inst] x y
}
# A buffer at each end keeps the released nets short: one beside the old last flop, one beside the port buffer.
proc chain_buffer {name input near} {
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_buf_1] $name]
    set master [$buffer getMaster]
    lassign [dict get $::point $near] x y
    $buffer setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
    $buffer setPlacementStatus PLACED
    dict set ::point $buffer [list $x $y]
    lappend ::new_cells $buffer
    [$buffer findITerm A] connect $input
    set net [odb::dbNet_create $::block ${name}_net]
    [$buffer findITerm X] connect $net
    dict set ::touched ${name}_net 1
    return $net
}

[$output findITerm A] disconnect
set previous [chain_buffer eco_scan_head $tail_net $last]
foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
}
[$output findITerm A] connect [chain_buffer eco_scan_tail $previous $output]
dict set touched [$tail_net getName] 1
foreach inst $order { dict set touched [[[$inst findITerm Q] getNet] getName] 1 }
puts "ECO: [llength $order] registers added to the end of chain $shortest ($length($shortest) flops before)"

# REPAIR

# The new nets run along the strip, and a weak gate on a long one read up to 1 ns slower extracted than its
# estimate, so their slew is held to 1.0 ns here, well inside the library's 2.5 ns. With that, a buffer every
# 1,000 um was enough, which keeps the buffer count down. scan_en is freed for the repair as in the released flow.
hold_released
set_max_transition 1.0 [current_design]
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length 1000 -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
legalize
free_released

foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
foreach name [read_list $build_dir/nets_touched.txt] { dict set touched $name 1 }
write_list $build_dir/nets_touched_place.txt [dict keys $touched]
check_placement -verbose
save_stage place
