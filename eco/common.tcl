# PATHS

# The ECO starts from the released routed database and keeps its own stages apart from it.
set release_dir $build_dir
set build_dir [file normalize [expr {[info exists ::env(ECO_FLOW_DIR)] ? $::env(ECO_FLOW_DIR) : "$project_root/build/eco/flow"}]]
set patch_cells $project_root/build/eco/patch_cells.tcl
set patch_prefix u_memtest.
file mkdir $build_dir

proc write_list {path items} {
    set channel [open $path w]
    foreach item $items { puts $channel $item }
    close $channel
}

proc read_list {path} {
    set channel [open $path]
    set items [split [string trim [read $channel]] \n]
    close $channel
    return $items
}

# Release 1.0's extracted parasitics at the slow corner, for its own timing and clock arrivals.
proc released_parasitics {} {
    if {![info exists ::env(RELEASED_PARASITICS)]} { fail "RELEASED_PARASITICS must name release 1.0's slow parasitics" }
    set path [file normalize $::env(RELEASED_PARASITICS)]
    if {![file exists $path]} { fail "release 1.0's parasitics $path are missing" }
    return $path
}

# Cells and nets that the ECO added: every one not in the released database, whose names the netlist stage keeps.
proc load_released {} {
    set ::released_cells {}
    set ::released_nets {}
    foreach name [read_list $::build_dir/released_cells.txt] { dict set ::released_cells $name 1 }
    foreach name [read_list $::build_dir/released_nets.txt] { dict set ::released_nets $name 1 }
}
proc eco_cell {inst} { return [expr {![dict exists $::released_cells [$inst getName]]}] }
proc eco_net {net} { return [expr {![dict exists $::released_nets [$net getName]]}] }

# The database keeps the brackets of a bit-blasted name escaped, as in "u_banks.capture_a\[3\]".
proc escaped {name} { return [string map {[ \\[ ] \\]} $name] }
proc plain {name} { return [string map {\\ ""} $name] }

# The nets of a buffered tree, from its root down through the buffers.
proc tree_nets {root} {
    set nets [list $root]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_(buf|clkbuf)} [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL" && $output ni $nets} { lappend nets $output }
        }
    }
    return $nets
}

proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
    return $count
}


# CLOCK ARRIVALS

proc slow_arrival {iterm} {
    set vertex [lindex [[sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] vertices] 0]
    set arrivals [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $arrivals clk_core]} { return "" }
    return [dict get $arrivals clk_core slow]
}
# A clock cell's clock input and output: a gate's CLK and GCLK, a buffer's A and X.
proc clock_input {inst} {
    set iterm [$inst findITerm CLK]
    return [expr {$iterm ne "NULL" ? $iterm : [$inst findITerm A]}]
}
proc clock_output {inst} {
    set iterm [$inst findITerm GCLK]
    return [expr {$iterm ne "NULL" ? $iterm : [$inst findITerm X]}]
}

# The registers behind a clock cell: behind a branch's drive buffer, a clock gate copy and its drive buffer, or a
# leaf buffer, through every buffer and clock gate below it.
proc gated_registers {gate} {
    set registers {}
    foreach iterm [[[clock_output $gate] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|slgcp)} [[$inst getMaster] getName]]} {
            lappend registers {*}[gated_registers $inst]
        } else {
            lappend registers $iterm
        }
    }
    return $registers
}
# The clock arrivals at slow of the registers behind a branch's leaves.
proc branch_arrivals {gates} {
    set arrivals {}
    foreach gate $gates {
        foreach iterm [gated_registers $gate] {
            set arrival [slow_arrival $iterm]
            if {$arrival eq ""} { fail "[[$iterm getInst] getName] takes no clock through [$gate getName]" }
            lappend arrivals $arrival
        }
    }
    return $arrivals
}

proc mean {values} { return [expr {[tcl::mathfunc::double [tcl::mathop::+ {*}$values]] / [llength $values]}] }

# REPAIR SCOPE

# Released cells keep their size and released nets their loads, so that repair acts on the new nets alone. The
# gate outputs that feed released pins only, at the pixel abort, the read data, the scan chain's end and a tap
# that took over a released load, and that tap's buffer, are held too, since a buffer there would sit in front of
# released cells. So are the clock nets of the test module's clock gates and their branches from the released tree,
# which are placed for their delay and whose taps' input load the released nets must not see grow.
proc hold_released {} {
    set cells 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] isBlock] || ([eco_cell $inst] && ![string match eco_tap_*_released $name] && ![string match eco_clock_* $name])} continue
        $inst setDoNotTouch 1
        incr cells
    }
    set nets 0
    foreach net [$::block getNets] {
        set name [$net getName]
        if {![eco_net $net] || [$net getSigType] eq "CLOCK" || $name eq "eco_pixel_abort_net" || [string match eco_scan_tail_*_net $name] || [string match eco_read_data_*_net $name] || [string match eco_tap_*_released_net $name]} {
            $net setDoNotTouch 1
            incr nets
        }
    }
    puts "ECO: $cells cells and $nets nets held for the repair"
}

