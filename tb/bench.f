+libext+.sv+.v
-y rtl
-y tests/unit/cells
-y $PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
rtl/toadflax_pkg.sv
rtl/toadflax_tables_pkg.sv
tb/toadflax_tb.sv
tb/array_bounds.sv
