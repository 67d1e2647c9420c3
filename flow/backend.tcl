# ESTIMATES

# Sign-off times the slow corner with 12% more extracted capacitance and the fast corner with 12% less, so the
# platform's wire estimates are scaled alike for each corner. Reading the SDC resets them, so this follows every read.
proc scale_estimates {} {
    set channel [open $::platform_dir/setRC.tcl]
    set lines [split [read $channel] \n]
    close $channel
    foreach {corner scale} {slow 1.12 fast 0.88} {
        foreach line $lines {
            if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} continue
            set index [lsearch -exact $arguments -capacitance]
            if {$index >= 0} { lset arguments [incr index] [expr {[lindex $arguments $index] * $scale}] }
            $command {*}$arguments -corner $corner
        }
    }
}

# REPAIR

# The functional constraints hold scan_en at 0, and repair_design leaves a constant net alone. It is freed for the
# repair, so that its buffer tree stays within the limits as gate copies and cloned registers join it. A weak gate
# at the end of a long wire reads far slower extracted than estimated, even within the slew limit, so long nets
# are buffered and slew and load kept a fifth inside their limits.
proc repair_nets {} {
    unset_case_analysis [get_ports scan_en]
    repair_design -max_wire_length 500 -slew_margin 20 -cap_margin 20
    set_case_analysis 0 [get_ports scan_en]
}

# Hold repair frees scan_en and lifts the functional exceptions on the scan ports, so that the shift paths, chain
# heads and tails included, are repaired along with the functional ones. Hold does not depend on the period, the
# clocks are the same in both modes, and both modes time the scan ports at 0 ns from the mean arrival.
proc repair_hold {} {
    unset_case_analysis [get_ports scan_en]
    unset_path_exceptions -from [get_ports scan_in*]
    unset_path_exceptions -to [get_ports scan_out*]
    repair_timing -hold -hold_margin 0.05 -setup_margin 0.0
    set_false_path -from [get_ports scan_in*]
    set_false_path -to [get_ports scan_out*]
    set_case_analysis 0 [get_ports scan_en]
}

# CLOCK BUFFERS

proc microns {value} { return [expr {$value / 1000.0}] }
proc to_dbu {value} { return [expr {round($value * 1000)}] }

