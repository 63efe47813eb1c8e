# dfs_detector, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Test mode off: the reset synchronizers drive the resets
set_case_analysis 0 [get_ports test_mode]
# Scan shift off: flops capture D and the clock gates follow their enables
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

# clk: samples in from the west
set outside [at_mean_arrival clk]
set samples [get_ports {rx0_* rx1_*}]
set_input_delay {*}$outside -max 400 $samples
set_input_delay {*}$outside -min 0 $samples

# clk: bin mask out to the east
set_output_delay {*}$outside -max 450 [get_ports mask_*]
set_output_delay {*}$outside -min 0 [get_ports mask_*]

# clk: reports and interrupts to the MAC
set_input_delay {*}$outside -max 550 [get_ports report_ready]
set_input_delay {*}$outside -min 0 [get_ports report_ready]
set reports [get_ports {report_data* report_valid irq_vacate*}]
set_output_delay {*}$outside -max 550 $reports
set_output_delay {*}$outside -min 0 $reports

# clk: test pins, a quarter of the period
set test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max 250 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 250 $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs

# pclk: APB
set outside_apb [at_mean_arrival pclk]
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$outside_apb -max 4000 $apb_inputs
set_input_delay {*}$outside_apb -min 0 $apb_inputs
set_output_delay {*}$outside_apb -max 4000 $apb_outputs
set_output_delay {*}$outside_apb -min 0 $apb_outputs

# pclk: the eighth scan chain, a quarter of the period
set_input_delay {*}$outside_apb -max 2500 [get_ports {scan_in[7]}]
set_input_delay {*}$outside_apb -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside_apb -max 2500 [get_ports {scan_out[7]}]
set_output_delay {*}$outside_apb -min 0 [get_ports {scan_out[7]}]

# Asynchronous resets. rst_n and presetn have no input delay. Each reaches only the clear pins of
# its two reset synchronizers, and 1 ns keeps its assertion within one core cycle everywhere.
set core_reset_pins [get_pins {u_reset_core.stage*/RESETN u_reset_core_apb.stage*/RESETN}]
set apb_reset_pins [get_pins {u_reset_apb.stage*/RESETN u_reset_apb_core.stage*/RESETN}]
# rst_n into its synchronizers: bounded, no hold check on an asynchronous pin
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_pins
# rst_n: hold is meaningless for an asynchronous assertion
set_false_path -hold -from [get_ports rst_n] -to $core_reset_pins
# presetn into its synchronizers: bounded as rst_n
set_max_delay 1000 -ignore_clock_latency -from [get_ports presetn] -to $apb_reset_pins
# presetn: hold is meaningless for an asynchronous assertion
set_false_path -hold -from [get_ports presetn] -to $apb_reset_pins

# Crossings between clk and pclk. Every one is either a toggle into a two-flop synchronizer or a
# held word (configuration snapshot, status word, log index and log record) that is stable before
# its toggle is seen and is captured at least two destination cycles later.
set sync_inputs [get_pins {*u_sync*.stage1/D}]
# Toggles into synchronizer first stages: the wire to the first stage gets 1 ns, well inside one
# core cycle, so the second stage sees a settled value
set_max_delay 1000 -ignore_clock_latency -to $sync_inputs
# Toggles: hold has no meaning between asynchronous clocks
set_false_path -hold -to $sync_inputs
# Held words pclk to clk: captured three or more core cycles after they settle, 2 ns leaves a cycle
set_max_delay 2000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Held words pclk to clk: hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Held words clk to pclk: stable for two pclk cycles before capture, so one pclk period bounds them
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Held words clk to pclk: hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
