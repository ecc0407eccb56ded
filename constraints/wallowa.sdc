# -----------------------------------------------------------------------------
# wallowa.sdc
# Top level clock, derates and port budgets
# -----------------------------------------------------------------------------
# Sourced by wallowa.func.sdc and wallowa.shift.sdc, which set sdc_mode and
# clock_period. Times in ps, loads in fF.

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
create_clock -name clk -period $clock_period [get_ports clk]

set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have only a typical view, so they carry twice the OCV of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
if {$sdc_mode eq "func"} {
  # scan_en is low in functional operation. Holding it takes the scan path out
  # of every flop and leaves each clock gate to its functional enable.
  set_case_analysis 0 [get_ports scan_en]
}

# No case analysis on a port holds the SRAM chip enables low in shift, because
# scan_en is the only port that selects shift and this mode must time it.

# -----------------------------------------------------------------------------
# Electrical
# -----------------------------------------------------------------------------
set_max_transition 320 [current_design]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Outside delays of the specification, counted from the mean clock arrival at
# the port registers. In functional mode the scan ports take the pixel
# budget, since the engine chains end at the north edge beside the pixel ports.

source /opt/signoff/sdc.tcl
set clock_reference [at_mean_arrival clk]

#   Interface     Direction  Outside  Ports
set port_budgets {
  fill          input      340      {fill_valid fill_addr[*] fill_data[*]}
  fill          output     340      {fill_ready fill_parity_error}
  rst_n         input      340      {rst_n}
}

foreach engine {0 1 2 3} {
  lappend port_budgets \
    mesh$engine   input      340      [list mesh${engine}_valid mesh${engine}_data\[*\]] \
    mesh$engine   output     340      [list mesh${engine}_ready] \
    pix$engine    input      240      [list pix${engine}_ready] \
    pix$engine    output     240      [list pix${engine}_valid pix${engine}_data\[*\] pix${engine}_sof pix${engine}_eol]
}

if {$sdc_mode eq "shift"} {
  lappend port_budgets \
    scan_en       input      2000     {scan_en} \
    scan_in       input      2000     {scan_in[*]} \
    scan_out      output     2000     {scan_out[*]}
} else {
  lappend port_budgets \
    scan_in       input      240      {scan_in[*]} \
    scan_out      output     240      {scan_out[*]}
}

foreach {interface direction outside ports} $port_budgets {
  set_${direction}_delay {*}$clock_reference -max $outside [get_ports $ports]
  set_${direction}_delay {*}$clock_reference -min 0        [get_ports $ports]
}
