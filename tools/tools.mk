# Rules that run gatesyn, laypnr and eqcheck

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck

# Run a command into its log, showing the log's tail on failure and its summary lines otherwise
define logged
	$(1) > $(2) 2>&1 || { tail -25 $(2); exit 1; }
	grep -E "$(3)" $(2) || true
endef

# Synthesis
$(SYNTH)/$(TOP).v: tools/synth.tcl $(RTL_FILES) $(TOP_RTL) $(SDC_FUNC) $(CELLS)/dont_use.txt $(SRAM_LIBS) $(SRAM_LEFS)
	mkdir -p $(SYNTH)
	TOP=$(TOP) SYNTH_DIR=$(SYNTH) DONT_USE_FILE=$(CELLS)/dont_use.txt SLOW_LIB=$(SLOW_LIB) \
	  SRAM_LIBS="$(SRAM_LIBS)" TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEFS="$(SRAM_LEFS)" \
	  TOP_RTL=$(TOP_RTL) UNITS="$(UNITS)" SDC_FILE=$(SDC_FUNC) RTL_FILES="$(RTL_FILES)" \
	  $(call logged,$(GATESYN) tools/synth.tcl,$(SYNTH)/synth.log,FLOW-040|FLOW-046|^(cells|area|worst))
	test -s $@

# Layout stages
LAYOUT_COMMON := flow/settings.tcl flow/measure.tcl

$(LAYOUT)/1_floorplan.odb: flow/floorplan.tcl $(LAYOUT_COMMON) $(SYNTH)/$(TOP).v $(SDC_FUNC)
	mkdir -p $(LAYOUT)
	$(call logged,$(LAYOUT_ENV) $(LAYPNR) -exit flow/floorplan.tcl,$(LAYOUT)/floorplan.log,^(floorplan|FLOW))

$(LAYOUT)/2_pdn.odb: flow/pdn.tcl $(LAYOUT_COMMON) $(LAYOUT)/1_floorplan.odb
	$(call logged,$(LAYOUT_ENV) $(LAYPNR) -exit flow/pdn.tcl,$(LAYOUT)/pdn.log,^(pdn|FLOW))

$(LAYOUT)/3_scan.odb: flow/scan.tcl $(LAYOUT_COMMON) $(LAYOUT)/2_pdn.odb
	$(call logged,$(LAYOUT_ENV) $(LAYPNR) -exit flow/scan.tcl,$(LAYOUT)/scan.log,^(scan|FLOW))

$(LAYOUT)/4_1_global.odb: flow/global_place.tcl $(LAYOUT_COMMON) $(LAYOUT)/3_scan.odb
	$(call logged,$(LAYOUT_ENV) $(LAYPNR) -exit flow/global_place.tcl,$(LAYOUT)/global_place.log,^(place|FLOW)|GPL-1014)

$(LAYOUT)/4_2_spares.odb $(LAYOUT)/reports/spare_plan.rpt &: flow/spares.tcl $(LAYOUT_COMMON) $(LAYOUT)/4_1_global.odb
	$(call logged,$(LAYOUT_ENV) $(LAYPNR) -exit flow/spares.tcl,$(LAYOUT)/spares.log,^(spares|FLOW))

$(LAYOUT)/4_place.def: flow/place.tcl $(LAYOUT_COMMON) $(LAYOUT)/4_2_spares.odb
	$(call logged,$(LAYOUT_ENV) $(LAYPNR) -exit flow/place.tcl,$(LAYOUT)/place.log,^(place|FLOW)|RSZ-00)

$(LAYOUT)/reports/wns.rpt: flow/timing.tcl $(LAYOUT_COMMON) $(LAYOUT)/4_place.def
	$(call logged,$(LAYOUT_ENV) $(LAYPNR) -exit flow/timing.tcl,$(LAYOUT)/timing.log,^(timing|FLOW))

# Equivalence with the RTL, run in the real folder with its inputs one folder below
EQ_ROOT = $(realpath $(BUILD))/equivalence
EQ_LIBS = $(SLOW_LIB) $(shell realpath -m $(SRAM_LIBS))
comma := ,
space := $(subst x,,x x)

