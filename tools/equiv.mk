# equivalence of the last netlist of the CI flow against the RTL; the proof
# runs in the real build folder with its inputs one folder below
EQUIV_DIR = $(realpath build)/$(DESIGN)/equiv
equiv: $(GLOBAL_OUT)/place_global.odb
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(EQUIV_REF) --top $(DESIGN) --lib $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  $(foreach sram,$(SRAMS),--lib $(KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib) \
	  --remove-port scan_out -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/findings.txt $(RTL_FILES) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	$(PYTHON) scripts/drop_ports.py $(DESIGN) scan_out $(GLOBAL_OUT)/place_global.v $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_OUT)/stages $(EQUIV_DIR)/in/stages
	$(EQUIV_JOB) --reference in/ref.v --netlist in/net.v --hints in/stages \
	  --lib $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  $(foreach sram,$(SRAMS),--lib $(KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib) \
	  --clock clk --clock s_clk --clock ring_clk --hold scan_en=0 --reset rst_n=0 --threads $(THREADS) --report report.json -o $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) job.yaml > equiv.log 2>&1; status=$$?; tail -5 equiv.log; exit $$status
