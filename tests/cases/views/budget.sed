# -----------------------------------------------------------------------------
# budget.sed
# One input budget of a hand-off SDC widened by 82 ps
# -----------------------------------------------------------------------------
/get_ports {ret0_data\[137\]}/s/^set_input_delay 518\.0000 /set_input_delay 600.0000 /