proc free_released {} {
    foreach inst [$::block getInsts] { $inst setDoNotTouch 0 }
    foreach net [$::block getNets] { $net setDoNotTouch 0 }
}

# STAGE STEPS

# Released cells are locked whenever the legaliser runs, so that only new cells move.
proc legalize {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {![eco_cell $inst] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

# The global router routes only the nets that have no wire and counts none of the released wires, while the
# blockages already take the tracks beside the protected ones. With the released route stage's adjustments
# (0.65 on Metal2, 0.5 on Metal3) 11 gcells at the east end of bank A's row stayed over capacity after 50 extra
# rounds (run 018's development layout), so Metal2 and Metal3 keep less in reserve here. The repair stage keeps
# less again: its global route of the resized and evicted nets left 4 gcells in the memory test's area over by
# one at 0.5 and 0.3, and the detailed router takes no congested guides (DRT-0352).
proc set_layer_adjustments {{metal2 0.5} {metal3 0.3}} {
    set_global_routing_layer_adjustment Metal2 $metal2
    set_global_routing_layer_adjustment Metal3 $metal3
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15
}

# Wire length of a routed net in database units, vias left out.
proc wire_length {net} {
    set length 0
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isVia]} { incr length [$shape getLength] }
        }
    }
    return $length
}

# The released nets that gained a pin lost their wires: the region gate feeds that the branch taps join and the
# SRAM clock nets that the BIST clock gates join, which are the joined clock nets, and the joined signal nets.
# Returns the three lists {clocks signals new}, the last of the new nets, none of them with a wire yet.
proc unrouted_nets {} {
    set lists {{} {} {}}
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        set kind [expr {[eco_net $net] ? 2 : [$net getSigType] eq "CLOCK" ? 0 : 1}]
        lset lists $kind [concat [lindex $lists $kind] [list $net]]
    }
    return $lists
}

# Nets that wait for a later route are made special, which both routers pass over. The detailed router reads the
# guides of special nets too, and a joined net keeps release 1.0's guides until the global router routes it
# again (DRT-0218 on the tie nets of the macros' BIST pins), so they go while the net waits. The router keeps
# its view of which nets are special for the whole session, so a net held here is routed in a later session.
proc hold_nets {nets} {
    foreach net $nets {
        $net setSpecial
        $net clearGuides
    }
}

# Antenna repair on the global routes, before the detailed route, as in the released route stage. Diodes that
# only follow a detailed route need a second detailed route around them: after the 29 diodes of run 018's
# release run that route began with 1,430 markers and stopped moving in its fourth round. From the same joined
# database, the repair on the global routes put in 48 diodes first; the detailed route then left 8 nets over
# the rules, and the route after their 12 diodes ended with 0 markers. Every placed cell is locked while the
# repair places its diodes, so that only the diodes take sites and no routed pin moves.
proc repair_antennas_on_guides {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set unrouted [lmap net [$::block getNets] { expr {[$net getWire] eq "NULL" ? $net : [continue]} }]
    set before [llength [$::block getInsts]]
    # With the released nets' detailed wires in the database the repair takes the routing source for detailed
    # (GRT-0121) and leaves the wires that it makes from the global routes on the new nets, where the detailed
    # router then finds pins without an access point (DRT-1231); those wires go again.
    repair_antennas -iterations 1
    foreach net $unrouted { if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] } }
    foreach inst $locked { $inst setPlacementStatus PLACED }
    puts "ECO: [expr {[llength [$::block getInsts]] - $before}] diodes inserted on the global routes"
    check_placement -verbose
    global_connect
}

# Detailed routing with up to three rounds of antenna repair; returns the nets still in violation. Around the
# routing blockages the router stops after its ninth round: a marker against a blockage can stand to the end,
# and each later round took longer and more memory on a development layout (run 016). The repair stage's global
# route allows congestion, and so must the antenna repair's own global route of the diodes' nets: without it
# the detailed router refused the guides after the repair (DRT-0352, repair stage on a development layout of
# commit a875d2a).
proc route_detailed {drc_report antenna_report} {
    detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter 8
    set rounds 0
    while {[check_antennas] && $rounds < 3} {
        incr rounds
        repair_antennas -allow_congestion
        detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter 8
    }
    puts "ECO: $rounds antenna repair rounds"
    return [check_antennas -report_file $antenna_report]
}

