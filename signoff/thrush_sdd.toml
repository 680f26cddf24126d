include = "signoff/thrush_sdd.limits.toml"
design = "design.json"

[files]
synth = "build/synth/thrush_sdd.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# two-port SRAM model that scrambles a read colliding with a write on the other port
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
