include = "signoff/vimba_chip.limits.toml"
design = "design.json"

[files]
synth = "build/vimba_chip/synth.v"
def = "build/vimba_chip/final.def"
gds = "build/vimba_chip/final.gds"

# pad views for every corner; the kit's pads are characterised at 3.0 to 3.6 V on the I/O rail
[[corner]]
name = "slow_1p08V_125C"
extra_lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
extra_lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "vimba_core"
lef = "build/vimba_core/views/vimba_core.lef"
gds = "build/vimba_core/final.gds"
lib = { slow = "build/vimba_core/views/vimba_core_slow.lib", typical = "build/vimba_core/views/vimba_core_typ.lib", fast = "build/vimba_core/views/vimba_core_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/vimba_chip.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vimba_chip.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/vimba_chip.sdc"]
