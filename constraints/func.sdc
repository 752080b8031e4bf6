# Mattock-CVD functional mode

# Clocks
# The core period is the speed grade's, in constraints/grade_1000.sdc or grade_1100.sdc, which is read ahead
# of this file
if {![info exists clk_period]} {
  error "constraints: no core period, read a speed grade's constraints/grade_*.sdc first"
}
set cfg_period 4000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 100 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAM macros by 10%, in delay and in their own setup and hold checks, because their Liberty has a
# typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_*]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram_*]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_*]

# Test controls
# Hold scan enable and scan mode low, so that clock gates and reset synchronizers work as in normal operation
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [get_ports *]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set config_outside [at_mean_arrival cfg_clk]

# Hit interface
set hit_inputs [get_ports {hit_valid hit_slot* hit_triangle* hit_tag*}]
set_input_delay {*}$outside -max 400 $hit_inputs
set_input_delay {*}$outside -min 0 $hit_inputs
set_output_delay {*}$outside -max 400 [get_ports hit_ready]
set_output_delay {*}$outside -min 0 [get_ports hit_ready]

# Fill interface
set fill_inputs [get_ports {fill_tvalid fill_tdata* fill_tlast}]
set_input_delay {*}$outside -max 500 $fill_inputs
set_input_delay {*}$outside -min 0 $fill_inputs
set_output_delay {*}$outside -max 500 [get_ports fill_tready]
set_output_delay {*}$outside -min 0 [get_ports fill_tready]

# Triangle interface
set tri_outputs [get_ports {tri_valid tri_data* tri_tag* tri_slot* tri_triangle* tri_error}]
set_input_delay {*}$outside -max 450 [get_ports tri_ready]
set_input_delay {*}$outside -min 0 [get_ports tri_ready]
set_output_delay {*}$outside -max 450 $tri_outputs
set_output_delay {*}$outside -min 0 $tri_outputs

# Ray-state pass-through
set_input_delay {*}$outside -max 550 [get_ports ray_state_in*]
set_input_delay {*}$outside -min 0 [get_ports ray_state_in*]
set_output_delay {*}$outside -max 500 [get_ports ray_state_out*]
set_output_delay {*}$outside -min 0 [get_ports ray_state_out*]

# Register port
set reg_budget [expr {0.4 * $cfg_period}]
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$config_outside -max $reg_budget $reg_inputs
set_input_delay {*}$config_outside -min 0 $reg_inputs
set_output_delay {*}$config_outside -max $reg_budget $reg_outputs
set_output_delay {*}$config_outside -min 0 $reg_outputs

# Scan ports
set core_scan_budget [expr {0.4 * $clk_period}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set test_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$outside -max $core_scan_budget [concat $core_scan_in $test_controls]
set_input_delay {*}$outside -min 0 [concat $core_scan_in $test_controls]
set_output_delay {*}$outside -max $core_scan_budget $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out

set_input_delay {*}$config_outside -max $reg_budget [get_ports {scan_in[8]}]
set_input_delay {*}$config_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$config_outside -max $reg_budget [get_ports {scan_out[8]}]
set_output_delay {*}$config_outside -min 0 [get_ports {scan_out[8]}]

# Asynchronous reset inputs
set_input_delay {*}$outside 0 [get_ports rst_n]
set_input_delay {*}$config_outside 0 [get_ports cfg_rst_n]

# Bound each reset port to one core period, because it is sampled only by the first stage of a two-stage
# synchronizer in its own domain
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n cfg_rst_n}]
# Drop hold on the reset ports, because their synchronizers take them at any phase of the clock
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Register bridge crossings
# Bound the configuration-to-core paths to one core period. They are the request level into its synchronizer
# and the held write flag, address and data, which stay still from the start of a request until it ends and
# are read only after the synchronized request arrives
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks cfg_clk] -to [get_clocks clk]
# Drop hold on the configuration-to-core paths, because the two clocks are asynchronous
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# Bound the core-to-configuration paths to one core period. They are the acknowledge level and the core reset
# into their synchronizers, and the read data, which the core holds from its acknowledge until the request falls.
# The bridge relies on no order between the acknowledge and the reset copy (make bridge-order), so neither path
# needs a bound below
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks cfg_clk]
# Drop hold on the core-to-configuration paths, because the two clocks are asynchronous
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
