# Own checks of the metal-only change's layout

ECO_LAYOUT ?= $(BUILD)/eco/layout
ECO_SPARES ?= $(ECO_LAYOUT)/reports/eco_spares.rpt
ECO_SPARE_PLAN ?= $(LAYOUT)/reports/spare_plan.rpt
ECO_SPARE_CHECK = python3 scripts/spare_inventory.py --plan $(ECO_SPARE_PLAN) --used $(ECO_SPARES)
ECO_SPARE_FAULTS := $(BUILD)/eco-spare-faults
ECO_SPARE_FAULT_FILES := $(addprefix $(ECO_SPARE_FAULTS)/,tied.def unnamed.def dropped.rpt extra.rpt)

.PHONY: check-eco-audit check-eco-hold-share check-eco-spares check-eco-spares-fails

# Cell audit of the changed netlist and DEF
check-eco-audit: cells $(ECO_LAYOUT)/final.v $(ECO_LAYOUT)/final.def
	python3 scripts/audit_cells.py $(ECO_LAYOUT)/final.v --approved $(CELLS)/approved.txt
	python3 scripts/audit_cells.py $(ECO_LAYOUT)/final.def --approved $(CELLS)/approved.txt

check-eco-hold-share: $(ECO_LAYOUT)/final.def
	python3 scripts/hold_share.py $(ECO_LAYOUT)/final.def

# Used spares wired as the change reports them, every other spare still tied and unused
check-eco-spares: $(ECO_LAYOUT)/final.def $(ECO_SPARES)
	$(ECO_SPARE_CHECK) $(ECO_LAYOUT)/final.def

# Faulty copies: a used flop back on its tie net, an unused spare wired onto its output, and
# spare reports that leave the flop out or name an unused flop as well
$(ECO_SPARE_FAULT_FILES) &: eco/faults/spare_faults.py $(ECO_LAYOUT)/final.def $(ECO_SPARES)
	python3 eco/faults/spare_faults.py $(ECO_LAYOUT)/final.def $(ECO_SPARES) $(ECO_SPARE_PLAN) $(ECO_SPARE_FAULTS)

# The check must reject a used spare left tied and a spare wired in that the report does not name
check-eco-spares-fails: $(ECO_SPARE_FAULTS)/tied.def $(ECO_SPARE_FAULTS)/unnamed.def
	$(call expect_eco_spare_fault,tied,but is still tied and unused)
	$(call expect_eco_spare_fault,unnamed,is wired into the design but not named in)
	@echo "check-eco-spares-fails: PASS, the spare check rejected both faulty layouts"

# Run the spare check on a faulty copy, which must fail with a given message: copy, message
define expect_eco_spare_fault
	@if $(ECO_SPARE_CHECK) $(ECO_SPARE_FAULTS)/$(1).def > $(ECO_SPARE_FAULTS)/$(1).out 2>&1; then \
	  echo "check-eco-spares-fails: FAIL, the check passed the $(1) spare"; exit 1; \
	elif ! grep -q "FAIL.*$(2)" $(ECO_SPARE_FAULTS)/$(1).out; then \
	  tail -5 $(ECO_SPARE_FAULTS)/$(1).out; echo "check-eco-spares-fails: FAIL, the $(1) spare failed for another reason"; exit 1; \
	else \
	  grep -m 1 "FAIL.*$(2)" $(ECO_SPARE_FAULTS)/$(1).out; \
	fi
endef
