# Chenab-ITX hand-off views

# Read the functional constraints without port drivers
# write_timing_model counts a port's driving cell into every arc of the view, so
# set_driving_cell is made to do nothing while func.sdc and its files are read.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] func.sdc]
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
