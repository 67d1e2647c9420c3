source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]

load_stage clone
scale_estimates
set block [ord::get_db_block]
set core [$block getCoreArea]

# Repeaters from one point to another along the middle line, at most max_span apart. Returns the last net.
proc trunk_run {name input from to} {
    set count [expr {max(1, int(ceil(abs($to - $from) / $::max_span)))}]
    set net $input
    for {set step 1} {$step <= $count} {incr step} {
        set x [expr {$from + ($to - $from) * $step / double($count)}]
        set net [clock_buffer "${name}_$step" $::trunk_master $net $x $::middle]
    }
    return $net
}

# CLOCK SINKS

set core_net [[$block findBTerm clk_core] getNet]
set registers {}
set gates {}
set macro_clocks {}
foreach iterm [$core_net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macro_clocks $iterm
    } elseif {[$master findMTerm GCLK] ne "NULL"} {
        lappend gates $inst
    } else {
        lappend registers $iterm
    }
}
if {[llength $macro_clocks] != 4} { fail "expected 4 SRAM clock pins on clk_core, found [llength $macro_clocks]" }
puts "clk_core sinks: [llength $registers] registers, [llength $gates] clock gates, [llength $macro_clocks] SRAM clocks"

# REGIONS

# The strip is cut into eight regions of equal width, one for each trunk tap.
set middle [microns [expr {([$core yMin] + [$core yMax]) / 2}]]
set west [microns [$core xMin]]
set width [microns [$core dx]]
set regions 8
set region_width [expr {$width / $regions}]
proc region_of {x} { return [expr {min($::regions - 1, max(0, int(($x - $::west) / $::region_width)))}] }

# CLOCK GATES BY REGION

# A unit's registers spread over up to the whole strip, and one gate would need a deep tree of its own that
# arrives long after the ungated registers. Each gate is therefore copied into every region that holds enough
# of its registers, and the copy drives those registers. The copies share the gate's enable and test enable.
set min_gated 16
set gate_copies {}
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set groups {}
    foreach iterm [$gated getITerms] {
        if {![$iterm isInputSignal]} continue
        dict lappend groups [region_of [lindex [location [$iterm getInst]] 0]] $iterm
    }

    # A region with too few registers gives them to the nearest region that has enough.
    set large [dict filter $groups script {region sinks} { expr {[llength $sinks] >= $min_gated} }]
    if {![dict size $large]} { set large $groups }
    set merged {}
    dict for {region sinks} $groups {
        set target [lindex [lsort -integer -command [list apply {{region a b} {expr {abs($a - $region) - abs($b - $region)}}} $region] [dict keys $large]] 0]
        dict lappend merged $target {*}$sinks
    }

    set first 1
    foreach region [lsort -integer [dict keys $merged]] {
        set sinks [dict get $merged $region]
        if {$first} {
            set copy $gate
            set net $gated
            set first 0
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_region$region"]
            foreach iterm [$gate getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
            set net [clock_net "[$gated getName]_region$region"]
            [$copy findITerm GCLK] connect $net
            foreach iterm $sinks {
                $iterm disconnect
                $iterm connect $net
            }
        }
        set points [lmap iterm $sinks { location [$iterm getInst] }]
        set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
        $copy setLocation [to_dbu $x] [to_dbu $y]
        $copy setPlacementStatus PLACED
        lappend gate_copies [list $copy $net $region]
        puts [format "Clock gate %-44s region %d  %4d registers at %7.1f %6.1f um" [$copy getName] $region [llength $sinks] $x $y]
    }
}

# TRUNK

# The trunk runs along the middle line of the strip from the west pin to the centre and then splits three
# times into halves, so that every tap lies the same wire length and buffer count from the pin.
set trunk_master sg13g2_buf_16
set max_span 650.0

foreach iterm [$core_net getITerms] { $iterm disconnect }
set entry [clock_buffer clock_trunk_entry $trunk_master $core_net [expr {$west + 4.0}] $middle]
set root_x [expr {$west + $width / 2}]
set root [trunk_run clock_trunk_root $entry [expr {$west + 4.0}] $root_x]

set level_one {}
foreach side {west east} sign {-1 1} {
    set x [expr {$root_x + $sign * $width / 4}]
    lappend level_one [list $x [trunk_run clock_trunk_${side} $root $root_x $x]]
}
set level_two {}
foreach node $level_one {
    lassign $node parent_x parent_net
    foreach sign {-1 1} {
        set x [expr {$parent_x + $sign * $width / 8}]
        lappend level_two [list $x [trunk_run clock_trunk_[llength $level_two] $parent_net $parent_x $x]]
    }
}

# Each region gets two taps beside each other: one for its ungated registers and one that feeds its gate copies.
set taps {}
set gate_feeds {}
foreach node $level_two {
    lassign $node parent_x parent_net
    foreach sign {-1 1} {
        set x [expr {$parent_x + $sign * $width / 16}]
        set region [llength $taps]
        lappend taps [clock_buffer clock_tap_$region $trunk_master $parent_net $x $middle]
        lappend gate_feeds [clock_buffer clock_tap_gates_$region $trunk_master $parent_net $x [expr {$middle + 8.0}]]
    }
}

# LEAF SINKS

foreach iterm $registers {
    $iterm connect [lindex $taps [region_of [lindex [location [$iterm getInst]] 0]]]
}
foreach entry $gate_copies {
    lassign $entry copy net region
    [$copy findITerm CLK] connect [lindex $gate_feeds $region]
}
foreach net $gate_feeds {
    set loads 0
    foreach iterm [$net getITerms] { incr loads [$iterm isInputSignal] }
    if {!$loads} {
        odb::dbInst_destroy [clock_driver $net]
        odb::dbNet_destroy $net
    }
}

