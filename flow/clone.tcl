source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]

load_stage place
scale_estimates
set block [ord::get_db_block]

# PORT BUFFERS

# Every port that switches meets a buffer first, so that the chip sees one known driver or load at each pin.
# The scan and mode inputs are held by case analysis here, and buffer_ports leaves them out, as it does the clocks.
buffer_ports -inputs -outputs
estimate_parasitics -placement

# LOADS BEHIND REPAIR BUFFERS

# A buffer in front of a port, the scan outputs among them, is a load of its own and never part of the tree.
proc repair_buffer {inst} {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return 0 }
    if {[string match scan_out_buffer_* [$inst getName]]} { return 0 }
    set output [[$inst findITerm X] getNet]
    return [expr {$output ne "NULL" && ![llength [$output getBTerms]]}]
}

proc tree_of {net} {
    set buffers {}
    set loads {}
    set waiting [list $net]
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[repair_buffer $inst]} {
                lappend buffers $inst
                lappend waiting [[$inst findITerm X] getNet]
            } else {
                lappend loads $iterm
            }
        }
    }
    return [list $buffers $loads]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc q_slack {inst} {
    return [get_property [get_pins "[$inst getName]/Q"] slack_max]
}

# Worst setup slack of the paths into and out of a group of registers, in ns.
proc through_slack {insts} {
    set slacks {}
    foreach inst $insts {
        foreach pin {D Q} { lappend slacks [get_property [get_pins "[$inst getName]/$pin"] slack_max] }
    }
    return [tcl::mathfunc::min {*}$slacks]
}

proc scan_load {iterm} {
    return [expr {[[$iterm getMTerm] getName] eq "SCD" || [string match scan_out_buffer_* [[$iterm getInst] getName]]}]
}

# SRAM READ REGISTERS

# Every read data bit goes straight into a register beside its macro pin, as the plan has it, because an SRAM
# output may carry no more than 64 fF. Global placement spreads those registers along the channel, so each one
# moves above its pin, any repair buffers between them go, and legalization finds the register a site nearby.
set moved 0
foreach inst [sram_instances] {
    set above [expr {[[$inst getBBox] yMax] + [[$inst getHalo] yMax]}]
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        lassign [tree_of [$iterm getNet]] buffers loads
        if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} continue
        set register [[lindex $loads 0] getInst]
        if {[llength $buffers]} { remove_buffers {*}[lmap buffer $buffers { $buffer getName }] }
        set pin [$iterm getBBox]
        $register setLocation [expr {([$pin xMin] + [$pin xMax] - [[$register getMaster] getWidth]) / 2}] $above
        incr moved
    }
}
puts "SRAM read registers moved beside their pins: $moved"
detailed_placement
estimate_parasitics -placement

# CANDIDATES

# A register qualifies when its output reaches many pins through repair buffers and the paths behind it are
# nearly critical. Synchronizer stages and registers whose inverted output is used stay as they are.
set fanout_minimum 48
set slack_ceiling 0.25
set candidates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni [dict values $scan_twins]} continue
    if {[string match *stage?_q* [$inst getName]]} continue
    set inverted [$inst findITerm Q_N]
    if {$inverted ne "NULL" && [$inverted getNet] ne "NULL"} continue
    lassign [tree_of [[$inst findITerm Q] getNet]] buffers loads
    if {[llength $loads] < 16} continue
    lappend candidates [list $inst [llength $loads] [q_slack $inst]]
}
set qualified {}
foreach entry [lsort -real -index 2 $candidates] {
    lassign $entry inst fanout slack
    if {$fanout >= $fanout_minimum && $slack < $slack_ceiling} { lappend qualified $entry }
}

# SPLIT THE LOADS

# Two-means on the load positions, seeded with the loads furthest west and east, because the strip is long.
proc split_by_location {loads} {
    set points [lmap iterm $loads { list $iterm {*}[center [$iterm getInst]] }]
    set by_x [lsort -integer -index 1 $points]
    set seeds [list [lrange [lindex $by_x 0] 1 2] [lrange [lindex $by_x end] 1 2]]
    for {set round 0} {$round < 10} {incr round} {
        set groups {{} {}}
        foreach point $points {
            lassign $point iterm x y
            set distances [lmap seed $seeds { expr {hypot($x - [lindex $seed 0], $y - [lindex $seed 1])} }]
            set nearest [expr {[lindex $distances 0] <= [lindex $distances 1] ? 0 : 1}]
            lset groups $nearest [concat [lindex $groups $nearest] [list $point]]
        }
        set seeds [lmap group $groups {
            if {![llength $group]} { list 0 0 } else {
                list [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / [llength $group]}] \
                     [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 2 }]] / [llength $group]}]
            }
        }]
    }
    return [list $groups $seeds]
}

