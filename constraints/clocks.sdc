# Chenab-ITX clocks

# Core clock
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Fabric clock
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
set_clock_uncertainty -setup 28 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so its delays get twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# Core to fabric
# The two clocks are asynchronous. Core data reaches the fabric side only through a
# two-flop synchronizer or as a register held steady until a synchronized acknowledge
# is seen, so a bound of one fabric period without clock latency keeps it settled.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric] $fabric_period
# No phase relation exists between the clocks, so there is no hold check across.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]

# Fabric to core
# Fabric data reaches the core only through a two-flop synchronizer or as request
# fields held steady while the request passes one, so a bound of one core period
# without clock latency keeps it settled before the core acts on it.
set_max_delay -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core] $core_period
# No phase relation exists between the clocks, so there is no hold check across.
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
