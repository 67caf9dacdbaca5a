# PORT DRIVERS
# A timing model can count the input driver into every arc, the clock ports' included, so the views read the
# functional constraints with set_driving_cell switched off. The top brings its own drivers.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}

# FUNCTIONAL MODE
source [file join [file dirname [info script]] mstrx_func.sdc]

rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
