# -----------------------------------------------------------------------------
# sourced.sdc
# Hand-off SDC that still sources sign-off procedures
# -----------------------------------------------------------------------------
create_clock -name clk -period 678 [get_ports clk]
set_propagated_clock [get_clocks clk]

source /opt/signoff/sdc.tcl
set_input_delay 518 {*}[at_mean_arrival clk] -max [get_ports {ret0_data[*]}]
