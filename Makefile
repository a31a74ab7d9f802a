PYTHON ?= python3
PYTHON_EXE ?= python3
DESIGN = vimba_core
BUILD = build/$(DESIGN)
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
include flow/vimba_core.mk

# folders of extra RTL, for units that design.json does not list yet (EXTRA_RTL=rtl)
EXTRA_RTL ?=
RTL_FILES := $(shell $(PYTHON) scripts/rtl_files.py design.json $(EXTRA_RTL))
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
        RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# a stage is redone when the content of its inputs changes: each key holds a
# hash of the files and settings it depends on, and is rewritten only when
# that hash changes
define content_key
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@ changed"; fi
endef

# timing of a saved stage in every mode: database, report folder, parasitics
define mode_timing
	@for mode in $(CHECK_MODES); do \
	  SDC_MODE=$$mode STAGE_IN=$(1) REPORT_DIR=$(2) PARASITICS=$(3) \
	    $(PNR) flow/mode_reports.tcl > $(2)/timing_$$mode.log 2>&1 || { tail -20 $(2)/timing_$$mode.log; exit 1; }; \
	  grep '^timing ' $(2)/timing_$$mode.log; \
	done
endef

SYNTH_OUT = $(BUILD)/synth
FLOORPLAN_OUT = $(BUILD)/floorplan
PDN_OUT = $(BUILD)/pdn
GLOBAL_OUT = $(BUILD)/place_global
DETAIL_OUT = $(BUILD)/place_detail

.PHONY: all synth floorplan pdn place place-global cts repair spares global-route route eco eco2 final gds core-picture views ci-flow equiv floorplan-check pad-delays \
        floorplan-check-fails flow-checks flow-checks-fails clean FORCE
.DELETE_ON_ERROR:

all: place

# synthesis
$(BUILD)/synth.key: FORCE
	$(call content_key,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk,$(SDC_MODE))

$(SYNTH_OUT)/$(DESIGN).v: $(BUILD)/synth.key
	@mkdir -p $(SYNTH_OUT)
	SDC_MODE=$(SDC_MODE) $(SYNTH) $(SYNTH_OUT) $(SDC_FILE) $(RTL_FILES) > $(SYNTH_OUT)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_OUT)/synth.log; exit 1; }
	$(PYTHON) scripts/unit_cells.py $(SYNTH_OUT)/cells.rpt | tee $(SYNTH_OUT)/units.txt
	cp $@ $(BUILD)/synth.v

synth: $(SYNTH_OUT)/$(DESIGN).v

# floorplan, pins, region fence and scan flops
FLOORPLAN_SETTINGS = $(foreach name,$(sort $(filter FP_% MIN_ROUTING_LAYER MAX_ROUTING_LAYER PIN_LAYER_% PDN_TOP_%,$(.VARIABLES))),$(name)=$($(name)))

$(BUILD)/floorplan.key: $(SYNTH_OUT)/$(DESIGN).v FORCE
	$(call content_key,$(SYNTH_OUT)/$(DESIGN).v $(SYNTH_OUT)/area.rpt $(SYNTH_OUT)/cells.rpt $(SDC_FILES) \
	  flow/floorplan.py flow/floorplan.tcl flow/scan_swap.tcl flow/libraries.tcl,$(FLOORPLAN_SETTINGS))

$(FLOORPLAN_OUT)/floorplan.odb: $(BUILD)/floorplan.key
	@mkdir -p $(FLOORPLAN_OUT)
	$(PYTHON) flow/floorplan.py --area $(SYNTH_OUT)/area.rpt --cells $(SYNTH_OUT)/cells.rpt --out $(FLOORPLAN_OUT)
	SYNTH_NETLIST=$(SYNTH_OUT)/$(DESIGN).v PLAN_TCL=$(FLOORPLAN_OUT)/plan.tcl STAGE_OUT=$@ \
	  $(PNR) flow/floorplan.tcl > $(FLOORPLAN_OUT)/floorplan.log 2>&1 || { tail -20 $(FLOORPLAN_OUT)/floorplan.log; exit 1; }

floorplan: $(FLOORPLAN_OUT)/floorplan.odb

# power grid
PDN_SETTINGS = $(foreach name,$(sort $(filter PDN_TOP_% PDN_SRAM_% FP_HALO,$(.VARIABLES))),$(name)=$($(name)))

$(BUILD)/pdn.key: $(BUILD)/floorplan.key FORCE
	$(call content_key,$(BUILD)/floorplan.key flow/pdn.tcl flow/design.tcl,$(PDN_SETTINGS))

