# CLOCKS
create_clock -name clk_core -period 1111 [get_ports clk_core]
create_clock -name clk_cfg -period 2222 [get_ports clk_cfg]
create_clock -name clk_imu -period 5000 [get_ports clk_imu]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# clk_cfg comes from the SoC's divider on its own pin, and its rising edges
# may stand up to 20 ps either side of clk_core's. Source latency on clk_cfg
# alone carries that window into the synchronous cfg to core crossing.
set_clock_latency -source -min -20 [get_clocks clk_cfg]
set_clock_latency -source -max 20 [get_clocks clk_cfg]

# TEST PINS
# Scan shift and test mode are held off in functional operation, and the
# SoC holds scan_in low outside test.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_in*]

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

# MEASUREMENT ROWS (clk_core)
set outside [at_mean_arrival clk_core]
set meas_in [get_ports {meas_tdata* meas_tuser* meas_tlast meas_tvalid}]
set_input_delay {*}$outside -max 445 $meas_in
set_input_delay {*}$outside -min 0 $meas_in
set_output_delay {*}$outside -max 445 [get_ports meas_tready]
set_output_delay {*}$outside -min 0 [get_ports meas_tready]

# INCREMENTS (clk_core)
set inc_out [get_ports {inc_tdata* inc_tlast inc_tvalid}]
set_output_delay {*}$outside -max 610 $inc_out
set_output_delay {*}$outside -min 0 $inc_out
set_input_delay {*}$outside -max 610 [get_ports inc_tready]
set_input_delay {*}$outside -min 0 [get_ports inc_tready]

# CONFIGURATION (clk_cfg)
set outside [at_mean_arrival clk_cfg]
set cfg_in [get_ports {cfg_awaddr* cfg_awvalid cfg_wdata* cfg_wstrb* cfg_wvalid cfg_bready
                       cfg_araddr* cfg_arvalid cfg_rready}]
set cfg_out [get_ports {cfg_awready cfg_wready cfg_bresp* cfg_bvalid cfg_arready
                        cfg_rdata* cfg_rresp* cfg_rvalid}]
set_input_delay {*}$outside -max 1100 $cfg_in
set_input_delay {*}$outside -min 0 $cfg_in
set_output_delay {*}$outside -max 1100 $cfg_out
set_output_delay {*}$outside -min 0 $cfg_out

# IMU SAMPLES (clk_imu)
set outside [at_mean_arrival clk_imu]
set imu_in [get_ports {imu_data* imu_valid}]
set_input_delay {*}$outside -max 2000 $imu_in
set_input_delay {*}$outside -min 0 $imu_in
set_output_delay {*}$outside -max 2000 [get_ports imu_ready]
set_output_delay {*}$outside -min 0 [get_ports imu_ready]

# IMU FIFO CROSSING
# The FIFO's pointers cross in Gray code through two-flop synchronizers, and
# its entries are read only after the pointer has passed them. The bound keeps
# pointer bits and entries within one fast cycle of each other, and hold has
# no meaning between unrelated clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_imu] -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_imu]
set_false_path -hold -from [get_clocks clk_imu] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_imu]

# RESET INPUTS
# The resets are asserted asynchronously and reach only the first two flops
# of each reset synchronizer, so they carry a bound instead of a budget.
set reset_in [get_ports {rst_core_n rst_cfg_n rst_imu_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_in
set_false_path -hold -from $reset_in

# SCAN PORTS
# The chains do not shift in this mode. scan_out takes the shift figure only
# so that it has a delay.
set outside [at_mean_arrival clk_core]
set_output_delay {*}$outside -max 2500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# The chain ends show at scan_out, which carries no functional data.
set_false_path -to [get_ports scan_out*]
