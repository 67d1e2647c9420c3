source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow backend.tcl]
source [file join [file dirname [info script]] common.tcl]

read_db $release_dir/final.odb
set block [ord::get_db_block]
set released [llength [$block getInsts]]
write_list $build_dir/released_cells.txt [lmap inst [$block getInsts] { $inst getName }]
write_list $build_dir/released_nets.txt [lmap net [$block getNets] { $net getName }]
load_released

# RELEASED PATHS NEAR THE WORST SETUP

# The routing stages keep new wires off the tracks beside release 1.0's clock nets and beside the nets of its
# paths within 0.3 ns of its worst setup at func slow, which are read here before anything changes. Sign-off's
# worst is +0.125 ns, and this extraction reads up to 0.035 ns apart from it, so every path up to 0.5 ns counts,
# each endpoint with its paths from every startpoint.
set ::clock_tree_built 1
read_views
read_constraints func
read_spef -corner slow [released_parasitics]
set worst [slack_ns [lindex [find_timing_paths -scenes slow -path_delay max -sort_by_slack] 0]]
set window 0.5
set protected {}
foreach net [$block getNets] { if {[$net getSigType] eq "CLOCK"} { dict set protected [$net getName] 1 } }
set clock_nets [dict size $protected]
set paths 0
foreach path [find_timing_paths -scenes slow -path_delay max -slack_max $window -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
    incr paths
    foreach point [[$path path] pins] {
        set pin [sta::sta_to_db_pin $point]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
        dict set protected [[$pin getNet] getName] 1
    }
}
write_list $build_dir/protected_nets.txt [dict keys $protected]
puts [format "ECO: worst setup of release 1.0 %.3f ns; %d clock nets and %d nets of %d paths up to %.1f ns protected" \
    $worst $clock_nets [expr {[dict size $protected] - $clock_nets}] $paths $window]

# FILL

# The fill cells go, so that the new cells find room; the route stage fills the rows again.
set fill_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} { lappend fill_names [$inst getName] }
}
remove_fillers
puts "ECO: [llength $fill_names] fill cells removed"

# REGISTERS OF THE RELEASE

# Register names are kept from synthesis, so each register the patch reads is found by its name before the '$'.
set registers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set mark [string first {$} $name]
    if {$mark > 0 && [[$inst getMaster] findMTerm Q] ne "NULL"} { dict set registers [plain [string range $name 0 $mark-1]] $inst }
}

proc register_output {name} {
    if {![dict exists $::registers $name]} { fail "no released register $name" }
    set net [[[dict get $::registers $name] findITerm Q] getNet]
    if {$net eq "NULL"} { fail "register $name drives nothing" }
    return $net
}

# PATCH INPUTS

# Inputs of the test module and the released registers that drive them.
set sources [dict create perform u_reg_file.perform access_write u_reg_file.access_write pass_busy u_banks.pass_busy \
    read_request u_records.read_request flight_macro u_records.flight_macro flight_capture u_records.flight_capture]
for {set bit 0} {$bit < 8} {incr bit} { dict set sources "access_address\[$bit\]" "u_reg_file.access_address\[$bit\]" }
for {set bit 0} {$bit < 16} {incr bit} { dict set sources "access_data\[$bit\]" "u_reg_file.access_data\[$bit\]" }
for {set bit 0} {$bit < 9} {incr bit} {
    dict set sources "fetch_pointer\[$bit\]" "u_records.fetch_pointer\[$bit\]"
    dict set sources "commit_pointer\[$bit\]" "u_records.commit_pointer\[$bit\]"
}

# The clock, reset and scan enable pins of new registers stay open here; the place stage joins them to the trees
# nearby once the registers have their places.

# Nets whose pins change lose their wires; the route stage routes them again.
set touched {}
proc touch {net} {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    dict set ::touched [$net getName] 1
}

# READ REGISTERS

set new_registers {}

