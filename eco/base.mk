# Base check of the metal-only change

BASE_RECORD := eco/base.txt
BASE_CHECK := python3 scripts/base_check.py --record $(BASE_RECORD)
BASE_FAULTS := $(BUILD)/base-faults

.PHONY: check-base check-base-fails

# The rebuilt layout must be the released one. It is checked as it stands, since a rule that
# rebuilt it first could hide a stale or foreign base.
check-base:
	$(BASE_CHECK) $(LAYOUT)/final.def $(LAYOUT)/final.gds --work $(BUILD)/base-check

# The check must reject a DEF with one via changed, a DEF with one wire end moved by one grid
# step (5 nm) and a GDS with one metal 1 shape moved by one grid step
check-base-fails: check-base
	rm -rf $(BASE_FAULTS) && mkdir -p $(BASE_FAULTS)
	sed -e '0,/ M1M2_PR_M$$/s// M1M2_PR/' $(LAYOUT)/final.def > $(BASE_FAULTS)/via.def
	sed -e '0,/^\( *NEW met1 ( [0-9]*\)0 \([0-9]* ) ( [0-9]* \* )\)$$/s//\15 \2/' $(LAYOUT)/final.def > $(BASE_FAULTS)/wire.def
	python3 -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  shape = next(iter(layout.top_cell().shapes(layout.layer(68, 20)).each())); \
	  shape.transform(db.DTrans(0.005, 0.0)); layout.write(sys.argv[2])' $(LAYOUT)/final.gds $(BASE_FAULTS)/moved.gds
	$(call expect_base_fault,via,$(BASE_FAULTS)/via.def,$(LAYOUT)/final.gds,the DEF differs from the record in NETS)
	$(call expect_base_fault,wire,$(BASE_FAULTS)/wire.def,$(LAYOUT)/final.gds,the DEF differs from the record in NETS)
	$(call expect_base_fault,moved,$(LAYOUT)/final.def,$(BASE_FAULTS)/moved.gds,the GDS differs from the record)
	@echo "check-base-fails: PASS, the base check rejected every changed copy"

# Run the check on a changed copy, which must fail with exactly the given message: name, DEF, GDS, message
define expect_base_fault
	@echo "check-base-fails: $(1)"
	@if cmp -s $(2) $(LAYOUT)/final.def && cmp -s $(3) $(LAYOUT)/final.gds; then \
	  echo "check-base-fails: FAIL, the $(1) copy is the base itself"; exit 1; \
	elif $(BASE_CHECK) $(2) $(3) --work $(BASE_FAULTS)/work > $(BASE_FAULTS)/$(1).out 2>&1; then \
	  echo "check-base-fails: FAIL, the check passed the $(1) copy"; exit 1; \
	elif ! grep -qx "base_check: FAIL, $(4)" $(BASE_FAULTS)/$(1).out; then \
	  tail -5 $(BASE_FAULTS)/$(1).out; echo "check-base-fails: FAIL, the $(1) copy failed for another reason"; exit 1; \
	else \
	  grep -m 1 "FAIL" $(BASE_FAULTS)/$(1).out; \
	fi
endef
