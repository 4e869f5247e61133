include = "signoff/ttp.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/ttp.v"
def = "build/flow/final/ttp.def"
gds = "build/flow/final/ttp.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# timing modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "sleep"
sdc = ["constraints/sleep.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after the floorplan"
