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

# CLOCK BRANCH LENGTHS

# Placement estimates read the ECO's own clock nets fast: on the development layout of run 016 the branches'
# registers came 0.25 to 0.5 ns later extracted than placed. With the extracted parasitics of the routed layout,
# each branch's chain loses or gains buf_2 stages at its end, so that its registers' mean comes near the middle of
# the released registers' arrivals; the arrivals pass the branch gate, so its delay is counted. Only the branch's
# own nets are routed again.
lassign [::clock_arrival::measure clk_core] name pins means
set released_arrivals {}
dict for {pin corners} $pins {
    set instance [file dirname [sta::get_full_name $pin]]
    if {[dict exists $::released_cells [escaped $instance]]} { lappend released_arrivals [dict get $corners slow] }
}
if {![llength $released_arrivals]} { fail "no released register has a clock arrival" }
set earliest [tcl::mathfunc::min {*}$released_arrivals]
set latest [tcl::mathfunc::max {*}$released_arrivals]
set middle [expr {($earliest + $latest) / 2}]
puts [format "ECO: released registers at %.3f to %.3f ns, the middle %.3f ns" [expr {1e9 * $earliest}] [expr {1e9 * $latest}] [expr {1e9 * $middle}]]

set branch_changes {}
foreach drive [$block getInsts] {
    if {![regexp {^eco_clock_drive_(\w+)$} [$drive getName] -> name]} continue
    set chain {}
    while {[set stage [$block findInst eco_clock_branch_${name}_[llength $chain]]] ne "NULL"} { lappend chain $stage }
    set head [clock_driver [[[expr {[llength $chain] ? [lindex $chain 0] : $drive}] findITerm A] getNet]]
    set arrivals [branch_arrivals [list $drive]]
    set start [slow_arrival [clock_output $head]]
    set end [slow_arrival [$drive findITerm A]]
    set step [expr {[llength $chain] ? ($end - $start) / [llength $chain] : 0.1e-9}]
    # Of the two stage counts nearest the middle, the one that widens the spread of every register least, and of
    # two alike the nearer.
    set first [tcl::mathfunc::min {*}$arrivals]
    set last [tcl::mathfunc::max {*}$arrivals]
    set ideal [expr {($middle - [mean $arrivals]) / $step}]
    set change ""
    foreach candidate [list [expr {int(floor($ideal))}] [expr {int(ceil($ideal))}]] {
        set candidate [expr {max($candidate, -[llength $chain])}]
        set spread [expr {max($latest, $last + $candidate * $step) - min($earliest, $first + $candidate * $step)}]
        set cost [expr {$spread + 0.001 * abs($ideal - $candidate) * $step}]
        if {$change eq "" || $cost < $best_cost} {
            set change $candidate
            set best_cost $cost
        }
    }
    puts [format "ECO: branch %s from %s, %d chain stages of %.3f ns, registers at %.3f to %.3f ns, %+d stages" $name [$head getName] \
        [llength $chain] [expr {1e9 * $step}] [expr {1e9 * $first}] [expr {1e9 * $last}] $change]
    dict set branch_changes $name [list $drive $head $chain $change]
}
# The netlist changes only after every branch is measured.
set branch_stages 0
dict for {name entry} $branch_changes {
    lassign $entry drive head chain change
    if {!$change} continue
    set input [$drive findITerm A]
    $input disconnect
    set keep [expr {[llength $chain] + min($change, 0)}]
    foreach stage [lrange $chain $keep end] {
        set net [[$stage findITerm X] getNet]
        odb::dbInst_destroy $stage
        odb::dbNet_destroy $net
    }
    set previous [expr {$keep ? [[[lindex $chain $keep-1] findITerm X] getNet] : [[clock_output $head] getNet]}]
    lassign [$drive getLocation] x y
    for {set stage $keep} {$stage < $keep + max($change, 0)} {incr stage} {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] eco_clock_branch_${name}_$stage]
        set net [odb::dbNet_create $block eco_clock_branch_${name}_${stage}_net]
        $net setSigType CLOCK
        [$inst findITerm A] connect $previous
        [$inst findITerm X] connect $net
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set resized $inst 1
        set previous $net
    }
    $input connect $previous
    dict set resized $drive 1
    incr branch_stages $change
}
puts "ECO: clock branches changed by $branch_stages stages in all"

# HOLD

# The shorter branches bring the test's registers earlier, which takes hold margin from their paths into the
# macros' BIST pins; the new nets get hold buffers with the released flow's margin.
hold_released
set instances_before {}
foreach inst [$block getInsts] { dict set instances_before [$inst getName] 1 }
set hold_before [rsz::hold_buffer_count]
repair_hold
set hold_buffers [expr {[rsz::hold_buffer_count] - $hold_before}]
free_released
foreach inst [$block getInsts] {
    if {![dict exists $instances_before [$inst getName]]} { dict set resized $inst 1 }
}
puts "ECO: hold buffers inserted on the routed layout: $hold_buffers"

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

# SLEW

