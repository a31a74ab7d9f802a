# hand-off views of both levels, taken from the build that the sign-off runs
# judged; nothing in the folder is edited after it is written
HANDOFF = build/handoff
HANDOFF_WORK = build/handoff-work
HANDOFF_LOGS = $(HANDOFF_WORK)/logs
HANDOFF_SOURCES = $(HANDOFF_WORK)/sources.tsv
HANDOFF_LEVELS = vimba_core vimba_chip
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES = func shift capture mbist
HANDOFF_SESSION = $(PNR) -no_init -threads $(THREADS) flow/handoff.tcl
HANDOFF_TOOL = $(PYTHON) scripts/handoff_manifest.py
HANDOFF_INPUTS = build/vimba_chip/final.gds build/vimba_chip/final.odb \
  $(BUILD)/final.gds $(BUILD)/final.odb $(BUILD)/final.v $(BUILD)/final_pg.v \
  $(VIEWS_OUT)/vimba_core.lef $(VIEWS_OUT)/vimba_core_slow.lib $(VIEWS_OUT)/vimba_core_typ.lib $(VIEWS_OUT)/vimba_core_fast.lib

# a built file into the hand-off, with its source noted
define handoff_copy
	cp $(1) $(HANDOFF)/$(2)
	@printf '%s\t%s\t%s\n' $(2) $(1) copied >> $(HANDOFF_SOURCES)
endef

.PHONY: handoff handoff-fails handoff-sdc-fails

