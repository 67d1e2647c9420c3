source [file join [file dirname [info script]] common.tcl]

load_stage macros
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die xMax] / 1000.0}]
set die_height [expr {[$die yMax] / 1000.0}]

# Vertical pins sit on Metal2 tracks (0.48 um), horizontal ones on Metal3 tracks (0.42 um).
proc on_track {value pitch} { return [expr {$pitch * round($value / $pitch)}] }

# Ports in bus order, so that bit 0 comes first along the edge.
proc ports_in_order {pattern} {
    set named {}
    foreach port [get_ports $pattern] {
        set name [get_full_name $port]
        set index [expr {[regexp {\[(\d+)\]$} $name -> bit] ? $bit : 0}]
        lappend named [list [regsub {\[\d+\]$} $name ""] $index $name]
    }
    return [lmap entry [lsort -index 1 -integer [lsort -index 0 $named]] { lindex $entry 2 }]
}

# Places pins at a fixed pitch, centred on a position along one edge. A pin is 0.8 um long and lies inside the die.
proc spread_pins {names edge center pitch} {
    set layer [expr {$edge in {north south} ? "Metal2" : "Metal3"}]
    set track [expr {$edge in {north south} ? 0.48 : 0.42}]
    set size [expr {$edge in {north south} ? {0.2 0.8} : {0.8 0.2}}]
    set first [expr {$center - $pitch * ([llength $names] - 1) / 2.0}]
    foreach name $names {
        set along [on_track $first $track]
        switch $edge {
            north { set location [list $along [expr {$::die_height - 0.4}]] }
            south { set location [list $along 0.4] }
            west { set location [list 0.4 $along] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set first [expr {$first + $pitch}]
    }
}

# PIXEL PORT, NORTH

# The lanes are vertical slices of the band east of the register block, in lane order, each under its own pixels.
set macros [srams_west_to_east]
set lane_west [expr {[[[lindex $macros 0] getBBox] xMin] / 1000.0}]
set lane_east [expr {[$core xMax] / 1000.0}]
set pixel_bits [ports_in_order pix_data*]
set lanes [expr {[llength $pixel_bits] / 12}]
set slice [expr {($lane_east - $lane_west) / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
    spread_pins [lrange $pixel_bits [expr {12 * $lane}] [expr {12 * $lane + 11}]] north \
        [expr {$lane_west + ($lane + 0.5) * $slice}] 1.92
}

# The strobes feed every lane, so they enter at the middle of the band.
spread_pins {pix_valid pix_row_last pix_frame_first pix_frame_last pix_abort} north \
    [expr {($lane_west + $lane_east) / 2}] 1.92

# PROFILE, RECORD AND DRIVE PORTS, SOUTH

# Each stream leaves through its own gap in the macro row, at twice the Metal2 pitch where the gap allows.
set gaps [list \
    drv_* [$core xMin] [[[lindex $macros 0] getBBox] xMin] \
    prof_* [[[lindex $macros 1] getBBox] xMax] [[[lindex $macros 2] getBBox] xMin] \
    rec_* [[[lindex $macros 3] getBBox] xMax] [$core xMax]]
foreach {pattern west east} $gaps {
    set names [ports_in_order $pattern]
    set width [expr {($east - $west) / 1000.0}]
    set pitch [expr {min(0.96, 0.8 * $width / [llength $names])}]
    if {$pitch < 0.48} { fail "the $pattern gap is $width um wide for [llength $names] pins" }
    spread_pins $names south [expr {($west + $east) / 2000.0}] $pitch
}

# CLOCKS, RESETS, REGISTER PORT AND SCAN, WEST

# The core clock enters at the middle of the edge, where the clock trunk starts.
set below [concat [ports_in_order scan_in*] [ports_in_order scan_out*] scan_en scan_mode rst_core_n]
set above [concat clk_reg rst_reg_n reg_req reg_we [ports_in_order reg_addr*] [ports_in_order reg_wdata*] \
    reg_ack [ports_in_order reg_rdata*]]
set west_pitch 1.68
set middle [expr {[on_track [expr {$die_height / 2}] 0.42]}]
spread_pins clk_core west $middle $west_pitch
spread_pins [lreverse $below] west [expr {$middle - $west_pitch * ([llength $below] + 1) / 2.0}] $west_pitch
spread_pins $above west [expr {$middle + $west_pitch * ([llength $above] + 1) / 2.0}] $west_pitch

# CHECKS

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { fail "pins left unplaced: [lrange $unplaced 0 9]" }

check_macros
check_constrained
save_stage pins
