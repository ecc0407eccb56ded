# -----------------------------------------------------------------------------
# pdn.tcl
# Top level power grid from M1 to M9
# -----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
# M5 and M6 match the engine's own straps. M6 and M8 both run east to west,
# so the narrow M7 straps are what joins them, over the engines' M6 pins too.
# M9 carries the bumps, one for each supply every 50 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -layer M1 -width 0.018 -followpins
add_pdn_stripe -layer M2 -width 0.018 -followpins
add_pdn_stripe -layer M5 -width 0.120 -spacing 0.072  -pitch 5.4  -offset 1.2
add_pdn_stripe -layer M6 -width 0.288 -spacing 0.096  -pitch 10.8 -offset 2.0
add_pdn_stripe -layer M7 -width 0.288 -spacing 10.512 -pitch 21.6 -offset 4.0
add_pdn_stripe -layer M8 -width 1.600 -spacing 23.4   -pitch 50.0 -offset 12.5
add_pdn_stripe -layer M9 -width 1.600 -spacing 23.4   -pitch 50.0 -offset 12.5

# V6 and V8 cuts that pdngen packs at its own pitch break the cut spacing
# rules (0.045 and 0.057 um), so those two connections get a wider pitch.
add_pdn_connect -layers {M1 M2}
add_pdn_connect -layers {M2 M5}
add_pdn_connect -layers {M5 M6}
add_pdn_connect -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -layers {M7 M8}
add_pdn_connect -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# SRAMs
# -----------------------------------------------------------------------------
# The supply bars of each SRAM run east to west on M4 and take vias from the
# core's M5 straps above them.
define_pdn_grid -name sram -macro -cells fakeram7_2048x39 -halo {2 2 2 2} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

# -----------------------------------------------------------------------------
# Engines
# -----------------------------------------------------------------------------
# The engine's supply pins are its M6 straps, which the core's M7 straps cross.
define_pdn_grid -name engine -macro -cells warp_engine -halo {2 2 2 2} -voltage_domains CORE
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch 0.078
