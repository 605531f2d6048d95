# ======================================================================
# shift_1g.sdc : scan shift mode of the 1 GHz grade, one tester clock on
# both ports
# ======================================================================
# Times in ps, loads in fF.

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------
# The tester drives one 100 MHz clock into both clock ports. The two
# clocks are timed against each other, so every chain that changes
# domain through its lockup latch is checked for setup and hold.
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------
# In shift mode scan_en is high, which selects the scan input of every
# scan flop and opens every clock gate, so only chain paths carry data.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set_load 4 [all_outputs]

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

set core_inputs  [get_ports {event*_valid event*_data[*] outlier_ready scan_in[*]}]
set core_outputs [get_ports {event*_ready outlier_valid outlier_data[*] scan_out[*]}]
set_input_delay  {*}$core -max 3000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

# ----------------------------------------------------------------------
# Register clock ports
# ----------------------------------------------------------------------
set register [at_mean_arrival reg_clk]

set register_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$register -max 3000 $register_inputs
set_input_delay  {*}$register -min 0    $register_inputs
set_output_delay {*}$register -max 3000 $register_outputs
set_output_delay {*}$register -min 0    $register_outputs

# ----------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------
# rst_n stays asynchronous in shift, so its wire is bounded to one core
# period as in functional mode.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# Hold is meaningless on the asynchronous core reset input.
set_false_path -hold -from [get_ports rst_n]

# reg_rst_n stays asynchronous in shift and is bounded alike.
set_max_delay 1000 -ignore_clock_latency -from [get_ports reg_rst_n]
# Hold is meaningless on the asynchronous register-port reset input.
set_false_path -hold -from [get_ports reg_rst_n]
