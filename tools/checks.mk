# Scan shift and four-state reset checks, run by poppy through tools/simulate.sh

POPPY ?= poppy
SIMULATE := tools/simulate.sh
DFT := $(BUILD)/dft
DFT_FAULTS := $(DFT)/faults

# Netlists and stitch report, SCAN_NETLIST=$(LAYOUT)/final.v for the routed design
SCAN_NETLIST ?= $(LAYOUT)/4_place.v
SCAN_CHAINS ?= $(LAYOUT)/reports/scan_chains.rpt
RESET_X_NETLISTS ?= $(SYNTH)/$(TOP).v

.PHONY: check-scan-shift check-scan-shift-fails check-reset-x check-reset-x-fails check-used-spares-fails \
        check-sequencer check-sequencer-fails

# Placement writes its netlist and chain report with its DEF
$(LAYOUT)/4_place.v $(LAYOUT)/reports/scan_chains.rpt: $(LAYOUT)/4_place.def ;

check-scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS)
	POPPY=$(POPPY) python3 scripts/scan_shift.py $(SCAN_NETLIST) --expected $(SCAN_CHAINS) \
	  --out $(DFT)/scan_shift --simulator $(SIMULATE)

# Each broken copy must fail on its own chain alone: label, chain, fault options
define expect_broken_chain
	python3 tests/faults/broken_chain.py $(SCAN_NETLIST) $(DFT_FAULTS)/$(1).v --chain $(2) $(3)
	@if POPPY=$(POPPY) python3 scripts/scan_shift.py $(DFT_FAULTS)/$(1).v --expected $(SCAN_CHAINS) \
	    --out $(DFT_FAULTS)/$(1) --simulator $(SIMULATE) > $(DFT_FAULTS)/$(1).out 2>&1; then \
	  cat $(DFT_FAULTS)/$(1).out; echo "check-scan-shift-fails: FAIL, the check passed $(1)"; exit 1; \
	elif ! grep -q "^  SCAN chain $(2) .* FAIL" $(DFT_FAULTS)/$(1).out \
	    || [ "$$(grep -c '^  SCAN chain .* PASS$$' $(DFT_FAULTS)/$(1).out)" != 8 ]; then \
	  cat $(DFT_FAULTS)/$(1).out; echo "check-scan-shift-fails: FAIL, $(1) did not fail on chain $(2) alone"; exit 1; \
	else \
	  grep -e "^  SCAN chain $(2)" -e "^scan_shift: FAIL" $(DFT_FAULTS)/$(1).out; \
	fi
endef

check-scan-shift-fails: $(SCAN_NETLIST) $(SCAN_CHAINS)
	mkdir -p $(DFT_FAULTS)
	$(call expect_broken_chain,swapped_chain,3,--mode swap --position 350)
	$(call expect_broken_chain,cut_chain,8,--mode cut --position 100)
	@echo "check-scan-shift-fails: PASS, both broken chains were found"

check-reset-x: $(RESET_X_NETLISTS)
	SIMULATOR=$(SIMULATE) POPPY=$(POPPY) scripts/reset_x.sh rtl rtl $(DFT)/reset_x_rtl
	$(foreach netlist,$(RESET_X_NETLISTS),SIMULATOR=$(SIMULATE) POPPY=$(POPPY) \
	  scripts/reset_x.sh netlist $(netlist) $(DFT)/reset_x_$(notdir $(patsubst %/,%,$(dir $(netlist))))$(newline))

# A copy of the RTL whose sample FIFO count has no reset must fail
check-reset-x-fails:
	rm -rf $(DFT_FAULTS)/rtl_unreset && mkdir -p $(DFT_FAULTS) && cp -r rtl $(DFT_FAULTS)/rtl_unreset
	patch -s -p2 -d $(DFT_FAULTS)/rtl_unreset < tests/faults/unreset_fifo_count.patch
	@if SIMULATOR=$(SIMULATE) POPPY=$(POPPY) scripts/reset_x.sh rtl $(DFT_FAULTS)/rtl_unreset \
	    $(DFT_FAULTS)/reset_x_unreset > $(DFT_FAULTS)/reset_x_unreset.out 2>&1; then \
	  cat $(DFT_FAULTS)/reset_x_unreset.out; echo "check-reset-x-fails: FAIL, the check passed the unreset count"; exit 1; \
	elif ! grep -q "s_axis_tready is x" $(DFT_FAULTS)/reset_x_unreset.out; then \
	  cat $(DFT_FAULTS)/reset_x_unreset.out; echo "check-reset-x-fails: FAIL, the check failed for another reason"; exit 1; \
	else \
	  grep -m 2 "RESETX FAIL" $(DFT_FAULTS)/reset_x_unreset.out; \
	  echo "check-reset-x-fails: PASS, the unreset count left s_axis_tready unknown"; \
	fi

