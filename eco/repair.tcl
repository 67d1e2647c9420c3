source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow backend.tcl]
source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage routed
read_sdc $project_root/eco/memtest.sdc
scale_estimates
set block [ord::get_db_block]
load_released

foreach corner {slow fast} { read_spef -corner $corner $build_dir/routed_$corner.spef }

# REPAIR

# The new long nets read slower extracted than on their global routes. The repair here only sizes new gates on
# paths within 0.2 ns of failing, with the extracted parasitics of the routed nets, so that no net gains a pin
# and the ECO keeps release 1.0's setup margin of 0.125 ns: new gates go up, taps on a released gate's net go
# down to their smallest size. The nets of the sized gates are then routed
# again and every other net keeps its routing.
proc stronger {master} {
    if {![regexp {^(sg13g2_\w+?)_(\d+)$} $master -> family size]} { return "" }
    foreach next {2 4 8} {
        if {$next <= $size} continue
        set found [[ord::get_db] findMaster ${family}_$next]
        if {$found ne "NULL"} { return $found }
    }
    return ""
}

set resized {}

# CLOCK GATE RETIMING

# The clock gate copies were joined to the tree by placement estimates, and their registers arrived up to 0.3 ns
# later extracted (run 014's development layout). With the extracted parasitics of the routed layout, a copy whose
# registers fall outside the released registers' arrivals moves to the tree net nearby, up to three levels above
# the leaves, that brings them nearest the released mean. Both nets are routed again with the sized gates.
proc slow_arrival {pin_name} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} { return "" }
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals clk_core]} { return "" }
    return [dict get $arrivals clk_core slow]
}
proc iterm_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
lassign [::clock_arrival::measure clk_core] name pins means
set released_arrivals {}
dict for {pin corners} $pins {
    set instance [file dirname [sta::get_full_name $pin]]
    if {[dict exists $::released_cells [escaped $instance]]} { lappend released_arrivals [dict get $corners slow] }
}
if {![llength $released_arrivals]} { fail "no released register has a clock arrival" }
set earliest [tcl::mathfunc::min {*}$released_arrivals]
set latest [tcl::mathfunc::max {*}$released_arrivals]
set middle [expr {([tcl::mathop::+ {*}$released_arrivals]) / [llength $released_arrivals]}]
puts [format "ECO: released registers at %.3f to %.3f ns, mean %.3f" [expr {1e9 * $earliest}] [expr {1e9 * $latest}] [expr {1e9 * $middle}]]

set clock_root_net [[$block findBTerm clk_core] getNet]
set candidates {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq $clock_root_net || [eco_net $net]} continue
    set driver [clock_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} continue
    if {![string match clock_tap_* [clock_root [$driver findITerm A]]]} continue
    set sink ""
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { set sink $iterm } }
    if {$sink eq ""} continue
    # Up to three levels above the leaves: every load a register, a clock gate or a buffer of such nets.
    set level 0
    set frontier [list $net]
    while {$level < 4} {
        set next {}
        foreach tree_net $frontier {
            foreach iterm [$tree_net getITerms] {
                if {![$iterm isInputSignal]} continue
                set master [[$iterm getInst] getMaster]
                if {[string match sg13g2_buf* [$master getName]]} { lappend next [[[$iterm getInst] findITerm X] getNet] }
            }
        }
        if {![llength $next]} break
        set frontier $next
        incr level
    }
    if {$level > 3} continue
    set arrival [slow_arrival [iterm_name $sink]]
    if {$arrival ne ""} { dict set candidates $net $arrival }
}

