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

# POWER FEED
# The bumps of the integration notes: 20 a net on a 50 um grid, each a 16 um pad that feeds the M9 straps
# of its net under it at three points along each. Written by scripts/feed_points.py from the final DEF.
[power]
sources.VDD = [["M9", 29.000, 17.000], ["M9", 29.000, 25.000], ["M9", 29.000, 33.000], ["M9", 18.200, 17.000], ["M9", 18.200, 25.000], ["M9", 18.200, 33.000], ["M9", 29.000, 67.000], ["M9", 29.000, 75.000], ["M9", 29.000, 83.000], ["M9", 18.200, 67.000], ["M9", 18.200, 75.000], ["M9", 18.200, 83.000], ["M9", 29.000, 117.000], ["M9", 29.000, 125.000], ["M9", 29.000, 133.000], ["M9", 18.200, 117.000], ["M9", 18.200, 125.000], ["M9", 18.200, 133.000], ["M9", 29.000, 167.000], ["M9", 29.000, 175.000], ["M9", 29.000, 183.000], ["M9", 18.200, 167.000], ["M9", 18.200, 175.000], ["M9", 18.200, 183.000], ["M9", 83.000, 17.000], ["M9", 83.000, 25.000], ["M9", 83.000, 33.000], ["M9", 72.200, 17.000], ["M9", 72.200, 25.000], ["M9", 72.200, 33.000], ["M9", 83.000, 67.000], ["M9", 83.000, 75.000], ["M9", 83.000, 83.000], ["M9", 72.200, 67.000], ["M9", 72.200, 75.000], ["M9", 72.200, 83.000], ["M9", 83.000, 117.000], ["M9", 83.000, 125.000], ["M9", 83.000, 133.000], ["M9", 72.200, 117.000], ["M9", 72.200, 125.000], ["M9", 72.200, 133.000], ["M9", 83.000, 167.000], ["M9", 83.000, 175.000], ["M9", 83.000, 183.000], ["M9", 72.200, 167.000], ["M9", 72.200, 175.000], ["M9", 72.200, 183.000], ["M9", 126.200, 17.000], ["M9", 126.200, 25.000], ["M9", 126.200, 33.000], ["M9", 126.200, 67.000], ["M9", 126.200, 75.000], ["M9", 126.200, 83.000], ["M9", 126.200, 117.000], ["M9", 126.200, 125.000], ["M9", 126.200, 133.000], ["M9", 126.200, 167.000], ["M9", 126.200, 175.000], ["M9", 126.200, 183.000], ["M9", 180.200, 17.000], ["M9", 180.200, 25.000], ["M9", 180.200, 33.000], ["M9", 169.400, 17.000], ["M9", 169.400, 25.000], ["M9", 169.400, 33.000], ["M9", 180.200, 67.000], ["M9", 180.200, 75.000], ["M9", 180.200, 83.000], ["M9", 169.400, 67.000], ["M9", 169.400, 75.000], ["M9", 169.400, 83.000], ["M9", 180.200, 117.000], ["M9", 180.200, 125.000], ["M9", 180.200, 133.000], ["M9", 169.400, 117.000], ["M9", 169.400, 125.000], ["M9", 169.400, 133.000], ["M9", 180.200, 167.000], ["M9", 180.200, 175.000], ["M9", 180.200, 183.000], ["M9", 169.400, 167.000], ["M9", 169.400, 175.000], ["M9", 169.400, 183.000], ["M9", 223.400, 17.000], ["M9", 223.400, 25.000], ["M9", 223.400, 33.000], ["M9", 223.400, 67.000], ["M9", 223.400, 75.000], ["M9", 223.400, 83.000], ["M9", 223.400, 117.000], ["M9", 223.400, 125.000], ["M9", 223.400, 133.000], ["M9", 223.400, 167.000], ["M9", 223.400, 175.000], ["M9", 223.400, 183.000]]
sources.VSS = [["M9", 56.000, 17.000], ["M9", 56.000, 25.000], ["M9", 56.000, 33.000], ["M9", 45.200, 17.000], ["M9", 45.200, 25.000], ["M9", 45.200, 33.000], ["M9", 56.000, 67.000], ["M9", 56.000, 75.000], ["M9", 56.000, 83.000], ["M9", 45.200, 67.000], ["M9", 45.200, 75.000], ["M9", 45.200, 83.000], ["M9", 56.000, 117.000], ["M9", 56.000, 125.000], ["M9", 56.000, 133.000], ["M9", 45.200, 117.000], ["M9", 45.200, 125.000], ["M9", 45.200, 133.000], ["M9", 56.000, 167.000], ["M9", 56.000, 175.000], ["M9", 56.000, 183.000], ["M9", 45.200, 167.000], ["M9", 45.200, 175.000], ["M9", 45.200, 183.000], ["M9", 99.200, 17.000], ["M9", 99.200, 25.000], ["M9", 99.200, 33.000], ["M9", 99.200, 67.000], ["M9", 99.200, 75.000], ["M9", 99.200, 83.000], ["M9", 99.200, 117.000], ["M9", 99.200, 125.000], ["M9", 99.200, 133.000], ["M9", 99.200, 167.000], ["M9", 99.200, 175.000], ["M9", 99.200, 183.000], ["M9", 153.200, 17.000], ["M9", 153.200, 25.000], ["M9", 153.200, 33.000], ["M9", 142.400, 17.000], ["M9", 142.400, 25.000], ["M9", 142.400, 33.000], ["M9", 153.200, 67.000], ["M9", 153.200, 75.000], ["M9", 153.200, 83.000], ["M9", 142.400, 67.000], ["M9", 142.400, 75.000], ["M9", 142.400, 83.000], ["M9", 153.200, 117.000], ["M9", 153.200, 125.000], ["M9", 153.200, 133.000], ["M9", 142.400, 117.000], ["M9", 142.400, 125.000], ["M9", 142.400, 133.000], ["M9", 153.200, 167.000], ["M9", 153.200, 175.000], ["M9", 153.200, 183.000], ["M9", 142.400, 167.000], ["M9", 142.400, 175.000], ["M9", 142.400, 183.000], ["M9", 207.200, 17.000], ["M9", 207.200, 25.000], ["M9", 207.200, 33.000], ["M9", 196.400, 17.000], ["M9", 196.400, 25.000], ["M9", 196.400, 33.000], ["M9", 207.200, 67.000], ["M9", 207.200, 75.000], ["M9", 207.200, 83.000], ["M9", 196.400, 67.000], ["M9", 196.400, 75.000], ["M9", 196.400, 83.000], ["M9", 207.200, 117.000], ["M9", 207.200, 125.000], ["M9", 207.200, 133.000], ["M9", 196.400, 117.000], ["M9", 196.400, 125.000], ["M9", 196.400, 133.000], ["M9", 207.200, 167.000], ["M9", 207.200, 175.000], ["M9", 207.200, 183.000], ["M9", 196.400, 167.000], ["M9", 196.400, 175.000], ["M9", 196.400, 183.000], ["M9", 250.400, 17.000], ["M9", 250.400, 25.000], ["M9", 250.400, 33.000], ["M9", 250.400, 67.000], ["M9", 250.400, 75.000], ["M9", 250.400, 83.000], ["M9", 250.400, 117.000], ["M9", 250.400, 125.000], ["M9", 250.400, 133.000], ["M9", 250.400, 167.000], ["M9", 250.400, 175.000], ["M9", 250.400, 183.000]]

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

