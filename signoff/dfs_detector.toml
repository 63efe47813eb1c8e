# Sign-off configuration of dfs_detector; the revision is chosen with -D rev=short
include = "signoff/dfs_detector.limits.toml"
name = "dfs_detector-$rev"
design = "design.json"

[vars]
rev = "base"

[files]
synth = "build/$rev/1_synth.v"
odb = "build/$rev/6_final.odb"
gds = "build/$rev/6_final.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Scan capture, which the specification's limits do not name: the clocks, port budgets, drivers and
# loads of scan shift (DFS detector specification, section Clocks, resets and modes), held here by the project

[[timing.clock]]
name = ["clk", "pclk"]
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = ["*"]
modes = ["capture"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Macros: kit views, own behavioural models

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains after placement"

# Structure

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers sit at word addresses and the byte bits of paddr are ignored (DFS detector interface, section Ports)"

# Crossings

[[crossing]]
scheme = "synchroniser"
from = ["config_request", "config_acknowledge", "status_request", "status_acknowledge", "log_request", "log_acknowledge"]
reason = "request and acknowledge toggles of the configuration, status and log read channels, each into a sync_2ff"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset pin clears its two reset_sync instances, one in each clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift", "capture"]
reason = "in test_mode the pins bypass the reset synchronizers and drive the synchronous resets directly: during shift the scan flops take SI instead, and in capture the pins reach the reset logic as data, timed from clk at the quarter-period budget of constraints/capture.sdc"

[[crossing]]
scheme = "qualified"
from = ["config_snapshot"]
reason = "configuration snapshot, held from its request toggle to the acknowledge and captured through u_config_gate on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["status_word"]
reason = "status word, held from its request toggle to the acknowledge and loaded into the APB copy on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["log_index"]
reason = "log read address, held while a read is in flight and taken by the pulse log on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["log_record"]
reason = "log record, held until the next read and taken into prdata and log_high on the synchronized acknowledge"
