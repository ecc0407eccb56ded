# -----------------------------------------------------------------------------
# wallowa.func.sdc
# Top level constraints, functional mode
# -----------------------------------------------------------------------------
set sdc_mode     func
set clock_period 678

source [file join [file dirname [info script]] wallowa.sdc]