# Synthesis dropped the read registers of bank bits that no unit of the release reads (bits 32 to 45 and 47). The
# test reads every bit, so they come back beside their macros, as scan flops without reset like the others.
set added 0
foreach bank {a b} {
    set macro [$block findInst u_banks.u_bank_$bank.u_macro]
    for {set bit 0} {$bit < 48} {incr bit} {
        set register "u_banks.capture_$bank\[$bit\]"
        if {[dict exists $registers $register]} continue
        set output [$macro findITerm "A_DOUT\[$bit\]"]
        if {[$output getNet] eq "NULL"} { $output connect [odb::dbNet_create $block [escaped "u_banks.bank_${bank}_data\[$bit\]"]] }
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_sdfrbpq_1] [escaped "$register\$_DFF_P_"]]
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] [escaped "$register\$_DFF_P__tie"]]
        set tie_net [odb::dbNet_create $block [escaped "$register\$_DFF_P__tie_net"]]
        [$tie findITerm L_HI] connect $tie_net
        [$inst findITerm RESET_B] connect $tie_net
        [$inst findITerm D] connect [$output getNet]
        [$inst findITerm Q] connect [odb::dbNet_create $block [escaped $register]]
        dict set registers $register $inst
        lappend new_registers $inst
        incr added 2
    }
}
puts "ECO: [expr {$added / 2}] read registers of the banks restored"

# They are exactly the read registers of the entry bits that only the memory test reads, which the patch clocks
# through a clock gate of their own.
set expected {}
foreach bank {a b} {
    foreach bit {32 33 34 35 36 37 38 39 40 41 42 43 44 45 47} { lappend expected "u_banks.capture_$bank\[$bit\]\$_DFF_P_" }
}
if {[lsort [lmap inst $new_registers { $inst getName }]] ne [lsort [lmap name $expected { escaped $name }]]} {
    fail "the restored read registers are not those of bank bits 32 to 45 and 47"
}

# PATCH CELLS

source $patch_cells
set inputs {}
set outputs {}
foreach {direction port} $patch_ports {
    if {$direction eq "input"} { lappend inputs $port } else { lappend outputs $port }
}

# ABC's buffers are dropped as in the released flow (REMOVE_ABC_BUFFERS); repair buffers the nets again.
set alias {}
foreach {name master pins} $patch_cells {
    if {[string match sg13g2_buf_* $master]} { dict set alias [dict get $pins X] [dict get $pins A] }
}
# A released register that the patch reads gets one buffer beside it, which drives every new load. The released
# net then changes by one short branch, and repair acts on the new nets alone.
proc tap_input {register_name} {
    set register [dict get $::registers $register_name]
    set source [register_output $register_name]
    if {$register in $::new_registers} { return $source }
    set room ""
    foreach net [tree_nets $source] {
        if {[loads $net] < 8} {
            set room $net
            break
        }
    }
    # A register already at the fanout limit hands one of its loads to a buffer of its own.
    if {$room eq ""} {
        set moved ""
        foreach iterm [$source getITerms] {
            if {[$iterm isInputSignal]} { set moved $iterm }
        }
        set index [dict size $::taps]
        touch $source
        set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_buf_2] "eco_tap_${index}_released"]
        set room [odb::dbNet_create $::block "eco_tap_${index}_released_net"]
        $moved disconnect
        $moved connect $room
        [$buffer findITerm A] connect $source
        [$buffer findITerm X] connect $room
        incr ::added
    }
    touch $room
    return $room
}

proc tap {name} {
    if {[dict exists $::taps $name]} { return [dict get $::taps $name] }
    set input [tap_input [dict get $::sources $name]]
    set index [dict size $::taps]
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_buf_2] "eco_tap_$index"]
    set output [odb::dbNet_create $::block "eco_tap_${index}_net"]
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    incr ::added
    dict set ::taps $name $output
    return $output
}

# The selected read word is an OR of the four read registers, each ANDed with its macro's select. Each bit is a
# chain of gates beside the read registers, from queue high in the east to bank A in the west, so that one net
# a bit runs from macro to macro and on to the register file: an and2 at queue high, an a21o at each other macro.
proc read_chain {bit} {
    set name "macro_word\[$bit\]"
    if {[dict exists $::taps $name]} { return [dict get $::taps $name] }
    set links {}
    if {$bit < 32} { lappend links "u_records.capture\[[expr {$bit + 32}]\]" 3 "u_records.capture\[$bit\]" 2 }
    lappend links "u_banks.capture_b\[$bit\]" 1 "u_banks.capture_a\[$bit\]" 0
    set chain ""
    foreach {register select} $links {
        set input [tap_input $register]
        set index [dict size $::taps]
        set master [expr {$chain eq "" ? "sg13g2_and2_1" : "sg13g2_a21o_1"}]
        set gate [odb::dbInst_create $::block [[ord::get_db] findMaster $master] "eco_tap_$index"]
        set output [odb::dbNet_create $::block "eco_tap_${index}_net"]
        if {$chain eq ""} {
            [$gate findITerm A] connect $input
            [$gate findITerm B] connect [patch_net "read_select\[$select\]"]
        } else {
            [$gate findITerm A1] connect $input
            [$gate findITerm A2] connect [patch_net "read_select\[$select\]"]
            [$gate findITerm B1] connect $chain
        }
        [$gate findITerm X] connect $output
        incr ::added
        dict set ::taps "$register $select" $output
        set chain $output
    }
    dict set ::taps $name $chain
    return $chain
}
set taps {}

