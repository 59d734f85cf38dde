# Toadflax-DEMOD build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

TOP := toadflax_demod
BUILD := build
CELLS := $(BUILD)/cells
SYNTH := $(BUILD)/synth
LAYOUT := $(BUILD)/layout
THREADS ?= 6
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME THREADS

# Sources, packages first
PACKAGES := rtl/toadflax_pkg.sv rtl/toadflax_tables_pkg.sv
TOP_RTL ?= rtl/$(TOP).sv
RTL_FILES ?= $(PACKAGES) $(filter-out $(PACKAGES),$(wildcard rtl/*.sv))
SDC_FUNC := constraints/toadflax_func.sdc
SDC_SHIFT := constraints/toadflax_shift.sdc

# Kit views
CELL_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SLOW_LIB := $(CELL_KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
TECH_LEF := $(CELL_KIT)/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF := $(CELL_KIT)/lef/sky130_fd_sc_hd.lef
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8
SRAM_LIBS := $(foreach sram,$(SRAMS),$(CELLS)/sram/$(sram)_TT_1p8V_25C.lib)
SRAM_LEFS := $(foreach sram,$(SRAMS),$(CELLS)/sram/$(sram).lef)

# Synthesis units, reported one by one
UNITS := u_input u_bmu u_acs_array u_regex u_traceback u_out_fifo u_loops u_regs u_sequencer

# Layout stage environment
LAYOUT_ENV := LAYOUT_DIR=$(LAYOUT) CELLS_DIR=$(CELLS) SDC_FILE=$(SDC_FUNC) NETLIST=$(SYNTH)/$(TOP).v

.PHONY: all cells synth breakdown floorplan pdn scan place timing-place equivalence picture check-flow-fails \
        check-model check-units check-units-fails check-bench signoff-function signoff-early ci-flow signoff \
        check-audit check-audit-fails check-floorplan check-floorplan-fails check-spares check-spares-fails ci clean FORCE \
        check-steady-window check-steady-window-fails power-breakdown check-power-breakdown-fails

all: place

# Approved cells and run-time SRAM views, rebuilt from the kit on every run
cells: $(CELLS)/approved.txt $(SRAM_LIBS)

$(CELLS)/approved.txt $(CELLS)/dont_use.txt &: FORCE
	python3 scripts/approved_cells.py --out $(CELLS)

$(SRAM_LIBS) $(SRAM_LEFS) &: FORCE
	python3 scripts/sram_views.py --out $(CELLS)/sram

# Stages, run by the tools in tools/tools.mk
synth: $(SYNTH)/$(TOP).v
breakdown: $(SYNTH)/bmu_breakdown.txt
floorplan: $(LAYOUT)/1_floorplan.odb
pdn: $(LAYOUT)/2_pdn.odb
scan: $(LAYOUT)/3_scan.odb
place: $(LAYOUT)/4_place.def
timing-place: $(LAYOUT)/reports/wns.rpt

# Cells of the branch-metric unit by function
$(SYNTH)/bmu_breakdown.txt: scripts/bmu_breakdown.py $(SYNTH)/$(TOP).v
	python3 scripts/bmu_breakdown.py $(SYNTH)/$(TOP).v $(SLOW_LIB) --units-report $(SYNTH)/units.rpt > $@
	cat $@

# Hand-off views, built from the final database and the last sign-off run. For a layout whose
# spares a metal-only change used, give its spare report: VIEW_SPARES="--used REPORT".
VIEWS ?= $(BUILD)/views
VIEW_LAYOUT ?= $(LAYOUT)
VIEW_SPARES ?=
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_JOBS ?= 4
VIEWS_ENV = $(BACKEND_ENV) LAYOUT_DIR=$(VIEW_LAYOUT) VIEWS_DIR=$(VIEWS)
SIGNOFF_RUN ?= $(BUILD)/signoff/$(TOP)
VIEW_FILES := $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_pg.v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib $(VIEWS)/$(TOP)_$(corner).spef) \
  $(VIEWS)/$(TOP)_func.sdc $(VIEWS)/$(TOP)_shift.sdc
VIEW_REPORTS := $(VIEWS)/reports/summary.json $(VIEWS)/reports/cells_final_v.txt $(VIEWS)/reports/cells_final_def.txt \
  $(VIEWS)/reports/sram_pins.txt $(VIEWS)/reports/timing_digest.txt
CHECK_VIEWS = python3 scripts/check_views.py --cells $(CELLS) --jobs $(VIEW_JOBS)

include tools/tools.mk
include tools/checks.mk
include tools/backend.mk
include tools/eco_checks.mk

# Hand-off views, read back as the chip will read them
.PHONY: views check-views check-views-fails

views: $(VIEWS)/reports/read_back.txt $(VIEWS)/$(TOP)_spares.csv

# Spare-cell inventory of the final layout, written only if every planned spare is present, tied and unused
$(VIEWS)/$(TOP)_spares.csv: $(VIEW_LAYOUT)/final.def $(SPARE_PLAN) scripts/spare_inventory.py
	mkdir -p $(VIEWS)/reports
	$(SPARE_CHECK) $(VIEW_SPARES) $(VIEW_LAYOUT)/final.def --out $@ > $(VIEWS)/reports/spares.txt || { cat $(VIEWS)/reports/spares.txt; exit 1; }
	cat $(VIEWS)/reports/spares.txt

# Sign-off's parasitics, on which each corner's timing model is written
$(VIEWS)/$(TOP)_%.spef: $(SIGNOFF_RUN)/parasitics/%.spef
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(TOP).lef: $(VIEWS)/work/$(TOP).lef $(VIEW_LAYOUT)/final.def scripts/abstract_lef.py
	python3 scripts/abstract_lef.py $< $(VIEW_LAYOUT)/final.def -o $@

# Layout, netlist and constraints as they are
$(VIEWS)/$(TOP).gds: $(VIEW_LAYOUT)/final.gds
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(TOP).v: $(VIEW_LAYOUT)/final.v
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(TOP)_%.sdc: constraints/toadflax_%.sdc
	mkdir -p $(VIEWS)
	cp $< $@

# Sign-off reports and the cell audits beside the views
$(VIEWS)/reports/summary.json: scripts/view_reports.py $(SIGNOFF_RUN)/report.json
	python3 scripts/view_reports.py --signoff $(SIGNOFF_RUN) --out $(VIEWS)/reports

$(VIEWS)/reports/cells_final_v.txt: $(VIEW_LAYOUT)/final.v $(CELLS)/approved.txt scripts/audit_cells.py
	mkdir -p $(VIEWS)/reports
	python3 scripts/audit_cells.py $< --approved $(CELLS)/approved.txt --summary $@

$(VIEWS)/reports/cells_final_def.txt: $(VIEW_LAYOUT)/final.def $(CELLS)/approved.txt scripts/audit_cells.py
	mkdir -p $(VIEWS)/reports
	python3 scripts/audit_cells.py $< --approved $(CELLS)/approved.txt --summary $@

# Worst transition at each SRAM pin group at the slow corner, and sign-off's worst paths and clock arrivals
$(VIEWS)/reports/sram_pins.txt: $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_ss_100C_1v60.spef $(SDC_FUNC) scripts/sram_pins.tcl $(SRAM_LIBS)
	mkdir -p $(VIEWS)/reports $(VIEWS)/work
	CORNER=ss_100C_1v60 SRAM_LIBS="$(SRAM_LIBS)" NETLIST=$(VIEWS)/$(TOP).v BLOCK=$(TOP) SPEF=$(VIEWS)/$(TOP)_ss_100C_1v60.spef \
	  BLOCK_SDC=$(SDC_FUNC) OUT=$@ sta -no_init -no_splash -exit scripts/sram_pins.tcl > $(VIEWS)/work/sram_pins.log 2>&1 \
	  || { tail -5 $(VIEWS)/work/sram_pins.log; exit 1; }
	grep "^sram_pins" $(VIEWS)/work/sram_pins.log

$(VIEWS)/reports/timing_digest.txt: scripts/timing_digest.py $(SIGNOFF_RUN)/report.json
	mkdir -p $(VIEWS)/reports
	python3 scripts/timing_digest.py $(SIGNOFF_RUN) --out $@

# Read-back of every view
$(VIEWS)/reports/read_back.txt: $(VIEW_FILES) $(VIEW_REPORTS) scripts/check_views.py scripts/read_back.tcl $(SRAM_LIBS)
	$(CHECK_VIEWS) --views $(VIEWS)

check-views: $(SRAM_LIBS)
	$(CHECK_VIEWS) --views $(VIEWS)

# The read-back must reject an abstract without a pin and a timing model of another corner
VIEW_FAULTS := $(BUILD)/view-faults

check-views-fails: $(SRAM_LIBS)
	rm -rf $(VIEW_FAULTS) && mkdir -p $(VIEW_FAULTS)/pin $(VIEW_FAULTS)/corner
	for folder in pin corner; do \
	  ln -s $(abspath $(VIEWS))/$(TOP)* $(VIEW_FAULTS)/$$folder/ && mkdir $(VIEW_FAULTS)/$$folder/reports && \
	  ln -s $(abspath $(VIEWS))/reports/summary.json $(VIEW_FAULTS)/$$folder/reports/; done
	rm $(VIEW_FAULTS)/pin/$(TOP).lef
	sed -e '/^  PIN bit_valid$$/,/^  END bit_valid$$/d' $(VIEWS)/$(TOP).lef > $(VIEW_FAULTS)/pin/$(TOP).lef
	rm $(VIEW_FAULTS)/corner/$(TOP)_ss_100C_1v60.lib
	cp $(VIEWS)/$(TOP)_tt_025C_1v80.lib $(VIEW_FAULTS)/corner/$(TOP)_ss_100C_1v60.lib
	$(call expect_view_fault,pin,bit_valid)
	$(call expect_view_fault,corner,ss_100C_1v60 Liberty is at 1.8 V)
	@echo "check-views-fails: PASS, the read-back rejected both faulty views"

# Run the read-back on a faulty copy, which must fail with a given message: folder, message
define expect_view_fault
	@if $(CHECK_VIEWS) --views $(VIEW_FAULTS)/$(1) > $(VIEW_FAULTS)/$(1).out 2>&1; then \
	  echo "check-views-fails: FAIL, the read-back passed the $(1) fault"; exit 1; \
	elif ! grep -q "FAIL.*$(2)" $(VIEW_FAULTS)/$(1).out; then \
	  tail -5 $(VIEW_FAULTS)/$(1).out; echo "check-views-fails: FAIL, the $(1) fault failed for another reason"; exit 1; \
	else \
	  grep -m 2 "FAIL.*$(2)" $(VIEW_FAULTS)/$(1).out; \
	fi
endef

# Picture of the placed design
picture: $(LAYOUT)/place.png

$(LAYOUT)/place.png: $(LAYOUT)/4_place.def flow/picture.tcl
	CELLS_DIR=$(CELLS) PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit -threads $(THREADS) flow/picture.tcl 2>&1 | tail -3
	test -s $@

# Spare cells against the plan of the spare stage
SPARE_PLAN := $(LAYOUT)/reports/spare_plan.rpt
SPARE_CHECK := python3 scripts/spare_inventory.py --plan $(SPARE_PLAN)
SPARE_FAULTS := $(BUILD)/spare-faults

check-spares: $(LAYOUT)/4_place.def
	$(SPARE_CHECK) $(LAYOUT)/4_place.def

# The check must reject a placed design with a spare removed and with a spare input wired into the logic
check-spares-fails: $(LAYOUT)/4_place.def
	python3 tests/faults/spare_faults.py $(LAYOUT)/4_place.def $(SPARE_FAULTS)
	$(call expect_spare_fault,removed,is missing)
	$(call expect_spare_fault,used,is not tied by its cluster's tie cell)
	@echo "check-spares-fails: PASS, the spare check rejected both faulty designs"

# Run the spare check on a faulty copy, which must fail with a given message: copy, message
define expect_spare_fault
	@if $(SPARE_CHECK) $(SPARE_FAULTS)/$(1).def > $(SPARE_FAULTS)/$(1).out 2>&1; then \
	  echo "check-spares-fails: FAIL, the check passed the $(1) spare"; exit 1; \
	elif ! grep -q "FAIL.*$(2)" $(SPARE_FAULTS)/$(1).out; then \
	  tail -5 $(SPARE_FAULTS)/$(1).out; echo "check-spares-fails: FAIL, the $(1) spare failed for another reason"; exit 1; \
	else \
	  grep -m 1 "FAIL.*$(2)" $(SPARE_FAULTS)/$(1).out; \
	fi
endef

# Audit of the netlists against the approved list
check-audit: cells $(SYNTH)/$(TOP).v $(LAYOUT)/4_place.def
	python3 scripts/audit_cells.py $(SYNTH)/$(TOP).v --approved $(CELLS)/approved.txt
	python3 scripts/audit_cells.py $(LAYOUT)/4_place.def --approved $(CELLS)/approved.txt

# The audit must reject a removed cell
check-audit-fails: cells
	@if python3 scripts/audit_cells.py tests/cases/audit_nand4.v --approved $(CELLS)/approved.txt; then \
	  echo "check-audit-fails: FAIL, the audit passed a nand4_1"; exit 1; \
	else \
	  echo "check-audit-fails: PASS, the audit rejected the nand4_1"; \
	fi

# Floorplan and scan targets of the placed design
check-floorplan: $(LAYOUT)/4_place.def
	python3 scripts/check_floorplan.py $(LAYOUT)/4_place.def --entering $(LAYOUT)/3_scan.def

# The check must reject a placed design whose column A is not mirrored
check-floorplan-fails: $(LAYOUT)/4_place.def
	sed -e '/^ *- u_sample_mem_a\.u_macro /s/ FN ;/ N ;/' $(LAYOUT)/4_place.def > $(LAYOUT)/unmirrored.def
	@if python3 scripts/check_floorplan.py $(LAYOUT)/unmirrored.def --entering $(LAYOUT)/3_scan.def; then \
	  echo "check-floorplan-fails: FAIL, the check passed an unmirrored column A"; exit 1; \
	else \
	  echo "check-floorplan-fails: PASS, the check rejected the unmirrored column A"; \
	fi

# Function: model, unit testbenches, and sign-off's function checks
SIGNOFF_CONFIG := signoff/toadflax_demod.toml
SIGNOFF_JOBS ?= 4

check-model:
	mkdir -p $(BUILD)
	python3 model/test_model.py
	python3 model/check_schedule.py
	@if python3 model/check_schedule.py --order old > $(BUILD)/schedule_old.log 2>&1; then \
	  echo "check-model: FAIL, the schedule check passed the old class order"; exit 1; \
	else \
	  echo "check-model: PASS, the schedule check rejected the old class order"; \
	fi

check-units: check-sequencer
	tests/unit/run_trellis.sh
	tests/unit/run_front.sh
	tests/unit/run_back.sh

# The back-end testbench must catch a register file whose resets clear the other domain
# asynchronously. That copy has no core_clear, so its check is left out. The trellis testbench
# must catch samples that change inside the correlators' two cycles, and the front-end testbench
# an index window whose magnitude sum is one symbol early.
UNIT_FAULTS := $(BUILD)/faults

check-units-fails: check-sequencer-fails
	rm -rf $(UNIT_FAULTS)/rtl_async_clear && mkdir -p $(UNIT_FAULTS) && cp -r rtl $(UNIT_FAULTS)/rtl_async_clear
	patch -s -p2 -d $(UNIT_FAULTS)/rtl_async_clear < tests/faults/async_foreign_clear.patch
	@if BACK_RTL=$(UNIT_FAULTS)/rtl_async_clear BACK_BUILD=$(UNIT_FAULTS)/back_async_clear \
	    BACK_DEFINES=+define+NO_CORE_CLEAR tests/unit/run_back.sh > $(UNIT_FAULTS)/back_async_clear.out 2>&1; then \
	  tail -5 $(UNIT_FAULTS)/back_async_clear.out; echo "check-units-fails: FAIL, the testbench passed the asynchronous clear"; exit 1; \
	elif ! grep -q "moved between clock edges" $(UNIT_FAULTS)/back_async_clear.out; then \
	  grep -v -E "Reading |Writing " $(UNIT_FAULTS)/back_async_clear.out | tail -20; \
	  echo "check-units-fails: FAIL, the testbench failed for another reason"; exit 1; \
	else \
	  grep -m 1 "moved between clock edges" $(UNIT_FAULTS)/back_async_clear.out; \
	  echo "check-units-fails: PASS, the testbench caught the asynchronous clear"; \
	fi
	@if TRELLIS_BUILD=$(UNIT_FAULTS)/trellis_late_samples TRELLIS_DEFINES=+define+LATE_SAMPLES \
	    tests/unit/run_trellis.sh > $(UNIT_FAULTS)/trellis_late_samples.out 2>&1; then \
	  tail -5 $(UNIT_FAULTS)/trellis_late_samples.out; echo "check-units-fails: FAIL, the trellis testbench passed samples loaded in cycle 0"; exit 1; \
	elif ! grep -q "correlator input changed inside its two-cycle path" $(UNIT_FAULTS)/trellis_late_samples.out; then \
	  tail -20 $(UNIT_FAULTS)/trellis_late_samples.out; \
	  echo "check-units-fails: FAIL, the trellis testbench failed for another reason"; exit 1; \
	else \
	  grep -m 1 "correlator input changed inside its two-cycle path" $(UNIT_FAULTS)/trellis_late_samples.out; \
	  echo "check-units-fails: PASS, the correlators' assertion caught samples loaded in cycle 0"; \
	fi
	rm -rf $(UNIT_FAULTS)/rtl_magnitude && cp -r rtl $(UNIT_FAULTS)/rtl_magnitude
	patch -s -p2 -d $(UNIT_FAULTS)/rtl_magnitude < tests/faults/magnitude_window_shifted.patch
	@if FRONT_RTL=$(UNIT_FAULTS)/rtl_magnitude BUILD=$(UNIT_FAULTS)/front_magnitude \
	    tests/unit/run_front.sh > $(UNIT_FAULTS)/front_magnitude.out 2>&1; then \
	  tail -5 $(UNIT_FAULTS)/front_magnitude.out; echo "check-units-fails: FAIL, the front-end testbench passed a magnitude sum one symbol early"; exit 1; \
	elif ! grep -q "MISMATCH index magnitude" $(UNIT_FAULTS)/front_magnitude.out; then \
	  tail -20 $(UNIT_FAULTS)/front_magnitude.out; \
	  echo "check-units-fails: FAIL, the front-end testbench failed for another reason"; exit 1; \
	else \
	  grep -m 1 "MISMATCH index magnitude" $(UNIT_FAULTS)/front_magnitude.out; \
	  echo "check-units-fails: PASS, the front-end testbench caught the index window's magnitude sum one symbol early"; \
	fi

# Top-level testbench runs, with the array bound check bound into the FIFOs
check-bench:
	tb/run_bench.sh

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/function -D build=$(BUILD)

# Layout through placement, and the early sign-off on the placed design
signoff-early: $(LAYOUT)/4_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT)/4_place.def -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/early -D build=$(BUILD)

ci-flow: check-audit-fails check-audit timing-place check-floorplan check-floorplan-fails check-spares check-spares-fails \
  check-flow-fails check-used-spares-fails equivalence signoff-early

# Steady window of the workload, against the configuration's [power] window
WINDOW := $(BUILD)/steady_window

check-steady-window:
	python3 scripts/steady_window.py --build $(WINDOW) --config $(SIGNOFF_CONFIG)

# The window check must reject a configuration whose window starts one cycle late
check-steady-window-fails: check-steady-window
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  print(re.sub(r"(?m)^from_ns = ([0-9.]+)$$", lambda m: f"from_ns = {float(m.group(1)) + 12.82:.3f}", text), end="")' \
	  $(SIGNOFF_CONFIG) > $(WINDOW)/late.toml
	@if python3 scripts/steady_window.py --log $(WINDOW)/workload.log --config $(WINDOW)/late.toml > $(WINDOW)/late.out 2>&1; then \
	  echo "check-steady-window-fails: FAIL, the check passed a window one cycle late"; exit 1; \
	elif ! grep -q "FAIL, .* has \[power\] from_ns = .*, the run gives" $(WINDOW)/late.out; then \
	  tail -3 $(WINDOW)/late.out; echo "check-steady-window-fails: FAIL, the check failed for another reason"; exit 1; \
	else \
	  grep -m 1 FAIL $(WINDOW)/late.out; echo "check-steady-window-fails: PASS, the check rejected the late window"; \
	fi

# Power by cell kind and unit from the last sign-off run, which must add up to its power_mw
POWER_RUN ?= $(BUILD)/signoff/$(TOP)
POWER_BASE ?=

power-breakdown:
	python3 scripts/power_breakdown.py $(POWER_RUN) --config $(SIGNOFF_CONFIG) $(if $(POWER_BASE),--base $(POWER_BASE))

# The breakdown must reject a table that lost the rows of the branch-metric unit
check-power-breakdown-fails:
	rm -rf $(BUILD)/power-faults && mkdir -p $(BUILD)/power-faults/run/power
	cp $(POWER_RUN)/report.json $(BUILD)/power-faults/run/
	grep -v '^u_bmu\.' $(POWER_RUN)/power/instances.tsv > $(BUILD)/power-faults/run/power/instances.tsv
	@if python3 scripts/power_breakdown.py $(BUILD)/power-faults/run --config $(SIGNOFF_CONFIG) > $(BUILD)/power-faults/out.txt 2>&1; then \
	  echo "check-power-breakdown-fails: FAIL, the breakdown passed a table without the branch-metric unit"; exit 1; \
	elif ! grep -q "FAIL, the table sums to" $(BUILD)/power-faults/out.txt; then \
	  tail -3 $(BUILD)/power-faults/out.txt; echo "check-power-breakdown-fails: FAIL, the breakdown failed for another reason"; exit 1; \
	else \
	  grep -m 1 FAIL $(BUILD)/power-faults/out.txt; echo "check-power-breakdown-fails: PASS, the breakdown rejected the table without the unit"; \
	fi

# Everything from a clean checkout to GDS, and its sign-off with the project's own checks.
# Each step runs even when an earlier one fails, and the target fails at the end.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run.
SIGNOFF_FLAGS ?=
signoff: final
	status=0; \
	$(MAKE) check-scan-shift SCAN_NETLIST=$(LAYOUT)/final.v || status=1; \
	$(MAKE) check-reset-x RESET_X_NETLISTS="$(SYNTH)/$(TOP).v $(LAYOUT)/final.v" || status=1; \
	$(MAKE) check-eco-load-fails check-eco-load-route-fails check-used-spares-fails || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$(TOP) -D build=$(BUILD) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) power-breakdown check-power-breakdown-fails || status=1; \
	exit $$status

# What CI runs
ci: check-model check-units check-units-fails check-bench check-steady-window-fails signoff-function ci-flow check-scan-shift check-reset-x

clean:
	rm -rf $(CELLS) $(SYNTH) $(LAYOUT) $(BUILD)/equivalence $(BUILD)/flow-stops
