# DFS detector: the specification's sign-off limits, shared by the base and short revisions

kind = "block"
kit = "asap7"
cells = 100000                      # twice the planned 50,000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
mode = "func"
macro_mw = { fakeregfile_128x64 = 2.0, fakeregfile_64x64 = 2.0, fakeregfile_32x46 = 2.0, fakeram_256x64 = 1.5, fakeram7_256x32 = 1.5 }

# Clocks

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Port budgets, functional mode

[[timing.port]]
name = ["rx0_*", "rx1_*"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["mask_*"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["report_*", "irq_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Test pins in both modes, every port in scan shift

[[timing.port]]
name = ["test_mode", "scan_en", "scan_in", "scan_out"]
modes = ["func", "shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Drivers and loads, every mode

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Throughput and latency, from the workload run of the testbench

[[goal]]
figure = "bench_frame_period_cycles"
max = 320

[[goal]]
figure = "bench_mask_latency_cycles"
max = 200

[[goal]]
figure = "bench_frames_lost"
max = 0

# Outline, fixed at RTL freeze: the base die of 261.522 x 131.760 um gives 49% starting
# utilization; the short revision keeps its width and south edge and lies inside it

[[goal]]
figure = "die_area_um2"
max = 34459