# Write a job for one netlist: folder, netlist, extra reference options, constants
define eqcheck_job
	rm -rf $(1) && mkdir -p $(1)/in
	$(GATESYN) ref --top $(TOP) $(foreach lib,$(EQ_LIBS),--lib $(lib)) $(3) \
	  --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1
	cp $(2) $(1)/in/net.v
	cp -r $(SYNTH)/hints $(1)/in/hints
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@LIBS@|$(subst $(space),$(comma)$(space),$(strip $(EQ_LIBS)))|' \
	  -e 's|@CONSTANTS@|$(4)|' -e 's|@THREADS@|$(THREADS)|' tools/eqcheck/job.yaml.in > $(1)/job.yaml
	cd $(1) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || { tail -25 eqcheck.log; exit 1; }
	tail -5 $(1)/eqcheck.log
endef

equivalence: $(BUILD)/equivalence/synth.pass $(BUILD)/equivalence/place.pass

$(BUILD)/equivalence/synth.pass: $(SYNTH)/$(TOP).v tools/eqcheck/job.yaml.in
	$(call eqcheck_job,$(EQ_ROOT)/synth,$(SYNTH)/$(TOP).v,,{})
	touch $@

# The placed netlist carries scan: shift is held off and the scan outputs are left out of both sides
$(BUILD)/equivalence/place.pass: $(LAYOUT)/4_place.def tools/eqcheck/job.yaml.in scripts/drop_ports.py
	python3 scripts/drop_ports.py $(LAYOUT)/4_place.v scan_out $(LAYOUT)/4_place_noscanout.v
	$(call eqcheck_job,$(EQ_ROOT)/place,$(LAYOUT)/4_place_noscanout.v,--remove-port scan_out,{scan_en: 0})
	touch $@

# The flow must stop on a constraint that matches nothing, an unconstrained endpoint,
# overlapping macros and an open supply
FAIL_DIR := $(BUILD)/flow-stops

check-flow-fails: $(LAYOUT)/4_place.def $(LAYOUT)/2_pdn.odb
	rm -rf $(FAIL_DIR) && mkdir -p $(FAIL_DIR)/sdc $(FAIL_DIR)/open $(FAIL_DIR)/macros $(FAIL_DIR)/supply
	cp $(LAYOUT)/4_place.odb $(FAIL_DIR)/sdc/ && cp $(LAYOUT)/4_place.odb $(FAIL_DIR)/open/
	cp $(LAYOUT)/1_floorplan.odb $(FAIL_DIR)/supply/
	$(call expect_stop,unmatched constraint,$(FAIL_DIR)/sdc,SDC_FILE=tests/cases/sdc_unmatched.sdc,timing,matches nothing)
	$(call expect_stop,unconstrained endpoint,$(FAIL_DIR)/open,SDC_FILE=tests/cases/sdc_clocks_only.sdc,timing,unconstrained endpoints)
	$(call expect_stop,overlapping macros,$(FAIL_DIR)/macros,FLOW_OVERRIDES=tests/cases/macros_overlapping.tcl,floorplan,overlap)
	$(call expect_stop,open supply,$(FAIL_DIR)/supply,FLOW_OVERRIDES=tests/cases/supply_open.tcl,pdn,check_power_grid)
	@echo "check-flow-fails: PASS, every bad input stopped the flow"

# Run a stage that must stop with a given message: label, folder, setting, stage, message
define expect_stop
	@echo "check-flow-fails: $(1)"
	@if $(LAYOUT_ENV) LAYOUT_DIR=$(2) $(3) $(LAYPNR) -exit flow/$(4).tcl > $(2)/$(4).log 2>&1; then \
	  echo "check-flow-fails: FAIL, $(4) passed with $(1)"; exit 1; \
	elif ! grep -q "$(5)" $(2)/$(4).log; then \
	  tail -5 $(2)/$(4).log; echo "check-flow-fails: FAIL, $(4) stopped without '$(5)'"; exit 1; \
	else \
	  grep -m1 "$(5)" $(2)/$(4).log; \
	fi
endef
