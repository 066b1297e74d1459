# Chenab-ITX scan port budgets

# Scan chains 0 to 7, core clock
set_input_delay {*}$core_clock -max $core_input [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core_clock -max $core_output [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# Scan chain 8, fabric clock
set_input_delay {*}$fabric_clock -max $fabric_input [get_ports {scan_in[8]}]
set_input_delay {*}$fabric_clock -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric_clock -max $fabric_output [get_ports {scan_out[8]}]
set_output_delay {*}$fabric_clock -min 0 [get_ports {scan_out[8]}]
