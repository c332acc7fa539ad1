# ============================================================================
# dpu.toml
# Sign-off configuration of the composition engine
# ============================================================================

include = "signoff/dpu.limits.toml"
design  = "design.json"
patience = 4

[vars]
stage = "6_final"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

[files]
synth = "build/flow/results/1_2_yosys.v"
odb   = "build/flow/results/$stage.odb"
gds   = "build/flow/results/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "high"
sdc  = ["constraints/high.sdc"]

[[mode]]
name = "low"
sdc  = ["constraints/low.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/scan_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram_32x46"
model = ["rtl/models/fakeram_32x46.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after placement"
