# Revelry-SCE sign-off settings that follow the implementation, kept apart from the locked limits that
# signoff/revelry_sce.toml includes beside them: modes, port drivers and budgets outside the specification's,
# the bumps that feed the grid, the memories, scan, netlist structure and resets.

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

# Scan ports take 40% of the core_clk period, 0.47 ns at 1.176 ns (constraints/ports.sdc rounds 470.4 ps down
# to whole picoseconds); chain 15 on cfg_clk takes the same. test_mode is static while the clocks run.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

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
sources.VDD = [["M9", 27.200, 17.000], ["M9", 27.200, 25.000], ["M9", 27.200, 33.000], ["M9", 20.000, 17.000], ["M9", 20.000, 25.000], ["M9", 20.000, 33.000], ["M9", 27.200, 67.000], ["M9", 27.200, 75.000], ["M9", 27.200, 83.000], ["M9", 20.000, 67.000], ["M9", 20.000, 75.000], ["M9", 20.000, 83.000], ["M9", 27.200, 117.000], ["M9", 27.200, 125.000], ["M9", 27.200, 133.000], ["M9", 20.000, 117.000], ["M9", 20.000, 125.000], ["M9", 20.000, 133.000], ["M9", 27.200, 167.000], ["M9", 27.200, 175.000], ["M9", 27.200, 183.000], ["M9", 20.000, 167.000], ["M9", 20.000, 175.000], ["M9", 20.000, 183.000], ["M9", 77.600, 17.000], ["M9", 77.600, 25.000], ["M9", 77.600, 33.000], ["M9", 70.400, 17.000], ["M9", 70.400, 25.000], ["M9", 70.400, 33.000], ["M9", 77.600, 67.000], ["M9", 77.600, 75.000], ["M9", 77.600, 83.000], ["M9", 70.400, 67.000], ["M9", 70.400, 75.000], ["M9", 70.400, 83.000], ["M9", 77.600, 117.000], ["M9", 77.600, 125.000], ["M9", 77.600, 133.000], ["M9", 70.400, 117.000], ["M9", 70.400, 125.000], ["M9", 70.400, 133.000], ["M9", 77.600, 167.000], ["M9", 77.600, 175.000], ["M9", 77.600, 183.000], ["M9", 70.400, 167.000], ["M9", 70.400, 175.000], ["M9", 70.400, 183.000], ["M9", 128.000, 17.000], ["M9", 128.000, 25.000], ["M9", 128.000, 33.000], ["M9", 120.800, 17.000], ["M9", 120.800, 25.000], ["M9", 120.800, 33.000], ["M9", 128.000, 67.000], ["M9", 128.000, 75.000], ["M9", 128.000, 83.000], ["M9", 120.800, 67.000], ["M9", 120.800, 75.000], ["M9", 120.800, 83.000], ["M9", 128.000, 117.000], ["M9", 128.000, 125.000], ["M9", 128.000, 133.000], ["M9", 120.800, 117.000], ["M9", 120.800, 125.000], ["M9", 120.800, 133.000], ["M9", 128.000, 167.000], ["M9", 128.000, 175.000], ["M9", 128.000, 183.000], ["M9", 120.800, 167.000], ["M9", 120.800, 175.000], ["M9", 120.800, 183.000], ["M9", 178.400, 17.000], ["M9", 178.400, 25.000], ["M9", 178.400, 33.000], ["M9", 171.200, 17.000], ["M9", 171.200, 25.000], ["M9", 171.200, 33.000], ["M9", 178.400, 67.000], ["M9", 178.400, 75.000], ["M9", 178.400, 83.000], ["M9", 171.200, 67.000], ["M9", 171.200, 75.000], ["M9", 171.200, 83.000], ["M9", 178.400, 117.000], ["M9", 178.400, 125.000], ["M9", 178.400, 133.000], ["M9", 171.200, 117.000], ["M9", 171.200, 125.000], ["M9", 171.200, 133.000], ["M9", 178.400, 167.000], ["M9", 178.400, 175.000], ["M9", 178.400, 183.000], ["M9", 171.200, 167.000], ["M9", 171.200, 175.000], ["M9", 171.200, 183.000], ["M9", 228.800, 17.000], ["M9", 228.800, 25.000], ["M9", 228.800, 33.000], ["M9", 221.600, 17.000], ["M9", 221.600, 25.000], ["M9", 221.600, 33.000], ["M9", 228.800, 67.000], ["M9", 228.800, 75.000], ["M9", 228.800, 83.000], ["M9", 221.600, 67.000], ["M9", 221.600, 75.000], ["M9", 221.600, 83.000], ["M9", 228.800, 117.000], ["M9", 228.800, 125.000], ["M9", 228.800, 133.000], ["M9", 221.600, 117.000], ["M9", 221.600, 125.000], ["M9", 221.600, 133.000], ["M9", 228.800, 167.000], ["M9", 228.800, 175.000], ["M9", 228.800, 183.000], ["M9", 221.600, 167.000], ["M9", 221.600, 175.000], ["M9", 221.600, 183.000]]
sources.VSS = [["M9", 52.400, 17.000], ["M9", 52.400, 25.000], ["M9", 52.400, 33.000], ["M9", 45.200, 17.000], ["M9", 45.200, 25.000], ["M9", 45.200, 33.000], ["M9", 52.400, 67.000], ["M9", 52.400, 75.000], ["M9", 52.400, 83.000], ["M9", 45.200, 67.000], ["M9", 45.200, 75.000], ["M9", 45.200, 83.000], ["M9", 52.400, 117.000], ["M9", 52.400, 125.000], ["M9", 52.400, 133.000], ["M9", 45.200, 117.000], ["M9", 45.200, 125.000], ["M9", 45.200, 133.000], ["M9", 52.400, 167.000], ["M9", 52.400, 175.000], ["M9", 52.400, 183.000], ["M9", 45.200, 167.000], ["M9", 45.200, 175.000], ["M9", 45.200, 183.000], ["M9", 102.800, 17.000], ["M9", 102.800, 25.000], ["M9", 102.800, 33.000], ["M9", 95.600, 17.000], ["M9", 95.600, 25.000], ["M9", 95.600, 33.000], ["M9", 102.800, 67.000], ["M9", 102.800, 75.000], ["M9", 102.800, 83.000], ["M9", 95.600, 67.000], ["M9", 95.600, 75.000], ["M9", 95.600, 83.000], ["M9", 102.800, 117.000], ["M9", 102.800, 125.000], ["M9", 102.800, 133.000], ["M9", 95.600, 117.000], ["M9", 95.600, 125.000], ["M9", 95.600, 133.000], ["M9", 102.800, 167.000], ["M9", 102.800, 175.000], ["M9", 102.800, 183.000], ["M9", 95.600, 167.000], ["M9", 95.600, 175.000], ["M9", 95.600, 183.000], ["M9", 153.200, 17.000], ["M9", 153.200, 25.000], ["M9", 153.200, 33.000], ["M9", 146.000, 17.000], ["M9", 146.000, 25.000], ["M9", 146.000, 33.000], ["M9", 153.200, 67.000], ["M9", 153.200, 75.000], ["M9", 153.200, 83.000], ["M9", 146.000, 67.000], ["M9", 146.000, 75.000], ["M9", 146.000, 83.000], ["M9", 153.200, 117.000], ["M9", 153.200, 125.000], ["M9", 153.200, 133.000], ["M9", 146.000, 117.000], ["M9", 146.000, 125.000], ["M9", 146.000, 133.000], ["M9", 153.200, 167.000], ["M9", 153.200, 175.000], ["M9", 153.200, 183.000], ["M9", 146.000, 167.000], ["M9", 146.000, 175.000], ["M9", 146.000, 183.000], ["M9", 203.600, 17.000], ["M9", 203.600, 25.000], ["M9", 203.600, 33.000], ["M9", 196.400, 17.000], ["M9", 196.400, 25.000], ["M9", 196.400, 33.000], ["M9", 203.600, 67.000], ["M9", 203.600, 75.000], ["M9", 203.600, 83.000], ["M9", 196.400, 67.000], ["M9", 196.400, 75.000], ["M9", 196.400, 83.000], ["M9", 203.600, 117.000], ["M9", 203.600, 125.000], ["M9", 203.600, 133.000], ["M9", 196.400, 117.000], ["M9", 196.400, 125.000], ["M9", 196.400, 133.000], ["M9", 203.600, 167.000], ["M9", 203.600, 175.000], ["M9", 203.600, 183.000], ["M9", 196.400, 167.000], ["M9", 196.400, 175.000], ["M9", 196.400, 183.000], ["M9", 254.000, 17.000], ["M9", 254.000, 25.000], ["M9", 254.000, 33.000], ["M9", 246.800, 17.000], ["M9", 246.800, 25.000], ["M9", 246.800, 33.000], ["M9", 254.000, 67.000], ["M9", 254.000, 75.000], ["M9", 254.000, 83.000], ["M9", 246.800, 67.000], ["M9", 246.800, 75.000], ["M9", 246.800, 83.000], ["M9", 254.000, 117.000], ["M9", 254.000, 125.000], ["M9", 254.000, 133.000], ["M9", 246.800, 117.000], ["M9", 246.800, 125.000], ["M9", 246.800, 133.000], ["M9", 254.000, 167.000], ["M9", 254.000, 175.000], ["M9", 254.000, 183.000], ["M9", 246.800, 167.000], ["M9", 246.800, 175.000], ["M9", 246.800, 183.000]]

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