set moved 0
foreach gate [$block getInsts] {
    if {![eco_cell $gate] || [[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set clock [$gate findITerm CLK]
    set net [$clock getNet]
    # The registers hang behind the copy's drive buffer; the macros' BIST gates drive no register.
    set flops {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match sg13g2_buf* [[$inst getMaster] getName]]} continue
        foreach load [[[$inst findITerm X] getNet] getITerms] {
            if {[$load isInputSignal]} { lappend flops [slow_arrival [iterm_name $load]] }
        }
    }
    if {![llength $flops] || "" in $flops} continue
    set gate_in [slow_arrival [iterm_name $clock]]
    set first [tcl::mathfunc::min {*}$flops]
    set last [tcl::mathfunc::max {*}$flops]
    if {$first >= $earliest + 20e-12 && $last <= $latest - 20e-12} continue
    set delay [expr {$last - $gate_in}]
    set box [$gate getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_cost 0
    dict for {candidate arrival} $candidates {
        if {[loads $candidate] >= 8 || $candidate eq $net} continue
        set distance 1e12
        foreach iterm [$candidate getITerms] {
            set other [$iterm getBBox]
            set distance [expr {min($distance, abs(([$other xMin] + [$other xMax]) / 2 - $x) + abs(([$other yMin] + [$other yMax]) / 2 - $y))}]
        }
        if {[microns $distance] > 150} continue
        set cost [expr {abs($arrival + $delay - $middle) + 0.5e-12 * [microns $distance]}]
        if {$best eq "" || $cost < $best_cost} {
            set best $candidate
            set best_cost $cost
        }
    }
    if {$best eq "" || [dict get $candidates $best] + $delay > $latest - 20e-12} {
        puts [format "ECO: %s keeps %s, registers at %.3f to %.3f ns" [$gate getName] [$net getName] [expr {1e9 * $first}] [expr {1e9 * $last}]]
        continue
    }
    $clock disconnect
    $clock connect $best
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    dict set resized $gate 1
    incr moved
    puts [format "ECO: %s moves from %s to %s, registers at %.3f ns, about %.3f ns after" [$gate getName] [$net getName] \
        [$best getName] [expr {1e9 * $last}] [expr {1e9 * ([dict get $candidates $best] + $delay)}]]
}
puts "ECO: $moved clock gate copies joined to another tree net"

set places {}
foreach inst [$block getInsts] {
    if {[eco_cell $inst]} { dict set places $inst [$inst getLocation] }
}

# RELEASED LONG NETS

# The ECO's new wires run beside some released nets and raise their extracted capacitance, up to twice on the
# register file's read decode, where a released nor3_1 then drove 123 fF with a 2.4 ns slew. A released gate
# keeps its size, so a buf_4 beside it takes over the long net on each path within 0.15 ns of failing where the
# driver is a weak gate on more than 60 fF; the released gate then drives the buffer alone. The paths are read
# first and the netlist changed after, since queries after a change can fail.
set weak_drivers {}
foreach path [find_timing_paths -scenes slow -path_delay max -slack_max 0.15 -group_path_count 400 -endpoint_path_count 1] {
    foreach point [[$path path] pins] {
        set pin [sta::sta_to_db_pin $point]
        if {$pin eq "NULL" || ![$pin isOutputSignal]} continue
        set inst [$pin getInst]
        if {[eco_cell $inst] || [[$inst getMaster] isBlock] || ![string match *_1 [[$inst getMaster] getName]]} continue
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [dict exists $weak_drivers $pin]} continue
        set sta_net [sta::find_net [plain [$net getName]]]
        if {$sta_net eq "NULL" || $sta_net eq ""} continue
        if {[$sta_net capacitance [sta::cmd_scene] max] > 60e-15} { dict set weak_drivers $pin $net }
    }
}
set repeaters 0
dict for {pin net} $weak_drivers {
    set driver [$pin getInst]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "eco_repeat_$repeaters"]
    set stub [odb::dbNet_create $block "eco_repeat_${repeaters}_net"]
    $pin disconnect
    $pin connect $stub
    [$buffer findITerm A] connect $stub
    [$buffer findITerm X] connect $net
    set box [$driver getBBox]
    $buffer setLocation [$box xMax] [$box yMin]
    $buffer setPlacementStatus PLACED
    dict set resized $buffer 1
    puts "ECO: [$driver getName] drives [$net getName] through eco_repeat_$repeaters"
    incr repeaters
}
puts "ECO: $repeaters released long nets driven through a buffer"
legalize