proc location {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# A buffer centred on a point, driven by one clock net and driving a new one.
proc clock_buffer {name master input x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {[to_dbu $x] - $width / 2}] [expr {[to_dbu $y] - $height / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [clock_net "${name}_net"]
    [$inst findITerm X] connect $output
    return $output
}

# The leaf trees differ in depth, and a gated tree has its gate in front. A tree whose registers arrive early on
# average gets a buffer in front of it, one a round, until every mean lies within about one buffer delay of the
# latest. The parasitics must be current on entry, and the script refresh makes them so after each round.
proc balance_leaf_trees {prefix refresh} {
    set block [ord::get_db_block]
    set step 0.07
    for {set round 1} {$round <= 5} {incr round} {
        set means [leaf_tree_means clk_core slow]
        set latest [tcl::mathfunc::max {*}[dict values $means]]
        set added 0
        dict for {root mean} $means {
            if {$latest - $mean < $step} continue
            set driver [$block findInst $root]
            set net [[$driver findITerm [expr {[$driver findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]] getNet]
            set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
            lassign [location $driver] x y
            set delayed [clock_buffer ${prefix}_${round}_[incr added] sg13g2_buf_2 $net $x [expr {$y - 4.0}]]
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $delayed
            }
        }
        puts [format "Balance round %d: latest tree mean %.3f ns, %d trees delayed by a buffer" $round $latest $added]
        if {!$added} break
        uplevel #0 $refresh
    }
}

# REPORTS

proc write_report {name lines} {
    file mkdir $::build_dir/reports
    set channel [open $::build_dir/reports/$name w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}

proc slack_ns {path} { return [expr {[$path slack] * 1e9}] }

# Worst slack and total negative slack of setup and hold at both corners, functional mode.
proc report_stage_timing {stage} {
    set lines [list "Timing after $stage, functional mode, propagated clocks"]
    foreach corner {slow fast} {
        foreach {delay check} {max setup min hold} {
            set paths [find_timing_paths -scenes $corner -path_delay $delay -sort_by_slack -group_path_count 100000 -slack_max 0.0]
            set total 0.0
            foreach path $paths { set total [expr {$total + [slack_ns $path]}] }
            set worst [lindex [find_timing_paths -scenes $corner -path_delay $delay -sort_by_slack] 0]
            lappend lines [format "  %-5s %-6s worst %8.3f ns  total %10.3f ns  failing %5d  at %s" $corner $check \
                [slack_ns $worst] $total [llength $paths] [get_full_name [$worst pin]]]
        }
    }
    write_report ${stage}_timing.txt $lines
}

proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# The trunk tap, clock gate or port whose tree clocks a sink.
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {1} {
        set driver [clock_driver $net]
        if {$driver eq "NULL"} { return [[lindex [$net getBTerms] 0] getName] }
        set name [$driver getName]
        if {[string match clock_tap_* $name] || [[$driver getMaster] findMTerm GCLK] ne "NULL"} { return $name }
        set net [[$driver findITerm A] getNet]
    }
}

# Mean register arrival of each leaf tree of a clock at one corner, in ns, by the tree's root instance.
proc leaf_tree_means {clock corner} {
    lassign [::clock_arrival::measure $clock] name pins means
    set by_root {}
    dict for {pin corners} $pins {
        dict lappend by_root [clock_root [sta::sta_to_db_pin $pin]] [dict get $corners $corner]
    }
    return [dict map {root times} $by_root { expr {1e9 * [tcl::mathop::+ {*}$times] / [llength $times]} }]
}

# Register arrival at each corner, the mean of every leaf tree, the tool's skew, and the A_CLK arrival of every
# SRAM against the mean register arrival of clk_core.
proc report_clock_tree {stage} {
    set lines [list "Clock tree after $stage (latency from the clock port, midway between early and late)"]
    foreach clock {clk_core clk_reg} {
        lassign [::clock_arrival::measure $clock] name pins means
        set by_corner {}
        dict for {pin corners} $pins {
            dict for {corner time} $corners { dict lappend by_corner $corner $time }
        }
        foreach corner {slow fast} {
            set times [dict get $by_corner $corner]
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            lappend lines [format "  %-8s %-4s %5d registers  insertion min %.3f  mean %.3f  max %.3f ns  spread %.3f ns" \
                $clock $corner [llength $times] [expr {$low * 1e9}] [expr {[dict get $means $corner] * 1e9}] \
                [expr {$high * 1e9}] [expr {($high - $low) * 1e9}]]
        }
        if {$clock ne "clk_core"} continue
        lappend lines "  clk_core mean arrival of each leaf tree, slow and fast (ns)"
        set slow [leaf_tree_means clk_core slow]
        set fast [leaf_tree_means clk_core fast]
        foreach root [lsort [dict keys $slow]] {
            lappend lines [format "    %-52s %.3f  %.3f" $root [dict get $slow $root] [dict get $fast $root]]
        }
        lappend lines "  SRAM clocks: A_CLK arrival and its lead on the mean register arrival (ns)"
        foreach inst [srams_west_to_east] {
            set pin [sta::find_pin "[$inst getName]/A_CLK"]
            set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk_core]
            set words {}
            foreach corner {slow fast} {
                set time [dict get $arrival $corner]
                lappend words [format "%s %.3f lead %.3f" $corner [expr {$time * 1e9}] [expr {([dict get $means $corner] - $time) * 1e9}]]
            }
            lappend lines [format "    %-36s %s" [$inst getName] [join $words "   "]]
        }
    }

    # The tool's skew counts the early SRAM clocks too.
    foreach corner {slow fast} {
        sta::redirect_string_begin
        report_clock_skew -setup -scenes $corner -digits 3
        set text [sta::redirect_string_end]
        foreach line [split [string trim $text] \n] { lappend lines "  report_clock_skew $corner: $line" }
    }
    write_report ${stage}_clock.txt $lines
}

# Hold at both corners and setup at the slow corner on every timed SRAM input, worst first.
proc report_macro_pins {stage hold_buffers} {
    set rows {}
    set buffered 0
    foreach inst [srams_west_to_east] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "A_CLK" || [$iterm getNet] eq "NULL"} continue
            set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
            set slacks {}
            foreach {corner delay} {slow min fast min slow max} {
                set path [lindex [find_timing_paths -to $pin -scenes $corner -path_delay $delay] 0]
                lappend slacks [expr {$path eq "" ? "" : [slack_ns $path]}]
            }
            if {[lindex $slacks 0] eq ""} continue
            set driver [clock_driver [$iterm getNet]]
            if {$driver ne "NULL" && [string match hold* [$driver getName]]} { incr buffered }
            lappend rows [list [get_full_name $pin] {*}$slacks [expr {min([lindex $slacks 0], [lindex $slacks 1])}]]
        }
    }
    set rows [lsort -real -index 4 $rows]
    set negative_slow [llength [lsearch -all -exact [lmap row $rows { expr {[lindex $row 1] < 0} }] 1]]
    set negative_fast [llength [lsearch -all -exact [lmap row $rows { expr {[lindex $row 2] < 0} }] 1]]
    set negative_setup [llength [lsearch -all -exact [lmap row $rows { expr {[lindex $row 3] < 0} }] 1]]
    set lines [list "SRAM input pins after $stage: [llength $rows] timed pins" \
        "  hold misses: $negative_slow at slow, $negative_fast at fast; setup misses at slow: $negative_setup" \
        "  hold buffers inserted by the stage: $hold_buffers, of which $buffered drive an SRAM input" \
        "" [format "%-48s %10s %10s %10s" pin "hold slow" "hold fast" "setup slow"]]
    foreach row $rows {
        lappend lines [format "%-48s %10.3f %10.3f %10.3f" {*}[lrange $row 0 3]]
    }
    write_report ${stage}_macro_pins.txt $lines
}

# EXTRACTED PARASITICS

# The kit's extraction rules are nominal. As sign-off does, the slow corner takes 12% more capacitance and the
# fast corner 12% less, through the unit line of its own copy of the SPEF.
proc read_extracted {stem corners} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/IHP_rcx_patterns.rules
    write_spef $stem.spef
    set channel [open $stem.spef]
    set text [read $channel]
    close $channel
    foreach corner $corners {
        set scale [dict get {slow 1.12 fast 0.88} $corner]
        set channel [open ${stem}_$corner.spef w]
        puts -nonewline $channel [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
        close $channel
        read_spef -corner $corner ${stem}_$corner.spef
    }
    file delete $stem.spef
}
