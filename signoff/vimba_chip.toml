include = "signoff/vimba_chip.limits.toml"
design = "design.json"
patience = 3

# the kit's cells with its I/O cells and bond pad, which the layout places
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# the partition's signed timing views; a run on earlier ones names another folder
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

# The chip is laid out on its own copy of the partition's abstract, with
# every rectangle clamped to the outline, since the partition's TopMetal1
# straps overshoot it and would shut in its north and south pins.
[[macro]]
name = "vimba_core"
lef = "build/vimba_chip/core/vimba_core.lef"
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

# scan ports in capture: the shift budgets, as the tester drives them
[[timing.port]]
name = "scan_in"
modes = ["capture"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_out"
modes = ["capture"]
output_ns = [0.0, 16.0]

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
# budget, except the sample bus, whose falling-edge flops capture at mid-cycle:
# the tester drives it by 20% of the period
[[timing.port]]
name = "s_data"
modes = ["shift", "capture"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "s_strobe"
modes = ["shift", "capture"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "ring_in"
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "ring_frame"
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]

# rst_n reaches the falling-edge sample flops too, so the tester drives it
# by the sample bus's 20%
[[timing.port]]
name = "rst_n"
modes = ["shift", "capture"]
input_ns = [0.0, 8.0]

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

# crossings into the partition, whose inside its own run judges
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "asserted asynchronously and released inside the partition through the reset synchronizer (vimba_reset_sync) of each domain, which the partition's own run checks as a reset crossing"

[[crossing]]
scheme = "static"
from = ["scan_in[0]"]
modes = ["func", "mbist"]
reason = "scan_in[0] reaches only the scan data pin of chain 0's first flop, an s_clk sample flop, which scan_en = 0 deselects outside the test modes"


# Power is taken over the partition's window, from the enable of the last
# channel to the first lock, because u_core counts with the power of the
# partition's own run. The supplies enter where each piece of a core supply
# pad's strap meets the pad, as the floorplan lists them in
# supply_sources.csv.
[power]
mode = "func"
from_ns = "all_acquiring_ns"
to_ns = "first_lock_ns"
# generated by scripts/chip_sources.py from build/vimba_chip/supply_sources.csv
sources.VDD = [["TopMetal2", 2293.5, 1340.75], ["TopMetal2", 2293.5, 1373.25], ["TopMetal2", 1954.75, 2293.5],
               ["TopMetal2", 1987.25, 2293.5], ["TopMetal2", 474.75, 2293.5], ["TopMetal2", 507.25, 2293.5],
               ["TopMetal2", 588.75, 282.5], ["TopMetal2", 621.25, 282.5], ["TopMetal2", 2068.75, 282.5],
               ["TopMetal2", 2101.25, 282.5], ["TopMetal2", 282.5, 1157.75], ["TopMetal2", 282.5, 1190.25]]
sources.VSS = [["TopMetal2", 2275, 505.025], ["TopMetal2", 2275, 526.075], ["TopMetal2", 2275, 2205.55],
               ["TopMetal1", 1157.75, 2275], ["TopMetal1", 1190.25, 2275], ["TopMetal1", 1385.75, 301],
               ["TopMetal1", 1418.25, 301], ["TopMetal2", 301, 1948.025], ["TopMetal2", 301, 1967.075],
               ["TopMetal2", 301, 492.075], ["TopMetal2", 301, 513.025]]

# The flat chip holds far more than 10,000 cells, so the decks run their
# release set.
[decks]
extra_rules = false
