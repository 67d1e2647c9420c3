# CLOCKS

create_clock -name clk_core -period 7.30 [get_ports clk_core]
set_clock_uncertainty -setup [expr {0.03 * 7.30}] [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name clk_reg -period 20.0 [get_ports clk_reg]
set_clock_uncertainty -setup [expr {0.03 * 20.0}] [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_reg]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE

# Functional mode: the reset synchronizers are in the path and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# BOUNDARY AND DERATES

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]

# PIXEL PORT

set_input_delay {*}$core_outside -max 2.9 [get_ports pix_*]
set_input_delay {*}$core_outside -min 0.0 [get_ports pix_*]

# PROFILE PORT

set_output_delay {*}$core_outside -max 3.3 [get_ports prof_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports prof_*]

# RECORD PORT

set_input_delay {*}$core_outside -max 3.3 [get_ports rec_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports rec_ready]
set_output_delay {*}$core_outside -max 3.3 [get_ports {rec_valid rec_data*}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {rec_valid rec_data*}]

# DRIVE PORT

set_output_delay {*}$core_outside -max 3.3 [get_ports drv_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports drv_*]

# REGISTER PORT

set_input_delay {*}$reg_outside -max 10.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$reg_outside -max 10.0 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {reg_ack reg_rdata*}]

# The request level and the held address, write flag and write data cross into clk_core. The core reads the held
# values only after its synchronized request rises, so one core period bounds their skew against that request.
set_max_delay 7.30 -ignore_clock_latency -from [get_cells {u_reg_port.core_req* u_reg_port.hold_*}] -to [get_clocks clk_core]
# Crossing into clk_core: asynchronous, so hold has no meaning here.
set_false_path -hold -from [get_cells {u_reg_port.core_req* u_reg_port.hold_*}] -to [get_clocks clk_core]

# The acknowledge level and the read holding register cross into clk_reg, qualified by the synchronized acknowledge.
set_max_delay 7.30 -ignore_clock_latency -from [get_cells {u_reg_file.core_ack* u_reg_file.core_rdata*}] -to [get_clocks clk_reg]
# Crossing into clk_reg: asynchronous, so hold has no meaning here.
set_false_path -hold -from [get_cells {u_reg_file.core_ack* u_reg_file.core_rdata*}] -to [get_clocks clk_reg]

# SCAN

# The chains carry data only in shift mode. Here the scan ports get a clock so that none is left unclocked,
# and their paths are then cut.
set_input_delay {*}$core_outside 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$reg_outside 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$core_outside 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$reg_outside 0.0 [get_ports {scan_out[8]}]
# Scan data is not used in functional mode, where scan_en is held low.
set_false_path -from [get_ports scan_in*]
# Scan data is not used in functional mode, where the chain outputs echo registers that nobody samples.
set_false_path -to [get_ports scan_out*]

# RESETS

# Both resets are asynchronous and are released through synchronizers, and the raw core reset also enters the
# clk_reg domain through a synchronizer. One core period bounds each of them.
set_max_delay 7.30 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
# Asynchronous reset inputs: hold at the synchronizers has no meaning.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
