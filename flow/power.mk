# power of the routed core by unit and by class, from the sign-off power table
POWER_OUT ?= build/power
POWER_TABLE ?= build/signoff/vimba_core/power/instances.tsv
POWER_DEF ?= $(BUILD)/final.def
POWER_REPORT ?= $(wildcard $(dir $(POWER_TABLE))../report.json)
POWER_ACTIVITY ?= $(wildcard $(POWER_OUT)/activity/activity.tsv)
POWER_LEF ?= $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(sram).lef)
POWER_LIBERTY ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_UNITS = $(PYTHON) scripts/power_units.py --lef $(POWER_LEF) --liberty $(POWER_LIBERTY) --plan doc/plan/units.rst

power-units:
	$(POWER_UNITS) --table $(POWER_TABLE) --def $(POWER_DEF) $(if $(POWER_REPORT),--report $(POWER_REPORT)) \
	  $(if $(POWER_ACTIVITY),--activity $(POWER_ACTIVITY))

# register changes and clock-gate duty over the all-acquiring window of the
# workload; POWER_REVISION takes the RTL of a commit instead of the working tree
POWER_REVISION ?=
power-activity:
	$(PYTHON) tests/power/activity.py --out $(POWER_OUT)/activity --threads $(or $(THREADS),4) \
	  $(if $(POWER_REVISION),--revision $(POWER_REVISION))

# the table must be rejected when it is cut short, holds a power that is not a
# number or no longer adds up, and when the layout is missing
POWER_BAD = $(POWER_OUT)/bad
power-units-fails:
	@mkdir -p $(POWER_BAD)
	@test -f $(POWER_TABLE) && test -f $(POWER_DEF) || { echo "power-units-fails needs $(POWER_TABLE) and $(POWER_DEF)"; exit 1; }
	@head -n 60000 $(POWER_TABLE) > $(POWER_BAD)/short.tsv
	@awk 'BEGIN { FS = OFS = "\t" } NR == 2 { $$4 = "nan?" } { print }' $(POWER_TABLE) > $(POWER_BAD)/word.tsv
	@awk 'BEGIN { FS = OFS = "\t" } NR == 2 { $$6 = $$6 + 0.001 } { print }' $(POWER_TABLE) > $(POWER_BAD)/sum.tsv
	@status=0; \
	for case in "short:$(POWER_DEF):have no row in the table" "word:$(POWER_DEF):not a number" \
	            "sum:$(POWER_DEF):add up to" "short:$(POWER_BAD)/missing.def:No such file"; do \
	  table=$${case%%:*}; rest=$${case#*:}; layout=$${rest%%:*}; expect=$${rest#*:}; \
	  output=$$($(POWER_UNITS) --table $(POWER_BAD)/$$table.tsv --def $$layout 2>&1 >/dev/null); code=$$?; \
	  if [ $$code -eq 1 ] && printf '%s\n' "$$output" | grep -q "$$expect"; then \
	    echo "power-units rejected $$table.tsv with $$(basename $$layout): $$(printf '%s\n' "$$output" | head -1)"; \
	  else echo "power-units did not reject $$table.tsv with $$(basename $$layout) as it must (exit $$code): $$output"; status=1; fi; \
	done; exit $$status

.PHONY: power-units power-activity power-units-fails
