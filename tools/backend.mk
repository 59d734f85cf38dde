# Rules that run the back-end stages with laypnr, and the GDS merge with KLayout
# Included after tools.mk, whose logged macro and LAYPNR they use.

KLAYOUT ?= klayout
BACKEND_THREADS ?= 8
BACKEND_ENV = $(LAYOUT_ENV) THREADS=$(BACKEND_THREADS)
BACKEND_COMMON := $(LAYOUT_COMMON) scripts/clock_report.tcl

# Views for the GDS merge
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
CELL_GDS := $(CELL_KIT)/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(foreach sram,$(SRAMS),$(SRAM_KIT)/gds/$(sram).gds)
LAYER_MAP := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map
LAYER_PROPERTIES := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.lyp

.PHONY: cts route eco eco-load finish gds final

cts: $(LAYOUT)/5_cts.odb
route: $(LAYOUT)/6_route.odb
eco: $(LAYOUT)/6_eco.odb
eco-load: $(LAYOUT)/6_load.odb
finish: $(LAYOUT)/7_final.odb
gds: $(LAYOUT)/final.gds

# Clock trees, then setup and hold repair
$(LAYOUT)/5_cts.odb: flow/cts.tcl flow/recover.tcl $(BACKEND_COMMON) $(LAYOUT)/4_place.def
	$(call logged,$(BACKEND_ENV) $(LAYPNR) -exit flow/cts.tcl,$(LAYOUT)/cts.log,^(cts|recover|clock_report|FLOW)|LPN-0116|CTS-0901)

# Global route, antenna repair and detailed route
$(LAYOUT)/6_route.odb: flow/route.tcl $(BACKEND_COMMON) $(LAYOUT)/5_cts.odb
	$(call logged,$(BACKEND_ENV) $(LAYPNR) -exit flow/route.tcl,$(LAYOUT)/route.log,^(route|FLOW)|GRT-0116|GRT-9012|DRT-0199|ANT-000)

# Last setup and hold misses, mended on the routed design
$(LAYOUT)/6_eco.odb: flow/eco.tcl $(BACKEND_COMMON) $(LAYOUT)/6_route.odb
	$(call logged,$(BACKEND_ENV) $(LAYPNR) -exit flow/eco.tcl,$(LAYOUT)/eco.log,^(eco|FLOW)|DRT-0199)

# Buffers for the drivers over their capacitance limit, on the routed design
$(LAYOUT)/6_load.odb: flow/eco_load.tcl $(BACKEND_COMMON) $(LAYOUT)/6_eco.odb
	$(call logged,$(BACKEND_ENV) $(LAYPNR) -exit flow/eco_load.tcl,$(LAYOUT)/eco_load.log,^(eco_load|FLOW))

# Fill, checks, final DEF and netlist, extracted timing
$(LAYOUT)/7_final.odb $(LAYOUT)/final.def $(LAYOUT)/final.v &: flow/finish.tcl $(BACKEND_COMMON) $(LAYOUT)/6_load.odb
	$(call logged,$(BACKEND_ENV) $(LAYPNR) -exit flow/finish.tcl,$(LAYOUT)/finish.log,^(finish|clock_report|FLOW)|wns|tns)

# GDS from the final DEF with the drawn cells and SRAMs, and its picture
$(LAYOUT)/final.gds $(LAYOUT)/final.png &: flow/gds.py $(LAYOUT)/final.def $(SRAM_LEFS)
	$(call logged,$(KLAYOUT) -zz -r flow/gds.py -rd def=$(LAYOUT)/final.def -rd gds=$(LAYOUT)/final.gds \
	  -rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" -rd libraries="$(CELL_GDS)" -rd macro_gds="$(SRAM_GDS)" \
	  -rd map=$(LAYER_MAP) -rd picture=$(LAYOUT)/final.png -rd layer_properties=$(LAYER_PROPERTIES),$(LAYOUT)/gds.log,^gds)
	test -s $(LAYOUT)/final.gds

# Everything to GDS, with the cell audit, the hold-buffer share and the spare check
final: cells $(LAYOUT)/final.gds
	python3 scripts/audit_cells.py $(LAYOUT)/final.v --approved $(CELLS)/approved.txt
	python3 scripts/audit_cells.py $(LAYOUT)/final.def --approved $(CELLS)/approved.txt
	python3 scripts/hold_share.py $(LAYOUT)/final.def
	python3 scripts/spare_inventory.py --plan $(LAYOUT)/reports/spare_plan.rpt $(LAYOUT)/final.def

# Hand-off views: the timing model of each corner in a session of its own, then the abstract
# and the netlist with supplies
$(VIEWS)/$(TOP)_%.lib: $(VIEWS)/$(TOP)_%.spef $(VIEW_LAYOUT)/7_final.odb flow/views.tcl flow/settings.tcl $(SDC_FUNC)
	mkdir -p $(VIEWS)/work
	$(call logged,$(VIEWS_ENV) VIEW=$* VIEW_SPEF=$< $(LAYPNR) -exit flow/views.tcl,$(VIEWS)/work/$*.log,^views)

# Abstract and the netlist with supplies, then the abstract opened on met5 between the straps
$(VIEWS)/work/$(TOP).lef $(VIEWS)/$(TOP)_pg.v &: $(VIEW_LAYOUT)/7_final.odb flow/views.tcl flow/settings.tcl
	mkdir -p $(VIEWS)/work
	$(call logged,$(VIEWS_ENV) VIEW=abstract $(LAYPNR) -exit flow/views.tcl,$(VIEWS)/work/abstract.log,^views)
