# -----------------------------------------------------------------------------
# warp_engine.func.sdc
# Warp engine constraints, functional mode
# -----------------------------------------------------------------------------
set sdc_mode     func
set clock_period 678

source [file join [file dirname [info script]] warp_engine.sdc]
