include = "signoff/adccal.limits.toml"
name = "adccal_b1"
design = "designs/adccal_b1.json"

[files]
synth = "build/b1/synth/adccal.v"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
