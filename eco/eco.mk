# Function checks of the metal-only change
# Included after the eco-sources rule and tools/checks.mk, whose variables they use.

ECO_BENCH := $(ECO)/bench
ECO_SEQUENCER := $(ECO)/sequencer
ECO_UNIT_FAULTS := $(ECO)/unit-faults
ECO_SIM_THREADS ?= 2
ECO_SEQUENCER_TEST = THREADS=$(ECO_SIM_THREADS) SIMULATOR=$(SIMULATE) $(ECO_SRC)/tests/unit/run_sequencer.sh

# Stop windows of STATUS 0x3, which the bench's input_wait run takes from the model
ECO_HOLD_CASE := tests/cases/workload.in
ECO_HOLD_WORDS := 16,24,32

.PHONY: check-eco-bench check-eco-units check-eco-units-fails

# Every run of the patched bench on the patched RTL, once its windows match the model
check-eco-bench: $(ECO_SRC)/design.json
	windows=$$(python3 $(ECO_SRC)/model/toadflax_model.py --input $(ECO_HOLD_CASE) --hold-words $(ECO_HOLD_WORDS) | tail -n 1) && \
	case "$$windows" in +hold_words=*) ;; *) echo "check-eco-bench: FAIL, no stop windows from the model"; exit 1 ;; esac && \
	for file in $(ECO_SRC)/design.json $(ECO_SRC)/tb/run_bench.sh; do \
	  grep -q -F -e "$$windows" $$file || { echo "check-eco-bench: FAIL, $$file does not hold the model's $$windows"; exit 1; }; \
	done && \
	echo "check-eco-bench: the bench's stop windows are the model's, $$windows"
	BENCH_DIR=$(abspath $(ECO_BENCH)) BENCH_CASES=$(abspath tests/cases) $(ECO_SRC)/tb/run_bench.sh

check-eco-units: $(ECO_SRC)/design.json
	SEQUENCER_BUILD=$(ECO_SEQUENCER) $(ECO_SEQUENCER_TEST)

# The sequencer testbench must catch an input_wait that ignores the first symbol, one that
# the output hold sets, and one that rst_n leaves unknown
check-eco-units-fails: $(ECO_SRC)/design.json
	$(call expect_sequencer_fault,input_wait_unstarted,input_wait set before the first symbol)
	$(call expect_sequencer_fault,input_wait_on_hold,input_wait set by the output hold)
	$(call expect_sequencer_fault,input_wait_unreset,as rst_n asserts)
	@echo "check-eco-units-fails: PASS, the sequencer testbench caught every faulty input_wait"

# Run the sequencer testbench on a patched copy, which must fail with a given message: fault, message
define expect_sequencer_fault
	rm -rf $(ECO_UNIT_FAULTS)/$(1) && mkdir -p $(ECO_UNIT_FAULTS)/$(1) && cp -r $(ECO_SRC)/rtl $(ECO_UNIT_FAULTS)/$(1)/
	patch -s -p1 -d $(ECO_UNIT_FAULTS)/$(1) < eco/faults/$(1).patch
	@if SEQUENCER_RTL=$(ECO_UNIT_FAULTS)/$(1)/rtl SEQUENCER_BUILD=$(ECO_UNIT_FAULTS)/$(1)/build $(ECO_SEQUENCER_TEST) \
	    > $(ECO_UNIT_FAULTS)/$(1).out 2>&1; then \
	  tail -5 $(ECO_UNIT_FAULTS)/$(1).out; echo "check-eco-units-fails: FAIL, the testbench passed $(1)"; exit 1; \
	elif ! grep -q "sequencer_tb: FAIL.*$(2)" $(ECO_UNIT_FAULTS)/$(1).out; then \
	  tail -20 $(ECO_UNIT_FAULTS)/$(1).out; echo "check-eco-units-fails: FAIL, $(1) failed for another reason"; exit 1; \
	else \
	  grep -m 1 "sequencer_tb: FAIL.*$(2)" $(ECO_UNIT_FAULTS)/$(1).out; \
	fi
endef