for {set round 1} {$round <= 6} {incr round} {
    set changed 0
    set sized_this_round {}
    foreach path [find_timing_paths -scenes slow -path_delay max -slack_max 0.2 -group_path_count 400 -endpoint_path_count 1] {
        foreach point [[$path path] pins] {
            set pin [sta::sta_to_db_pin $point]
            if {$pin eq "NULL" || ![$pin isOutputSignal]} continue
            set inst [$pin getInst]
            if {![eco_cell $inst]} {
                # A released gate on the path keeps its size, but a tap that the global-route repair sized up
                # loads it; the tap goes back to the smallest buffer.
                foreach iterm [[$pin getNet] getITerms] {
                    set tap [$iterm getInst]
                    if {![string match eco_tap_* [$tap getName]]} continue
                    set smallest [regsub {_\d+$} [[$tap getMaster] getName] _1]
                    if {[[$tap getMaster] getName] eq $smallest} continue
                    $tap swapMaster [[ord::get_db] findMaster $smallest]
                    dict set resized $tap 1
                    incr changed
                }
                continue
            }
            if {[dict exists $sized_this_round $inst]} continue
            set master [stronger [[$inst getMaster] getName]]
            if {$master eq ""} continue
            $inst swapMaster $master
            dict set resized $inst 1
            dict set sized_this_round $inst 1
            incr changed
        }
    }
    set worst [lindex [find_timing_paths -scenes slow -path_delay max -sort_by_slack] 0]
    puts [format "ECO: sizing round %d: %d gates sized, worst setup %.3f ns" $round $changed [slack_ns $worst]]
    if {!$changed} break
    # A sized gate may be wider; the next round's report then refers to the legal places.
    legalize
}
set_layer_adjustments
# The legaliser may have moved neighbours of a sized gate; their nets are routed again too.
dict for {inst place} $places {
    if {[$inst getLocation] ne $place} { dict set resized $inst 1 }
}
set rerouted {}
foreach inst [dict keys $resized] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        dict set rerouted [$net getName] 1
    }
}
puts "ECO: [dict size $resized] gates sized or moved, [dict size $rerouted] nets to route again"
set hold_buffers 0
# Only the nets of the sized gates are routed here, among the released wires, which the global router counts as
# full; a few of its cells can read over capacity (GRT-0116), and the detailed router then resolves them.
global_route -congestion_report_file $build_dir/repair_congestion.rpt -allow_congestion

# DETAILED ROUTE

set drc_report $build_dir/repair_drc.rpt
set start [clock seconds]
set antenna_nets [route_detailed $drc_report $build_dir/repair_antennas.txt]
puts "ECO: detailed route after the repair took [expr {[clock seconds] - $start}] s"

# FILL

# Plain fill cells only, as in the released flow.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# CHECKS

check_supplies
check_power_grid -net VDD
check_power_grid -net VSS
check_macros
check_constrained
if {![design_is_routed]} { fail "nets are left unrouted" }
save_stage final
write_def $build_dir/final.def

# EXTRACTED TIMING

read_extracted $build_dir/final {slow fast}
report_stage_timing eco_final
report_clock_tree eco_final

report_macro_pins eco_final $hold_buffers

set channel [open $drc_report]
set markers [llength [regexp -all -inline -line {^\s*violation type:} [read $channel]]]
close $channel
set added 0
set fill 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr fill
    } elseif {[eco_cell $inst]} {
        incr added
    }
}
write_report eco_summary.txt [list \
    "ECO layout" \
    "  router markers after the last detailed route: $markers" \
    "  nets with antenna violations: $antenna_nets" \
    "  hold buffers inserted on the routed layout: $hold_buffers" \
    "  cells added, fill aside: $added; fill cells: $fill"]