$(PDN_OUT)/pdn.odb: $(BUILD)/pdn.key $(FLOORPLAN_OUT)/floorplan.odb
	@mkdir -p $(PDN_OUT)
	STAGE_IN=$(FLOORPLAN_OUT)/floorplan.odb STAGE_OUT=$@ \
	  $(PNR) flow/pdn.tcl > $(PDN_OUT)/pdn.log 2>&1 || { tail -20 $(PDN_OUT)/pdn.log; exit 1; }
	$(PYTHON) scripts/log_check.py pdn $(PDN_OUT)/pdn.log

pdn: $(PDN_OUT)/pdn.odb

# global placement, then the scan chains by location
GLOBAL_SETTINGS = PLACE_DENSITY=$(PLACE_DENSITY) CELL_PAD=$(CELL_PAD) DONT_USE_CELLS=$(DONT_USE_CELLS) \
  SCAN_CHAINS=$(SCAN_CHAINS) SCAN_BAND=$(SCAN_BAND) SCAN_OUT_GATE=$(SCAN_OUT_GATE)

$(BUILD)/place_global.key: $(BUILD)/pdn.key FORCE
	$(call content_key,$(BUILD)/pdn.key flow/place_global.tcl flow/scan_stitch.tcl flow/design.tcl,$(GLOBAL_SETTINGS))

$(GLOBAL_OUT)/place_global.odb: $(BUILD)/place_global.key $(PDN_OUT)/pdn.odb
	@mkdir -p $(GLOBAL_OUT)
	STAGE_IN=$(PDN_OUT)/pdn.odb STAGE_OUT=$@ \
	  $(PNR) flow/place_global.tcl > $(GLOBAL_OUT)/place_global.log 2>&1 || { tail -20 $(GLOBAL_OUT)/place_global.log; exit 1; }

place-global: $(GLOBAL_OUT)/place_global.odb

# legal placement with repair, and placed timing at both corners
DETAIL_SETTINGS = SETUP_MARGIN=$(SETUP_MARGIN) DONT_USE_CELLS=$(DONT_USE_CELLS) TIE_MAX_FANOUT=$(TIE_MAX_FANOUT) \
  TIE_REACH=$(TIE_REACH) FP_HALO=$(FP_HALO) CTS_KEPT_INPUTS=$(CTS_KEPT_INPUTS) PORT_BUFFER=$(PORT_BUFFER)

$(BUILD)/place_detail.key: $(BUILD)/place_global.key FORCE
	$(call content_key,$(BUILD)/place_global.key flow/place_detail.tcl flow/ties.tcl flow/reports.tcl flow/design.tcl,$(DETAIL_SETTINGS))

$(DETAIL_OUT)/place_detail.odb: $(BUILD)/place_detail.key $(GLOBAL_OUT)/place_global.odb
	@mkdir -p $(DETAIL_OUT)
	STAGE_IN=$(GLOBAL_OUT)/place_global.odb STAGE_OUT=$@ \
	  $(PNR) flow/place_detail.tcl > $(DETAIL_OUT)/place_detail.log 2>&1 || { tail -20 $(DETAIL_OUT)/place_detail.log; exit 1; }
	$(PYTHON) scripts/log_check.py grid $(DETAIL_OUT)/place_detail.log
	@grep '^timing ' $(DETAIL_OUT)/place_detail.log

place: $(DETAIL_OUT)/place_detail.odb

# clock trees, then port budgets on the built tree
CTS_OUT = $(BUILD)/cts
TREE_SETTINGS = $(foreach name,$(sort $(filter CTS_%,$(.VARIABLES))),$(name)=$($(name))) DONT_USE_CELLS=$(DONT_USE_CELLS) HOLD_MARGIN=$(HOLD_MARGIN)

$(BUILD)/cts.key: $(BUILD)/place_detail.key FORCE
	$(call content_key,$(BUILD)/place_detail.key flow/cts.tcl flow/gate_split.tcl flow/sram_clock.tcl flow/scan_order.tcl flow/hold_chain.tcl flow/tree_reports.tcl flow/reports.tcl flow/design.tcl,$(TREE_SETTINGS))

$(CTS_OUT)/cts.odb: $(BUILD)/cts.key $(DETAIL_OUT)/place_detail.odb
	@mkdir -p $(CTS_OUT)
	STAGE_IN=$(DETAIL_OUT)/place_detail.odb STAGE_OUT=$@ \
	  $(PNR) flow/cts.tcl > $(CTS_OUT)/cts.log 2>&1 || { tail -20 $(CTS_OUT)/cts.log; exit 1; }
	@grep -E '^(timing|tree|sram|clock) ' $(CTS_OUT)/cts.log

cts: $(CTS_OUT)/cts.odb