proc patch_net {name} {
    while {[dict exists $::alias $name]} { set name [dict get $::alias $name] }
    if {$name in {clk rst_n scan_en}} { return "" }
    if {[regexp {^macro_word\[(\d+)\]$} $name -> bit]} { return [read_chain $bit] }
    if {$name in $::inputs} { return [tap $name] }
    if {[string match CONSTANT* $name]} { fail "the patch has a constant input, which it should not" }
    set net [$::block findNet [escaped "$::patch_prefix$name"]]
    if {$net eq "NULL"} { set net [odb::dbNet_create $::block [escaped "$::patch_prefix$name"]] }
    return $net
}

foreach {name master pins} $patch_cells {
    if {[string match sg13g2_buf_* $master]} continue
    if {[dict exists $scan_twins $master]} { set master [dict get $scan_twins $master] }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [escaped "$patch_prefix$name"]]
    if {$inst eq "NULL"} { fail "could not create $patch_prefix$name ($master)" }
    foreach {pin net} $pins {
        set net [patch_net $net]
        if {$net ne ""} { [$inst findITerm $pin] connect $net }
    }
    incr added
}
puts "ECO: $added cells of the test module added, [dict size $alias] synthesis buffers dropped"


# READ REGISTER CLOCK GATE

# The restored read registers take their clock through a gate that opens from the edge on which ACTIVE rises.
# Its clock and scan enable pins are joined in the place stage, as those of the test module's gates.
set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_slgcp_1] u_banks.u_capture_gate.u_cell]
set gated [odb::dbNet_create $block u_banks.capture_clk]
$gated setSigType CLOCK
[$gate findITerm GATE] connect [patch_net capture_enable]
[$gate findITerm GCLK] connect $gated
foreach inst $new_registers { [$inst findITerm CLK] connect $gated }
incr added

# PIXEL PORT GATE

# One gate behind the pix_abort port buffer feeds every former load of that buffer, the lanes, their clock gate
# enables and the frame-start strobe, with pix_abort or the test module's hold.
set port_buffer [[lindex [[[$block findBTerm pix_abort] getNet] getITerms] 0] getInst]
set abort_net [[$port_buffer findITerm X] getNet]
set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_or2_2] eco_pixel_abort]
set gated_net [odb::dbNet_create $block eco_pixel_abort_net]
foreach iterm [$abort_net getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $gated_net
    }
}
[$gate findITerm A] connect $abort_net
[$gate findITerm B] connect [patch_net hold_pixels]
[$gate findITerm X] connect $gated_net
touch $abort_net
touch $gated_net
incr added

# READ DATA

# The released read register loads read_value on a read and holds otherwise, through an o21ai whose A1 input is
# the inverted register output. The test module's read data joins on that hold input, one cycle after the load:
# a nor2b of read_extra and the inverted output takes the place of the inverter there, so the load path through
# B1 keeps its gates and loads.
for {set bit 0} {$bit < 32} {incr bit} {
    set register [dict get $registers "u_reg_file.core_rdata\[$bit\]"]
    set output [[$register findITerm Q] getNet]
    set hold ""
    foreach iterm [[[$register findITerm D] getNet] getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach input [[$iterm getInst] getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            set driver [clock_driver [$input getNet]]
            if {$driver ne "NULL" && [string match sg13g2_inv_* [[$driver getMaster] getName]] && [[$driver findITerm A] getNet] eq $output} {
                lappend hold $input
            }
        }
    }
    if {[llength $hold] != 1} { fail "u_reg_file.core_rdata\[$bit\] has no single hold input at its D gate" }
    set inverted [$hold getNet]
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_nor2b_1] "eco_read_data_$bit"]
    set new_net [odb::dbNet_create $block "eco_read_data_${bit}_net"]
    $hold disconnect
    $hold connect $new_net
    [$gate findITerm A] connect [patch_net "read_extra\[$bit\]"]
    [$gate findITerm B_N] connect $inverted
    [$gate findITerm Y] connect $new_net
    touch $inverted
    touch $new_net
    incr added
}

