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
POWER_ACTIVITY_OUT = $(POWER_OUT)/activity
POWER_ACTIVITY_RUN = $(PYTHON) tests/power/activity.py --out $(POWER_ACTIVITY_OUT) --threads $(or $(THREADS),4) \
  $(if $(POWER_REVISION),--revision $(POWER_REVISION))
power-activity:
	$(POWER_ACTIVITY_RUN)

# the gate table takes the activity run again while its inputs are unchanged
POWER_ACTIVITY_INPUTS = design.json $(wildcard rtl/*.sv) $(wildcard tb/*) $(wildcard tests/cases/*.hex) \
  tests/full_frame/kit_cells.v tests/power/activity.py doc/plan/units.rst
CLOCK_GATE_TABLE ?= doc/plan/clock_gates.rst
CLOCK_GATES = $(PYTHON) tests/power/clock_gates.py $(if $(POWER_REVISION),--revision $(POWER_REVISION))

$(POWER_ACTIVITY_OUT)/run.key: FORCE
	$(call content_key,$(POWER_ACTIVITY_INPUTS),$(if $(POWER_REVISION),$(shell git rev-parse $(POWER_REVISION))))

$(POWER_ACTIVITY_OUT)/run.json: $(POWER_ACTIVITY_OUT)/run.key
	$(POWER_ACTIVITY_RUN)

clock-gate-table: $(POWER_ACTIVITY_OUT)/run.json
	$(CLOCK_GATES) --activity $(POWER_ACTIVITY_OUT) --out $(CLOCK_GATE_TABLE)

# the table must be refused when the duties miss a gate or the RTL has
# changed since the activity run
CLOCK_GATES_BAD = $(POWER_OUT)/bad-gates
clock-gate-table-fails: $(POWER_ACTIVITY_OUT)/run.json
	@rm -rf $(CLOCK_GATES_BAD) && mkdir -p $(CLOCK_GATES_BAD)/duty $(CLOCK_GATES_BAD)/rtl
	@for case in duty rtl; do cp $(POWER_ACTIVITY_OUT)/rtl.json $(POWER_ACTIVITY_OUT)/gates.tsv $(POWER_ACTIVITY_OUT)/run.json $(CLOCK_GATES_BAD)/$$case; done
	@sed -i '$$d' $(CLOCK_GATES_BAD)/duty/gates.tsv
	@sed -i 's/"rtl": "[0-9a-f]*"/"rtl": "000000000000"/' $(CLOCK_GATES_BAD)/rtl/run.json
	@status=0; \
	for case in "duty:does not match the netlist" "rtl:has changed since the activity run"; do \
	  name=$${case%%:*}; expect=$${case#*:}; \
	  output=$$($(CLOCK_GATES) --activity $(CLOCK_GATES_BAD)/$$name --out $(CLOCK_GATES_BAD)/$$name/clock_gates.rst 2>&1 >/dev/null); code=$$?; \
	  if [ $$code -eq 1 ] && printf '%s\n' "$$output" | grep -q "$$expect"; then \
	    echo "clock-gate-table rejected the $$name case: $$output"; \
	  else echo "clock-gate-table did not reject the $$name case as it must (exit $$code): $$output"; status=1; fi; \
	done; exit $$status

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

.PHONY: power-units power-activity power-units-fails clock-gate-table clock-gate-table-fails
