# -----------------------------------------------------------------------------
# final_layers.tcl
# M8 and M9 resistance for the drop analysis
# -----------------------------------------------------------------------------
# The platform gives the two power layers no resistance, which stops the
# final report's drop analysis. They get the extraction rules' values
# (kohm/um).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