# BANK CHOICE

# The next frame's first word can leave in the cycle of the swap, so the banks' control and address pins take
# bank_a_filling's next value in place of its output. Each gate of those pins' cones that reads the register's
# output tree reads that value instead, or its inverse where the tree had inverted the output. The register's own
# D net comes 2.5 ns late through the swap's buffer tree, so the value is formed again, beside the registers.
set filling [dict get $registers u_banks.bank_a_filling]
set swap_gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_nor2b_1] eco_bank_swap]
set swap_net [odb::dbNet_create $block eco_bank_swap_net]
[$swap_gate findITerm A] connect [tap_input u_banks.pass_busy]
[$swap_gate findITerm B_N] connect [tap_input u_profile.done_delay\[4\]]
[$swap_gate findITerm Y] connect $swap_net
set next_gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_xor2_1] eco_bank_next]
set next_state [odb::dbNet_create $block eco_bank_next_net]
[$next_gate findITerm A] connect [tap_input u_banks.bank_a_filling]
[$next_gate findITerm B] connect $swap_net
[$next_gate findITerm X] connect $next_state
incr added 2
proc driven_net {inst} {
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getNet] } }
    return NULL
}
proc net_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    return ""
}
set polarity [dict create [[$filling findITerm Q] getNet] 0]
set tree_cells {}
set tree [dict keys $polarity]
for {set index 0} {$index < [llength $tree]} {incr index} {
    set net [lindex $tree $index]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv)_} $master -> kind]} continue
        set output [driven_net [$iterm getInst]]
        dict set polarity $output [expr {[dict get $polarity $net] ^ ($kind eq "inv")}]
        dict set tree_cells [[$iterm getInst] getName] 1
        lappend tree $output
    }
}

set bank_pins {}
foreach bank {a b} {
    set macro [$block findInst u_banks.u_bank_$bank.u_macro]
    foreach pin {A_MEN A_WEN A_REN A_ADDR[0] A_ADDR[1] A_ADDR[2] A_ADDR[3] A_ADDR[4] A_ADDR[5] A_ADDR[6] A_ADDR[7]} {
        lappend bank_pins [$macro findITerm $pin]
    }
}
set cone {}
set pending [lmap iterm $bank_pins { $iterm getNet }]
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $polarity $net]} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $cone [$inst getName]] || [$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} continue
        dict set cone [$inst getName] $inst
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend pending [$input getNet] }
        }
    }
}

# Every gate that the change reaches must drive the banks' pins alone.
set moved {}
set changed {}
foreach inst [dict values $cone] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [dict exists $polarity [$iterm getNet]]} {
            lappend moved $iterm
            if {$inst ni $changed} { lappend changed $inst }
        }
    }
}
if {![llength $moved]} { fail "no gate of the banks' pin cones reads u_banks.bank_a_filling" }
for {set index 0} {$index < [llength $changed]} {incr index} {
    set inst [lindex $changed $index]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal] || $load in $bank_pins} continue
            set next [$load getInst]
            if {![dict exists $cone [$next getName]]} { fail "[$inst getName] of the banks' pin cones also drives [$next getName]" }
            if {$next ni $changed} { lappend changed $next }
        }
    }
}

# A buffer or inverter of the tree whose every load moves takes the new value at its own input instead, so that
# none of them is left driving nothing.
set exclusive {}
proc exclusive_net {net} {
    if {[dict exists $::exclusive $net]} { return [dict get $::exclusive $net] }
    set result 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $::cone [$inst getName]]} continue
        if {[dict exists $::tree_cells [$inst getName]] && [exclusive_net [driven_net $inst]]} continue
        set result 0
    }
    dict set ::exclusive $net $result
    return $result
}
set inputs_moved {}
foreach iterm $moved {
    while {[exclusive_net [$iterm getNet]]} {
        set driver [net_driver [$iterm getNet]]
        if {$driver eq "" || ![dict exists $tree_cells [$driver getName]]} break
        set iterm [$driver findITerm A]
    }
    if {$iterm ni $inputs_moved} { lappend inputs_moved $iterm }
}
set moved $inputs_moved

