export DESIGN_NAME = vimba_chip
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

# libraries
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export IO_LEF = $(PLATFORM_DIR)/lef/sg13g2_io.lef
export BONDPAD_LEF = $(PLATFORM_DIR)/lef/bondpad_70x70.lef
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib

# synthesis
export DONT_USE_CELLS = sg13g2_IOPad*

# core partition
export CORE_MACRO = vimba_core
export CORE_INSTANCE = u_core
export CORE_PLAN_SIZE = 1830
export CORE_PLAN_STRAP_WIDTH = 10
export CORE_PLAN_STRAP_PITCH = 150

# floorplan
export PAD_INSET = 140
export RING_GAP = 60
export IO_CORNER_CELL = sg13g2_Corner
export IO_FILLER_CELLS = sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
                         sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
export IO_BONDPAD_NAME = bondpad_70x70
export IO_BONDPAD_OFFSET_X = 5.0
export PLACE_SITE = CoreSite
export DIODE_ROWS = 6
# the rows keep 3.5 um from the partition, whose edge cells and SRAMs have
# wells there: at 1 um the kit found NWell (NW.b1, 1.8 um) and nBuLay
# (NBL.c, 3.2 um) spacing faults between the two levels
export DIODE_ROW_HALO = 3.5
export DIODE_CELL = sg13g2_antennanp

# power grid
export CORE_RING_WIDTH = 12.0
export CORE_RING_SPACING = 5.0
export CORE_RING_OFFSET = 2.0
export TOP_STRAP_WIDTH = 30.0
export TOP_STRAP_PITCH = 90.0
export TOP_STRAP_OFFSET = 60.0

# static drop of the top, at the partition's power with margin
export CORE_POWER_W = 0.15
export CORE_SUPPLY_V = 1.2

# placement
export PLACE_DENSITY = 0.6
export DIODE_MAX_DISPLACEMENT = 40
# an input pad farther than this from its partition pin gets a buffer
export PAD_BUFFER_CELL = sg13g2_buf_8
export PAD_BUFFER_DISTANCE = 800
export PAD_BUFFER_SKIP = clk s_clk ring_clk

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# the partition's unclamped abstract reaches this far past its north and south edges
export CORE_EDGE_BAND = 0.63
export ROW_FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