# NETLIST STRUCTURE
[[allow]]
what = "constant_output"
names = ["meta_req_wdata[112]", "meta_req_wdata[113]", "meta_req_wdata[114]", "meta_req_wdata[115]", "meta_req_wdata[116]", "meta_req_wdata[117]", "meta_req_wdata[118]", "meta_req_wdata[119]", "meta_req_wdata[120]", "meta_req_wdata[121]", "meta_req_wdata[122]", "meta_req_wdata[123]", "meta_req_wdata[124]", "meta_req_wdata[125]", "meta_req_wdata[126]", "meta_req_wdata[127]"]
reason = "a count line is eight 14-bit counts in bits 111:0 of the metadata word; bits 127:112 are written as zero"

[[allow]]
what = "unread_input"
names = ["meta_rsp_rdata[112]", "meta_rsp_rdata[113]", "meta_rsp_rdata[114]", "meta_rsp_rdata[115]", "meta_rsp_rdata[116]", "meta_rsp_rdata[117]", "meta_rsp_rdata[118]", "meta_rsp_rdata[119]", "meta_rsp_rdata[120]", "meta_rsp_rdata[121]", "meta_rsp_rdata[122]", "meta_rsp_rdata[123]", "meta_rsp_rdata[124]", "meta_rsp_rdata[125]", "meta_rsp_rdata[126]", "meta_rsp_rdata[127]"]
reason = "bits 127:112 of a metadata word hold no count"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "registers are 32-bit words at word addresses, no register field reaches bits 31:28, and only byte 0 of CONTROL and ERROR is written under its strobe"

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

# HAND-OFF VIEWS
# The LEF, the timing models and the stand-alone constraints committed for integration equal those that
# 'make views' writes from the final layout ('make update-views' copies them).
[[rebuilt]]
committed = "views/revelry_sce.lef"
built = "build/views/revelry_sce.lef"

[[rebuilt]]
committed = "views/revelry_sce_*.lib"
built = "build/views/revelry_sce_*.lib"

[[rebuilt]]
committed = "views/revelry_sce_*.sdc"
built = "build/views/revelry_sce_*.sdc"
