source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow backend.tcl]
source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage netlist
scale_estimates
set block [ord::get_db_block]
load_released
set die [$block getDieArea]

set new_cells {}
set released {}
foreach inst [$block getInsts] {
    if {[eco_cell $inst]} {
        lappend new_cells $inst
    } else {
        lappend released $inst
    }
}
foreach inst $new_cells {
    if {[$inst isPlaced]} { fail "new cell [$inst getName] is placed already" }
}
puts "ECO: [llength $new_cells] new cells to place among [llength $released] released ones"

# PLACEMENT

# Each tap starts beside the released register it buffers, so the released net gains only a short branch. The
# placer then spreads the other new cells among the locked released ones by their connections; the clock, reset
# and scan enable pins are still open and pull on nothing.
proc pin_point {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [dict get $::point $inst]
}

set point {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict set point $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The restored read registers are placed first, beside the macro pins they capture, with their tie cells,
# since a read data pin drives its register alone and the rows above the macros are nearly full. They stay
# locked from their first legalization on, so that no later one takes them away from their pins.
set captures {}
foreach inst $new_cells {
    if {![string match {u_banks.capture_*$_DFF_P_} [$inst getName]]} continue
    set pin ""
    foreach iterm [[[$inst findITerm D] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set pin $iterm }
    }
    lassign [pin_point $pin] x y
    foreach cell [list $inst [clock_driver [[$inst findITerm RESET_B] getNet]]] {
        set master [$cell getMaster]
        $cell setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y + 8000}]
        $cell setPlacementStatus PLACED
        lappend captures $cell
    }
}
legalize
foreach cell $captures { $cell setPlacementStatus LOCKED }

foreach inst $released {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
# The placer can diverge among this many fixed cells; the next target density is tried where it does.
set placed ""
foreach density {0.75 0.7 0.8 0.65} {
    if {![catch {global_placement -density $density} message]} {
        set placed $density
        break
    }
    puts "ECO: global placement at a density of $density stopped: $message"
    foreach inst $new_cells {
        if {$inst ni $captures} { $inst setPlacementStatus NONE }
    }
}
if {$placed eq ""} { fail "global placement of the new cells diverged at every density" }
foreach inst $released {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
set taps 0
foreach inst $new_cells {
    if {![string match eco_tap_* [$inst getName]]} continue
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm A1] }
    set driver [clock_driver [$input getNet]]
    set box [$driver getBBox]
    set master [$inst getMaster]
    $inst setLocation [expr {([$box xMin] + [$box xMax] - [$master getWidth]) / 2}] [expr {([$box yMin] + [$box yMax] - [$master getHeight]) / 2}]
    incr taps
}
# The gates on the hold input of the read data registers go beside those registers, and the pixel abort gate
# beside the port buffer, so that the released paths through them gain no wire.
set gates 0
foreach inst $new_cells {
    set name [$inst getName]
    if {[string match eco_read_data_* $name]} {
        set target ""
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} { set target [$iterm getInst] }
        }
    } elseif {$name eq "eco_pixel_abort"} {
        set target [clock_driver [[$inst findITerm A] getNet]]
    } else {
        continue
    }
    set box [$target getBBox]
    set master [$inst getMaster]
    $inst setLocation [expr {([$box xMin] + [$box xMax] - [$master getWidth]) / 2}] [expr {([$box yMin] + [$box yMax] - [$master getHeight]) / 2}]
    incr gates
}

puts "ECO: [llength $new_cells] new cells placed at a density of $placed; [expr {[llength $captures] / 2}] read registers beside their pins, $taps taps and $gates gates moved beside the cells they serve"

legalize

# CLOCK GATE COPIES

