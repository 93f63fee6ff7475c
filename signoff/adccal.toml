include = "signoff/adccal.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/adccal.v"
def = "build/flow/final/adccal.def"
gds = "build/flow/final/adccal.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
