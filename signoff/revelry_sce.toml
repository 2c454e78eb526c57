include = "signoff/revelry_sce.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth/revelry_sce.v"
def = "build/flow/final/revelry_sce.def"
gds = "build/flow/final/revelry_sce.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORTS OUTSIDE THE SPECIFICATION'S BUDGETS
# Every input is driven by an LVT BUFx4 and every output sees 10 fF, as the constraints state.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Scan ports take 40% of the period; test_mode is static while the clocks run.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.0]

# In shift the tester drives the reset ports between 20% and 40% of the 10 ns cycle.
[[timing.port]]
name = "core_rst_n"
modes = ["shift"]
input_ns = [2.0, 4.0]

[[timing.port]]
name = "cfg_rst_n"
modes = ["shift"]
input_ns = [2.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

# RESETS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode takes the reset ports straight to the logic so that scan controls them"
