# -----------------------------------------------------------------------------
# constraints.sdc
# Engine constraints with two faults
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] ../../../constraints/warp_engine.func.sdc]

# A port that the engine lacks
set_load 5 [get_ports pix_spare]

# The register behind pix_sof held unclocked
set pix_sof_register [get_fanin -to [get_ports pix_sof] -startpoints_only -only_cells]
set_case_analysis 0 [get_pins -of_objects $pix_sof_register -filter "is_register_clock == 1"]
