# core clock
create_clock -name core_clk -period 5000 [get_ports core_clk]
set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# apb clock, in phase with the core clock while shifting
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the fakeram views are typical only, so the macros carry twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# shift: the chains are enabled, the clock gates open and the reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival pclk]

# scan chains
set_input_delay {*}$core -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# stream in, which keeps its functional budget while shifting
set stream_inputs [get_ports -filter "direction == input" {s_axis_*}]
set stream_outputs [get_ports -filter "direction == output" {s_axis_*}]
set_input_delay {*}$core -max 296 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 296 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# write masters
set write_inputs [get_ports -filter "direction == input" {m_axi_wr0_* m_axi_wr1_*}]
set write_outputs [get_ports -filter "direction == output" {m_axi_wr0_* m_axi_wr1_*}]
set_input_delay {*}$core -max 370 $write_inputs
set_input_delay {*}$core -min 0 $write_inputs
set_output_delay {*}$core -max 370 $write_outputs
set_output_delay {*}$core -min 0 $write_outputs

# read master and doorbell
set read_inputs [get_ports -filter "direction == input" {m_axi_rd_* db_*}]
set read_outputs [get_ports -filter "direction == output" {m_axi_rd_* db_*}]
set_input_delay {*}$core -max 333 $read_inputs
set_input_delay {*}$core -min 0 $read_inputs
set_output_delay {*}$core -max 333 $read_outputs
set_output_delay {*}$core -min 0 $read_outputs

# apb
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# resets are static while shifting but still reach the registers asynchronously
set_max_delay 5000 -from [get_ports {core_rst_n presetn}]
set_false_path -hold -from [get_ports {core_rst_n presetn}]