# The new nets' slews read about a fifth over their placement estimates once extracted, and sign-off's extraction
# reads a few percent slower again: bank A's A_BIST_REN came to 0.596 ns against its 0.595 ns limit on run 018's
# development layout. With the routed layout's parasitics, the driver of each new net with a macro input pin over
# 0.5 ns goes up a size, in up to three rounds. 0.5 ns is 84% of those pins' limit at slow (0.595 ns in the macros'
# Liberty views); every other pin of a new net has twice the room.
set_max_transition 0.5 [current_design]
set slew_report $build_dir/repair_slew.rpt
# The macro input pins of new nets over 0.5 ns in the slew report, and each such net's new driver a size up; returns
# the number of such pins and of drivers sized, with the sized drivers in ::resized and the nets whose driver is at
# its largest size in ::unsized.
proc size_slew_drivers {slew_report {report 1}} {
    set ::unsized {}
    if {$report} { report_check_types -max_slew -violators -digits 4 > $slew_report }
    set channel [open $slew_report]
    set lines [split [read $channel] \n]
    close $channel
    set drivers {}
    set over 0
    set parsed 0
    foreach line $lines {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
        incr parsed
        set pin [sta::find_pin $pin_name]
        if {$pin eq "NULL" || $pin eq ""} { fail "slew report names an unknown pin $pin_name" }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq "" || ![[[$iterm getInst] getMaster] isBlock]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![eco_net $net]} continue
        incr over
        set driver [clock_driver $net]
        if {$driver ne "NULL" && [eco_cell $driver] && ![[$driver getMaster] isBlock]} { dict set drivers $driver $net }
    }
    if {$parsed != [llength [lsearch -all $lines *VIOLATED*]]} { fail "$slew_report has violations in a form that was not read" }
    set changed 0
    dict for {driver net} $drivers {
        set master [stronger [[$driver getMaster] getName]]
        if {$master eq ""} {
            dict set ::unsized $net 1
            continue
        }
        $driver swapMaster $master
        dict set ::resized $driver 1
        incr changed
    }
    return [list $over $changed]
}
for {set round 1} {$round <= 3} {incr round} {
    lassign [size_slew_drivers $slew_report] over changed
    puts "ECO: slew round $round: $over macro input pins on new nets over 0.5 ns, $changed drivers sized"
    if {!$changed} break
    legalize
}

set_layer_adjustments 0.4 0.2
# The legaliser may have moved neighbours of a sized gate; their nets are routed again too.
dict for {inst place} $places {
    if {[$inst getLocation] ne $place} { dict set resized $inst 1 }
}
# The nets of the given cells lose their wires and join ::rerouted; returns how many.
proc route_again {insts} {
    set nets {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            dict set ::rerouted [$net getName] 1
            dict set nets [$net getName] 1
        }
    }
    return [dict size $nets]
}
set rerouted {}
route_again [dict keys $resized]
puts "ECO: [dict size $resized] gates sized or moved, [dict size $rerouted] nets to route again"

# NEW WIRES BESIDE PROTECTED ONES

# The route stage's blockages leave the Metal3 over cells with pins still to be routed open, so new nets can
# still run beside a protected wire: 419 of them on run 018's development layout. Every new net on a track beside a protected wire is routed again here, with the
# blockages in place.
set blockages [protect_wires [protected_nets]]
set evicted 0
foreach name [dict keys $::adjacent_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    dict set rerouted $name 1
    incr evicted
}
puts "ECO: $evicted new nets beside protected released wires to route again"
if {$evicted} {
    unprotect_wires $blockages
    set blockages [protect_wires [protected_nets]]
}
# Only these nets and those of the sized gates are routed here, among the released wires, which the global router
# counts as full; a few of its cells can read over capacity (GRT-0116), and the detailed router then resolves them.
# The antenna repair stays after the detailed route here: after one on these global routes the detailed router
# refused the guides as congested (DRT-0352), where without it the router takes them.
# The few over-full cells lie in the memory test's area, where most of these nets run, and the global router
# went round them: u_memtest._182_, on the ECO's worst setup path, took 838 um of wire for pins 122 um apart
# after its driver moved by one row in the legalisation, and setup fell to -1.343 ns (development layout of
# commit 5e0f7c6).
# The global router is told to keep the tenth of the nets with the worst slack short, but on that layout its
# guides gave the same detailed route as without it; the detour check below routes such nets again.
global_route -congestion_report_file $build_dir/repair_congestion.rpt -allow_congestion -critical_nets_percentage 10

# DETAILED ROUTE

set drc_report $build_dir/repair_drc.rpt
set start [clock seconds]
set antenna_nets [route_detailed $drc_report $build_dir/repair_antennas.txt]
puts "ECO: detailed route after the repair took [expr {[clock seconds] - $start}] s"

