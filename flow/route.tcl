source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] backend.tcl]

set ::clock_tree_built 1
load_stage cts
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
if {$markers} { fail "the router left $markers markers" }