# The router's markers, all of them or only those between nets, which a blockage has no part in. The router keeps
# the blockages of its session after they leave the database, so a marker against one stays in every later
# round of that session but is gone from the saved layout.
proc markers {drc_report {between_nets 0}} {
    set channel [open $drc_report]
    set entries [lrange [split [regsub -all -line {^\s*violation type:} [read $channel] \x01] \x01] 1 end]
    close $channel
    if {!$between_nets} { return [llength $entries] }
    return [llength [lsearch -all -inline -not $entries *obstruction*]]
}

proc report_markers {drc_report} {
    puts "ECO: [markers $drc_report] router markers, [markers $drc_report 1] of them between nets"
}
# ROUTING PROTECTION

# While the ECO routes, the free tracks beside release 1.0's clock wires and beside the wires of its paths near
# the worst setup carry routing blockages on Metal3 to Metal5, so that no new or rerouted wire runs next to them
# and raises their coupling. The trunk's nets, which every register's clock passes, keep two tracks free on each
# side. A blockage keeps the layer's spacing from every shape on its track and past its ends, and none lies over
# a macro or over the Metal3 of a cell whose pins are still to be routed. Metal2 stays open: the router reaches
# the cells' pins from it, and blockages there left over a hundred markers against pin access that no round
# removed (run 016). The blockages go again before the stage saves. The new nets found on those tracks are listed
# in ::adjacent_nets.
proc occupy {layer box {net ""}} {
    lassign $box x1 y1 x2 y2
    for {set bin_x [expr {$x1 / 5000}]} {$bin_x <= $x2 / 5000} {incr bin_x} {
        for {set bin_y [expr {$y1 / 5000}]} {$bin_y <= $y2 / 5000} {incr bin_y} {
            lappend ::occupied($layer,$bin_x,$bin_y) [list {*}$box $net]
        }
    }
}

# Every shape on Metal3 to Metal5 in ::occupied, by 5 um bins: wires, vias and special wires, macros, and the Metal3
# over cells whose pins are still to be routed. Returns the wire segments of the nets named in protected_names, each
# as {layer tracks x1 y1 x2 y2}, with two tracks a side for the trunk and tap nets and one for the rest.
proc occupy_layout {layers protected_names} {
    array unset ::occupied
    set protected_shapes {}
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$::block getNets] {
        set net_name [$net getName]
        set protected [dict exists $protected_names $net_name]
        set tracks [expr {[string match clock_trunk_* $net_name] || [string match clock_tap_* $net_name] ? 2 : 1}]
        if {[$net isSpecial]} {
            foreach swire [$net getSWires] {
                foreach sbox [$swire getWires] {
                    set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                    if {[$sbox isVia]} {
                        set via [$sbox getTechVia]
                        if {$via eq "NULL"} { set via [[$sbox getBlockVia] getTechVia] }
                        set names [expr {$via eq "NULL" ? [dict keys $layers] : [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]}]
                    } else {
                        set names [list [[$sbox getTechLayer] getName]]
                    }
                    foreach name $names { if {[dict exists $layers $name]} { occupy $name $box } }
                }
            }
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set owner [expr {[eco_net $net] ? $net_name : ""}]
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                if {[$shape isVia]} {
                    occupy_via $layers $shape $box $owner
                } else {
                    set name [[$path_shape cget -layer] getName]
                    if {![dict exists $layers $name]} continue
                    occupy $name $box $owner
                    if {$protected} { lappend protected_shapes [list $name $tracks {*}$box] }
                }
            }
        }
    }
    foreach inst [$::block getInsts] {
        set box [$inst getBBox]
        set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[[$inst getMaster] isBlock]} {
            foreach name [dict keys $layers] { occupy $name $bounds }
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] ne "NULL"} continue
            lassign $bounds x1 y1 x2 y2
            occupy Metal3 [list [expr {$x1 - 1000}] [expr {$y1 - 1000}] [expr {$x2 + 1000}] [expr {$y2 + 1000}]]
            break
        }
    }
    return $protected_shapes
}

