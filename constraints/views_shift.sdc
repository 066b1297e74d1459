# Chenab-ITX scan shift views

# Read the shift constraints without port drivers
# write_timing_model counts a port's driving cell into every arc of the view, so
# set_driving_cell is made to do nothing while shift.sdc and its files are read.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] shift.sdc]
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell

# Free scan_en again
# A port held by case analysis gets no arc in a timing model, and the top must time
# scan_en into the scan flops and clock gates. The clocks, budgets and chains stay
# those of shift.sdc, and the functional paths are timed at 10 ns besides.
unset_case_analysis [get_ports scan_en]
