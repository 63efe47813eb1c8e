# dfs_detector, scan capture mode (ps, fF)
# The capture pulse between two shifts: test mode on, scan enable off. The functional paths run at
# the tester clock and the reset pins drive the registers' synchronous resets through the bypass.
source /opt/signoff/sdc.tcl

# Clocks, both at 100 MHz from their own pins, as in scan shift
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Test mode on: the reset pins bypass the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# Scan shift off: flops capture D, the clock gates follow their enables and the SRAMs run
set_case_analysis 0 [get_ports scan_en]

# On-chip variation; the macros have only a typical view, so they get twice the derate
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set macro_cells [get_lib_cells {*/fakeregfile_* */fakeram_* */fakeram7_*}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# clk: every port of the core domain and both reset pins, a quarter of the period, as in scan shift.
# In test mode rst_n and presetn reach the registers' reset logic as data; presetn counts from clk,
# since it drives clk registers directly, and its pclk registers see a clk to pclk crossing.
set outside [at_mean_arrival clk]
set core_inputs [get_ports {rst_n presetn rx0_* rx1_* report_ready test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {mask_* report_data* report_valid irq_vacate* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max 2500 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 2500 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Asynchronous resets into their synchronizers. In test mode each reset synchronizer drives its
# output from its pin and ignores both of its stages (the reset bypass bench asserts this), so a
# removal miss at these clear pins reaches no other register. The recovery check stays.
set core_reset_pins [get_pins {u_reset_core.stage*/RESETN u_reset_core_apb.stage*/RESETN}]
set apb_reset_pins [get_pins {u_reset_apb.stage*/RESETN u_reset_apb_core.stage*/RESETN}]
# rst_n: no removal check at its synchronizers' clear pins in test mode
set_false_path -hold -from [get_ports rst_n] -to $core_reset_pins
# presetn: no removal check at its synchronizers' clear pins in test mode
set_false_path -hold -from [get_ports presetn] -to $apb_reset_pins

# pclk: APB and the eighth scan chain, a quarter of the period
set outside_apb [at_mean_arrival pclk]
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata* scan_in[7]}]
set apb_outputs [get_ports {prdata* pready pslverr scan_out[7]}]
set_input_delay {*}$outside_apb -max 2500 $apb_inputs
set_input_delay {*}$outside_apb -min 0 $apb_inputs
set_output_delay {*}$outside_apb -max 2500 $apb_outputs
set_output_delay {*}$outside_apb -min 0 $apb_outputs

# Crossings between clk and pclk, as in functional mode
set sync_inputs [get_pins {*u_sync*.stage1/D}]
# Toggles into synchronizer first stages: 1 ns, as in functional mode
set_max_delay 1000 -ignore_clock_latency -to $sync_inputs
# Toggles: hold has no meaning between asynchronous clocks
set_false_path -hold -to $sync_inputs
# Held words pclk to clk: 2 ns, as in functional mode
set_max_delay 2000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# pclk to clk: hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# clk side to pclk, held words and both reset pins into the pclk domain: one pclk period
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# clk to pclk: hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
