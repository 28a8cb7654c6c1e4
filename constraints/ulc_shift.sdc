source /opt/signoff/sdc.tcl

# clocks
# Both clocks come from the tester at the same 10 ns in shift, so they are timed together.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift mode
# scan enable selects the chains and test mode opens every clock gate and bypasses the reset synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {du_valid du_data du_tag}]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAMs have a typical view only, so they carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# every port
set main [at_mean_arrival clk]
set apb [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata presetn}]
set apb_outputs [get_ports {apb_prdata apb_pready apb_pslverr}]
set main_inputs [get_ports {rst_n ru_valid ru_data ru_tag alloc_valid alloc_data strobe_slot strobe_symbol du_ready scan_en test_mode scan_in}]
set main_outputs [get_ports {ru_ready alloc_ready du_valid du_data du_tag scan_out}]
set_input_delay {*}$main -max 4000 $main_inputs
set_input_delay {*}$main -min 0 $main_inputs
set_output_delay {*}$main -max 4000 $main_outputs
set_output_delay {*}$main -min 0 $main_outputs
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# crossings between pclk and clk
# The tester drives both clock pins from one shift clock but through channels of their own,
# whose edges are taken to lie up to 500 ps apart. That skew comes on top of the uncertainty
# above on every path from one clock to the other, in both directions.
set tester_skew 500
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks pclk] -setup [expr {30 + $tester_skew}]
set_clock_uncertainty -from [get_clocks pclk] -to [get_clocks clk] -setup [expr {30 + $tester_skew}]
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks pclk] -hold [expr {8 + $tester_skew}]
set_clock_uncertainty -from [get_clocks pclk] -to [get_clocks clk] -hold [expr {8 + $tester_skew}]

# The chains cross between the clocks through lockup latches, and those paths are timed. The
# register copy's paths end at the functional D pins of u_apb.copy and of the request
# synchronizer's first stage, which shift does not capture: with SE at 1 the scan flop's next
# state, (!D * !SE) + (!D * !SI) + (SE * !SI) in the cell's Liberty function, reduces to !SI.
set_false_path -hold -from [get_clocks pclk] -to [get_pins {u_apb.copy*/D u_apb.u_req_sync.meta*/D}]
