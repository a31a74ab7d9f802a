# settings of the vimba_core flow, by stage

# synthesis
export SDC_FILE = constraints/vimba_core.sdc
export SDC_MODE = layout

# floorplan
export FP_UTILIZATION = 0.56
export FP_GROWTH = 1.175
export FP_HALO = 10
export FP_CHANNEL = 80
export FP_BACK_TO_BACK = 20
export FP_BUTTERFLY_CHANNEL = 160
export FP_SPINE_MIN = 300
export FP_NORTH_MIN = 200
export FP_ROW = 3.78
export FP_SITE = 0.48
export FP_GRID = 30.24
export FP_REGION_BUDGET = 0.70
# a fence costs the reset trees their buffers inside it (repair buffers join no group)
export FP_NORTH_FENCE = 0
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PIN_LAYER_HORIZONTAL = Metal3
export PIN_LAYER_VERTICAL = Metal2

# power grid
export PDN_TOP_WIDTH = 2.2
export PDN_TOP_PITCH = 75.6
export PDN_TOP_OFFSET = 13.6
export PDN_SRAM_WIDTH = 1.6
export PDN_SRAM_PITCH = 12.0
export PDN_SRAM_OFFSET = 2.0

# placement
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
export PLACE_DENSITY = 0.60
export CELL_PAD = 1
export SCAN_CHAINS = 4
export SCAN_BAND = 50
export SCAN_OUT_GATE = sg13g2_and2_2
export SETUP_MARGIN = 0.0