# The choice nets are new, so they are buffered here to the fanout limit of eight, loads grouped from west to
# east; the place stage's repair cannot buffer in front of released loads.
proc choice_cell {master name input} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $::block ${name}_net]
    [$inst findITerm A] connect $input
    [$inst findITerm [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]] connect $net
    incr ::added
    return $net
}
set sides {0 {} 1 {}}
foreach iterm $moved {
    touch [$iterm getNet]
    dict lappend sides [dict get $polarity [$iterm getNet]] [list $iterm [lindex [[$iterm getInst] getLocation] 0]]
}
foreach {inverted master name} {0 sg13g2_buf_4 eco_bank_choice 1 sg13g2_inv_4 eco_bank_choice_inverted} {
    set loads [lsort -integer -index 1 [dict get $sides $inverted]]
    if {![llength $loads]} continue
    set root [choice_cell $master $name $next_state]
    set groups [expr {([llength $loads] + 7) / 8}]
    for {set group 0} {$group < $groups} {incr group} {
        set driver $root
        if {$groups > 1} { set driver [choice_cell sg13g2_buf_4 ${name}_$group $root] }
        foreach load [lrange $loads [expr {$group * 8}] [expr {$group * 8 + 7}]] {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $driver
        }
    }
}
foreach name [dict keys $tree_cells] {
    if {![loads [driven_net [$block findInst $name]]]} { fail "$name of bank_a_filling's output tree is left driving nothing" }
}
puts "ECO: [llength $moved] inputs moved to bank_a_filling's next value for [dict size $cone] gates in the banks' pin cones, [llength $changed] of them changed"

# BIST PORTS

# Each BIST pin was tied low by a tie cell of its own. The tie cells go, the mask pins join the functional mask's
# tie-high nets and the rest, the BIST clock among them, take the test module's outputs.
set removed {}
proc untie {iterm} {
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ne "sg13g2_tielo" || [llength [$net getITerms]] != 2} {
        fail "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not on a tie cell of its own"
    }
    lappend ::removed [$driver getName]
    $iterm disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
}

set macro_order {u_banks.u_bank_a.u_macro u_banks.u_bank_b.u_macro u_records.u_queue_low.u_macro u_records.u_queue_high.u_macro}
foreach name $macro_order index {0 1 2 3} {
    set macro [$block findInst $name]
    set width [expr {[string match *256x48* [[$macro getMaster] getName]] ? 48 : 32}]
    set connections [list A_BIST_EN test_active A_BIST_MEN "test_enable\[$index\]" A_BIST_WEN test_write A_BIST_REN test_read]
    for {set bit 0} {$bit < 8} {incr bit} { lappend connections "A_BIST_ADDR\[$bit\]" "test_address\[$bit\]" }
    for {set bit 0} {$bit < $width} {incr bit} { lappend connections "A_BIST_DIN\[$bit\]" "test_data\[$bit\]" }
    foreach {pin port} $connections {
        set iterm [$macro findITerm $pin]
        untie $iterm
        $iterm connect [patch_net $port]
    }
    untie [$macro findITerm A_BIST_CLK]
    [$macro findITerm A_BIST_CLK] connect [patch_net bist_clock]
    for {set bit 0} {$bit < $width} {incr bit} {
        set iterm [$macro findITerm "A_BIST_BM\[$bit\]"]
        untie $iterm
        set mask [[$macro findITerm "A_BM\[$bit\]"] getNet]
        $iterm connect $mask
        touch $mask
    }
}
puts "ECO: [llength $removed] tie cells of the BIST pins removed"

# Every output of the test module must now drive something, and every new net must have a driver.
foreach port $outputs {
    set net [patch_net $port]
    if {[llength [$net getITerms]] < 2} { fail "test module output $port drives nothing" }
}
foreach net [$block getNets] {
    if {![eco_net $net]} continue
    set drivers 0
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { incr drivers } }
    if {$drivers != 1} { fail "net [$net getName] has $drivers drivers" }
    touch $net
}

write_list $build_dir/fill_removed.txt $fill_names
write_list $build_dir/cells_removed.txt $removed
write_list $build_dir/nets_touched.txt [dict keys $touched]
puts "ECO: $added cells added, [llength $removed] removed, [dict size $touched] nets to route, $released cells before"
save_stage netlist
