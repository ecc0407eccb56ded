rtl/common/wallowa_pkg.sv
rtl/common/clock_gate.sv
sim/models/ICGx1_ASAP7_75t_R.sv
rtl/top/return_lane.sv
tests/cases/merge_exclusive/merge_tb.sv
