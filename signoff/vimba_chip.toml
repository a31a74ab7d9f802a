include = "signoff/vimba_chip.limits.toml"
design = "design.json"
patience = 3

# the kit's cells with its I/O cells and bond pad, which the layout places
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# the partition's signed views; a run on an earlier abstract names another folder
[vars]
core_views = "build/vimba_core/views"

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
lef = "$core_views/vimba_core.lef"
gds = "build/vimba_core/final.gds"
lib = { slow = "$core_views/vimba_core_slow.lib", typical = "$core_views/vimba_core_typ.lib", fast = "$core_views/vimba_core_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/vimba_chip.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vimba_chip.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/vimba_chip.sdc"]

# the capture cycle of a scan test: every flop on clk at the shift period,
# with the scan muxes on functional data, so that hold between the three
# clock domains is timed
[[mode]]
name = "capture"
sdc = ["constraints/vimba_chip.sdc"]

[[timing.clock]]
name = "clk"
modes = ["capture"]
period_ns = 40.0

# scan ports outside shift: the layout flow keeps their 40% share of the clk
# period, so that the chains are timed at the functional clock too
[[timing.port]]
name = "scan_in"
modes = ["func", "mbist"]
input_ns = [0.0, 3.47]

[[timing.port]]
name = "scan_out"
modes = ["func", "mbist"]
output_ns = [0.0, 3.47]

# functional ports in shift and capture: timed on clk within the scan ports'
# budget
[[timing.port]]
name = "s_data"
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "s_strobe"
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "ring_in"
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "ring_frame"
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "rst_n"
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "ring_out"
modes = ["shift", "capture"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "alert"
modes = ["shift", "capture"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "irq"
modes = ["shift", "capture"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "lock"
modes = ["shift", "capture"]
output_ns = [0.0, 16.0]

# The board's 10 pF lies beyond the output pads' own capacitance limit, though
# inside their delay tables.
[[timing.macro_pin]]
name = ["u_pad_scan_out_0/pad", "u_pad_scan_out_1/pad", "u_pad_scan_out_2/pad", "u_pad_scan_out_3/pad",
        "u_pad_ring_out/pad", "u_pad_irq/pad",
        "u_pad_alert_0/pad", "u_pad_alert_1/pad", "u_pad_alert_2/pad", "u_pad_alert_3/pad",
        "u_pad_alert_4/pad", "u_pad_alert_5/pad", "u_pad_alert_6/pad", "u_pad_alert_7/pad",
        "u_pad_lock_0/pad", "u_pad_lock_1/pad", "u_pad_lock_2/pad", "u_pad_lock_3/pad",
        "u_pad_lock_4/pad", "u_pad_lock_5/pad", "u_pad_lock_6/pad", "u_pad_lock_7/pad"]
reason = "the board load of 10 pF exceeds the output pad's Liberty limit and stays within its tables"

# The supplies enter at the pad end of each core supply pad's strap, as
# written to supply_sources.csv by the floorplan.
[power]
mode = "func"
sources.VDD = [["TopMetal2", 2323.5, 1373.0], ["TopMetal2", 1997.0, 2323.5], ["TopMetal2", 493.0, 2323.5],
               ["TopMetal2", 609.0, 282.5], ["TopMetal2", 2113.0, 282.5], ["TopMetal2", 282.5, 1187.0]]
sources.VSS = [["TopMetal2", 2305.0, 525.05], ["TopMetal2", 2305.0, 2218.21], ["TopMetal1", 1187.0, 2305.0],
               ["TopMetal1", 1419.0, 301.0], ["TopMetal2", 301.0, 2008.05], ["TopMetal2", 301.0, 506.05]]

# The flat chip holds far more than 10,000 cells, so the decks run their
# release set.
[decks]
extra_rules = false