# EARLY SRAM BRANCH

# The SRAMs need about 1.0 ns of hold on A_DIN and 0.85 ns on A_ADDR, so their clocks leave the trunk at the
# root and skip the lower trunk levels and the leaf trees. One buffer between each pair of macros drives both
# A_CLK pins of that pair.
set sram_clock_height 10.0
set sram_branch [clock_buffer clock_sram_branch $trunk_master $root $root_x [expr {$middle - 20.0}]]
set by_x [lsort -real -index 1 [lmap iterm $macro_clocks { list $iterm [lindex [location [$iterm getInst]] 0] }]]
set pairs {}
foreach {first second} $by_x {
    set pins [list [lindex $first 0] [lindex $second 0]]
    set boxes [lmap iterm $pins { $iterm getBBox }]
    set x [microns [expr {([[lindex $boxes 0] xMin] + [[lindex $boxes 1] xMax]) / 2}]]
    set y [expr {[microns [[lindex $boxes 0] yMax]] + $sram_clock_height}]
    lappend pairs [list $pins $x $y]
}

# Both halves get the same number of buffers, set by the longer run.
set count 1
foreach pair $pairs {
    lassign $pair pins x y
    set count [expr {max($count, int(ceil(hypot($x - $root_x, $y - $middle) / $max_span)))}]
}
foreach pair $pairs side {west east} {
    lassign $pair pins x y
    set net $sram_branch
    for {set step 1} {$step <= $count} {incr step} {
        set fraction [expr {$step / double($count)}]
        set net [clock_buffer clock_sram_${side}_$step $trunk_master $net \
            [expr {$root_x + ($x - $root_x) * $fraction}] [expr {$middle + ($y - $middle) * $fraction}]]
    }
    foreach iterm $pins { $iterm connect $net }
}

detailed_placement
check_placement -verbose

# LEAF TREES

# The tap nets, the gated nets and clk_reg are named, so that the trunk stays as built. IHP's fanout limit of
# 8 binds the clock too, hence the cluster size.
set leaf_nets [concat [lmap net $taps { $net getName }] [lmap entry $gate_copies { [lindex $entry 1] getName }] clk_reg]
clock_tree_synthesis -clk_nets [join $leaf_nets " "] -sink_clustering_enable -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 -distance_between_buffers 100 -repair_clock_nets -dont_use_dummy_load -apply_ndr none \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# LEAF LEVELS

# The tree builder hangs a few registers straight on a branch buffer, one level above the leaves, so that they run
# a buffer delay early. They get a buffer of their own, of the kind that drives their neighbours.
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set registers {}
    set branch ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[string match sg13g2_buf_* [$master getName]]} {
            set branch [$master getName]
        } elseif {![$master isBlock] && [$master findMTerm GCLK] eq "NULL"} {
            lappend registers $iterm
        }
    }
    if {$branch eq "" || ![llength $registers]} continue
    set points [lmap iterm $registers { location [$iterm getInst] }]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    set leaf [clock_buffer "[[clock_driver $net] getName]_leaf" $branch $net $x $y]
    foreach iterm $registers {
        $iterm disconnect
        $iterm connect $leaf
    }
    puts "Clock net [$net getName]: [llength $registers] registers moved one level down"
}

# CLOCK FANOUT

# The tree builder can leave more than eight loads on a buffer of a small tree (the root of clk_reg). Those loads
# are split by position among new buffers of the same kind behind it.
set fanout_limit 8
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [clock_driver $net]
    if {$driver eq "NULL"} continue
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] <= $fanout_limit} continue
    set master [expr {[string match sg13g2_buf_* [[$driver getMaster] getName]] ? [[$driver getMaster] getName] : "sg13g2_buf_16"}]
    set by_x [lsort -real -index 1 [lmap iterm $loads { list $iterm [lindex [location [$iterm getInst]] 0] }]]
    set groups [expr {int(ceil([llength $loads] / double($fanout_limit)))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lmap entry [lrange $by_x [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] { lindex $entry 0 }]
        set points [lmap iterm $members { location [$iterm getInst] }]
        set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
        set split [clock_buffer "[$driver getName]_split$group" $master $net $x $y]
        foreach iterm $members {
            $iterm disconnect
            $iterm connect $split
        }
    }
    puts "Clock net [$net getName]: [llength $loads] loads split among $groups buffers"
}

detailed_placement

# BALANCE

set_propagated_clock [all_clocks]
estimate_parasitics -placement
balance_leaf_trees clock_balance {estimate_parasitics -placement}
detailed_placement

# NET REPAIR

# The gate copies and their enables added loads to the scan enable tree and to the enable nets.
estimate_parasitics -placement
repair_nets
detailed_placement
estimate_parasitics -placement

# PROPAGATED CLOCKS

# The port budgets count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
read_constraints func
scale_estimates
estimate_parasitics -placement
report_clock_tree cts_before_repair

# TIMING REPAIR

repair_timing -setup -setup_margin 0.05 -max_passes 10
detailed_placement

estimate_parasitics -placement
set hold_before [rsz::hold_buffer_count]
repair_hold
set hold_buffers [expr {[rsz::hold_buffer_count] - $hold_before}]
puts "Hold buffers inserted: $hold_buffers"

global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS

estimate_parasitics -placement
report_stage_timing cts
report_clock_tree cts
report_macro_pins cts $hold_buffers

# CHECKS

check_supplies
check_macros
check_constrained
save_stage cts