# A blockage on each free stretch of the given tracks beside each segment along its layer's direction, each segment as
# {layer offsets x1 y1 x2 y2} with the offsets in tracks, against the shapes in ::occupied. The new nets found on the
# tracks next to a segment go into ::adjacent_nets.
proc track_blockages {layers segments} {
    set blockages {}
    set seen {}
    foreach segment $segments {
        lassign $segment name offsets x1 y1 x2 y2
        set layer [dict get $layers $name]
        set width [$layer getWidth]
        set spacing [$layer getSpacing]
        set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
        set pitch [expr {$horizontal ? [$layer getPitchY] : [$layer getPitchX]}]
        if {$horizontal} {
            lassign [list $x1 $x2 [expr {($y1 + $y2) / 2}]] from to centre
        } else {
            lassign [list $y1 $y2 [expr {($x1 + $x2) / 2}]] from to centre
        }
        if {$to - $from < 1000} continue
        foreach offset $offsets {
            set track [expr {$centre + $offset * $pitch}]
            set low [expr {$track - $width / 2}]
            set high [expr {$low + $width}]
            set key "$name,$horizontal,$track,$from,$to"
            if {[dict exists $seen $key]} continue
            dict set seen $key 1
            # The spans of the track that other shapes take, widened by the spacing, up to a spacing past the ends.
            set taken {}
            set reach [expr {$width / 2 + $spacing}]
            set near [expr {$spacing + $width}]
            set box [expr {$horizontal ? [list [expr {$from - $near}] [expr {$track - $reach}] [expr {$to + $near}] [expr {$track + $reach}]] \
                : [list [expr {$track - $reach}] [expr {$from - $near}] [expr {$track + $reach}] [expr {$to + $near}]]}]
            lassign $box bx1 by1 bx2 by2
            for {set bin_x [expr {$bx1 / 5000}]} {$bin_x <= $bx2 / 5000} {incr bin_x} {
                for {set bin_y [expr {$by1 / 5000}]} {$bin_y <= $by2 / 5000} {incr bin_y} {
                    if {![info exists ::occupied($name,$bin_x,$bin_y)]} continue
                    foreach other $::occupied($name,$bin_x,$bin_y) {
                        lassign $other ox1 oy1 ox2 oy2 owner
                        if {$ox1 >= $bx2 || $ox2 <= $bx1 || $oy1 >= $by2 || $oy2 <= $by1} continue
                        lappend taken [expr {$horizontal ? [list [expr {$ox1 - $spacing}] [expr {$ox2 + $spacing}]] : [list [expr {$oy1 - $spacing}] [expr {$oy2 + $spacing}]]}]
                        if {$owner ne "" && abs($offset) == 1} { dict set ::adjacent_nets $owner 1 }
                    }
                }
            }
            set start $from
            foreach span [lsort -integer -index 0 $taken] {
                lassign $span span_from span_to
                if {$span_from - $start >= 1000} { lappend blockages [list $layer $horizontal $start $span_from $low $high] }
                set start [expr {max($start, $span_to)}]
            }
            if {$to - $start >= 1000} { lappend blockages [list $layer $horizontal $start $to $low $high] }
        }
    }
    return $blockages
}

# A wire's via in ::occupied, on those of its layers that are among the given ones; a via without a technology via
# counts on all of them.
proc occupy_via {layers shape box {owner ""}} {
    set via [$shape getTechVia]
    set names [expr {$via eq "NULL" ? [dict keys $layers] : [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]}]
    foreach name $names { if {[dict exists $layers $name]} { occupy $name $box $owner } }
}

proc protect_wires {protected_names} {
    set tech [ord::get_db_tech]
    set layers {}
    foreach name {Metal3 Metal4 Metal5} { dict set layers $name [$tech findLayer $name] }
    set ::adjacent_nets {}
    set segments [lmap shape [occupy_layout $layers $protected_names] {
        lassign $shape name tracks x1 y1 x2 y2
        list $name [lrange {-1 1 -2 2} 0 [expr {2 * $tracks - 1}]] $x1 $y1 $x2 $y2
    }]
    set blockages [track_blockages $layers $segments]
    array unset ::occupied
    puts "ECO: [llength $blockages] routing blockages beside [dict size $protected_names] protected released nets; [dict size $::adjacent_nets] new nets beside them"
    return [place_blockages $blockages]
}

# Returns the blockages placed, each with its outline, so that they can be placed again after a save.
proc place_blockages {blockages} {
    set placed {}
    foreach blockage $blockages {
        lassign $blockage layer horizontal from to low high
        if {$horizontal} {
            set obstruction [odb::dbObstruction_create $::block $layer $from $low $to $high]
        } else {
            set obstruction [odb::dbObstruction_create $::block $layer $low $from $high $to]
        }
        lappend placed [list $obstruction $blockage]
    }
    return $placed
}

proc protected_nets {} {
    set names {}
    foreach name [read_list $::build_dir/protected_nets.txt] { dict set names $name 1 }
    if {![dict size $names]} { fail "no released net is listed for protection" }
    return $names
}

proc unprotect_wires {placed} {
    foreach entry $placed { odb::dbObstruction_destroy [lindex $entry 0] }
    puts "ECO: [llength $placed] routing blockages removed"
    return [lmap entry $placed { lindex $entry 1 }]
}