# setup and hold repair on the tree, one mode at a time, then every mode timed
REPAIR_OUT = $(BUILD)/repair
REPAIR_SETTINGS = REPAIR_MODES=$(REPAIR_MODES) HOLD_MARGIN=$(HOLD_MARGIN) SETUP_MARGIN=$(SETUP_MARGIN) \
  DONT_USE_CELLS=$(DONT_USE_CELLS) CHECK_MODES=$(CHECK_MODES) \
  HOLD_CHAIN_CELL=$(HOLD_CHAIN_CELL) RESET_BYPASS_PINS=$(RESET_BYPASS_PINS) \
  SAMPLE_RESET_BYPASS=$(SAMPLE_RESET_BYPASS)

$(BUILD)/repair.key: $(BUILD)/cts.key FORCE
	$(call content_key,$(BUILD)/cts.key flow/repair.tcl flow/hold_chain.tcl flow/mode_reports.tcl flow/design.tcl,$(REPAIR_SETTINGS))

$(REPAIR_OUT)/repair.odb: $(BUILD)/repair.key $(CTS_OUT)/cts.odb
	@mkdir -p $(REPAIR_OUT)
	@input=$(CTS_OUT)/cts.odb; step=0; \
	for mode in $(REPAIR_MODES); do \
	  step=$$((step + 1)); output=$(REPAIR_OUT)/repair_$$step.odb; \
	  REPAIR_STEP=$$step SDC_MODE=$$mode STAGE_IN=$$input STAGE_OUT=$$output $(PNR) flow/repair.tcl > $(REPAIR_OUT)/repair_$$step.log 2>&1 \
	    || { tail -20 $(REPAIR_OUT)/repair_$$step.log; exit 1; }; \
	  grep '^repair ' $(REPAIR_OUT)/repair_$$step.log; input=$$output; \
	done; cp $$input $@
	$(call mode_timing,$@,$(REPAIR_OUT),placement)

repair: $(REPAIR_OUT)/repair.odb

# spare-cell groups with tied inputs
SPARES_OUT = $(BUILD)/spares
SPARES_SETTINGS = $(foreach name,$(sort $(filter SPARE_% PORT_BUFFER,$(.VARIABLES))),$(name)=$($(name)))

$(BUILD)/spares.key: $(BUILD)/repair.key FORCE
	$(call content_key,$(BUILD)/repair.key flow/spares.tcl flow/design.tcl,$(SPARES_SETTINGS))

$(SPARES_OUT)/spares.odb: $(BUILD)/spares.key $(REPAIR_OUT)/repair.odb
	@mkdir -p $(SPARES_OUT)
	PLAN_JSON=$(FLOORPLAN_OUT)/plan.json STAGE_IN=$(REPAIR_OUT)/repair.odb STAGE_OUT=$@ \
	  $(PNR) flow/spares.tcl > $(SPARES_OUT)/spares.log 2>&1 || { tail -20 $(SPARES_OUT)/spares.log; exit 1; }
	@grep -E '^(spare|timing) ' $(SPARES_OUT)/spares.log

spares: $(SPARES_OUT)/spares.odb

# global route, antennas and decap
GROUTE_OUT = $(BUILD)/global_route
GROUTE_SETTINGS = $(foreach name,$(sort $(filter GRT_% ANTENNA_% DECAP_CELLS NARROW_FILL_CELLS,$(.VARIABLES))),$(name)=$($(name)))

$(BUILD)/global_route.key: $(BUILD)/spares.key FORCE
	$(call content_key,$(BUILD)/spares.key flow/global_route.tcl flow/design.tcl,$(GROUTE_SETTINGS))

$(GROUTE_OUT)/global_route.odb: $(BUILD)/global_route.key $(SPARES_OUT)/spares.odb
	@mkdir -p $(GROUTE_OUT)
	STAGE_IN=$(SPARES_OUT)/spares.odb STAGE_OUT=$@ \
	  $(PNR) flow/global_route.tcl > $(GROUTE_OUT)/global_route.log 2>&1 || { tail -20 $(GROUTE_OUT)/global_route.log; exit 1; }
	@grep -E '^timing |overflow|GRT-0096|ANT-0002' $(GROUTE_OUT)/global_route.log | tail -8

global-route: $(GROUTE_OUT)/global_route.odb

# detailed route and fill
ROUTE_OUT = $(BUILD)/route
ROUTE_SETTINGS = ROUTE_THREADS=$(ROUTE_THREADS) FILL_CELLS=$(FILL_CELLS)

$(BUILD)/route.key: $(BUILD)/global_route.key FORCE
	$(call content_key,$(BUILD)/global_route.key flow/detail_route.tcl flow/design.tcl,$(ROUTE_SETTINGS))

$(ROUTE_OUT)/route.odb: $(BUILD)/route.key $(GROUTE_OUT)/global_route.odb
	@mkdir -p $(ROUTE_OUT)
	ROUTE_GUIDES=$(GROUTE_OUT)/route.guide STAGE_IN=$(GROUTE_OUT)/global_route.odb STAGE_OUT=$@ \
	  $(PNR) flow/detail_route.tcl > $(ROUTE_OUT)/route.log 2>&1 || { tail -20 $(ROUTE_OUT)/route.log; exit 1; }
	@grep -E '^wiring|DRT-0199|Number of violations' $(ROUTE_OUT)/route.log | tail -4
	$(call mode_timing,$@,$(ROUTE_OUT),extracted)