# The test module's entry and branch gates and the read registers' gate drive far more registers than the fanout
# limit of eight. Each is copied so that each copy drives at most eight registers, the groups cut in halves across
# their longer side, and each copy stands at its group's centre with a buf_8 that drives the registers. The gate
# alone is weak: with eight registers it was up to 0.8 ns slow, and with three its registers' clock slew reached
# 225 ps at typical, over sign-off's 150 ps. The branch gate's copies at the leaves give every leaf the delay of
# the read registers' gate copies, which share the branches; its copies at the branches' heads come below.
proc split_groups {pins} {
    if {[llength $pins] <= 8} { return [list $pins] }
    set xs [lmap iterm $pins { lindex [pin_point $iterm] 0 }]
    set ys [lmap iterm $pins { lindex [pin_point $iterm] 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -command [list apply {{axis a b} { expr {[lindex [pin_point $a] $axis] - [lindex [pin_point $b] $axis]} }} $axis] $pins]
    # Halves in multiples of eight keep the number of copies at its least.
    set half [expr {8 * ((([llength $pins] + 7) / 8 + 1) / 2)}]
    return [concat [split_groups [lrange $sorted 0 $half-1]] [split_groups [lrange $sorted $half end]]]
}
set point {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict set point $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set clock_gates {}
set entry_gates {}
set macro_gates {}
set branch_gate [$block findInst u_memtest.u_branch_gate.u_cell]
set entry_gate [$block findInst u_memtest.u_entry_gate.u_cell]
if {$branch_gate eq "NULL" || $entry_gate eq "NULL"} { fail "the test module's branch or entry clock gate is missing" }
foreach inst $new_cells {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set gated [[$inst findITerm GCLK] getNet]
    $gated setSigType CLOCK
    set sinks {}
    set on_macros 1
    foreach iterm [$gated getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend sinks $iterm
        if {![[[$iterm getInst] getMaster] isBlock]} { set on_macros 0 }
    }
    # The gate of the macros' BIST clock gets a copy at each macro.
    set groups [expr {$on_macros ? [lmap iterm $sinks { list $iterm }] : [split_groups $sinks]}]
    set group 0
    foreach members $groups {
        if {$group == 0} {
            set gate $inst
        } else {
            set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy_$group"]
            [$gate findITerm GATE] connect [[$inst findITerm GATE] getNet]
            set net [odb::dbNet_create $block "[$inst getName]_copy_${group}_net"]
            $net setSigType CLOCK
            [$gate findITerm GCLK] connect $net
            foreach iterm $members {
                $iterm disconnect
                $iterm connect $net
            }
            lappend new_cells $gate
        }
        set sum_x 0
        set sum_y 0
        foreach iterm $members {
            lassign [pin_point $iterm] x y
            incr sum_x $x
            incr sum_y $y
        }
        set master [$gate getMaster]
        $gate setLocation [expr {$sum_x / [llength $members] - [$master getWidth] / 2}] [expr {$sum_y / [llength $members] - [$master getHeight] / 2}]
        $gate setPlacementStatus PLACED
        # The entry gate's registers take their drive buffer at the end of the entry gate's chain, below.
        if {!$on_macros && $inst ne $entry_gate} {
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] "[$gate getName]_drive"]
            set driven [odb::dbNet_create $block "[$gate getName]_drive_net"]
            $driven setSigType CLOCK
            [$buffer findITerm A] connect [[$gate findITerm GCLK] getNet]
            [$buffer findITerm X] connect $driven
            foreach iterm $members {
                $iterm disconnect
                $iterm connect $driven
            }
            set master [$buffer getMaster]
            $buffer setLocation [expr {$sum_x / [llength $members] - [$master getWidth] / 2}] [expr {$sum_y / [llength $members] - [$master getHeight] / 2}]
            $buffer setPlacementStatus PLACED
            lappend new_cells $buffer
        }
        if {$on_macros} {
            dict set macro_gates $gate [[lindex $members 0] getInst]
        } elseif {$inst eq $entry_gate} {
            lappend entry_gates $gate
        } else {
            lappend clock_gates $gate
        }
        incr group
    }
}

puts "ECO: [llength $clock_gates] clock gate copies on the branches, [llength $entry_gates] entry gate, [dict size $macro_gates] gates for the macros' BIST clocks"
legalize

# CLOCK, RESET AND SCAN ENABLE

