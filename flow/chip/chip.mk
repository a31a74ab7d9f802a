CHIP_TARGETS = chip chip-synth chip-abstract chip-floorplan chip-place chip-image chip-clean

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
PYTHON ?= python3
THREADS ?= 4

CHIP_BUILD = build/vimba_chip
CHIP_RESULTS = $(CHIP_BUILD)/results
CHIP_LOGS = $(CHIP_BUILD)/logs
CHIP_RTL = rtl/vimba_chip.sv rtl/vimba_core.sv

export CHIP_NETLIST = $(CHIP_BUILD)/synth.v
export CHIP_PAD_TCL = $(CHIP_BUILD)/pads.tcl
export CORE_LEF = $(CHIP_BUILD)/core/$(CORE_MACRO).lef
export RESULTS_DIR = $(CHIP_RESULTS)
export CHIP_RTL

# The partition's own abstract wins once it exists: first its signed views,
# then its latest layout database, else the planned outline.
CORE_VIEW_LEF ?= build/vimba_core/views/vimba_core.lef
CORE_DBS ?= build/vimba_core/place_detail/place_detail.odb \
            build/vimba_core/place_global/place_global.odb build/vimba_core/pdn/pdn.odb
CORE_SOURCE := $(firstword $(wildcard $(CORE_VIEW_LEF) $(CORE_DBS)))

.PHONY: $(CHIP_TARGETS)

chip: chip-place chip-image

chip-synth: $(CHIP_NETLIST)
chip-abstract: $(CORE_LEF)
chip-floorplan: $(CHIP_RESULTS)/1_floorplan.odb
chip-place: $(CHIP_RESULTS)/2_place.odb
chip-image: $(CHIP_BUILD)/chip_floorplan.png

$(CHIP_NETLIST): $(CHIP_RTL) $(wildcard tools/*.tcl tools/*.mk) flow/vimba_chip.mk
	$(if $(SYNTH_CHIP),,$(error SYNTH_CHIP names no synthesis command; include the tools make file))
	@mkdir -p $(CHIP_LOGS)
	$(SYNTH_CHIP) $@ > $(CHIP_LOGS)/0_synth.log 2>&1 || (tail -20 $(CHIP_LOGS)/0_synth.log; exit 1)

$(CORE_LEF): $(CORE_SOURCE) flow/chip/core_abstract.py flow/chip/pad_ring.py flow/chip/core_abstract.tcl flow/vimba_chip.mk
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
	echo "$(or $(CORE_SOURCE),planned outline)" > $(@D)/source.txt

$(CHIP_PAD_TCL): $(CORE_LEF) flow/chip/pad_ring.py flow/vimba_chip.mk
	$(PYTHON) flow/chip/pad_ring.py --core-lef $(CORE_LEF) --core-macro $(CORE_MACRO) \
	  --pad-inset $(PAD_INSET) --ring-gap $(RING_GAP) --tcl $@ --table $(CHIP_BUILD)/pads.csv

$(CHIP_RESULTS)/1_floorplan.odb: $(CHIP_NETLIST) $(CORE_LEF) $(CHIP_PAD_TCL) \
    flow/chip/floorplan.tcl flow/chip/pad_straps.tcl flow/vimba_chip.mk
	@mkdir -p $(CHIP_RESULTS) $(CHIP_LOGS)
	$(PNR) -no_init -threads $(THREADS) flow/chip/floorplan.tcl \
	  > $(CHIP_LOGS)/1_floorplan.log 2>&1 || (tail -20 $(CHIP_LOGS)/1_floorplan.log; exit 1)

$(CHIP_RESULTS)/2_place.odb: $(CHIP_RESULTS)/1_floorplan.odb flow/chip/place.tcl flow/vimba_chip.mk
	$(PNR) -no_init -threads $(THREADS) flow/chip/place.tcl \
	  > $(CHIP_LOGS)/2_place.log 2>&1 || (tail -20 $(CHIP_LOGS)/2_place.log; exit 1)

# pictures come from the DEF, which every tool reads
$(CHIP_BUILD)/chip_floorplan.png: $(CHIP_RESULTS)/2_place.odb flow/chip/image.tcl
	IMAGE_DEF=$(CHIP_RESULTS)/2_place.def IMAGE_PNG=$@ IMAGE_CORNER_PNG=$(CHIP_BUILD)/chip_corner.png \
	IMAGE_WIDTH=1600 QT_QPA_PLATFORM=offscreen $(IMAGE_TOOL) -no_init flow/chip/image.tcl \
	  > $(CHIP_LOGS)/3_image.log 2>&1 || (tail -20 $(CHIP_LOGS)/3_image.log; exit 1)

chip-clean:
	rm -rf $(CHIP_RESULTS) $(CHIP_LOGS) $(CHIP_BUILD)/core $(CHIP_PAD_TCL) $(CHIP_BUILD)/pads.csv \
	  $(CHIP_NETLIST) $(CHIP_BUILD)/*.png

endif
