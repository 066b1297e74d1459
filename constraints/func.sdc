# Chenab-ITX functional mode

set core_period 833
set fabric_period 2500
source [file join [file dirname [info script]] clocks.sdc]

# Hold scan_en low, as functional operation requires.
set_case_analysis 0 [get_ports scan_en]

# Port budgets
set clock_driver BUFx4_ASAP7_75t_R
set core_input 425
set core_output 380
set fabric_input 1250
set fabric_output 1250
set driven_inputs [all_inputs -no_clocks]
set loaded_outputs [all_outputs]
source [file join [file dirname [info script]] ports.sdc]

# Scan ports carry nothing outside scan shift. They take the functional budget
# of their chain's clock so that every port stays constrained.
source [file join [file dirname [info script]] scan_ports.sdc]
