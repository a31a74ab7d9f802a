CHIP_TARGETS = chip chip-synth chip-abstract chip-floorplan chip-place chip-route chip-ir chip-final chip-gds chip-picture chip-image chip-clean

ifndef CHIP_FLOW

# The chip's settings share names with the core's, so its stages run in a
# make of their own. The includer's default goal stays as it was.
chip_default_goal := $(.DEFAULT_GOAL)

.PHONY: $(CHIP_TARGETS)
$(CHIP_TARGETS):
	$(MAKE) --no-print-directory -f flow/chip/chip.mk CHIP_FLOW=1 \
	  $(if $(SYNTH_CHIP),SYNTH_CHIP="$(SYNTH_CHIP)") $(if $(PNR),PNR="$(PNR)") \
	  $(if $(THREADS),THREADS=$(THREADS)) $@

.DEFAULT_GOAL := $(chip_default_goal)

else

include flow/vimba_chip.mk

PNR ?= openroad -exit
IMAGE_TOOL ?= openroad -exit
# The router's own drop analysis lumps a hardened block's current at one
# node and read 20 mV more than the solver that the sign-off runs, so the
# drop is estimated with that one.
IR_TOOL ?= openroad -exit
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
PYTHON ?= python3
THREADS ?= 4

CHIP_BUILD = build/vimba_chip
CHIP_RESULTS = $(CHIP_BUILD)/results
CHIP_LOGS = $(CHIP_BUILD)/logs
CHIP_REPORTS = $(CHIP_BUILD)/reports
CHIP_RTL = rtl/vimba_chip.sv rtl/vimba_core.sv
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref

export CHIP_NETLIST = $(CHIP_BUILD)/synth.v
export CHIP_PAD_TCL = $(CHIP_BUILD)/pads.tcl
export CHIP_SOURCES = $(CHIP_BUILD)/supply_sources.csv
export CORE_LEF = $(CHIP_BUILD)/core/$(CORE_MACRO).lef
export RESULTS_DIR = $(CHIP_RESULTS)
export CHIP_REPORTS
export CHIP_RTL

# The partition's own abstract wins once it exists: first its signed views,
# then its latest layout database, else the planned outline.
CORE_VIEW_LEF ?= build/vimba_core/views/vimba_core.lef
CORE_DBS ?= $(addprefix build/vimba_core/,final.odb route/route.odb global_route/global_route.odb spares/spares.odb \
              repair/repair.odb cts/cts.odb place_detail/place_detail.odb place_global/place_global.odb pdn/pdn.odb)
CORE_SOURCE := $(firstword $(wildcard $(CORE_VIEW_LEF) $(CORE_DBS)))

.PHONY: $(CHIP_TARGETS)

chip: chip-gds chip-picture chip-image

chip-synth: $(CHIP_NETLIST)
chip-abstract: $(CORE_LEF)
chip-floorplan: $(CHIP_RESULTS)/1_floorplan.odb
chip-place: $(CHIP_RESULTS)/2_place.odb
chip-route: $(CHIP_RESULTS)/3_route.odb
chip-ir: $(CHIP_REPORTS)/ir.log
chip-final: $(CHIP_BUILD)/final.def
chip-gds: $(CHIP_BUILD)/final.gds
chip-picture: doc/images/vimba_chip.png
chip-image: $(CHIP_BUILD)/chip_floorplan.png

