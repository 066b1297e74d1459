# Chenab-ITX flat timing for the view check

set core_period 833
set fabric_period 2500
source [file join [file dirname [info script]] clocks.sdc]

# Time one input and one output of each interface against the ideal clock edge
# The top cannot see the block's registers, so neither side takes a reference pin.

# Coefficient stream
set_input_delay -clock clk_core 0 [get_ports coef_valid]
set_output_delay -clock clk_core 0 [get_ports coef_ready]

# Residual stream
set_input_delay -clock clk_core 0 [get_ports resid_ready]
set_output_delay -clock clk_core 0 [get_ports resid_valid]

# AHB-Lite slave and interrupt
set_input_delay -clock clk_fabric 0 [get_ports ahb_hsel]
set_output_delay -clock clk_fabric 0 [get_ports {ahb_hreadyout irq}]

# Output loads
set_load 10 [get_ports {coef_ready resid_valid ahb_hreadyout irq}]
