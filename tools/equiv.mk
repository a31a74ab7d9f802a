# proof of a netlist against the RTL: netlist, then run folder. eqcheck runs in
# the real build folder with its inputs one folder below
define equiv_inputs
	rm -rf $(2) && mkdir -p $(2)/in
	$(EQUIV_REF) --top $(DESIGN) --lib $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  $(foreach sram,$(SRAMS),--lib $(KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib) \
	  --remove-port scan_out -o $(2)/in/ref.v --findings $(2)/in/findings.txt $(RTL_FILES) \
	  > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
	$(PYTHON) scripts/drop_ports.py $(DESIGN) scan_out $(1) $(2)/in/net.v
	cp -r $(SYNTH_OUT)/stages $(2)/in/stages
	$(EQUIV_JOB) --reference in/ref.v --netlist in/net.v --hints in/stages \
	  --lib $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  $(foreach sram,$(SRAMS),--lib $(KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib) \
	  --clock clk --clock s_clk --clock ring_clk --hold scan_en=0 --reset rst_n=0 --threads $(THREADS) --report report.json -o $(2)/job.yaml
endef

# equivalence of the last netlist of the CI flow against the RTL
EQUIV_DIR = $(realpath build)/$(DESIGN)/equiv
equiv: $(GLOBAL_OUT)/place_global.odb
	$(call equiv_inputs,$(GLOBAL_OUT)/place_global.v,$(EQUIV_DIR))
	cd $(EQUIV_DIR) && $(EQUIV) job.yaml > equiv.log 2>&1; status=$$?; tail -5 equiv.log; exit $$status

# scan_in with scan_en at 0, for its multicycle path: the final netlist against
# the RTL, which reads no scan_in. Registers are compared free, so the proof
# covers every output and SRAM pin from reset on, not each register. The clock
# tree stage gives wide clock gates copies, which have no partner in the RTL:
# the proof against the RTL takes the netlist with the copies merged into their
# gates (scripts/merge_gate_copies.py), and a second proof shows that netlist
# equal to the final one register by register, with scan_en free
SCAN_IN_NETLIST ?= $(BUILD)/final.v
SCAN_IN_DIR ?= $(realpath build)/$(DESIGN)/scan_in
SCAN_IN_FLOP ?= u_status_out/alert[0]
EQUIV_LIBS = --lib $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(SRAMS),--lib $(KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
scan_in_claim = $(PYTHON) tools/equiv_claim.py --free scan_in --hold scan_en=0 --job $(1)/job.yaml --reference $(1)/in/ref.v --netlist $(1)/in/net.v --report $(1)/report.json
copies_claim = $(PYTHON) tools/equiv_claim.py --copies --job $(1)/job.yaml --reference $(1)/in/single.v --netlist $(1)/in/net.v --report $(1)/report.json

# the paired proof of a merged netlist ($(1)) against a final one ($(2)), in folder
# $(3), with the SRAMs' ports from the reference's boxes ($(4))
define copies_inputs
	rm -rf $(3) && mkdir -p $(3)/in
	cp $(1) $(3)/in/single.v && cp $(2) $(3)/in/net.v
	cp $(4) $(3)/in/single.v.boxes
	$(EQUIV_JOB) --paired --reference in/single.v --netlist in/net.v $(EQUIV_LIBS) \
	  --clock clk --clock s_clk --clock ring_clk --threads $(THREADS) --report report.json -o $(3)/job.yaml
endef

scan-in-proof:
	@test -f $(SCAN_IN_NETLIST) || { echo "$(SCAN_IN_NETLIST) does not exist"; exit 1; }
	mkdir -p $(SCAN_IN_DIR)
	$(PYTHON) scripts/merge_gate_copies.py $(SCAN_IN_NETLIST) $(SCAN_IN_DIR)/single.v
	$(call equiv_inputs,$(SCAN_IN_DIR)/single.v,$(SCAN_IN_DIR)/pass)
	(cd $(SCAN_IN_DIR)/pass && $(EQUIV) job.yaml > equiv.log 2>&1); status=$$?; tail -1 $(SCAN_IN_DIR)/pass/equiv.log; exit $$status
	$(call scan_in_claim,$(SCAN_IN_DIR)/pass)
	$(call copies_inputs,$(SCAN_IN_DIR)/single.v,$(SCAN_IN_NETLIST),$(SCAN_IN_DIR)/copies,$(SCAN_IN_DIR)/pass/in/ref.v.boxes)
	(cd $(SCAN_IN_DIR)/copies && $(EQUIV) job.yaml > equiv.log 2>&1); status=$$?; tail -1 $(SCAN_IN_DIR)/copies/equiv.log; exit $$status
	$(call copies_claim,$(SCAN_IN_DIR)/copies)

# the same proofs must fail where scan_in[0] also reaches one functional flop,
# and where a clock gate copy takes another gate's enable
scan-in-proof-fails:
	@test -f $(SCAN_IN_NETLIST) || { echo "$(SCAN_IN_NETLIST) does not exist"; exit 1; }
	mkdir -p $(SCAN_IN_DIR)
	$(PYTHON) scripts/scan_in_mutant.py $(SCAN_IN_NETLIST) $(SCAN_IN_DIR)/mutant.v --flop '$(SCAN_IN_FLOP)'
	$(PYTHON) scripts/merge_gate_copies.py $(SCAN_IN_DIR)/mutant.v $(SCAN_IN_DIR)/mutant_single.v
	$(call equiv_inputs,$(SCAN_IN_DIR)/mutant_single.v,$(SCAN_IN_DIR)/fails)
	@(cd $(SCAN_IN_DIR)/fails && $(EQUIV) job.yaml > equiv.log 2>&1); status=$$?; tail -1 $(SCAN_IN_DIR)/fails/equiv.log; \
	if [ $$status -eq 1 ] && $(call scan_in_claim,$(SCAN_IN_DIR)/fails) --expect different; then \
	  echo "the scan_in proof rejected the netlist in which scan_in reaches a flop, as it must"; \
	else echo "the scan_in proof gave exit $$status on a netlist in which scan_in reaches a flop"; exit 1; fi
	$(PYTHON) scripts/merge_gate_copies.py $(SCAN_IN_NETLIST) $(SCAN_IN_DIR)/single_fails.v
	$(PYTHON) scripts/gate_copy_mutant.py $(SCAN_IN_NETLIST) $(SCAN_IN_DIR)/copy_mutant.v
	$(call copies_inputs,$(SCAN_IN_DIR)/single_fails.v,$(SCAN_IN_DIR)/copy_mutant.v,$(SCAN_IN_DIR)/copies_fails,$(SCAN_IN_DIR)/fails/in/ref.v.boxes)
	@(cd $(SCAN_IN_DIR)/copies_fails && $(EQUIV) job.yaml > equiv.log 2>&1); status=$$?; tail -1 $(SCAN_IN_DIR)/copies_fails/equiv.log; \
	if [ $$status -ne 0 ] && $(call copies_claim,$(SCAN_IN_DIR)/copies_fails) --expect different; then \
	  echo "the copies proof refused the netlist in which a clock gate copy takes another gate's enable, as it must"; \
	else echo "the copies proof gave exit $$status on a netlist in which a clock gate copy takes another gate's enable"; exit 1; fi

.PHONY: scan-in-proof scan-in-proof-fails
