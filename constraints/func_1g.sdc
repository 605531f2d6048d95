# ======================================================================
# func_1g.sdc : functional mode of the 1 GHz grade, core and register
# clocks
# ======================================================================
# Times in ps, loads in fF.

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------
create_clock -name clk     -period 1000 [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------
# In functional mode scan_en is low, which selects the data input of
# every scan flop and leaves each clock gate to its functional enable.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set_load 4  [all_outputs]
set_load 10 [get_ports {outlier_valid outlier_data[*]}]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM has a typical view only, so its arcs carry 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------
# Core clock ports
# ----------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# event streams, north
set event_inputs  [get_ports {event*_valid event*_data[*]}]
set event_outputs [get_ports event*_ready]
set_input_delay  {*}$core -max 400 $event_inputs
set_input_delay  {*}$core -min 0   $event_inputs
set_output_delay {*}$core -max 400 $event_outputs
set_output_delay {*}$core -min 0   $event_outputs

# outlier stream, south
set outlier_inputs  [get_ports outlier_ready]
set outlier_outputs [get_ports {outlier_valid outlier_data[*]}]
set_input_delay  {*}$core -max 500 $outlier_inputs
set_input_delay  {*}$core -min 0   $outlier_inputs
set_output_delay {*}$core -max 500 $outlier_outputs
set_output_delay {*}$core -min 0   $outlier_outputs

# scan ports, west
# Every chain starts in the clk domain. Chain 7 ends on the register-port
# flops, so its output is timed on reg_clk below.
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core -max 400 $scan_inputs
set_input_delay  {*}$core -min 0   $scan_inputs
set_output_delay {*}$core -max 400 $scan_outputs
set_output_delay {*}$core -min 0   $scan_outputs

# ----------------------------------------------------------------------
# Register clock ports, east
# ----------------------------------------------------------------------
set register [at_mean_arrival reg_clk]

set register_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$register -max 2000 $register_inputs
set_input_delay  {*}$register -min 0    $register_inputs
set_output_delay {*}$register -max 2000 $register_outputs
set_output_delay {*}$register -min 0    $register_outputs

# scan output of chain 7, west
set scan_register_output [get_ports {scan_out[7]}]
set_output_delay {*}$register -max 400 $scan_register_output
set_output_delay {*}$register -min 0   $scan_register_output

# ----------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------
# rst_n is asynchronous to clk and enters only the first stage of the
# core reset synchronizer, so its wire is bounded to one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# Hold is meaningless on the asynchronous core reset input.
set_false_path -hold -from [get_ports rst_n]

# reg_rst_n is asynchronous to reg_clk and enters only the first stage of
# the register-port reset synchronizer, so it is bounded alike.
set_max_delay 1000 -ignore_clock_latency -from [get_ports reg_rst_n]
# Hold is meaningless on the asynchronous register-port reset input.
set_false_path -hold -from [get_ports reg_rst_n]

# ----------------------------------------------------------------------
# Crossings, reg_clk to clk
# ----------------------------------------------------------------------
# The request level enters the two-stage synchronizer u_req_sync, so its
# wire is bounded to one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_reg_port.xreq_level*] -to [get_cells u_reg_file.u_req_sync.stage1*]
# Hold is not checked between asynchronous clocks on the request level.
set_false_path -hold -from [get_cells u_reg_port.xreq_level*] -to [get_cells u_reg_file.u_req_sync.stage1*]

# Write flag, address and write data are held from the launch until both
# core levels fall, and the core copies them two cycles after the request
# reaches its synchronizer. They are bounded alike.
set request_words [get_cells {u_reg_port.xwrite* u_reg_port.xaddr* u_reg_port.xwdata*}]
set access_copy   [get_cells {u_reg_file.access_write* u_reg_file.access_addr* u_reg_file.access_wdata*}]
set_max_delay 1000 -ignore_clock_latency -from $request_words -to $access_copy
# Hold is not checked on the held request words.
set_false_path -hold -from $request_words -to $access_copy

# ----------------------------------------------------------------------
# Crossings, clk to reg_clk
# ----------------------------------------------------------------------
# The active level enters the two-stage synchronizer u_active_sync, so
# its wire is bounded to one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_reg_file.xactive_level*] -to [get_cells u_reg_port.u_active_sync.stage1*]
# Hold is not checked between asynchronous clocks on the active level.
set_false_path -hold -from [get_cells u_reg_file.xactive_level*] -to [get_cells u_reg_port.u_active_sync.stage1*]

# The acknowledge level enters the two-stage synchronizer u_ack_sync and
# is bounded alike.
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_reg_file.xack_level*] -to [get_cells u_reg_port.u_ack_sync.stage1*]
# Hold is not checked between asynchronous clocks on the acknowledge level.
set_false_path -hold -from [get_cells u_reg_file.xack_level*] -to [get_cells u_reg_port.u_ack_sync.stage1*]

# Read data is held while the acknowledge level crosses and is captured
# after its synchronizer, at least two register cycles later. It is
# bounded alike.
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_reg_file.xrdata*] -to [get_cells u_reg_port.reg_rdata*]
# Hold is not checked on the held read data.
set_false_path -hold -from [get_cells u_reg_file.xrdata*] -to [get_cells u_reg_port.reg_rdata*]

# ----------------------------------------------------------------------
# Scan chain crossing
# ----------------------------------------------------------------------
# Scan stitching adds one lockup latch where a chain changes clock domain.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches] > 0} {
    # The latch feeds only the scan input of the next flop, which carries no
    # data while scan_en is low, yet the timer sees a crossing. It is
    # bounded to one core period.
    set_max_delay 1000 -ignore_clock_latency -from $lockup_latches
    # Hold is not checked on the scan crossing in functional mode.
    set_false_path -hold -from $lockup_latches
}