# A net routed here whose wire is over twice its pins' half perimeter and 50 um longer loses its wire and is
# routed again alone, up to twice; each is listed with its wire before and after.
proc half_perimeter {net} {
    set boxes [lmap iterm [$net getITerms] { $iterm getBBox }]
    set xs [concat {*}[lmap box $boxes { list [$box xMin] [$box xMax] }]]
    set ys [concat {*}[lmap box $boxes { list [$box yMin] [$box yMax] }]]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
proc detoured {names} {
    set found {}
    foreach name $names {
        set net [$::block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL" || [llength [$net getITerms]] < 2} continue
        set length [wire_length $net]
        if {$length > 2 * [half_perimeter $net] + 50000} { dict set found $name $length }
    }
    return $found
}
set detour_lines {}
for {set round 1} {$round <= 2} {incr round} {
    set found [detoured [dict keys $rerouted]]
    if {![dict size $found]} break
    dict for {name length} $found {
        set net [$block findNet $name]
        lappend detour_lines [format "  round %d: %s, %.1f um of wire for a half perimeter of %.1f um" $round $name \
            [expr {$length / 1000.0}] [expr {[half_perimeter $net] / 1000.0}]]
        odb::dbWire_destroy [$net getWire]
    }
    puts "ECO: [dict size $found] nets routed round, routed again alone"
    global_route -congestion_report_file $build_dir/repair_detour_congestion.rpt -allow_congestion
    set antenna_nets [route_detailed $drc_report $build_dir/repair_antennas.txt]
}
dict for {name length} [detoured [dict keys $rerouted]] {
    lappend detour_lines [format "  left: %s, %.1f um of wire" $name [expr {$length / 1000.0}]]
}
foreach line $detour_lines { puts "ECO: detour$line" }

# SLEW AFTER THE LAST ROUTE

# A net routed again here can come out longer than at the slew rounds above: bank A's A_BIST_REN net went from 686
# to 1,077 um after its route beside the protected wires, its buf_4 driver was left as it was, and sign-off read
# 0.689 ns against the pin's 0.595 ns limit (development layout of commit b0d2f4d). So the slews are read again from
# this layout's extraction, and each new driver still over goes up a size and has its nets, and those of any cell
# that the legaliser moves, routed again, in up to three rounds. A driver at its largest size gets a buf_8 beside
# it that drives the net in its place: with the sizing alone, the flops that drive bank A's A_BIST_EN and
# A_BIST_DIN[10] stayed at 1.064 ns against 1.0 and 0.627 ns against 0.595 at sign-off (development layout of
# commit 1d3270a).
# The extraction runs in a session of its own (eco/slew_check.tcl) on a copy of this database, since
# extract_parasitics drops the detailed router's patches from the wires: read here, it left 7,706 Metal2 wires
# under their minimum area at sign-off (run 020).
set slew_buffers 0
for {set round 1} {$round <= 3} {incr round} {
    write_db $build_dir/repair_slew.odb
    exec openroad -exit -no_init -threads [ord::thread_count] [file join $project_root eco slew_check.tcl] \
        > $build_dir/repair_slew_check.log 2>@1
    file delete $build_dir/repair_slew.odb
    set places {}
    foreach inst [$block getInsts] { dict set places $inst [$inst getLocation] }
    set resized {}
    lassign [size_slew_drivers $slew_report 0] over changed
    set buffered 0
    foreach net [dict keys $::unsized] {
        set driver [clock_driver $net]
        if {[string match eco_slew_buffer* [$driver getName]]} continue
        # The driver keeps a short net to the buffer, and the buffer takes over the net with its loads.
        set name eco_slew_buffer_[incr ::slew_buffers]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
        set short [odb::dbNet_create $block ${name}_net]
        foreach iterm [$driver getITerms] {
            if {[$iterm getNet] eq $net && [$iterm isOutputSignal]} {
                $iterm disconnect
                $iterm connect $short
            }
        }
        [$buffer findITerm A] connect $short
        [$buffer findITerm X] connect $net
        set box [$driver getBBox]
        $buffer setLocation [expr {([$box xMin] + [$box xMax] - [[$buffer getMaster] getWidth]) / 2}] [$box yMin]
        $buffer setPlacementStatus PLACED
        puts "ECO: $name drives [$net getName] in place of [$driver getName]"
        dict set resized $buffer 1
        incr buffered
    }
    puts "ECO: slew after the route, round $round: $over macro input pins on new nets over 0.5 ns, $changed drivers sized,\
$buffered buffers inserted"
    if {!$changed && !$buffered} break
    legalize
    dict for {inst place} $places {
        if {[$inst getLocation] ne $place} { dict set resized $inst 1 }
    }
    puts "ECO: [dict size $resized] gates sized or moved, [route_again [dict keys $resized]] nets to route again"
    global_route -congestion_report_file $build_dir/repair_slew_congestion.rpt -allow_congestion
    set antenna_nets [route_detailed $drc_report $build_dir/repair_antennas.txt]
}
unprotect_wires $blockages
report_markers $drc_report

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

set markers [markers $drc_report 1]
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
    "  router markers between nets after the last detailed route: $markers" \
    "  nets with antenna violations: $antenna_nets" \
    "  hold buffers inserted on the routed layout: $hold_buffers" \
    "  cells added, fill aside: $added; fill cells: $fill"]
