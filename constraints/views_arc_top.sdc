# Top of the view check

# Clocks, after the top's clock tree
create_clock -name clk_core -period 833 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
create_clock -name clk_fabric -period 2500 [get_ports clk_fabric]
set_clock_uncertainty -setup 28 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]
set_propagated_clock [all_clocks]

# On-chip variation of the top, timing checks included
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_check 0.95
set_timing_derate -late -cell_check 1.05

# The block's checks already hold its own derates, so the top's check derate is taken off them.
set_timing_derate -early -cell_check 1.0 [get_lib_cells */chenab_itx]
set_timing_derate -late -cell_check 1.0 [get_lib_cells */chenab_itx]

# Coefficient stream
set_input_delay -clock clk_core 0 [get_ports coef_valid]
set_output_delay -clock clk_core 0 [get_ports coef_ready]

# Residual stream
set_input_delay -clock clk_core 0 [get_ports resid_ready]
set_output_delay -clock clk_core 0 [get_ports resid_valid]

# AHB-Lite slave and interrupt
set_input_delay -clock clk_fabric 0 [get_ports ahb_hsel]
set_output_delay -clock clk_fabric 0 [get_ports {ahb_hreadyout irq}]

# Loads of the ports wired straight to the block
set_load 10 [get_ports {coef_ready resid_valid ahb_hreadyout irq}]