$(CHIP_NETLIST): $(CHIP_RTL) $(wildcard tools/*.tcl tools/*.mk) flow/vimba_chip.mk
	$(if $(SYNTH_CHIP),,$(error SYNTH_CHIP names no synthesis command; include the tools make file))
	@mkdir -p $(CHIP_LOGS)
	$(SYNTH_CHIP) $@ > $(CHIP_LOGS)/0_synth.log 2>&1 || (tail -20 $(CHIP_LOGS)/0_synth.log; exit 1)

$(CORE_LEF): $(CORE_SOURCE) flow/chip/core_abstract.py flow/chip/pad_ring.py flow/chip/core_abstract.tcl \
    flow/chip/clamp_lef.py flow/vimba_chip.mk
	@mkdir -p $(@D) $(CHIP_LOGS)
ifeq ($(suffix $(CORE_SOURCE)),.lef)
	cp $(CORE_SOURCE) $@
else ifeq ($(suffix $(CORE_SOURCE)),.odb)
	CORE_DB=$(CORE_SOURCE) $(PNR) -no_init -threads $(THREADS) flow/chip/core_abstract.tcl \
	  > $(CHIP_LOGS)/0_abstract.log 2>&1 || (tail -20 $(CHIP_LOGS)/0_abstract.log; exit 1)
else
	$(PYTHON) flow/chip/core_abstract.py --macro $(CORE_MACRO) \
	  --width $(CORE_PLAN_SIZE) --height $(CORE_PLAN_SIZE) \
	  --pad-inset $(PAD_INSET) --ring-gap $(RING_GAP) \
	  --strap-width $(CORE_PLAN_STRAP_WIDTH) --strap-pitch $(CORE_PLAN_STRAP_PITCH) \
	  --lef $@ --pin-tcl $(@D)/$(CORE_MACRO)_pins.tcl
endif
	$(PYTHON) flow/chip/clamp_lef.py --macro $(CORE_MACRO) $@
	echo "$(or $(CORE_SOURCE),planned outline)" > $(@D)/source.txt

$(CHIP_PAD_TCL): $(CORE_LEF) flow/chip/pad_ring.py flow/vimba_chip.mk
	$(PYTHON) flow/chip/pad_ring.py --core-lef $(CORE_LEF) --core-macro $(CORE_MACRO) \
	  --pad-inset $(PAD_INSET) --ring-gap $(RING_GAP) --tcl $@ --table $(CHIP_BUILD)/pads.csv

$(CHIP_RESULTS)/1_floorplan.odb: $(CHIP_NETLIST) $(CORE_LEF) $(CHIP_PAD_TCL) \
    flow/chip/floorplan.tcl flow/chip/pad_straps.tcl flow/chip/ring_copies.tcl flow/vimba_chip.mk
	@mkdir -p $(CHIP_RESULTS) $(CHIP_LOGS)
	$(PNR) -no_init -threads $(THREADS) flow/chip/floorplan.tcl \
	  > $(CHIP_LOGS)/1_floorplan.log 2>&1 || (tail -20 $(CHIP_LOGS)/1_floorplan.log; exit 1)

$(CHIP_RESULTS)/2_place.odb: $(CHIP_RESULTS)/1_floorplan.odb flow/chip/place.tcl flow/vimba_chip.mk
	$(PNR) -no_init -threads $(THREADS) flow/chip/place.tcl \
	  > $(CHIP_LOGS)/2_place.log 2>&1 || (tail -20 $(CHIP_LOGS)/2_place.log; exit 1)

$(CHIP_RESULTS)/3_route.odb: $(CHIP_RESULTS)/2_place.odb flow/chip/route.tcl flow/vimba_chip.mk
	@mkdir -p $(CHIP_REPORTS)
	$(PNR) -no_init -threads $(THREADS) flow/chip/route.tcl \
	  > $(CHIP_LOGS)/3_route.log 2>&1 || (tail -20 $(CHIP_LOGS)/3_route.log; exit 1)

$(CHIP_REPORTS)/ir.log: $(CHIP_RESULTS)/3_route.odb flow/chip/ir.tcl flow/vimba_chip.mk
	$(IR_TOOL) -no_init -threads $(THREADS) flow/chip/ir.tcl > $@.tmp 2>&1 || (tail -20 $@.tmp; exit 1)
	mv $@.tmp $@
	@grep -E 'Worst|Average|voltage|drop' $@

$(CHIP_BUILD)/final.def: $(CHIP_RESULTS)/3_route.odb
	cp $(CHIP_RESULTS)/3_route.def $@
	cp $(CHIP_RESULTS)/3_route.odb $(CHIP_BUILD)/final.odb

# GDS: the DEF over the cells' layouts, then the kit's seal ring and fill, and
# smaller metal fill in the gaps that the kit's filler leaves
CORE_GDS ?= build/vimba_core/final.gds
KLAYOUT_TECH = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KLAYOUT_RUN = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz
# the SRAMs' bit-cell placeholders are empty in the kit's GDS
GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_.*
CHIP_GDS_CELLS = $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT_REF)/sg13g2_io/gds/sg13g2_io.gds \
                 $(PLATFORM_DIR)/gds/bondpad_70x70.gds

$(CHIP_BUILD)/final.gds: $(CHIP_BUILD)/final.def flow/chip/merge_gds.py flow/chip/metal_fill.py flow/chip/active_fill.py \
    $(wildcard $(CORE_GDS))
	$(PYTHON) flow/chip/merge_gds.py --def $(CHIP_BUILD)/final.def \
	  --lyt $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	  $(foreach lef,$(TECH_LEF) $(SC_LEF) $(IO_LEF) $(BONDPAD_LEF) $(CORE_LEF),--lef $(lef)) \
	  $(foreach gds,$(CHIP_GDS_CELLS) $(wildcard $(CORE_GDS)),--gds $(gds)) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' $(if $(wildcard $(CORE_GDS)),,--outline $(CORE_MACRO)) \
	  --out $(CHIP_BUILD)/merged.gds > $(CHIP_LOGS)/4_gds.log 2>&1 || (tail -20 $(CHIP_LOGS)/4_gds.log; exit 1)
	$(KLAYOUT_RUN) -r $(KLAYOUT_TECH)/tech/scripts/sealring.py \
	  -rd width=$$(sed -n 's/^set chip_die_size //p' $(CHIP_PAD_TCL)) \
	  -rd height=$$(sed -n 's/^set chip_die_size //p' $(CHIP_PAD_TCL)) \
	  -rd input=$(CHIP_BUILD)/merged.gds -rd output=$(CHIP_BUILD)/sealed.gds >> $(CHIP_LOGS)/4_gds.log 2>&1
	$(KLAYOUT_RUN) -r $(KLAYOUT_TECH)/tech/scripts/filler.py -rd output_file=$(CHIP_BUILD)/filled.gds -rd no_activ \
	  $(CHIP_BUILD)/sealed.gds >> $(CHIP_LOGS)/4_gds.log 2>&1 || (tail -20 $(CHIP_LOGS)/4_gds.log; exit 1)
	$(KLAYOUT_PYTHON) flow/chip/metal_fill.py --gds $(CHIP_BUILD)/filled.gds --out $(CHIP_BUILD)/metal_filled.gds \
	  --jobs $(THREADS) >> $(CHIP_LOGS)/4_gds.log 2>&1 || (tail -20 $(CHIP_LOGS)/4_gds.log; exit 1)
	$(PYTHON) flow/chip/active_fill.py --gds $(CHIP_BUILD)/metal_filled.gds --out $@ >> $(CHIP_LOGS)/4_gds.log 2>&1 \
	  || (tail -20 $(CHIP_LOGS)/4_gds.log; exit 1)
	rm -f $(CHIP_BUILD)/merged.gds $(CHIP_BUILD)/sealed.gds $(CHIP_BUILD)/filled.gds $(CHIP_BUILD)/metal_filled.gds

# the committed picture, from the final GDS
doc/images/vimba_chip.png: $(CHIP_BUILD)/final.gds flow/chip/layout_image.py
	@mkdir -p $(@D)
	$(KLAYOUT_PYTHON) flow/chip/layout_image.py --gds $< --lyp $(PLATFORM_DIR)/sg13g2.lyp --png $@ --size 700

# pictures come from the DEF, which every tool reads
$(CHIP_BUILD)/chip_floorplan.png: $(CHIP_RESULTS)/2_place.odb flow/chip/image.tcl
	IMAGE_DEF=$(CHIP_RESULTS)/2_place.def IMAGE_PNG=$@ IMAGE_CORNER_PNG=$(CHIP_BUILD)/chip_corner.png \
	IMAGE_WIDTH=1600 QT_QPA_PLATFORM=offscreen $(IMAGE_TOOL) -no_init flow/chip/image.tcl \
	  > $(CHIP_LOGS)/3_image.log 2>&1 || (tail -20 $(CHIP_LOGS)/3_image.log; exit 1)

chip-clean:
	rm -rf $(CHIP_RESULTS) $(CHIP_LOGS) $(CHIP_REPORTS) $(CHIP_BUILD)/core $(CHIP_PAD_TCL) $(CHIP_BUILD)/pads.csv \
	  $(CHIP_SOURCES) $(CHIP_NETLIST) $(CHIP_BUILD)/*.png $(CHIP_BUILD)/final.*

endif
