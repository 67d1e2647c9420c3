source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow backend.tcl]
source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage joined
read_sdc $project_root/eco/memtest.sdc
scale_estimates
set block [ord::get_db_block]
load_released
free_released

# GLOBAL ROUTE

# The same layer adjustments as the released route stage, on the tracks of its floorplan.
set_layer_adjustments
set blockages [protect_wires [protected_nets]]
# Global routing leaves the detailed wires of the released nets alone; it gives every net its guides and the
# estimates for repair. A whole global route takes seconds here, and it stops the stage if it leaves overflow.
global_route -congestion_report_file $build_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing eco_global_route

# REPAIR ON GLOBAL ROUTES

hold_released

# Setup first, then hold, which the new long nets to the macros and the read registers may need. The test
# module's read decode read 0.7 ns slower extracted than on its global routes, three times the released flow's
# gap, so setup is repaired to a margin of 1.2 ns; the hold margin is the released one. Removing a buffer,
# cloning a gate, splitting its loads or swapping its pins can move a pin of a held released net, which stops
# the resizer (ODB-0372, ODB-0373), so only sizing and new buffers are used.
global_route -start_incremental
repair_timing -setup -setup_margin 1.2 -max_passes 10 -sequence "sizeup,buffer"
set hold_before [rsz::hold_buffer_count]
repair_hold
set hold_buffers [expr {[rsz::hold_buffer_count] - $hold_before}]
puts "ECO: hold buffers inserted at global route: $hold_buffers"
legalize
free_released
global_route -end_incremental
global_connect
repair_antennas_on_guides
estimate_parasitics -global_routing
report_stage_timing eco_global_route_repaired
# The saved database holds no blockage.
set outlines [unprotect_wires $blockages]
save_stage groute
set blockages [place_blockages $outlines]

# DETAILED ROUTE

# A detailed route can still break an antenna rule that the global routes kept; each repair reroutes the nets
# that got a diode.
set start [clock seconds]
route_detailed $build_dir/route_drc.rpt $build_dir/route_antennas.txt
puts "ECO: detailed route took [expr {[clock seconds] - $start}] s"

unprotect_wires $blockages
report_markers $build_dir/route_drc.rpt
if {![design_is_routed]} { fail "nets are left unrouted" }
save_stage routed

# Extraction drops the router's patches from the database in memory, so it follows the save. The repair stage
# reads these parasitics.
read_extracted $build_dir/routed {slow fast}
report_stage_timing eco_routed
