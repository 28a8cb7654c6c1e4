source /opt/signoff/sdc.tcl

# clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# functional mode
# scan shift is off and every clock gate follows its own enable
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAMs have a typical view only, so they carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

set outside [at_mean_arrival clk]

# RU port, south edge
set ru_inputs [get_ports {ru_valid ru_data ru_tag}]
set_input_delay {*}$outside -max 430 $ru_inputs
set_input_delay {*}$outside -min 0 $ru_inputs
set_output_delay {*}$outside -max 430 [get_ports ru_ready]
set_output_delay {*}$outside -min 0 [get_ports ru_ready]

# spine to the hub, north edge
set north_inputs [get_ports {rst_n alloc_valid alloc_data cfg_valid cfg_enable cfg_lte cfg_cell_id cfg_n_prb cfg_iir_shift stats_rd stats_prb stats_release buf_rd buf_key buf_stream buf_prb buf_re buf_release buf_release_key scan_en test_mode scan_in}]
set north_outputs [get_ports {stats_data stats_ready stats_slot buf_data buf_landed buf_landed_key buf_free mon_overwrite mon_dropped scan_out}]
set_input_delay {*}$outside -max 550 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 550 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs
