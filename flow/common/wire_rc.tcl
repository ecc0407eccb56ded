# -----------------------------------------------------------------------------
# wire_rc.tcl
# Wire estimates with clock wires as M5
# -----------------------------------------------------------------------------
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, about what M2 gives. The
# tree is routed on M4 to M6, so it is estimated as M5 (19 ohm/um), or the
# builder adds buffers and latency for resistance that the routes never have.
set_wire_rc -clock -layer M5
