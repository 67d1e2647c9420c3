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
# failing paths, with the extracted parasitics of the routed nets, so that no net gains a pin: new gates go up,
# taps on a released gate's net go down to the smallest buffer. The nets of the sized gates are then routed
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
# USEFUL SKEW

# A register-file read path of release 1.0 that still fails carries the OR gate of the memory test's read data
# and its new neighbours' wiring, and no new gate on it can be sized. Its read data register, which only the
# register port reads, then takes its clock through one small buffer (about 0.1 ns at slow, 0.05 ns at fast),
# where its data and scan inputs keep 0.1 ns of hold at the fast corner before the buffer goes in. This comes
# first, while the timing graph of both corners is fresh. Two buffers in series gave more setup slack, but their
# clock wiring beside the register file left seven router markers that thirty passes did not clear.
set candidates {}
foreach path [find_timing_paths -scenes slow -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    set register [[sta::sta_to_db_pin [$path pin]] getInst]
    if {[eco_cell $register] || ![string match {u_reg_file.core_rdata*} [$register getName]]} continue
    lappend candidates $register
}
set failing {}
foreach register $candidates {
    set hold 1e9
    foreach pin {D SCD} {
        set paths [find_timing_paths -scenes fast -path_delay min -to [sta::find_pin "[$register getName]/$pin"] -sort_by_slack]
        if {[llength $paths]} { set hold [expr {min($hold, [slack_ns [lindex $paths 0]])}] }
    }
    if {$hold < 0.1} {
        puts [format "ECO: no clock buffer for %s, its hold is %.3f ns" [$register getName] $hold]
        continue
    }
    lappend failing $register
}
set skewed 0
foreach register $failing {
    set clock [$register findITerm CLK]
    set leaf [$clock getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "eco_skew_$skewed"]
    set delayed [odb::dbNet_create $block "eco_skew_${skewed}_net"]
    $delayed setSigType CLOCK
    set box [$register getBBox]
    $buffer setLocation [$box xMin] [$box yMax]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $leaf
    [$buffer findITerm X] connect $delayed
    $clock disconnect
    $clock connect $delayed
    dict set resized $buffer 1
    dict set resized $register 1
    incr skewed
}
puts "ECO: $skewed read data registers clocked through a buffer"

set places {}
foreach inst [$block getInsts] {
    if {[eco_cell $inst]} { dict set places $inst [$inst getLocation] }
}
for {set round 1} {$round <= 6} {incr round} {
    set changed 0
    set sized_this_round {}
    foreach path [find_timing_paths -scenes slow -path_delay max -slack_max 0.05 -group_path_count 400 -endpoint_path_count 1] {
        foreach point [[$path path] pins] {
            set pin [sta::sta_to_db_pin $point]
            if {$pin eq "NULL" || ![$pin isOutputSignal]} continue
            set inst [$pin getInst]
            if {![eco_cell $inst]} {
                # A released gate on the path keeps its size, but a tap that the global-route repair sized up
                # loads it; the tap goes back to the smallest buffer.
                foreach iterm [[$pin getNet] getITerms] {
                    set tap [$iterm getInst]
                    if {![string match eco_tap_* [$tap getName]] || [[$tap getMaster] getName] eq "sg13g2_buf_1"} continue
                    $tap swapMaster [[ord::get_db] findMaster sg13g2_buf_1]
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

# The bound on A_BIST_EN has no hold side, so the pin report leaves it out.
unset_path_exceptions -to [get_pins */A_BIST_EN]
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