handoff: views
	@for file in $(HANDOFF_INPUTS); do \
	  test -f $$file || { echo "$$file does not exist: the hand-off takes the build that make signoff leaves"; exit 1; }; \
	done
	rm -rf $(HANDOFF) $(HANDOFF_LOGS) $(HANDOFF_SOURCES)
	mkdir -p $(HANDOFF)/gds $(HANDOFF)/lef $(HANDOFF)/lib $(HANDOFF)/verilog $(HANDOFF)/spef $(HANDOFF)/sdc $(HANDOFF_LOGS)

	$(call handoff_copy,build/vimba_chip/final.gds,gds/vimba_chip.gds)
	$(call handoff_copy,$(BUILD)/final.gds,gds/vimba_core.gds)
	$(call handoff_copy,$(VIEWS_OUT)/vimba_core.lef,lef/vimba_core.lef)
	$(call handoff_copy,$(VIEWS_OUT)/vimba_core_slow.lib,lib/vimba_core_slow.lib)
	$(call handoff_copy,$(VIEWS_OUT)/vimba_core_typ.lib,lib/vimba_core_typ.lib)
	$(call handoff_copy,$(VIEWS_OUT)/vimba_core_fast.lib,lib/vimba_core_fast.lib)
	$(call handoff_copy,$(BUILD)/final.v,verilog/vimba_core.v)
	$(call handoff_copy,$(BUILD)/final_pg.v,verilog/vimba_core_pg.v)

	@echo "netlists of vimba_chip"
	@HANDOFF_TASK=netlist HANDOFF_LEVEL=vimba_chip STAGE_IN=build/vimba_chip/final.odb CORE_VIEWS=$(VIEWS_OUT) \
	  HANDOFF_OUT=$(HANDOFF)/verilog/vimba_chip.v HANDOFF_PG_OUT=$(HANDOFF)/verilog/vimba_chip_pg.v \
	  $(HANDOFF_SESSION) > $(HANDOFF_LOGS)/netlist_vimba_chip.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/netlist_vimba_chip.log; exit 1; }
	@printf '%s\t%s\t%s\n' verilog/vimba_chip.v build/vimba_chip/final.odb "write_verilog" \
	  verilog/vimba_chip_pg.v build/vimba_chip/final.odb "write_verilog -include_pwr_gnd" >> $(HANDOFF_SOURCES)

	@for level in $(HANDOFF_LEVELS); do for corner in $(HANDOFF_CORNERS); do \
	  spef=$(SIGNOFF_OUT)/$$level/parasitics/$$corner.spef; \
	  test -f $$spef || { echo "$$spef does not exist: the hand-off takes the parasitics of the sign-off runs"; exit 1; }; \
	  cp $$spef $(HANDOFF)/spef/$${level}_$$corner.spef; \
	  printf '%s\t%s\t%s\n' spef/$${level}_$$corner.spef $$spef "parasitics of the sign-off run at $$corner" >> $(HANDOFF_SOURCES); \
	done; done

	@for level in $(HANDOFF_LEVELS); do for mode in $(HANDOFF_MODES); do \
	  echo "constraints of $$level in $$mode"; \
	  out=sdc/$${level}_$$mode.sdc; log=$(HANDOFF_LOGS)/constraints_$${level}_$$mode.log; \
	  HANDOFF_TASK=constraints HANDOFF_LEVEL=$$level HANDOFF_MODE=$$mode STAGE_IN=build/$$level/final.odb \
	    CORE_VIEWS=$(VIEWS_OUT) HANDOFF_SDC=constraints/$$level.sdc HANDOFF_OUT=$(HANDOFF)/$$out \
	    $(HANDOFF_SESSION) > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  printf '%s\t%s\t%s\n' $$out build/$$level/final.odb "write_sdc of constraints/$$level.sdc in mode $$mode" >> $(HANDOFF_SOURCES); \
	done; done
	$(HANDOFF_TOOL) sdc $(HANDOFF)/sdc/*.sdc

	@for level in $(HANDOFF_LEVELS); do for mode in $(HANDOFF_MODES); do \
	  echo "read-back of $$level in $$mode"; \
	  log=$(HANDOFF_LOGS)/readback_$${level}_$$mode.log; \
	  HANDOFF_TASK=readback HANDOFF_LEVEL=$$level HANDOFF_MODE=$$mode STAGE_IN=build/$$level/final.odb \
	    CORE_VIEWS=$(VIEWS_OUT) HANDOFF_SDC=$(HANDOFF)/sdc/$${level}_$$mode.sdc \
	    $(HANDOFF_SESSION) > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  $(HANDOFF_TOOL) readback $(HANDOFF_LOGS)/constraints_$${level}_$$mode.log $$log || exit 1; \
	done; done

	$(HANDOFF_TOOL) write $(HANDOFF) --sources $(HANDOFF_SOURCES) \
	  $(foreach level,$(HANDOFF_LEVELS),--report $(level)=$(SIGNOFF_OUT)/$(level)/report.json)
	find $(HANDOFF) -type f -exec chmod a-w {} +
	$(HANDOFF_TOOL) check $(HANDOFF)

# the check must report a copy of the hand-off with one view deleted, one
# altered and one file added; the copies are hard links, so the altered view
# is written anew and never in place
HANDOFF_BAD = $(HANDOFF_WORK)/bad
handoff-fails:
	@test -f $(HANDOFF)/MANIFEST.json || { echo "$(HANDOFF) holds no manifest: run make handoff first"; exit 1; }
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_WORK) && cp -al $(HANDOFF) $(HANDOFF_BAD)
	@rm -f $(HANDOFF_BAD)/lef/vimba_core.lef
	@sed 's/-period 8.695000 /-period 8.695100 /' $(HANDOFF)/sdc/vimba_core_func.sdc > $(HANDOFF_BAD)/func.new \
	  && mv -f $(HANDOFF_BAD)/func.new $(HANDOFF_BAD)/sdc/vimba_core_func.sdc
	@echo "not a view" > $(HANDOFF_BAD)/sdc/notes.txt
	@$(HANDOFF_TOOL) check $(HANDOFF_BAD) > $(HANDOFF_WORK)/bad_check.log; status=$$?; cat $(HANDOFF_WORK)/bad_check.log; \
	if [ $$status -ne 1 ] || ! grep -qx 'MISSING lef/vimba_core.lef' $(HANDOFF_WORK)/bad_check.log \
	    || ! grep -qx 'CHANGED sdc/vimba_core_func.sdc' $(HANDOFF_WORK)/bad_check.log \
	    || ! grep -qx 'UNLISTED sdc/notes.txt' $(HANDOFF_WORK)/bad_check.log \
	    || ! grep -q ' 3 problems$$' $(HANDOFF_WORK)/bad_check.log; then \
	  echo "the hand-off check did not report exactly the deleted, altered and added files"; exit 1; \
	else echo "the hand-off check reported the deleted, altered and added files, as it must"; fi

# the SDC checks must reject constraints that source a file, call a
# procedure and name a port that does not exist
HANDOFF_BAD_SDC = tests/cases/handoff_bad/vimba_core_func.sdc
handoff-sdc-fails:
	@test -f $(HANDOFF_LOGS)/constraints_vimba_core_func.log || { echo "no constraints were written: run make handoff first"; exit 1; }
	@$(HANDOFF_TOOL) sdc $(HANDOFF_BAD_SDC) > $(HANDOFF_WORK)/bad_sdc.log; status=$$?; cat $(HANDOFF_WORK)/bad_sdc.log; \
	if [ $$status -ne 1 ] || ! grep -q 'sources another file' $(HANDOFF_WORK)/bad_sdc.log \
	    || ! grep -q 'calls at_mean_arrival' $(HANDOFF_WORK)/bad_sdc.log; then \
	  echo "the plain SDC check passed the bad constraints"; exit 1; fi
	@HANDOFF_TASK=readback HANDOFF_LEVEL=vimba_core HANDOFF_MODE=func STAGE_IN=$(BUILD)/final.odb HANDOFF_SDC=$(HANDOFF_BAD_SDC) \
	  $(HANDOFF_SESSION) > $(HANDOFF_WORK)/bad_readback_session.log 2>&1; \
	$(HANDOFF_TOOL) readback $(HANDOFF_LOGS)/constraints_vimba_core_func.log $(HANDOFF_WORK)/bad_readback_session.log \
	  > $(HANDOFF_WORK)/bad_readback.log; status=$$?; cat $(HANDOFF_WORK)/bad_readback.log; \
	if [ $$status -ne 1 ] || ! grep -q "no_such_port" $(HANDOFF_WORK)/bad_readback.log; then \
	  echo "the read-back check passed the bad constraints"; exit 1; \
	else echo "the plain SDC and read-back checks rejected the bad constraints, as they must"; fi
