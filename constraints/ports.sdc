# Chenab-ITX port budgets

source /opt/signoff/sdc.tcl

# Drivers and loads
set_driving_cell -lib_cell $clock_driver -pin Y [get_ports {clk_core clk_fabric}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $driven_inputs
set_load 10 $loaded_outputs

# Budgets count from the mean clock arrival at the registers
set core_clock [at_mean_arrival clk_core]
set fabric_clock [at_mean_arrival clk_fabric]

# Core reset
set_input_delay {*}$core_clock -max $core_input [get_ports rst_core_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_core_n]

# Coefficient stream
set_input_delay {*}$core_clock -max $core_input [get_ports {coef_valid coef_first coef_last coef_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {coef_valid coef_first coef_last coef_data[*]}]
set_output_delay {*}$core_clock -max $core_output [get_ports coef_ready]
set_output_delay {*}$core_clock -min 0 [get_ports coef_ready]

# Residual stream
set_input_delay {*}$core_clock -max $core_input [get_ports resid_ready]
set_input_delay {*}$core_clock -min 0 [get_ports resid_ready]
set_output_delay {*}$core_clock -max $core_output [get_ports {resid_valid resid_last resid_data[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {resid_valid resid_last resid_data[*]}]

# Fabric reset
set_input_delay {*}$fabric_clock -max $fabric_input [get_ports rst_fabric_n]
set_input_delay {*}$fabric_clock -min 0 [get_ports rst_fabric_n]

# AHB-Lite slave
set_input_delay {*}$fabric_clock -max $fabric_input [get_ports ahb_h* -filter "direction == input"]
set_input_delay {*}$fabric_clock -min 0 [get_ports ahb_h* -filter "direction == input"]
set_output_delay {*}$fabric_clock -max $fabric_output [get_ports ahb_h* -filter "direction == output"]
set_output_delay {*}$fabric_clock -min 0 [get_ports ahb_h* -filter "direction == output"]

# Interrupt
set_output_delay {*}$fabric_clock -max $fabric_output [get_ports irq]
set_output_delay {*}$fabric_clock -min 0 [get_ports irq]

