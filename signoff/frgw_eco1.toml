include = "signoff/frgw.limits.toml"
name = "frgw-eco1"
design = "build/eco1/design.json"
patience = 4

[files]
synth = "build/eco1/1_synth.v"
odb = "build/eco1/eco_final.odb"
gds = "build/eco1/eco_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/frgw_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frgw_shift.sdc"]

# MEMORIES
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
