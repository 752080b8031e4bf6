# Mattock-CVD sign-off configuration, the three-lane derivative at 1,000 MHz
include = "signoff/mattock_cvd_l3.limits.toml"
design = "design_l3.json"

# The synthesized netlist, and the final layout after the ECO stage
[files]
synth = "build/mattock_cvd_l3/synth/mattock_cvd.v"
def = "build/mattock_cvd_l3/flow/10_eco.def"
gds = "build/mattock_cvd_l3/flow/11_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/grade_1000.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_1000.sdc", "constraints/shift.sdc"]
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


# Outline frozen from the first three-lane synthesis: core 235.44 x 155.52 um at 46% starting
# utilization (9,811 um2 of cells and 7,022 um2 of memories at the floorplan), near 3:2, in a die of
# 239.76 x 159.84 um
[[goal]]
figure = "die_area_um2"
max = 38324
