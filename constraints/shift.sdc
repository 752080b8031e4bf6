# Mattock-CVD scan shift mode

# Clocks
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]

set_clock_uncertainty -setup 100 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk cfg_clk}]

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
# Hold scan enable and scan mode high, so that the chains shift, clock gates stay open and the reset ports
# reach the logic directly
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [get_ports *]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set config_outside [at_mean_arrival cfg_clk]
set port_budget [expr {0.4 * $shift_period}]

# Core-clock ports and core chains
set core_inputs [get_ports {hit_valid hit_slot* hit_triangle* hit_tag* fill_tvalid fill_tdata* fill_tlast tri_ready ray_state_in*}]
set core_outputs [get_ports {hit_ready fill_tready tri_valid tri_data* tri_tag* tri_slot* tri_triangle* tri_error ray_state_out*}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set test_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$outside -max $port_budget [concat $core_inputs $core_scan_in $test_controls]
set_input_delay {*}$outside -min 0 [concat $core_inputs $core_scan_in $test_controls]
set_output_delay {*}$outside -max $port_budget [concat $core_outputs $core_scan_out]
set_output_delay {*}$outside -min 0 [concat $core_outputs $core_scan_out]

# Register port and configuration chain
set config_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[8]}]
set config_outputs [get_ports {reg_ack reg_rdata* scan_out[8]}]
set_input_delay {*}$config_outside -max $port_budget $config_inputs
set_input_delay {*}$config_outside -min 0 $config_inputs
set_output_delay {*}$config_outside -max $port_budget $config_outputs
set_output_delay {*}$config_outside -min 0 $config_outputs

# Asynchronous reset inputs
set_input_delay {*}$outside 0 [get_ports rst_n]
set_input_delay {*}$config_outside 0 [get_ports cfg_rst_n]

# The core period is the speed grade's, in constraints/grade_1000.sdc or grade_1100.sdc, which is read ahead
# of this file
if {![info exists clk_period]} {
  error "constraints: no core period, read a speed grade's constraints/grade_*.sdc first"
}
set core_period $clk_period

# Bound each reset port to one core period. In this mode the port bypasses its synchronizer and is held
# still by the tester while the chains shift
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n cfg_rst_n}]
# Drop hold on the reset ports, because they change only between shifts
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Register bridge crossings
# Bound the configuration-to-core paths to one core period. No chain crosses between the clocks, so these are
# the functional crossings of the register bridge, which stay asynchronous in this mode
set_max_delay -ignore_clock_latency $core_period -from [get_clocks cfg_clk] -to [get_clocks clk]
# Drop hold on the configuration-to-core paths, because the two clocks are asynchronous
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# Bound the core-to-configuration paths to one core period, for the same reason
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks cfg_clk]
# Drop hold on the core-to-configuration paths, because the two clocks are asynchronous
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
