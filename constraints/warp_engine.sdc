# -----------------------------------------------------------------------------
# warp_engine.sdc
# Warp engine clock, derates and port budgets
# -----------------------------------------------------------------------------
# Sourced by warp_engine.func.sdc and warp_engine.shift.sdc, which set
# sdc_mode and clock_period. Times in ps, loads in fF.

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

# The SRAM macro has only a typical view, so it carries twice the OCV of the cells.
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

# No case analysis on a port holds the SRAM chip enable low in shift, because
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
# Every port is registered at the pins, so each bus leaves the engine a fixed
# share of the cycle and gives the rest to the wire in the top. Budgets count
# from the mean clock arrival at the registers. The engine share at SS is
#
#   input     port buffer and wire 35, reset or enable gate 35, scan flop
#             setup 40, skew 30, uncertainty 20                           160
#   output    skew 30, clock to QN 100, inverter 20, port buffer 30,
#             uncertainty 20                                              200
#
# A port register has a synchronous reset or an enable, so a gate stands
# before it, and the flops have only QN, so an inverter stands after it.
#
# Pixel and scan ports run straight to top ports on the north edge. They get
# the top's own budget (240 ps, 2.0 ns in shift) plus 60 ps (200 ps in shift)
# for the top's wire and port buffer. scan_en also crosses the top's enable
# tree of about 875 um, for which the top keeps 1.0 ns.
#
#   Bus            Far end in the top                 Outside   Inside
#   ret0, ret1     lane station, return channel           518      160
#   req_credit     credit station, return channel         518      160
#   mesh           mesh channel register                  518      160
#   rst_n          last stage of the reset pipeline       518      160
#   req            request station, up to 500 um          478      200
#   mesh_ready     mesh channel register                  478      200
#   pix            top pixel port                         300      378
#   scan (func)    top scan port                          300      378
#   scan (shift)   top scan port                         2200     2800
#   scan_en        top enable tree (shift only)          3000     2000
#
# Inputs that a register of the top drives keep 25 ps of outside delay for
# hold. That register's clock to QN is at least 33.7 ps at FF (SDFHx1 and
# DFFHQNx1, smallest load and slew), and an inverter and the wire follow it,
# so the engine's input registers need not carry the hold margin that the
# spread between early and late clock arrival asks for.

source /opt/signoff/sdc.tcl
set clock_reference [at_mean_arrival clk]

#   Bus           Direction  Outside  Minimum  Ports
set port_budgets {
  ret0          input      518      25       {ret0_valid ret0_data[*]}
  ret1          input      518      25       {ret1_valid ret1_data[*]}
  req_credit    input      518      25       {req_credit[*]}
  mesh          input      518      25       {mesh_valid mesh_data[*]}
  rst_n         input      518      25       {rst_n}
  req           output     478      0        {req_valid req_group[*] req_view_slot req_x[*] req_y[*]}
  mesh_ready    output     478      0        {mesh_ready}
  pix_ready     input      300      0        {pix_ready}
  pix           output     300      0        {pix_valid pix_data[*] pix_sof pix_eol}
}

if {$sdc_mode eq "shift"} {
  lappend port_budgets \
    scan_en     input      3000     0        {scan_en} \
    scan_in     input      2200     0        {scan_in[*]} \
    scan_out    output     2200     0        {scan_out[*]}
} else {
  lappend port_budgets \
    scan_in     input      300      0        {scan_in[*]} \
    scan_out    output     300      0        {scan_out[*]}
}

foreach {bus direction outside minimum ports} $port_budgets {
  set_${direction}_delay {*}$clock_reference -max $outside [get_ports $ports]
  set_${direction}_delay {*}$clock_reference -min $minimum [get_ports $ports]
}
