include = "signoff/vimba_core.limits.toml"
design = "designs/vimba_core.json"

[files]
synth = "build/vimba_core/synth.v"
def = "build/vimba_core/final.def"
gds = "build/vimba_core/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
