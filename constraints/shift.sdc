# Chenab-ITX scan shift mode

set core_period 10000
set fabric_period 10000
source [file join [file dirname [info script]] clocks.sdc]

# Hold scan_en high for the whole shift. It opens every clock gate and holds the
# SRAM enables low, so only the chains move.
set_case_analysis 1 [get_ports scan_en]

# Port budgets
set clock_driver BUFx2_ASAP7_75t_R
set core_input 4000
set core_output 4000
set fabric_input 4000
set fabric_output 4000
set driven_inputs [all_inputs -no_clocks]
set loaded_outputs [all_outputs]
source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] scan_ports.sdc]
