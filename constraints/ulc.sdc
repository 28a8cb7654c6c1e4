source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode
# scan shift is off and every clock gate follows its own enable
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

set main [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# clk: RU ports, south edge
set ru_inputs [get_ports {ru_valid ru_data ru_tag}]
set_input_delay {*}$main -max 400 $ru_inputs
set_input_delay {*}$main -min 0 $ru_inputs
set_output_delay {*}$main -max 400 [get_ports ru_ready]
set_output_delay {*}$main -min 0 [get_ports ru_ready]

# clk: allocation and strobes, west edge
set alloc_inputs [get_ports {alloc_valid alloc_data}]
set_input_delay {*}$main -max 450 $alloc_inputs
set_input_delay {*}$main -min 0 $alloc_inputs
set_output_delay {*}$main -max 450 [get_ports alloc_ready]
set_output_delay {*}$main -min 0 [get_ports alloc_ready]
set strobes [get_ports {strobe_slot strobe_symbol}]
set_input_delay {*}$main -max 550 $strobes
set_input_delay {*}$main -min 0 $strobes

# clk: DU port, east edge
set du_outputs [get_ports {du_valid du_data du_tag}]
set_output_delay {*}$main -max 500 $du_outputs
set_output_delay {*}$main -min 0 $du_outputs
set_input_delay {*}$main -max 500 [get_ports du_ready]
set_input_delay {*}$main -min 0 [get_ports du_ready]

# clk: test ports, west edge
set test_inputs [get_ports {scan_en test_mode scan_in}]
set_input_delay {*}$main -max 450 $test_inputs
set_input_delay {*}$main -min 0 $test_inputs
set_output_delay {*}$main -max 450 [get_ports scan_out]
set_output_delay {*}$main -min 0 [get_ports scan_out]

# pclk: APB, west edge
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}]
set apb_outputs [get_ports {apb_prdata apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# resets
# rst_n and presetn are asserted asynchronously and released through a reset_sync in their own
# domain, so their paths are bounded to one period of that domain and have no hold relation.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# crossings between pclk and clk
# The register file and the status counters cross by a request and acknowledge handshake, and their
# words are held until the acknowledge returns. Each word is bounded to one clk period, which is
# shorter than the two synchronizer stages of the handshake, and has no hold relation.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# scan paths into the lanes
# With scan_en at 0, a lane's scan_in reaches only the scan input of the first flip-flop of its
# chain, whose multiplexer then selects the functional input. The lanes' timing views are written
# with scan_en free, so their scan_in arcs remain and would time the lockup latches' half-cycle
# paths in this mode too; they are cut here. The cut is -through, because in a flat netlist these
# pins lie inside the hierarchy, where -to is dropped. Proof: the equivalence of the lane's
# scanned netlist with scan_en and test_mode at 0 against the lane's RTL, in which scan_in drives
# nothing (Own checks, "Scan inputs in functional mode").
set_false_path -through [get_pins {u_lane*/scan_in[*]}]