route: $(ROUTE_OUT)/route.odb

# hold ECO on the routed database, mode by mode
ECO_OUT = $(BUILD)/eco
ECO_SETTINGS = ECO_MODES=$(ECO_MODES) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_WINDOW=$(ECO_WINDOW)

$(BUILD)/eco.key: $(BUILD)/route.key FORCE
	$(call content_key,$(BUILD)/route.key flow/eco.tcl flow/final.tcl flow/design.tcl,$(ECO_SETTINGS))

$(ECO_OUT)/eco.odb: $(BUILD)/eco.key $(ROUTE_OUT)/route.odb
	@mkdir -p $(ECO_OUT)
	@input=$(ROUTE_OUT)/route.odb; step=0; \
	for mode in $(ECO_MODES); do \
	  step=$$((step + 1)); output=$(ECO_OUT)/eco_$$step.odb; \
	  SDC_MODE=$$mode STAGE_IN=$$input STAGE_OUT=$$output $(PNR) flow/eco.tcl > $(ECO_OUT)/eco_$$step.log 2>&1 \
	    || { tail -20 $(ECO_OUT)/eco_$$step.log; exit 1; }; \
	  grep -E '^(eco|wiring) |Number of violations' $(ECO_OUT)/eco_$$step.log | tail -6; input=$$output; \
	done; cp $$input $@
	$(call mode_timing,$@,$(ECO_OUT),extracted)

eco: $(ECO_OUT)/eco.odb

# electrical ECO on the routed database, the hold ECO again on its result,
# and the electrical ECO once more for the nets that the hold cells load
ECO2_OUT = $(BUILD)/eco2
ECO2_SETTINGS = $(foreach name,$(sort $(filter ECO_% FP_HALO ANTENNA_DIODE,$(.VARIABLES))),$(name)=$($(name))) \
  ROUTE_THREADS=$(ROUTE_THREADS) FILL_CELLS=$(FILL_CELLS) DONT_USE_CELLS=$(DONT_USE_CELLS)

$(BUILD)/eco2.key: $(BUILD)/eco.key FORCE
	$(call content_key,$(BUILD)/eco.key flow/eco_electrical.tcl flow/eco.tcl flow/final.tcl flow/design.tcl,$(ECO2_SETTINGS))

$(ECO2_OUT)/eco2.odb: $(BUILD)/eco2.key $(ECO_OUT)/eco.odb
	@mkdir -p $(ECO2_OUT)
	STAGE_IN=$(ECO_OUT)/eco.odb STAGE_OUT=$(ECO2_OUT)/electrical.odb $(PNR) flow/eco_electrical.tcl > $(ECO2_OUT)/electrical.log 2>&1 \
	  || { tail -20 $(ECO2_OUT)/electrical.log; exit 1; }
	@grep -E '^(eco2|wiring)' $(ECO2_OUT)/electrical.log | grep -v '^eco2:   '; grep 'Number of violations' $(ECO2_OUT)/electrical.log | tail -1
	@input=$(ECO2_OUT)/electrical.odb; step=0; \
	for mode in $(ECO_MODES); do \
	  step=$$((step + 1)); output=$(ECO2_OUT)/hold_$$step.odb; \
	  SDC_MODE=$$mode STAGE_IN=$$input STAGE_OUT=$$output $(PNR) flow/eco.tcl > $(ECO2_OUT)/hold_$$step.log 2>&1 \
	    || { tail -20 $(ECO2_OUT)/hold_$$step.log; exit 1; }; \
	  grep -E '^(eco|wiring) |Number of violations' $(ECO2_OUT)/hold_$$step.log | tail -6; input=$$output; \
	done; \
	STAGE_IN=$$input STAGE_OUT=$@ $(PNR) flow/eco_electrical.tcl > $(ECO2_OUT)/electrical_last.log 2>&1 \
	  || { tail -20 $(ECO2_OUT)/electrical_last.log; exit 1; }
	@grep -E '^(eco2|wiring)' $(ECO2_OUT)/electrical_last.log | grep -v '^eco2:   '; grep 'Number of violations' $(ECO2_OUT)/electrical_last.log | tail -1
	$(call mode_timing,$@,$(ECO2_OUT),extracted)

eco2: $(ECO2_OUT)/eco2.odb