proc attach {pins candidates} {
    set room {}
    foreach net $candidates { dict set room $net [expr {8 - [loads $net]}] }
    foreach iterm $pins {
        lassign [pin_point $iterm] x y
        set best ""
        set best_distance 0
        dict for {net free} $room {
            if {$free <= 0} continue
            set driver [clock_driver $net]
            if {$driver eq "NULL"} continue
            lassign [location $driver] driver_x driver_y
            set distance [expr {abs([to_dbu $driver_x] - $x) + abs([to_dbu $driver_y] - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} { fail "no tree net has room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
        $iterm disconnect
        $iterm connect $best
        dict incr room $best -1
        dict set ::touched [$best getName] 1
    }
}

set point {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict set point $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set touched {}

# Every new register takes its clock through a clock gate copy, which joins the tree through a branch below.
foreach inst $new_cells {
    set iterm [$inst findITerm CLK]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL" && $inst ni $clock_gates && $inst ni $entry_gates && ![dict exists $macro_gates $inst]} {
        fail "new register [$inst getName] has no clock gate"
    }
}

# Each BIST clock gate takes its macro's functional clock, the early branch that the macro's hold needs.
dict for {gate macro} $macro_gates {
    set clock [[$macro findITerm A_CLK] getNet]
    [$gate findITerm CLK] connect $clock
    dict set touched [$clock getName] 1
}

# CLOCK BRANCHES

# The test's clock takes its clock where release 1.0's own gate copies do, from the gate feed of their trunk
# region, through one branch of the ECO's own for each region. The branch starts at a tap, a buf_1 beside an
# existing pin of the feed, so that the released net gains one 2.1 fF input on a short stub and the released
# registers keep their arrival. A copy of the branch gate follows the tap, so that the rest of the branch is still
# while ENABLE is clear. A chain of buf_2 stages behind it delays the branch, as release 1.0's balance buffers do,
# and a buf_8 at the leaves' centre drives the leaf buffers and the read registers' gate copies. The entry gate,
# which must run to set ENABLE, stands at the nearest region's tap as a head of its own, with a chain behind it. The released
# arrivals come from release 1.0's extracted parasitics, since placement estimates read them 0.2 ns late. Each pass
# sets a chain's length from the last pass's delays, so that the branch's registers come to the released
# registers' mean; the repair stage sets it again from the routed layout's parasitics.
set released_parasitics [released_parasitics]
proc clock_parasitics {} {
    estimate_parasitics -placement
    read_spef -corner slow $::released_parasitics
    ::clock_arrival::measure clk_core
}

lassign [clock_parasitics] name pins means
set target [dict get $means slow]

# Each leaf goes to the region whose gate feed is nearest along the strip.
set feeds {}
for {set region 0} {[set feed [$block findNet clock_tap_gates_${region}_net]] ne "NULL"} {incr region} {
    dict set feeds $region $feed
}
if {![dict size $feeds]} { fail "release 1.0's trunk has no gate feeds" }
proc nearest_region {iterm} {
    lassign [pin_point $iterm] x y
    set best ""
    dict for {region feed} $::feeds {
        lassign [location [clock_driver $feed]] feed_x feed_y
        set distance [expr {abs([to_dbu $feed_x] - $x)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $region
            set best_distance $distance
        }
    }
    return $best
}
set regions {}
foreach leaf $clock_gates { dict lappend regions [nearest_region [clock_input $leaf]] $leaf }

proc place_at {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {round($x) - [$master getWidth] / 2}] [expr {round($y) - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    dict set ::point $inst [list [expr {round($x)}] [expr {round($y)}]]
}
proc clock_cell {master name input} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    return $inst
}
proc centre {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [pin_point $iterm] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}
proc branch_drive {name master leaves} {
    set drive [odb::dbInst_create $::block [[ord::get_db] findMaster $master] eco_clock_drive_$name]
    set net [odb::dbNet_create $::block eco_clock_drive_${name}_net]
    $net setSigType CLOCK
    [$drive findITerm X] connect $net
    foreach leaf $leaves { [clock_input $leaf] connect $net }
    lappend ::new_cells $drive
    return $drive
}

set branches {}
dict for {region leaves} $regions {
    set feed [dict get $feeds $region]
    lassign [centre [lmap leaf $leaves { clock_input $leaf }]] centre_x centre_y
    # The tap stands at the feed's pin nearest the leaves.
    set sink ""
    foreach iterm [$feed getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [pin_point $iterm] x y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$sink eq "" || $distance < $sink_distance} {
            set sink $iterm
            set sink_distance $distance
        }
    }
    set tap [clock_cell sg13g2_buf_1 eco_clock_tap_$region $feed]
    lassign [pin_point $sink] tap_x tap_y
    place_at $tap $tap_x $tap_y
    set head [odb::dbInst_create $block [$branch_gate getMaster] "[$branch_gate getName]_head_$region"]
    [$head findITerm GATE] connect [[$branch_gate findITerm GATE] getNet]
    set net [odb::dbNet_create $block "[$branch_gate getName]_head_${region}_net"]
    $net setSigType CLOCK
    [$head findITerm GCLK] connect $net
    [$head findITerm CLK] connect [[$tap findITerm X] getNet]
    place_at $head $tap_x $tap_y
    lappend new_cells $head
    set drive [branch_drive $region sg13g2_buf_8 $leaves]
    place_at $drive $centre_x $centre_y
    lappend new_cells $tap
    dict set touched [$feed getName] 1
    dict set branches $region [dict create tap $tap head $head drive $drive gates $leaves stages 5 chain {} x [list $tap_x $centre_x] y [list $tap_y $centre_y]]
}
# The entry gate stands at the tap of the region nearest to its registers, beside that region's branch gate, and
# its chain follows it, so that the chain too is still while the entry gate is closed. Ahead of the gate, the
# chain's four buf_2 stages and its buf_2 drive ran on every cycle and took 0.023 of the 0.057 mW that the ECO's
# clock cells drew on the workload (run 019).
if {[llength $entry_gates] != 1} { fail "the entry gate drives [llength $entry_gates] groups, expected one" }
set entry_registers {}
foreach iterm [[[$entry_gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend entry_registers [$iterm getInst] }
}
if {![llength $entry_registers]} { fail "the entry gate clocks no register" }
lassign [centre [lmap inst $entry_registers { clock_input $inst }]] entry_x entry_y
set entry_region ""
dict for {region branch} $branches {
    lassign [pin_point [[dict get $branch tap] findITerm A]] x y
    if {$entry_region eq "" || abs($x - $entry_x) + abs($y - $entry_y) < $entry_distance} {
        set entry_region $region
        set entry_distance [expr {abs($x - $entry_x) + abs($y - $entry_y)}]
    }
}
set tap [dict get $branches $entry_region tap]
lassign [pin_point [$tap findITerm A]] tap_x tap_y
[$entry_gate findITerm CLK] connect [[$tap findITerm X] getNet]
place_at $entry_gate $tap_x $tap_y
set drive [branch_drive entry sg13g2_buf_8 $entry_registers]
place_at $drive $entry_x $entry_y
dict set branches entry [dict create tap $tap head $entry_gate drive $drive gates [list $drive] stages 5 chain {} x [list $tap_x $entry_x] y [list $tap_y $entry_y]]
puts "ECO: [expr {[dict size $branches] - 1}] gated branches, and the entry gate with its chain at the tap of region $entry_region"

# The reset and scan enable trees were buffered to the fanout limit, so the new pins come in groups of eight
# along the strip, each behind a buffer of its own on the nearest net that has room.
# The core reset tree starts behind the synchronizer's scan bypass; its root is found from a released core
# register's reset pin, up through the tree's buffers.
set reset_net ""
foreach inst $released {
    if {[string match {u_reg_file.perform$*} [$inst getName]]} { set reset_net [[$inst findITerm RESET_B] getNet] }
}
if {$reset_net eq ""} { fail "the register file's perform register is missing" }
while {1} {
    set driver [clock_driver $reset_net]
    if {$driver eq "NULL" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} break
    set reset_net [[$driver findITerm A] getNet]
}
puts "ECO: core reset tree rooted at [$reset_net getName], driven by [[clock_driver $reset_net] getName]"
foreach {label root pin} [list reset $reset_net RESET_B scan_enable [$block findNet scan_en] SCE] {
    set pins {}
    foreach inst $new_cells {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} { lappend pins $iterm }
    }
    set pins [lsort -command {apply {{a b} {expr {[lindex [pin_point $a] 0] - [lindex [pin_point $b] 0]}}}} $pins]
    set groups 0
    for {set first 0} {$first < [llength $pins]} {incr first 8} {
        set group [lrange $pins $first [expr {$first + 7}]]
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $group {
            lassign [pin_point $iterm] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set x [microns [expr {$sum_x / [llength $group]}]]
        set y [microns [expr {$sum_y / [llength $group]}]]
        set name "eco_${label}_$groups"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
        set master [$buffer getMaster]
        $buffer setLocation [expr {[to_dbu $x] - [$master getWidth] / 2}] [expr {[to_dbu $y] - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        dict set point $buffer [list [to_dbu $x] [to_dbu $y]]
        lappend new_cells $buffer
        set output [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm X] connect $output
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $output
        }
        attach [list [$buffer findITerm A]] [tree_nets $root]
        dict set touched ${name}_net 1
        incr groups
    }
    puts "ECO: [llength $pins] $label pins joined to the $label tree behind $groups buffers"
}

# The chain between the branch's head and its drive buffer, its stages spread evenly along the way.
proc build_chain {name} {
    set branch [dict get $::branches $name]
    foreach inst [dict get $branch chain] {
        set net [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    set drive [dict get $branch drive]
    set input [$drive findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    lassign [dict get $branch x] from_x to_x
    lassign [dict get $branch y] from_y to_y
    set stages [dict get $branch stages]
    set previous [[clock_output [dict get $branch head]] getNet]
    set chain {}
    for {set stage 0} {$stage < $stages} {incr stage} {
        set inst [clock_cell sg13g2_buf_2 eco_clock_branch_${name}_$stage $previous]
        set share [expr {($stage + 1.0) / ($stages + 1)}]
        place_at $inst [expr {$from_x + $share * ($to_x - $from_x)}] [expr {$from_y + $share * ($to_y - $from_y)}]
        lappend chain $inst
        set previous [[$inst findITerm X] getNet]
    }
    $input connect $previous
    dict set ::branches $name chain $chain
}

set measured {}
foreach pass {first second third fourth} {
    dict for {name branch} $measured {
        lassign $branch stages step registers_mean
        dict set branches $name stages [expr {max(0, $stages + round(($target - $registers_mean) / $step))}]
    }
    foreach name [dict keys $branches] { build_chain $name }
    clock_parasitics
    dict for {name branch} $branches {
        set arrivals [branch_arrivals [dict get $branch gates]]
        set stages [dict get $branch stages]
        set chain_start [slow_arrival [clock_output [dict get $branch head]]]
        set chain_end [slow_arrival [[dict get $branch drive] findITerm A]]
        puts [format "ECO: %s pass, branch %s, %d leaves, head at %.3f ns, %d chain stages to %.3f ns, %d registers at %.3f to %.3f ns, the mean %.3f ns" \
            $pass $name [llength [dict get $branch gates]] [expr {1e9 * $chain_start}] $stages [expr {1e9 * $chain_end}] [llength $arrivals] \
            [expr {1e9 * [tcl::mathfunc::min {*}$arrivals]}] [expr {1e9 * [tcl::mathfunc::max {*}$arrivals]}] [expr {1e9 * $target}]]
        # A stage with its share of the wire takes about 0.1 ns, which the first measure refines.
        set step [expr {$stages ? ($chain_end - $chain_start) / $stages : 0.1e-9}]
        dict set measured $name [list $stages $step [mean $arrivals]]
    }
}
dict for {name branch} $branches {
    lappend new_cells {*}[dict get $branch chain]
}

# SCAN CHAIN

proc output_buffer {index} {
    foreach iterm [[[$::block findBTerm "scan_out\[$index\]"] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    fail "scan_out\[$index\] has no driver"
}

proc chain_length {index} {
    set output [output_buffer $index]
    set net [[$output findITerm A] getNet]
    set length 0
    while {$net ne "NULL"} {
        set driver [clock_driver $net]
        if {$driver eq "NULL"} break
        if {[$driver findITerm SCD] ne "NULL"} {
            incr length
            set net [[$driver findITerm SCD] getNet]
        } elseif {[$driver findITerm A] ne "NULL"} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    return $length
}
# The new registers are shared among the ends of the eight core chains, so that the chains stay even: each chain
# takes its share in a nearest-neighbour order from its last flop, the chains taking turns.
set flops {}
foreach inst $new_cells {
    if {[$inst findITerm SCD] ne "NULL"} { lappend flops $inst }
}
set total [llength $flops]
for {set index 0} {$index < 8} {incr index} {
    set length($index) [chain_length $index]
    incr total $length($index)
}
set share [expr {($total + 7) / 8}]
set remaining $flops
set chains {}
for {set index 0} {$index < 8} {incr index} {
    set output [output_buffer $index]
    set tail_net($index) [[$output findITerm A] getNet]
    set last($index) [clock_driver $tail_net($index)]
    set end($index) [dict get $point $last($index)]
    set order($index) {}
    lappend chains $index
}
while {[llength $remaining]} {
    set open_chains {}
    foreach index $chains {
        if {$length($index) + [llength $order($index)] < $share} { lappend open_chains $index }
    }
    if {![llength $open_chains]} { fail "the chains have no room left for [llength $remaining] registers" }
    foreach index $open_chains {
        if {![llength $remaining]} break
        lassign $end($index) x y
        set best 0
        set best_distance -1
        foreach inst $remaining position [lsearch -all $remaining *] {
            lassign [dict get $point $inst] inst_x inst_y
            set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $position
                set best_distance $distance
            }
        }
        set inst [lindex $remaining $best]
        lappend order($index) $inst
        set remaining [lreplace $remaining $best $best]
        set end($index) [dict get $point $inst]
    }
}

# A buffer at each end keeps the released nets short: one beside the old last flop, one beside the port buffer.
proc chain_buffer {name input near} {
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_buf_1] $name]
    set master [$buffer getMaster]
    lassign [dict get $::point $near] x y
    $buffer setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
    $buffer setPlacementStatus PLACED
    dict set ::point $buffer [list $x $y]
    lappend ::new_cells $buffer
    [$buffer findITerm A] connect $input
    set net [odb::dbNet_create $::block ${name}_net]
    [$buffer findITerm X] connect $net
    dict set ::touched ${name}_net 1
    return $net
}

foreach index $chains {
    if {![llength $order($index)]} {
        puts "ECO: chain $index keeps its $length($index) flops"
        continue
    }
    set output [output_buffer $index]
    [$output findITerm A] disconnect
    set previous [chain_buffer eco_scan_head_$index $tail_net($index) $last($index)]
    foreach inst $order($index) {
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
        dict set touched [$previous getName] 1
    }
    [$output findITerm A] connect [chain_buffer eco_scan_tail_$index $previous $output]
    dict set touched [$tail_net($index) getName] 1
    puts "ECO: chain $index takes [llength $order($index)] new registers after its $length($index) flops"
}

# REPAIR

# The new nets run along the strip, and a weak gate on a long one read up to 1 ns slower extracted than its
# estimate, so their slew is held to 1.0 ns here, well inside the library's 2.5 ns. The longest wire is the
# resizer's own best repeater distance for these buffers (RSZ-0065 gives 1,388 um), which keeps the buffer count
# down. scan_en is freed for the repair as in the released flow.
hold_released
set capture_masters [lmap cell $captures { $cell getMaster }]
set_max_transition 1.0 [current_design]
estimate_parasitics -placement
# The repeaters of the long nets stay at buf_4 and below: buf_8 repeaters made more than a quarter of the ECO's
# area. Delay cells are no repeaters.
unset_case_analysis [get_ports scan_en]
set repeaters_left_out [get_lib_cells {sg13g2_buf_8 sg13g2_buf_16 sg13g2_dlygate*}]
set_dont_use $repeaters_left_out
repair_design -max_wire_length 1400 -slew_margin 20 -cap_margin 20
unset_dont_use $repeaters_left_out
set_case_analysis 0 [get_ports scan_en]
# The restored read registers are locked beside their pins and keep their size, so that they still fit there.
foreach cell $captures master $capture_masters {
    if {[$cell getMaster] ne $master} { $cell swapMaster $master }
}
legalize
free_released

foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
foreach name [read_list $build_dir/nets_touched.txt] { dict set touched $name 1 }
write_list $build_dir/nets_touched_place.txt [dict keys $touched]
# MACRO OUTPUT LOADS

# Each macro output that drives a new cell, with its load. A macro output pin is limited to 64 fF; signoff's
# electrical check judges the routed load, and this is the placement estimate.
estimate_parasitics -placement
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} continue
        set new_load 0
        foreach load [$net getITerms] { if {[$load isInputSignal] && [eco_cell [$load getInst]]} { set new_load 1 } }
        if {!$new_load} continue
        set sta_net [sta::find_net [plain [$net getName]]]
        if {$sta_net eq "NULL" || $sta_net eq ""} { fail "no timing net for [$net getName]" }
        set load [expr {1e15 * [$sta_net capacitance [sta::cmd_scene] max]}]
        puts [format "ECO: macro output %s/%s, %d loads, %.1f fF" [$macro getName] [[$iterm getMTerm] getName] [loads $net] $load]
    }
}

check_placement -verbose
save_stage place
