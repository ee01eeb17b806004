include = "signoff/katsura_siso.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/katsura_siso/synth/katsura_siso.v"
def = "build/katsura_siso/final/katsura_siso.def"
gds = "build/katsura_siso/final/katsura_siso.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