# Every register's slack is read before the first copy is made, since each copy changes its neighbours' loads.
set befores [lmap entry $qualified { through_slack [list [lindex $entry 0]] }]
set clones {}
foreach entry $qualified before $befores {
    lassign $entry inst fanout slack
    set name [$inst getName]
    lassign [tree_of [[$inst findITerm Q] getNet]] buffers loads
    if {[llength $buffers]} { remove_buffers {*}[lmap buffer $buffers { $buffer getName }] }
    set net [[$inst findITerm Q] getNet]

    set functional {}
    set scan {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[scan_load $iterm]} { lappend scan $iterm } else { lappend functional $iterm }
    }
    lassign [split_by_location $functional] groups seeds

    # The original keeps the group nearer to it.
    lassign [center $inst] x y
    set near [lmap seed $seeds { expr {hypot($x - [lindex $seed 0], $y - [lindex $seed 1])} }]
    set moved [expr {[lindex $near 0] <= [lindex $near 1] ? 1 : 0}]

    # The copy takes every input net of the original. It joins the scan chain right behind the original, so
    # that it shifts too and every scan flop stays on a chain.
    set copy [odb::dbInst_create $block [$inst getMaster] "${name}_clone"]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
    set copy_net [odb::dbNet_create $block "[$net getName]_clone"]
    [$copy findITerm Q] connect $copy_net
    [$copy findITerm SCD] disconnect
    [$copy findITerm SCD] connect $net
    foreach iterm [concat [lmap point [lindex $groups $moved] { lindex $point 0 }] $scan] {
        $iterm disconnect
        $iterm connect $copy_net
    }
    $copy setLocation {*}[lmap value [lindex $seeds $moved] { expr {round($value)} }]
    $copy setPlacementStatus PLACED
    lappend clones [list $inst $copy $fanout $before]
}

# LOAD REPAIR

global_connect
estimate_parasitics -placement
repair_nets
detailed_placement
estimate_parasitics -placement

# KEEP OR UNDO

# A clone stays only where the worst path through its register improved, both copies counted. Otherwise its
# loads, the next scan flop among them, go back to the original, and the net is buffered again as one tree.
set decisions {}
set undone 0
foreach entry $clones {
    lassign $entry inst copy fanout before
    set with_clone [through_slack [list $inst $copy]]
    if {$with_clone > $before + 0.0005} {
        lappend decisions [list $inst [$copy getName] $fanout $before $with_clone kept]
        continue
    }
    lappend decisions [list $inst - $fanout $before $with_clone undone]
    set copy_name [$copy getName]
    lassign [tree_of [[$copy findITerm Q] getNet]] buffers loads
    if {[llength $buffers]} { remove_buffers {*}[lmap buffer $buffers { $buffer getName }] }
    lassign [tree_of [[$inst findITerm Q] getNet]] buffers loads
    if {[llength $buffers]} { remove_buffers {*}[lmap buffer $buffers { $buffer getName }] }
    set copy [$block findInst $copy_name]
    set copy_net [[$copy findITerm Q] getNet]
    set net [[$inst findITerm Q] getNet]
    foreach iterm [$copy_net getITerms] {
        if {![$iterm isInputSignal]} continue
        $iterm disconnect
        $iterm connect $net
    }
    odb::dbInst_destroy $copy
    odb::dbNet_destroy $copy_net
    incr undone
}
if {$undone} {
    estimate_parasitics -placement
    repair_nets
    detailed_placement
}

# REPAIR AND LEGALIZATION

estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -max_passes 10
detailed_placement
global_connect
optimize_mirroring
check_placement -verbose

# REPORT

# Slack is the worst setup slack at the slow corner of the paths into and out of the register and its copy,
# before cloning, with the clone after its loads were buffered, and at the end of the stage.
estimate_parasitics -placement
set lines {}
lappend lines "Register cloning from placed timing (slow corner, functional mode, ideal clocks)"
lappend lines "Qualifies: at least $fanout_minimum loads through repair buffers and a worst slack on those paths under $slack_ceiling ns"
lappend lines "Kept: the worst slack through the register and its copy improved once the loads were buffered"
lappend lines ""
set table [list [join {register copy fanout before_ns with_clone_ns decision final_ns} \t]]
if {[llength $decisions]} {
    lappend lines [format "%-44s %6s %10s %10s %8s %10s" register fanout "before ns" "clone ns" decision "final ns"]
    foreach entry $decisions {
        lassign $entry inst copy_name fanout before with_clone decision
        set insts [list $inst]
        if {$decision eq "kept"} { lappend insts [$block findInst $copy_name] }
        set final [through_slack $insts]
        lappend lines [format "%-44s %6d %10.3f %10.3f %8s %10.3f" [$inst getName] $fanout $before $with_clone $decision $final]
        lappend table [join [list [$inst getName] $copy_name $fanout [format %.3f $before] [format %.3f $with_clone] $decision [format %.3f $final]] \t]
    }
} else {
    lappend lines "No register qualifies."
}
lappend lines ""
lappend lines "Top candidates by slack (loads through repair buffers, worst output slack before cloning)"
foreach entry [lrange [lsort -real -index 2 $candidates] 0 14] {
    lassign $entry inst fanout slack
    lappend lines [format "  %-48s %7d %10.3f" [$inst getName] $fanout $slack]
}
lappend lines "Top candidates by fanout"
foreach entry [lrange [lsort -integer -decreasing -index 1 $candidates] 0 9] {
    lassign $entry inst fanout slack
    lappend lines [format "  %-48s %7d %10.3f" [$inst getName] $fanout $slack]
}
set worst [lindex [find_timing_paths -scenes slow -path_delay max -sort_by_slack] 0]
lappend lines ""
lappend lines [format "Worst setup slack after cloning %.3f ns at %s" [expr {[$worst slack] * 1e9}] [get_full_name [$worst pin]]]
write_report clones.txt $lines
set channel [open $build_dir/reports/clones.tsv w]
puts $channel [join $table \n]
close $channel
report_tns -max -digits 3

# CHECKS

check_supplies
check_macros
check_constrained
save_stage clone
