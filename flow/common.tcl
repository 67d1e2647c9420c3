# PATHS

set project_root [file normalize [file join [file dirname [info script]] ..]]
set build_dir $project_root/build/flow
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

proc fail {message} {
    puts "FLOW-ERROR: $message"
    exit 1
}

# VIEWS AND CONSTRAINTS

proc read_views {} {
    define_corners slow fast
    read_liberty -corner slow $::platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -corner fast $::platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    foreach master $::sram_masters {
        read_liberty -corner slow $::sram_dir/lib/${master}_slow_1p08V_125C.lib
        read_liberty -corner fast $::sram_dir/lib/${master}_fast_1p32V_m55C.lib
    }
}

# Every object query of the SDC must find something, so a renamed register can never drop an exception unnoticed.
proc read_constraints {mode} {
    set ::unmatched_queries {}
    foreach command {get_ports get_pins get_cells get_nets get_clocks} {
        rename ::$command ::sdc_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            set found [::sdc_COMMAND {*}$args]
            if {![llength $found] && "-quiet" ni $args} { lappend ::unmatched_queries "COMMAND $args" }
            return $found
        }]
    }
    read_sdc $::project_root/sdc/lenoir_boa_$mode.sdc
    foreach command {get_ports get_pins get_cells get_nets get_clocks} {
        rename ::$command {}
        rename ::sdc_$command ::$command
    }
    source $::platform_dir/setRC.tcl
    foreach query $::unmatched_queries { puts "FLOW-ERROR: the $mode constraints match nothing with: $query" }
    if {[llength $::unmatched_queries]} { fail "[llength $::unmatched_queries] constraint queries match nothing" }
}

proc load_stage {input} {
    read_db $::build_dir/$input.odb
    read_views
    read_constraints func
}

proc save_stage {name} {
    write_db $::build_dir/$name.odb.tmp
    file rename -force $::build_dir/$name.odb.tmp $::build_dir/$name.odb
}

# STAGE CHECKS

# The port that drives a net through the port buffer and any hold delay cells, or nothing.
proc port_behind_buffer {net} {
    set net [sta::sta_to_db_net $net]
    while {![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} { return "" }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# An endpoint or input that check_timing lists is accepted only where a path delay exception still bounds it, or,
# for an input, where case analysis leaves it driving nothing. The scan ports and the chain heads behind them are
# timed in shift mode only, and scan inputs count as endpoints once stitched.
proc check_constrained {} {
    set problems {}
    foreach finding [sta::check_timing_cmd 0 0 0 0 1 0 0] {
        foreach name [lrange $finding 1 end] {
            set pin [sta::find_pin $name]
            if {$pin eq "NULL"} { set pin [sta::find_port_pin $name] }
            if {[string match scan_out* $name]} continue
            if {[string match */SCD $name]} {
                set net [$pin net]
                if {$net eq "NULL" || [string match scan_in* [get_full_name $net]]} continue
                if {[string match scan_in* [port_behind_buffer $net]]} continue
            }
            if {[llength [find_timing_paths -to $pin -path_delay max]]} continue
            lappend problems "unconstrained endpoint $name"
        }
    }
    foreach finding [sta::check_timing_cmd 1 0 0 0 0 0 0] {
        foreach name [lrange $finding 1 end] {
            set port [get_ports $name]
            if {[llength [find_timing_paths -from $port -path_delay max]]} continue
            if {![llength [find_timing_paths -from $port -path_delay max -unconstrained]]} continue
            lappend problems "input $name has no input delay and no bound"
        }
    }
    foreach finding [sta::check_timing_cmd 0 1 0 0 0 0 0] {
        foreach name [lrange $finding 1 end] { lappend problems "output $name has no output delay" }
    }
    foreach finding [sta::check_timing_cmd 0 0 0 1 0 0 0] {
        foreach name [lrange $finding 1 end] { lappend problems "register clock pin $name has no clock" }
    }
    foreach problem $problems { puts "FLOW-ERROR: $problem" }
    if {[llength $problems]} { fail "[llength $problems] timing constraint problems" }
    puts "Constraints: every endpoint and input is constrained or bounded"
}

proc sram_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $::sram_masters} { lappend found $inst }
    }
    return $found
}

proc srams_west_to_east {} {
    return [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [sram_instances]]
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set macros [sram_instances]
    if {[llength $macros] != 4} { fail "expected 4 SRAM instances, found [llength $macros]" }
    set grid [[ord::get_db_tech] getManufacturingGrid]
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isPlaced]} { fail "macro $name is not placed" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "macro $name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} { fail "macro $name is off the manufacturing grid" }
        foreach other $macros {
            if {$other eq $inst} continue
            set second [$other getBBox]
            if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
                fail "macros $name and [$other getName] overlap"
            }
        }
    }
    puts "Macros: 4 placed inside the core, on the grid, without overlap"
}

# Every supply pin of a cell or macro must sit on the net of its kind.
proc check_supplies {} {
    set loose {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} { lappend loose "[$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
    foreach name [lrange $loose 0 9] { puts "FLOW-ERROR: supply pin $name is not connected" }
    if {[llength $loose]} { fail "[llength $loose] supply pins are not connected" }
    puts "Supplies: every supply pin is connected"
}

# SCAN TWINS

set scan_twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