# the final database, netlist and layout; FINAL_DIR puts them elsewhere while
# a sign-off reads the ones in $(BUILD)
FINAL_DIR ?= $(BUILD)
$(FINAL_DIR)/final.odb: $(ECO2_OUT)/eco2.odb flow/final.tcl
	STAGE_IN=$< STAGE_OUT=$@ $(PNR) flow/final.tcl > $(ECO2_OUT)/final.log 2>&1 || { tail -20 $(ECO2_OUT)/final.log; exit 1; }
	@grep -E '^final:' $(ECO2_OUT)/final.log

final: $(FINAL_DIR)/final.odb

# GDS with the cells' and SRAMs' layouts
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
$(FINAL_DIR)/final.gds: $(FINAL_DIR)/final.odb scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py --def $(FINAL_DIR)/final.def --top $(DESIGN) \
	  --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(sram).lef) \
	  --gds $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/gds/$(sram).gds) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@

gds: $(FINAL_DIR)/final.gds

# the committed picture, from the final GDS
doc/images/vimba_core.png: $(FINAL_DIR)/final.gds flow/chip/layout_image.py
	$(PYTHON_EXE) flow/chip/layout_image.py --gds $< --lyp $(PLATFORM_DIR)/sg13g2.lyp --png $@ --size 320

core-picture: doc/images/vimba_core.png

# LEF and Liberty of the routed partition, a session for each corner, from
# the constraints without their input drivers, in the layout mode
VIEWS_OUT ?= $(BUILD)/views
VIEW_CORNERS = slow typ fast
VIEW_MODE = layout
$(VIEWS_OUT)/vimba_core.lef: $(ECO2_OUT)/eco2.odb flow/views.tcl $(SDC_FILES)
	@mkdir -p $(VIEWS_OUT)/constraints
	for file in $(SDC_FILES); do grep -v set_driving_cell $$file > $(VIEWS_OUT)/constraints/$$(basename $$file); done
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner VIEW_MODE=$(VIEW_MODE) VIEW_DIR=$(VIEWS_OUT) VIEW_SDC=$(VIEWS_OUT)/constraints/$(DESIGN).sdc STAGE_IN=$< \
	    $(PNR) flow/views.tcl > $(VIEWS_OUT)/views_$$corner.log 2>&1 || { tail -20 $(VIEWS_OUT)/views_$$corner.log; exit 1; }; \
	done

views: $(VIEWS_OUT)/vimba_core.lef

# pad delays behind the core's port budgets
pad-delays:
	@mkdir -p $(BUILD)/pads
	PAD_NETLIST=$(BUILD)/pads/pads.v $(PNR) flow/pad_delays.tcl > $(BUILD)/pads/pad_delays.log 2>&1 \
	  || { tail -20 $(BUILD)/pads/pad_delays.log; exit 1; }
	@grep -E 'Corner|u_in/p2c|u_out/pad' $(BUILD)/pads/pad_delays.log

# the flow's own checks on the placed database, in every mode of the constraints
SDC_MODES = func shift capture mbist layout
flow-checks: $(GLOBAL_OUT)/place_global.odb
	@for mode in $(SDC_MODES); do \
	  echo "stage checks in mode $$mode"; \
	  SDC_MODE=$$mode STAGE_IN=$< $(PNR) flow/check_stage.tcl > $(GLOBAL_OUT)/checks_$$mode.log 2>&1 \
	    || { tail -20 $(GLOBAL_OUT)/checks_$$mode.log; exit 1; }; \
	  $(PYTHON) scripts/log_check.py stage $(GLOBAL_OUT)/checks_$$mode.log || exit 1; \
	done

# the stage checks must reject constraints that leave endpoints open and name
# a port that does not exist
flow-checks-fails: $(GLOBAL_OUT)/place_global.odb
	@SDC_FILE=tests/cases/flow_check_bad/vimba_core.sdc STAGE_IN=$< \
	  $(PNR) flow/check_stage.tcl > $(GLOBAL_OUT)/checks_bad.log 2>&1 || true
	@if $(PYTHON) scripts/log_check.py stage $(GLOBAL_OUT)/checks_bad.log; then \
	  echo "the stage checks passed bad constraints"; exit 1; \
	else echo "the stage checks rejected the bad constraints, as they must"; fi

include tools/equiv.mk

# CI: synthesis, floorplan and global placement with their checks, then equivalence
ci-flow: flow-checks equiv

# floorplan and scan targets on the placed design
floorplan-check: $(DETAIL_OUT)/place_detail.odb
	$(PYTHON) scripts/floorplan_check.py --def $(DETAIL_OUT)/place_detail.def --plan $(FLOORPLAN_OUT)/plan.json

# the check must reject the bad fixture
floorplan-check-fails:
	@if $(PYTHON) scripts/floorplan_check.py --def tests/cases/floorplan_bad/placed.def \
	    --plan tests/cases/floorplan_bad/plan.json; then \
	  echo "floorplan-check passed a bad floorplan"; exit 1; \
	else echo "floorplan-check rejected the bad floorplan, as it must"; fi

