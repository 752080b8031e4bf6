# Mattock-CVD sign-off configuration, the 1,100 MHz grade: the same design, with the core clock at 909 ps
include = "signoff/mattock_cvd_1100.limits.toml"
design = "design_1100.json"

# The synthesized netlist, and the final layout after the ECO stage
[files]
synth = "build/1100/synth/mattock_cvd.v"
def = "build/1100/flow/10_eco.def"
gds = "build/1100/flow/11_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/grade_1100.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_1100.sdc", "constraints/shift.sdc"]

# Memories, simulated by the corrected model (the kit's model ORs a write into the old word)
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Scan is stitched by the layout flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# Resets: each raw reset reaches only its own three-register synchronizer
# Shift mode bypasses the synchronizers with scan_mode, so the entries hold in functional mode.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage_1"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through u_reset_sync"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.stage_1"]
modes = ["func"]
reason = "configuration reset, asserted asynchronously and released through u_cfg_reset_sync"

# Register bridge handshake between cfg_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.req_level", "u_regs.ack_level"]
reason = "four-phase request and acknowledge levels, each through a two-register synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_flop"]
reason = "the core's reset state, a level that the bridge samples through a two-register synchronizer to drop stale acknowledges"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.wdata_held", "u_reg_bridge.addr_held", "u_reg_bridge.write_held"]
reason = "loaded only when a request starts and held until its acknowledge is taken; the core reads them only after the synchronized request level rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_held"]
reason = "loaded before the acknowledge level rises and held until the request level falls; the bridge samples it only when it takes the synchronized acknowledge"

# Power recovery of release 1.5: the standard cells' power on the workload at least 15% below release
# 1.4's 16.649 mW at 1,100 MHz (its power_mw less macro_power_mw), from the same run's figures. The macro
# figure is left out because most of it is the limits' fixed allowance and the memory model's clock
# charge, which the standard cells' goal does not depend on.
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 14.15
