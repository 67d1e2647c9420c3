source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow backend.tcl]
source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage place
set block [ord::get_db_block]
load_released

# JOINED RELEASED CLOCK NETS

# The joined clock nets are routed first and alone, ahead of every other net, so that each takes a route like
# release 1.0's. Routed in one pass with the joined signal nets, clock_sram_west_1_net kept its wire within
# 3.4% of release 1.0's but ran beside four rerouted signal nets on Metal5 for 223 um and read +30.9% of
# capacitance (run 018's development layout). Given to the global router again, even alone on an empty grid,
# they took other layers than release 1.0's: clock_sram_east_1_net 429 um of Metal3 where release 1.0 has
# 421 um of Metal5, at -28.9% of capacitance, and clock_tap_gates_0_net +29.0% (run 019, DR-30). So the global
# router does not route them here: each keeps release 1.0's own guides, which its released wire followed, and
# gains a short guide path from each new pin to the nearest gcell of those guides. The detailed router then routes
# them along release 1.0's gcells and layers. The joined stage routes the joined signal nets with blockages beside
# these wires, and the route stage keeps every new wire off those tracks as well.
lassign [unrouted_nets] joined_clocks joined_signals held
puts "ECO: [llength $joined_clocks] released clock nets to route ahead of [llength $joined_signals] released signal nets\
and [llength $held] new nets"
if {![llength $joined_clocks]} { fail "no released clock net lost its wire" }
hold_nets [concat $joined_signals $held]

set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]
set routing_layers {}
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} { lappend routing_layers [$tech findLayer $name] }

# The gcell that holds a point, as an index into each axis.
proc gcell_index {lines value} {
    set index [expr {[lsearch -integer -sorted -bisect $lines $value]}]
    return [expr {min(max($index, 0), [llength $lines] - 2)}]
}
proc layer_level {layer} { return [lsearch $::routing_layers $layer] }
proc dict_get0 {dictionary args} { return [expr {[dict exists $dictionary {*}$args] ? [dict get $dictionary {*}$args] : 0}] }

# One guide over the gcells from (x1, y1) to (x2, y2) on a layer, with the via layer that the global router gives:
# the layer itself for a run along it, the layer above for a via up from it.
proc add_guide {net level x1 y1 x2 y2 via_level {to_term 0}} {
    set box [odb::Rect]
    $box init [lindex $::grid_x [expr {min($x1, $x2)}]] [lindex $::grid_y [expr {min($y1, $y2)}]] \
        [lindex $::grid_x [expr {max($x1, $x2) + 1}]] [lindex $::grid_y [expr {max($y1, $y2) + 1}]]
    set guide [odb::dbGuide_create $net [lindex $::routing_layers $level] [lindex $::routing_layers $via_level] $box 0]
    if {$to_term} { $guide setIsConnectedToTerm 1 }
    incr ::added_guides
}
# Vias at one gcell between two levels.
proc add_stack {net x y from to} {
    for {set level [expr {min($from, $to)}]} {$level < max($from, $to)} {incr level} {
        add_guide $net $level $x $y $x $y [expr {$level + 1}]
    }
}

set added_guides 0
foreach net $joined_clocks {
    set released_guides [$net getGuides]
    if {![llength $released_guides]} { fail "joined clock net [$net getName] has no guides from release 1.0" }
    # Every gcell of release 1.0's guides, with the lowest layer there.
    array unset covered
    foreach guide $released_guides {
        set box [$guide getBox]
        set level [layer_level [$guide getLayer]]
        for {set x [gcell_index $grid_x [$box xMin]]} {$x <= [gcell_index $grid_x [expr {[$box xMax] - 1}]]} {incr x} {
            for {set y [gcell_index $grid_y [$box yMin]]} {$y <= [gcell_index $grid_y [expr {[$box yMax] - 1}]]} {incr y} {
                if {![info exists covered($x,$y)] || $level < $covered($x,$y)} { set covered($x,$y) $level }
            }
        }
    }
    set new_pins 0
    foreach iterm [$net getITerms] {
        if {![eco_cell [$iterm getInst]]} continue
        incr new_pins
        set box [$iterm getBBox]
        set px [gcell_index $grid_x [expr {([$box xMin] + [$box xMax]) / 2}]]
        set py [gcell_index $grid_y [expr {([$box yMin] + [$box yMax]) / 2}]]
        # The nearest gcell of release 1.0's guides; of two alike, the one on the lower layer.
        set target ""
        foreach key [array names covered] {
            lassign [split $key ,] x y
            set cost [expr {(abs($x - $px) + abs($y - $py)) * 10 + $covered($key)}]
            if {$target eq "" || $cost < $best} {
                set target [list $x $y $covered($key)]
                set best $cost
            }
        }
        lassign $target tx ty level
        add_guide $net 0 $px $py $px $py 1 1
        if {$px == $tx && $py == $ty} {
            add_stack $net $px $py 1 $level
        } elseif {$py == $ty} {
            # Along the row on Metal3.
            add_stack $net $px $py 1 2
            add_guide $net 2 $px $py $tx $py 2
            add_stack $net $tx $ty 2 $level
        } else {
            # Along the row on Metal3 where needed, then up the column on Metal4.
            if {$px != $tx} {
                add_stack $net $px $py 1 2
                add_guide $net 2 $px $py $tx $py 2
                add_stack $net $tx $py 2 3
            } else {
                add_stack $net $px $py 1 3
            }
            add_guide $net 3 $tx $py $tx $ty 3
            add_stack $net $tx $ty 3 $level
        }
        puts [format "ECO: %s, new pin %s/%s at gcell %d,%d joined to release 1.0's guides at gcell %d,%d on %s" \
            [$net getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName] $px $py $tx $ty [[lindex $routing_layers $level] getName]]
    }
    if {!$new_pins} { fail "joined clock net [$net getName] has no new pin" }
}
puts "ECO: $added_guides guides added to release 1.0's on [llength $joined_clocks] joined clock nets"

