# Mattock-CVD sign-off configuration, metal revision 1 of the 1,000 MHz grade: a trial metal-only ECO on
# release 1.5's layout
include = "signoff/mattock_cvd.limits.toml"
design = "build/metal_rev1/src/design.json"

# The revision's RTL synthesized, and the edited layout
[files]
synth = "build/metal_rev1/synth/mattock_cvd.v"
def = "build/metal_rev1/flow/10_eco.def"
gds = "build/metal_rev1/flow/11_final.gds"

# The change is by metal alone: the released layout's cells, fill and taps stay where they are, and so do
# its pins and outline
[frozen]
start = "build/flow/10_eco.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "metal revision 1 rewires spare cells of release 1.5 and changes no base layer"

# Nothing added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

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