define newline


endef

# The used-spare options of the scan-shift and spare checks, for a layout whose spares a
# metal-only change used, must reject a report that names a spare flop left tied and unchained
USED_SPARE_FAULT := $(DFT_FAULTS)/used_spare.rpt

check-used-spares-fails: $(SCAN_NETLIST) $(SCAN_CHAINS) $(LAYOUT)/4_place.def
	mkdir -p $(DFT_FAULTS)
	python3 tests/faults/used_spare_report.py $(LAYOUT)/reports/spare_plan.rpt $(USED_SPARE_FAULT)
	@if python3 scripts/spare_inventory.py --plan $(LAYOUT)/reports/spare_plan.rpt --used $(USED_SPARE_FAULT) \
	    $(LAYOUT)/4_place.def > $(DFT_FAULTS)/used_spare_inventory.out 2>&1; then \
	  echo "check-used-spares-fails: FAIL, the spare check passed the report"; exit 1; \
	elif ! grep -q "FAIL.*is named as used in .*, but is still tied and unused" $(DFT_FAULTS)/used_spare_inventory.out; then \
	  tail -5 $(DFT_FAULTS)/used_spare_inventory.out; echo "check-used-spares-fails: FAIL, the spare check failed for another reason"; exit 1; \
	else \
	  grep -m 1 "is named as used" $(DFT_FAULTS)/used_spare_inventory.out; \
	fi
	@if POPPY=$(POPPY) python3 scripts/scan_shift.py $(SCAN_NETLIST) --expected $(SCAN_CHAINS) --used-spares $(USED_SPARE_FAULT) \
	    --out $(DFT_FAULTS)/used_spare_scan --simulator $(SIMULATE) > $(DFT_FAULTS)/used_spare_scan.out 2>&1; then \
	  echo "check-used-spares-fails: FAIL, the scan-shift check passed the report"; exit 1; \
	elif ! grep -q "^scan_shift: .*used spare flops on no chain" $(DFT_FAULTS)/used_spare_scan.out; then \
	  tail -5 $(DFT_FAULTS)/used_spare_scan.out; echo "check-used-spares-fails: FAIL, the scan-shift check failed for another reason"; exit 1; \
	else \
	  grep -m 1 "used spare flops on no chain" $(DFT_FAULTS)/used_spare_scan.out; \
	fi
	@echo "check-used-spares-fails: PASS, both checks rejected a spare flop named as used but left tied"

# Sequencer unit testbench, and its three faulty copies of the sequencer
SEQUENCER_TEST = SIMULATOR=$(SIMULATE) POPPY=$(POPPY) THREADS=2 tests/unit/run_sequencer.sh
SEQUENCER_FAULTS := $(BUILD)/faults/sequencer

check-sequencer:
	$(SEQUENCER_TEST)

# The testbench must catch an input_wait that ignores the first symbol, one that the output
# hold sets, and one that rst_n leaves unknown
check-sequencer-fails:
	$(call expect_sequencer_fault,input_wait_unstarted,input_wait set before the first symbol)
	$(call expect_sequencer_fault,input_wait_on_hold,input_wait set by the output hold)
	$(call expect_sequencer_fault,input_wait_unreset,as rst_n asserts)
	@echo "check-sequencer-fails: PASS, the sequencer testbench caught every faulty input_wait"

# Run the testbench on a patched copy, which must fail with a given message: fault, message
define expect_sequencer_fault
	rm -rf $(SEQUENCER_FAULTS)/$(1) && mkdir -p $(SEQUENCER_FAULTS)/$(1) && cp -r rtl $(SEQUENCER_FAULTS)/$(1)/
	patch -s -p1 -d $(SEQUENCER_FAULTS)/$(1) < tests/faults/$(1).patch
	@if SEQUENCER_RTL=$(SEQUENCER_FAULTS)/$(1)/rtl SEQUENCER_BUILD=$(SEQUENCER_FAULTS)/$(1)/build $(SEQUENCER_TEST) \
	    > $(SEQUENCER_FAULTS)/$(1).out 2>&1; then \
	  tail -5 $(SEQUENCER_FAULTS)/$(1).out; echo "check-sequencer-fails: FAIL, the testbench passed $(1)"; exit 1; \
	elif ! grep -q "sequencer_tb: FAIL.*$(2)" $(SEQUENCER_FAULTS)/$(1).out; then \
	  tail -20 $(SEQUENCER_FAULTS)/$(1).out; echo "check-sequencer-fails: FAIL, $(1) failed for another reason"; exit 1; \
	else \
	  grep -m 1 "sequencer_tb: FAIL.*$(2)" $(SEQUENCER_FAULTS)/$(1).out; \
	fi
endef
