# Scan shift and four-state reset checks of the metal-only change, run by poppy
# Included after tools/checks.mk and eco/checks.mk, whose variables they use.

ECO_DFT := $(DFT)/eco
ECO_SCAN_NETLIST ?= $(ECO_LAYOUT)/final.v
ECO_SCAN_CHAINS ?= $(ECO_LAYOUT)/reports/scan_chains.rpt
ECO_RTL := $(BUILD)/eco/src/rtl
ECO_RESET_X_NETLISTS ?= $(ECO_LAYOUT)/final.v
ECO_SCAN_SHIFT = POPPY=$(POPPY) python3 scripts/scan_shift.py $(ECO_SCAN_NETLIST) --expected $(ECO_SCAN_CHAINS) \
  --simulator $(SIMULATE)

.PHONY: check-eco-scan-shift check-eco-scan-shift-fails check-eco-reset-x

# Every chain, with the used spare flops on chains of their own clock
check-eco-scan-shift: $(ECO_SCAN_NETLIST) $(ECO_SCAN_CHAINS) $(ECO_SPARES)
	$(ECO_SCAN_SHIFT) --used-spares $(ECO_SPARES) --out $(ECO_DFT)/scan_shift

# The check must reject a used flop that the spare report leaves out, and a reported flop on no chain
check-eco-scan-shift-fails: $(ECO_SCAN_NETLIST) $(ECO_SCAN_CHAINS) $(ECO_SPARE_FAULTS)/dropped.rpt $(ECO_SPARE_FAULTS)/extra.rpt
	$(call expect_eco_scan_fault,dropped,spare flops on a chain that .* does not name)
	$(call expect_eco_scan_fault,extra,used spare flops on no chain)
	@echo "check-eco-scan-shift-fails: PASS, the scan check rejected both faulty spare reports"

# Run the scan check with a faulty spare report, which must fail with a given message: report, message
define expect_eco_scan_fault
	@if $(ECO_SCAN_SHIFT) --used-spares $(ECO_SPARE_FAULTS)/$(1).rpt --out $(ECO_SPARE_FAULTS)/scan_$(1) \
	    > $(ECO_SPARE_FAULTS)/scan_$(1).out 2>&1; then \
	  echo "check-eco-scan-shift-fails: FAIL, the check passed the $(1) report"; exit 1; \
	elif ! grep -q "^scan_shift: .*$(2)" $(ECO_SPARE_FAULTS)/scan_$(1).out; then \
	  tail -5 $(ECO_SPARE_FAULTS)/scan_$(1).out; echo "check-eco-scan-shift-fails: FAIL, the $(1) report failed for another reason"; exit 1; \
	else \
	  grep -m 1 "^scan_shift: .*$(2)" $(ECO_SPARE_FAULTS)/scan_$(1).out; \
	fi
endef

# The patched RTL copy, then each netlist of the change
check-eco-reset-x: $(BUILD)/eco/src/design.json $(ECO_RESET_X_NETLISTS)
	SIMULATOR=$(SIMULATE) POPPY=$(POPPY) scripts/reset_x.sh rtl $(ECO_RTL) $(ECO_DFT)/reset_x_rtl
	$(foreach netlist,$(ECO_RESET_X_NETLISTS),SIMULATOR=$(SIMULATE) POPPY=$(POPPY) \
	  scripts/reset_x.sh netlist $(netlist) $(ECO_DFT)/reset_x_$(notdir $(patsubst %/,%,$(dir $(netlist))))$(newline))