# Within a guide the router takes a track of its own: on the guides alone, clock_sram_west_1_net ran its 306 um of
# Metal5 beside the SRAMs 6.7 um north of release 1.0's track, among other wires, and read +32.8% of capacitance
# at the end (a development layout). So every other track of the guide's gcell row or column along each of release
# 1.0's segments of 10 um or more on Metal3 to Metal5 carries a routing blockage while these nets are routed, and
# each long segment can only take its released track. The blockages keep the layer's spacing from every shape,
# release 1.0's wires of the joined clock nets among them, and go again before the stage saves.
set released_db [odb::dbDatabase_create]
odb::read_db $released_db $release_dir/final.odb
set released_block [[$released_db getChip] getBlock]
set layers {}
foreach name {Metal3 Metal4 Metal5} { dict set layers $name [$tech findLayer $name] }
occupy_layout $layers {}
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set segments {}
set released_layers {}
foreach net $joined_clocks {
    set released_net [$released_block findNet [$net getName]]
    if {$released_net eq "NULL" || [$released_net getWire] eq "NULL"} { fail "release 1.0 has no wire for [$net getName]" }
    $iterator begin [$released_net getWire]
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {[$shape isVia]} {
                occupy_via $layers $shape $box
                continue
            }
            set name [[$shape getTechLayer] getName]
            dict set released_layers [$net getName] $name [expr {[dict_get0 $released_layers [$net getName] $name] + [$shape getLength]}]
            if {![dict exists $layers $name]} continue
            occupy $name $box
            if {[$shape getLength] < 10000} continue
            set layer [dict get $layers $name]
            lassign $box x1 y1 x2 y2
            if {[$layer getDirection] eq "HORIZONTAL"} {
                set pitch [$layer getPitchY]
                set centre [expr {($y1 + $y2) / 2}]
                set lines $grid_y
            } else {
                set pitch [$layer getPitchX]
                set centre [expr {($x1 + $x2) / 2}]
                set lines $grid_x
            }
            set index [gcell_index $lines $centre]
            set low [lindex $lines $index]
            set high [lindex $lines $index+1]
            set half [expr {[$layer getWidth] / 2}]
            set offsets {}
            for {set offset 1} {$centre + $offset * $pitch + $half <= $high} {incr offset} { lappend offsets $offset }
            for {set offset -1} {$centre + $offset * $pitch - $half >= $low} {incr offset -1} { lappend offsets $offset }
            lappend segments [list $name $offsets {*}$box]
        }
    }
}
set ::adjacent_nets {}
set pinned [place_blockages [track_blockages $layers $segments]]
array unset ::occupied
puts "ECO: [llength $pinned] routing blockages hold [llength $segments] of release 1.0's segments to their tracks"

detailed_route -output_drc $build_dir/joined_clocks_drc.rpt -verbose 1
report_markers $build_dir/joined_clocks_drc.rpt
if {[markers $build_dir/joined_clocks_drc.rpt 1]} { fail "the joined released clock nets left router markers between nets" }
unprotect_wires $pinned
foreach net $joined_clocks {
    if {[$net getWire] eq "NULL"} { fail "released clock net [$net getName] is left unrouted" }
    set routed {}
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isVia]} { dict incr routed [[$shape getTechLayer] getName] [$shape getLength] }
        }
    }
    puts [format "ECO: %s routed with %.1f um of wire; by layer, Metal2 to Metal5, release 1.0 / now: %s" [$net getName] \
        [expr {[wire_length $net] / 1000.0}] [join [lmap name {Metal2 Metal3 Metal4 Metal5} {
            format "%.1f / %.1f" [expr {[dict_get0 $released_layers [$net getName] $name] / 1000.0}] \
                [expr {[dict exists $routed $name] ? [dict get $routed $name] / 1000.0 : 0}]
        }] ", "]]
}
foreach net [concat $joined_signals $held] { $net clearSpecial }
write_list $build_dir/joined_clocks.txt [lmap net $joined_clocks { $net getName }]
save_stage joined_clocks
