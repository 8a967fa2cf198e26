# Sign-off of muon_refit

include = "signoff/muon_refit.limits.toml"
design = "design.json"
patience = 3

# Stage whose layout is judged; a trial run names an earlier one with -D layout=3_place
[vars]
layout = "6_final"

[files]
synth = "build/synth/muon_refit.v"
def = "build/flow/$layout.def"
gds = "build/flow/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# Scan chains are stitched by the layout, which rewires the chain outputs that the RTL ties low
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[power]
workload = "test=workload"
