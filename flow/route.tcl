source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]

set ::clock_tree_built 1
load_stage cts
scale_estimates
set block [ord::get_db_block]

proc reroute_moved {} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
}

# GLOBAL ROUTE

# The same adjustments as the estimate at placement. The tracks were set to the cell grid at the floorplan.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_report_file $build_dir/reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing global_route

# CLOCK BALANCE

# The leaf trees were balanced on placement estimates. Routed clock wires differ from those, so the balance is
# done again on the global routes. A whole global route takes seconds here, and the incremental one crashed on
# the new clock nets (signal 11 in GlobalRouter::addDirtyNet), so each round routes afresh.
balance_leaf_trees clock_route_balance {
    detailed_placement
    global_route -congestion_report_file $build_dir/reports/route_congestion.rpt
    estimate_parasitics -global_routing
}

# SRAM CLOCK LEAD

# The balance moves the register mean later, while the SRAM branch keeps its delay. Buffers go in front of the
# branch until its lead on the mean is back inside the plan's 0.6 to 1.0 ns. Global routes read this lead about
# 0.1 ns longer than the routed layout does, hence the aim of 1.05 ns here.
proc sram_lead {} {
    lassign [::clock_arrival::measure clk_core] name pins means
    set leads {}
    foreach inst [sram_instances] {
        set vertex [lindex [[sta::find_pin "[$inst getName]/A_CLK"] vertices] 0]
        lappend leads [expr {1e9 * ([dict get $means slow] - [dict get [::clock_arrival::at_vertex $vertex rise] clk_core slow])}]
    }
    return [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}]
}

# The delay goes in front of the branch buffer, which keeps driving the long runs to the macros.
set branch [$block findInst clock_sram_branch]
for {set step 1} {$step <= 4 && [sram_lead] > 1.05} {incr step} {
    set input [$branch findITerm A]
    lassign [location $branch] x y
    set delayed [clock_buffer clock_sram_delay_$step sg13g2_buf_2 [$input getNet] $x [expr {$y + 4.0}]]
    $input disconnect
    $input connect $delayed
    detailed_placement
    global_route -congestion_report_file $build_dir/reports/route_congestion.rpt
    estimate_parasitics -global_routing
}
puts [format "SRAM clock lead at the slow corner on global routes: %.3f ns after %d delay buffers" [sram_lead] [expr {$step - 1}]]

# After repeated routes the estimator reports an inconsistent state (EST-0104) in the next repair, unless the
# parasitics are estimated once from placement first.
estimate_parasitics -placement
estimate_parasitics -global_routing
report_clock_tree global_route

# REPAIR ON GLOBAL ROUTES

# Global routes read worse than the placement estimate on long nets, so setup is repaired again here, then
# hold, which the longer wires may have changed. Extracted long nets read up to 0.4 ns slower than their global
# routes, hence the setup margin.
repair_nets
reroute_moved
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.4 -max_passes 10
reroute_moved
estimate_parasitics -global_routing
set hold_before [rsz::hold_buffer_count]
repair_hold
set hold_buffers [expr {[rsz::hold_buffer_count] - $hold_before}]
puts "Hold buffers inserted at global route: $hold_buffers"
reroute_moved
global_connect
estimate_parasitics -global_routing
report_stage_timing global_route_repaired

# ANTENNAS

repair_antennas -iterations 5
check_placement -verbose
global_connect

# DETAILED ROUTE

set drc_report $build_dir/reports/route_drc.rpt
set start [clock seconds]
detailed_route -output_drc $drc_report -verbose 1
puts "Detailed route took [expr {[clock seconds] - $start}] s"

# Each repair reroutes the nets that got a diode, so the loop is short.
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
    incr antenna_rounds
    repair_antennas
    detailed_route -output_drc $drc_report -verbose 1
}
set antenna_nets [check_antennas -report_file $build_dir/reports/route_antennas.txt]

# FILL

# Plain fill cells only, because the kit's decap cells break Metal1 spacing (M1.b) beside their neighbours.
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

# Extraction drops the router's patches from the database in memory, so it follows the save.
read_extracted $build_dir/final {slow fast}
report_stage_timing route
report_clock_tree route
report_macro_pins route [rsz::hold_buffer_count]

set channel [open $drc_report]
set markers [llength [regexp -all -inline -line {^\s*violation type:} [read $channel]]]
close $channel
set cells 0
set fill 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] eq "CORE_SPACER"} { incr fill } else { incr cells }
}
write_report route_summary.txt [list \
    "Routed layout" \
    "  global route: finished without overflow (it stops on overflow otherwise)" \
    "  router markers after the last detailed route: $markers" \
    "  nets with antenna violations: $antenna_nets after $antenna_rounds repair rounds after detailed routing" \
    "  hold buffers inserted at global route: $hold_buffers" \
    "  standard cells without fill: $cells, fill cells: $fill"]
