include = "signoff/rcp.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/rcp/synth.v"
def = "build/rcp/final.def"
gds = "build/rcp/rcp.gds"

[[mode]]
name = "func"
sdc = ["constraints/rcp_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/rcp_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rcp_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/sram/RM_IHPSG13_2P_512x32_c2_bm_bist.sv", "tb/sram/rcp_sram_array.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram/RM_IHPSG13_1P_512x64_c2_bm_bist.sv", "tb/sram/rcp_sram_array.sv"]

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"
model = ["tb/sram/RM_IHPSG13_2P_512x16_c2_bm_bist.sv", "tb/sram/rcp_sram_array.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/sram/RM_IHPSG13_2P_256x32_c2_bm_bist.sv", "tb/sram/rcp_sram_array.sv"]

# committed text views, renewed by make update-views
[[rebuilt]]
committed = "views/rcp.lef"
built = "build/rcp/views/rcp.lef"

[[rebuilt]]
committed = "views/rcp_*.lib"
built = "build/rcp/views/rcp_*.lib"

[[rebuilt]]
committed = "views/rcp_*.sdc"
built = "build/rcp/views/rcp_*.sdc"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n", "tx_rst_n"]
modes = ["func", "mbist"]
reason = "each reset is asserted asynchronously and released through its own two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "tx_rst_n"]
modes = ["shift"]
reason = "in shift, test_mode bypasses the reset synchronizers and both resets are held high for the whole shift (integration notes, Test), so they reach the flops only as constants"

# scan enable in shift: the tester drives scan_en as it drives the scan
# inputs, so it takes the same 40% of the 20 ns shift period outside the block
# (the specification's budget of the scan ports in shift). In
# func and mbist it is held at 0 and has no budget.
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 8.0]

[power]
sources.VDD = [["TopMetal1", 427.54, 1441.34], ["TopMetal1", 1282.61, 1441.34], ["TopMetal1", 2137.68, 1441.34], ["TopMetal1", 2992.75, 1441.34], ["TopMetal1", 3847.82, 1441.34]]
sources.VSS = [["TopMetal1", 427.54, 1416.34], ["TopMetal1", 1282.61, 1416.34], ["TopMetal1", 2137.68, 1416.34], ["TopMetal1", 2992.75, 1416.34], ["TopMetal1", 3847.82, 1416.34]]

[[allow]]
what = "constant_output"
names = ["east_tkeep[0]", "south_tkeep[0]"]
reason = "an AXI4-Stream transfer always carries its first byte, so the low keep bit of both outputs is tied high"
