# ============================================================================
# kribi_engine-eco.toml : sign-off configuration of an engine ECO
# ============================================================================
# Run from the project's root as make eco-signoff ECO=NAME does, with -D
# eco=NAME. The sources and constraints are those of the ECO's patched copy
# of the checkout, the layout that of its scripted stage on the frozen engine.
include  = "signoff/kribi_engine.limits.toml"
name     = "kribi_engine-eco-$eco"
design   = "build/eco/$eco/kribi_engine.json"
patience = 3

[vars]
eco = "none"

[files]
synth = "build/eco/$eco/tree/build/kribi_engine/synth.v"
def   = "build/eco/$eco/final.def"
gds   = "build/eco/$eco/final.gds"

# The frozen engine is the main flow's final layout. An ECO that removes
# cells lists them here by name, under except, with its reason. Filler cells
# are not compared.
[frozen]
start  = "build/kribi_engine/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "a functional ECO keeps the frozen engine's ports, pins, outline and placement, and adds its cones in free sites"

# Modes
[[mode]]
name = "func"
sdc  = ["build/eco/$eco/tree/constraints/kribi_engine.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/eco/$eco/tree/constraints/kribi_engine.shift.sdc"]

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
