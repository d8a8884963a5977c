# ============================================================================
# kribi.toml : sign-off configuration of the top level
# ============================================================================
include = "signoff/kribi.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/kribi/synth.v"
def   = "build/kribi/final.def"
gds   = "build/kribi/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/kribi.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kribi.shift.sdc"]

# Hardened engine
[[macro]]
name = "kribi_engine"
lef  = "build/kribi_engine/abstract/kribi_engine.lef"
gds  = "build/kribi_engine/final.gds"
lib  = { slow = "build/kribi_engine/abstract/kribi_engine_slow.lib", typical = "build/kribi_engine/abstract/kribi_engine_typ.lib", fast = "build/kribi_engine/abstract/kribi_engine_fast.lib" }

# SRAM models for simulation; the kit's ORs writes
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

# Scan ports in the functional mode, where scan_en holds them idle
[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.300]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.330]

# Stream and AHB ports keep their budgets in the shift mode
[[timing.port]]
name      = ["in_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.300]

[[timing.port]]
name      = ["out_*"]
modes     = ["shift"]
output_ns = [0.0, 0.330]

[[timing.port]]
name      = ["h*"]
modes     = ["shift"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n is asynchronous and enters a two-stage synchronizer"

# Scan is stitched in the layout
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location"
