# Stops of the load ECO, run with laypnr on a copy of the timing ECO's database
# Included after backend.mk, whose BACKEND_ENV and LAYPNR they use.

ECO_LOAD_START ?= $(LAYOUT)/6_eco.odb
ECO_LOAD_STOPS := $(BUILD)/eco-load-stops
ECO_LOAD_FAULT := tests/faults/load_pin_limit.tcl
ECO_LOAD_STOP := the load ECO left pins over a limit or made timing worse

.PHONY: check-eco-load-fails

# The load ECO must stop on a pin whose capacitance limit no buffer can meet. The database
# is copied as it stands, so the layout is never rebuilt here.
check-eco-load-fails: cells
	@test -f $(ECO_LOAD_START) || { echo "check-eco-load-fails: FAIL, $(ECO_LOAD_START) is missing"; exit 1; }
	rm -rf $(ECO_LOAD_STOPS) && mkdir -p $(ECO_LOAD_STOPS)
	cp $(ECO_LOAD_START) $(ECO_LOAD_STOPS)/6_eco.odb
	@echo "check-eco-load-fails: load ECO with $(ECO_LOAD_FAULT)"
	@if $(BACKEND_ENV) LAYOUT_DIR=$(ECO_LOAD_STOPS) FLOW_OVERRIDES=$(ECO_LOAD_FAULT) $(LAYPNR) -exit flow/eco_load.tcl \
	    > $(ECO_LOAD_STOPS)/eco_load.log 2>&1; then \
	  echo "check-eco-load-fails: FAIL, the load ECO passed with $(ECO_LOAD_FAULT)"; exit 1; \
	elif ! grep -q "FLOW FAIL: $(ECO_LOAD_STOP)" $(ECO_LOAD_STOPS)/eco_load.log; then \
	  tail -5 $(ECO_LOAD_STOPS)/eco_load.log; echo "check-eco-load-fails: FAIL, the load ECO stopped without '$(ECO_LOAD_STOP)'"; exit 1; \
	elif ! grep -q "after the buffers, [1-9][0-9]* pins over their capacitance limit" $(ECO_LOAD_STOPS)/eco_load.log; then \
	  grep "^eco_load" $(ECO_LOAD_STOPS)/eco_load.log; echo "check-eco-load-fails: FAIL, the load ECO stopped with no pin over its capacitance limit"; exit 1; \
	else \
	  grep -E "^eco_load: .*(buffered by|after the buffers)|^FLOW FAIL" $(ECO_LOAD_STOPS)/eco_load.log; \
	  echo "check-eco-load-fails: PASS, the load ECO stopped on the pin that no buffer brings under its limit"; \
	fi

# The load ECO must stop where the router cannot route its changes clean: here every new
# buffer is walled in on met1 to met4 before the detailed route
ECO_LOAD_ROUTE_FAULT := tests/faults/load_route_blocked.tcl
ECO_LOAD_ROUTE_STOP := the load buffers did not route clean

.PHONY: check-eco-load-route-fails

check-eco-load-route-fails: cells
	@test -f $(ECO_LOAD_START) || { echo "check-eco-load-route-fails: FAIL, $(ECO_LOAD_START) is missing"; exit 1; }
	rm -rf $(ECO_LOAD_STOPS)/route && mkdir -p $(ECO_LOAD_STOPS)/route
	cp $(ECO_LOAD_START) $(ECO_LOAD_STOPS)/route/6_eco.odb
	@echo "check-eco-load-route-fails: load ECO with $(ECO_LOAD_ROUTE_FAULT)"
	@if $(BACKEND_ENV) LAYOUT_DIR=$(ECO_LOAD_STOPS)/route FLOW_OVERRIDES=$(ECO_LOAD_ROUTE_FAULT) $(LAYPNR) -exit flow/eco_load.tcl \
	    > $(ECO_LOAD_STOPS)/route/eco_load.log 2>&1; then \
	  echo "check-eco-load-route-fails: FAIL, the load ECO passed with $(ECO_LOAD_ROUTE_FAULT)"; exit 1; \
	elif ! grep -q "FLOW FAIL: $(ECO_LOAD_ROUTE_STOP)" $(ECO_LOAD_STOPS)/route/eco_load.log; then \
	  tail -5 $(ECO_LOAD_STOPS)/route/eco_load.log; echo "check-eco-load-route-fails: FAIL, the load ECO stopped without '$(ECO_LOAD_ROUTE_STOP)'"; exit 1; \
	elif ! grep -q "^fault: [1-9][0-9]* walls" $(ECO_LOAD_STOPS)/route/eco_load.log; then \
	  echo "check-eco-load-route-fails: FAIL, the fault walled in no buffer"; exit 1; \
	else \
	  grep -E "^eco_load: .*(buffered by|rule markers)|^fault|^FLOW FAIL" $(ECO_LOAD_STOPS)/route/eco_load.log; \
	  echo "check-eco-load-route-fails: PASS, the load ECO stopped on the route it could not finish"; \
	fi
