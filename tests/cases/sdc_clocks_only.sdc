# Clocks without port delays, which leaves the outputs unconstrained
create_clock -name core_clk -period 12.82 [get_ports clk]
create_clock -name apb_clk -period 40.0 [get_ports apb_clk]
set_clock_groups -asynchronous -group core_clk -group apb_clk