clean:
	rm -rf $(addprefix $(BUILD)/,synth floorplan pdn place_global place_detail cts repair spares global_route route eco eco2 \
	  views equiv pads synth.v final.odb final.def final.v final_pg.v final.gds) $(BUILD)/*.key

# chip level, in a make of its own
include flow/chip/chip.mk

# hand-off views of both levels
include flow/handoff.mk
include flow/power.mk

# continuous integration: the sign-off command on the sources of both levels,
# the core flow to global placement with equivalence, the early sign-off of
# both levels on their placed layouts, and the floorplan checks
SIGNOFF ?= signoff
SIGNOFF_OUT = build/signoff

signoff-sources:
	$(SIGNOFF) run signoff/vimba_core.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci-core
	$(SIGNOFF) run signoff/vimba_chip.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci-chip

signoff-early: $(GLOBAL_OUT)/place_global.odb chip-place
	$(SIGNOFF) run signoff/vimba_core.toml --early $(GLOBAL_OUT)/place_global.def --out $(SIGNOFF_OUT)/early-core
	$(SIGNOFF) run signoff/vimba_chip.toml --early build/vimba_chip/results/2_place.def --out $(SIGNOFF_OUT)/early-chip

ci: signoff-sources ci-flow flow-checks-fails floorplan-check floorplan-check-fails signoff-early

.PHONY: ci signoff-sources signoff-early

# unit benches against the bit-accurate models, and the self-checking control benches
unit:
	$(PYTHON) tests/unit/sample_if_check.py --seeds 4
	$(PYTHON) tests/unit/front_end_check.py --seed 1 --samples 12000
	$(PYTHON) tests/unit/capture_check.py --seed 1 --cycles 200000
	$(PYTHON) tests/unit/fft_check.py --seed 1
	$(PYTHON) tests/unit/tracking_check.py
	$(PYTHON) tests/unit/cordic_check.py
	$(PYTHON) tests/unit/tmcc_check.py
	$(PYTHON) tests/unit/control_check.py
	$(PYTHON) tests/unit/status_out_check.py --seed 1

# samples to alert over whole TMCC frames, about three minutes; outside the bench and CI
full-frame:
	PYTHON=$(PYTHON) tests/full_frame/run.sh

.PHONY: unit full-frame
# gate-level checks of the core netlist, by default the latest stage that exists
GATE_NETLIST ?=
GATE = $(PYTHON) tests/gate/gate_check.py

gate-scan:
	$(GATE) scan $(GATE_NETLIST)

gate-mbist:
	$(GATE) mbist $(GATE_NETLIST)

gate-x:
	$(GATE) x $(GATE_NETLIST)

gate-x-rtl:
	$(GATE) x --rtl

# each must find its planted fault (exit 1); exit 3 means that it could not run
gate-scan-fails:
	@for fault in order stuck; do \
	  $(GATE) scan --fault $$fault $(GATE_NETLIST); status=$$?; \
	  if [ $$status -ne 1 ]; then echo "gate-scan did not find the planted $$fault fault (exit $$status)"; exit 1; fi; \
	done; echo "gate-scan found both planted faults, as it must"

gate-mbist-fails:
	@$(GATE) mbist --fault 'g_bank[1]' $(GATE_NETLIST); status=$$?; \
	if [ $$status -ne 1 ]; then echo "gate-mbist did not report the planted memory fault (exit $$status)"; exit 1; fi; \
	echo "gate-mbist reported exactly the planted memory fault, as it must"

gate-x-fails:
	@$(GATE) x --fault reset $(GATE_NETLIST); status=$$?; \
	if [ $$status -ne 1 ]; then echo "gate-x did not find the planted unknown (exit $$status)"; exit 1; fi; \
	echo "gate-x found the planted unknown, as it must"

gate: gate-scan gate-mbist gate-x gate-x-rtl
gate-fails: gate-scan-fails gate-mbist-fails gate-x-fails

.PHONY: gate gate-fails gate-scan gate-mbist gate-x gate-x-rtl gate-scan-fails gate-mbist-fails gate-x-fails

# targets that the sign-off command does not measure, on the final layouts of both levels
targets-check:
	$(PYTHON) scripts/targets_check.py

# the check must reject every target of the bad fixture
targets-check-fails:
	@mkdir -p build/targets
	@$(PYTHON) scripts/targets_check.py --core-def tests/cases/targets_bad/core.def --chip-def tests/cases/targets_bad/chip.def \
	  --core-report tests/cases/targets_bad/core_report.json --chip-report tests/cases/targets_bad/chip_report.json \
	  --sdc tests/cases/targets_bad/chip.sdc > build/targets/targets_bad.log; status=$$?; cat build/targets/targets_bad.log; \
	if [ $$status -eq 0 ] || [ $$(grep -c '^FAIL' build/targets/targets_bad.log) -ne 6 ] || grep -q 'cannot be measured' build/targets/targets_bad.log; then \
	  echo "targets-check passed a target of the bad fixture"; exit 1; \
	else echo "targets-check rejected every target of the bad fixture, as it must"; fi

# flat setup and hold of the chip with u_core, on the sign-off runs' parasitics
flat-timing:
	$(PYTHON) scripts/flat_timing.py --out build/targets/flat

# every level from the sources to GDS, the sign-off command on both, then the
# project's own checks on the final netlists and layouts
# SIGNOFF_FLAGS=--release takes the release bars
SIGNOFF_FLAGS ?=
signoff: gds core-picture views chip
	@status=0; \
	$(SIGNOFF) run signoff/vimba_core.toml $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/vimba_chip.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k gate gate-fails GATE_NETLIST=build/vimba_core/final.v targets-check targets-check-fails flat-timing \
	  clock-tree clock-tree-fails pad-list pad-list-fails cell-classes cell-classes-fails \
	  scan-in-proof scan-in-proof-fails power-units || status=1; \
	exit $$status

.PHONY: targets-check targets-check-fails flat-timing signoff

# pad list of the chip from its final DEF, checked against the pad plan
PAD_LIST_DEF ?= build/vimba_chip/final.def
PAD_LIST_CSV ?= build/vimba_chip/pads_list.csv
PAD_LIST_BAD_DEF ?= tests/cases/pads_bad/chip.def
PAD_LIST_LEFS = --io-lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef \
                --bondpad-lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef

pad-list:
	@mkdir -p $(dir $(PAD_LIST_CSV))
	$(PYTHON) scripts/pad_list.py --def $(PAD_LIST_DEF) $(PAD_LIST_LEFS) --rst doc/pads.rst --csv $(PAD_LIST_CSV)

# the check must reject the fixture for exactly its six faults, and not for
# failing to read it (status 2)
pad-list-fails:
	@out=$$($(PYTHON) scripts/pad_list.py --def $(PAD_LIST_BAD_DEF) $(PAD_LIST_LEFS) 2>&1); status=$$?; \
	echo "$$out"; \
	if [ $$status -ne 1 ] || [ $$(echo "$$out" | grep -c '^FAIL') -ne 6 ] \
	    || ! echo "$$out" | grep -q '^FAIL irq .* on the north side' \
	    || ! echo "$$out" | grep -q '^FAIL lock\[7\] .* on the east side' \
	    || ! echo "$$out" | grep -q '^FAIL south side: 0 IOVSS pads' \
	    || ! echo "$$out" | grep -q '^FAIL ring_in .* does not reach u_core'; then \
	  echo "pad-list passed a fault of the bad fixture"; exit 1; \
	else echo "pad-list rejected the bad fixture, as it must"; fi

.PHONY: pad-list pad-list-fails

# cells that the layout flow adds to the core between synthesis and the final
# netlist, by class; the stage logs go in the order of the flow, because the
# hold buffers are told apart by the order in which the sessions made them
CELL_CLASS_LEF = $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(sram).lef)
CELL_CLASS_LOGS = $(GLOBAL_OUT)/place_global.log $(DETAIL_OUT)/place_detail.log $(CTS_OUT)/cts.log \
  $(foreach step,$(shell seq $(words $(REPAIR_MODES))),$(REPAIR_OUT)/repair_$(step).log) \
  $(SPARES_OUT)/spares.log $(GROUTE_OUT)/global_route.log $(ROUTE_OUT)/route.log \
  $(foreach step,$(shell seq $(words $(ECO_MODES))),$(ECO_OUT)/eco_$(step).log) \
  $(ECO2_OUT)/electrical.log $(foreach step,$(shell seq $(words $(ECO_MODES))),$(ECO2_OUT)/hold_$(step).log) \
  $(ECO2_OUT)/electrical_last.log
CELL_CLASS_BAD = tests/cases/cell_classes_bad

cell-classes:
	$(PYTHON) scripts/cell_classes.py --synth $(BUILD)/synth.v --final $(BUILD)/final.v --lef $(CELL_CLASS_LEF) \
	  --logs $(CELL_CLASS_LOGS) --default-mode $(SDC_MODE)

# the fixture's final netlist holds a buffer whose name matches no class
cell-classes-fails:
	@output=$$($(PYTHON) scripts/cell_classes.py --synth $(CELL_CLASS_BAD)/synth.v --final $(CELL_CLASS_BAD)/final.v \
	  --lef $(CELL_CLASS_LEF) --logs $(CELL_CLASS_BAD)/repair_1.log 2>&1); status=$$?; \
	printf '%s\n' "$$output"; \
	if [ $$status -ne 1 ] || ! printf '%s\n' "$$output" | grep -q '^unclassified: net_spare_7 '; then \
	  echo "cell-classes passed an added cell of no class (exit $$status)"; exit 1; \
	else echo "cell-classes rejected the added cell of no class, as it must"; fi

.PHONY: cell-classes cell-classes-fails

# clock insertion delay and skew of the final routed core, a session for each
# mode and corner, against the allowances of the port budgets
CLOCK_TREE_OUT = $(BUILD)/clock_tree
CLOCK_TREE_STAGE ?= $(FINAL_DIR)/final.odb
CLOCK_TREE_MODES = func shift capture mbist
CLOCK_TREE_CORNERS = slow typ fast

# the sign-off's own parasitics of each corner, so that the check judges what
# the sign-off times; the signoff target runs the sign-off before this.
# CLOCK_TREE_SPEF_DIR= takes the flow's extraction instead, for a layout that
# has no sign-off yet
CLOCK_TREE_SPEF_DIR ?= $(SIGNOFF_OUT)/vimba_core/parasitics

# the final database is read, never rebuilt here: a prerequisite would have
# make rewrite the stage keys of the build
clock-tree:
	@test -f $(CLOCK_TREE_STAGE) || { echo "no $(CLOCK_TREE_STAGE): make final first"; exit 1; }
	@mkdir -p $(CLOCK_TREE_OUT)
	@rm -f $(CLOCK_TREE_OUT)/tree_*.log
	@for mode in $(CLOCK_TREE_MODES); do for corner in $(CLOCK_TREE_CORNERS); do \
	  log=$(CLOCK_TREE_OUT)/tree_$${mode}_$$corner.log; \
	  SDC_MODE=$$mode TREE_CORNER=$$corner STAGE_IN=$(CLOCK_TREE_STAGE) THREADS=$(THREADS) \
	  CLOCK_TREE_SPEF_DIR='$(CLOCK_TREE_SPEF_DIR)' \
	    $(PNR) flow/clock_tree.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep -E '^(parasitics|tree|skew|levels|cells) ' $$log; \
	done; done
	@$(PYTHON) scripts/clock_tree_check.py --logs $(CLOCK_TREE_OUT) --sdc $(SDC_FILE) > $(CLOCK_TREE_OUT)/check.log; \
	  status=$$?; cat $(CLOCK_TREE_OUT)/check.log; exit $$status

# on the logs of the last clock-tree run, the check must reject the bad
# fixture's clk and ring_clk allowances at every corner: clk in the four modes
# and ring_clk in func and mbist, three corners each, make 18 items; and on a
# copy of the logs with one gate's enable check made negative, the gating
# check must fail
CLOCK_TREE_BAD = tests/cases/clock_tree_bad
clock-tree-fails:
	@$(PYTHON) scripts/clock_tree_check.py --logs $(CLOCK_TREE_OUT) --sdc $(CLOCK_TREE_BAD)/vimba_core.sdc \
	  > $(CLOCK_TREE_OUT)/check_bad.log; status=$$?; cat $(CLOCK_TREE_OUT)/check_bad.log; \
	if [ $$status -ne 1 ] || [ $$(grep -cE '^FAIL +(clk|ring_clk) ' $(CLOCK_TREE_OUT)/check_bad.log) -ne 18 ] \
	    || ! grep -q '^parasitics: ' $(CLOCK_TREE_OUT)/check_bad.log; then \
	  echo "the clock-tree check did not reject the bad allowance at every corner (exit $$status)"; exit 1; \
	else echo "the clock-tree check rejected the bad allowance at every corner, as it must"; fi
	@rm -rf $(CLOCK_TREE_OUT)/bad_gating && mkdir -p $(CLOCK_TREE_OUT)/bad_gating && cp $(CLOCK_TREE_OUT)/tree_*.log $(CLOCK_TREE_OUT)/bad_gating/
	@sed -i -E 's/^(gating func slow gates [0-9]+ setup )[0-9.]+/\1-0.125/' $(CLOCK_TREE_OUT)/bad_gating/tree_func_slow.log
	@$(PYTHON) scripts/clock_tree_check.py --logs $(CLOCK_TREE_OUT)/bad_gating --sdc $(SDC_FILE) \
	  > $(CLOCK_TREE_OUT)/check_bad_gating.log; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -qE '^FAIL +func +slow .* -0.125 ' $(CLOCK_TREE_OUT)/check_bad_gating.log; then \
	  cat $(CLOCK_TREE_OUT)/check_bad_gating.log; echo "the clock-tree check did not reject the negative gating slack (exit $$status)"; exit 1; \
	else echo "the clock-tree check rejected the negative gating slack, as it must"; fi

.PHONY: clock-tree clock-tree-fails
