# -----------------------------------------------------------------------------
# wallowa.shift.sdc
# Top level constraints, scan shift mode
# -----------------------------------------------------------------------------
set sdc_mode     shift
set clock_period 5000

source [file join [file dirname [info script]] wallowa.sdc]
