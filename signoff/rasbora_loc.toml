# Rasbora-LOC, implementation side of the sign-off configuration
include = "signoff/rasbora_loc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/rasbora_loc/synth.v"
def = "build/rasbora_loc/final.def"
gds = "build/rasbora_loc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and lockup latches are stitched after the first global placement"
