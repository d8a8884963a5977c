# ============================================================================
# kribi_engine.toml : sign-off configuration of the hardened engine
# ============================================================================
include = "signoff/kribi_engine.limits.toml"
design  = "designs/kribi_engine.json"
patience = 3

[files]
synth = "build/kribi_engine/synth.v"
def   = "build/kribi_engine/final.def"
gds   = "build/kribi_engine/final.gds"

# Outline of release 1.3 at 62% of its synthesis: 339.84 x 85.86 um
[[goal]]
figure = "die_area_um2"
max    = 29200

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/kribi_engine.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kribi_engine.shift.sdc"]

# Port budgets of the engine: 25% of the period inside, 75% to the top
[[timing.port]]
name     = "*"
driver   = "BUFx4_ASAP7_75t_L"
load_ff  = 10

[[timing.port]]
name      = ["rst_n", "in_*", "out_pop", "cfg_*", "scan_in*"]
modes     = ["func"]
input_ns  = [0.030, 0.5555]

[[timing.port]]
name      = ["out_valid", "out_data*", "sts_*", "scan_out*"]
modes     = ["func"]
output_ns = [-0.030, 0.5555]

# Same split of the 10 ns shift period
[[timing.port]]
name      = ["rst_n", "in_*", "out_pop", "cfg_*", "scan_in*"]
modes     = ["shift"]
input_ns  = [0.030, 7.5]

[[timing.port]]
name      = ["out_valid", "out_data*", "sts_*", "scan_out*"]
modes     = ["shift"]
output_ns = [-0.030, 7.5]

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

# Scan is stitched in the layout
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location"

# Supply: the SRAMs' power is the specification's estimate
[power]
mode = "func"
macro_mw.fakeram_256x64  = 1.5
macro_mw.fakeram7_256x32 = 0.9
macro_mw.fakeram7_256x34 = 0.9
