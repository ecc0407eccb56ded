# -----------------------------------------------------------------------------
# last_step_three.sed
# Sequencer runs four steps, so the step reaches 2
# -----------------------------------------------------------------------------
s/localparam logic \[1:0\] LAST_STEP  = 2'(4 \/ ROWS_PER_CYCLE - 1);/localparam logic [1:0] LAST_STEP  = 2'd3;/
