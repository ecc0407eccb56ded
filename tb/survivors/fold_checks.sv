// -----------------------------------------------------------------------------
// fold_checks.sv
// Fold codes stay out of the low-two form
// -----------------------------------------------------------------------------
// A fold code holds the last tap index in bits 7:6. The requester forms only
// the five codes of the clamped windows, whose last index is 0, 2 or 3, and
// the pixel queue and the row filter pass codes on unchanged.

module requester_fold_check (
  input logic [7:0] entry_fold_x,
  input logic [7:0] entry_fold_y
);

  always_comb begin
    assert (entry_fold_x[7:6] != 2'd1);
    assert (entry_fold_y[7:6] != 2'd1);
  end

endmodule

module queue_fold_check (
  input logic [7:0] entry_fold_x,
  input logic [7:0] entry_fold_y,
  input logic [7:0] filter_fold_x,
  input logic [7:0] filter_fold_y
);

  always_comb begin
    assume (entry_fold_x[7:6] != 2'd1);
    assume (entry_fold_y[7:6] != 2'd1);
    assert (filter_fold_x[7:6] != 2'd1);
    assert (filter_fold_y[7:6] != 2'd1);
  end

endmodule

// The fold code of the vertical terms lies in tag bits TAG_BITS-8 to -15
module tag_fold_check #(
  parameter int TAG_BITS = 15
) (
  input logic [TAG_BITS-1:0] in_tag,
  input logic [TAG_BITS-1:0] out_tag
);

  always_comb begin
    assume (in_tag[TAG_BITS-8 -: 2] != 2'd1);
    assert (out_tag[TAG_BITS-8 -: 2] != 2'd1);
  end

endmodule

bind window_requester requester_fold_check u_requester_fold_check (.*);
bind pixel_queue queue_fold_check u_queue_fold_check (.*);
bind horizontal_filter tag_fold_check #(.TAG_BITS(TAG_BITS)) u_tag_fold_check (.*);
