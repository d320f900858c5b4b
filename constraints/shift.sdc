# CLOCKS
# The tester drives all three clock pins from one 100 MHz source in shift.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
create_clock -name clk_imu -period 10000 [get_ports clk_imu]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST PINS
# Shift enable and test mode are held on for the whole of this mode.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# LOADS AND DRIVERS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {inc_tdata* inc_tlast inc_tvalid}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they take a wider derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

source /opt/signoff/sdc.tcl

# PORTS
set data_in [get_ports {meas_tdata* meas_tuser* meas_tlast meas_tvalid inc_tready imu_data* imu_valid
                        cfg_awaddr* cfg_awvalid cfg_wdata* cfg_wstrb* cfg_wvalid cfg_bready
                        cfg_araddr* cfg_arvalid cfg_rready scan_in*}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 2500 $data_in
set_input_delay {*}$outside -min 0 $data_in
set_output_delay {*}$outside -max 2500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# RESET INPUTS
# As in functional operation, the resets are asserted asynchronously and
# reach only the first two flops of each reset synchronizer. The tester holds
# them released for the whole shift.
set reset_in [get_ports {rst_core_n rst_cfg_n rst_imu_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_in
set_false_path -hold -from $reset_in
