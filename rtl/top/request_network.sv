// -----------------------------------------------------------------------------
// request_network.sv
// Request and credit stations between engines and groups
// -----------------------------------------------------------------------------
module request_network
  import wallowa_pkg::*;
(
  input  logic                                           clk,
  input  logic [ENGINES-1:0]                             rst_n,

  // Engine request ports
  input  logic [ENGINES-1:0]                             engine_req_valid,
  input  logic [ENGINES-1:0][1:0]                        engine_req_group,
  input  logic [ENGINES-1:0]                             engine_req_view_slot,
  input  logic [ENGINES-1:0][REQ_X_BITS-1:0]             engine_req_x,
  input  logic [ENGINES-1:0][REQ_Y_BITS-1:0]             engine_req_y,
  output logic [ENGINES-1:0][GROUPS-1:0]                 engine_req_credit,

  // Group request inputs
  output logic [GROUPS-1:0][ENGINES-1:0]                 group_req_valid,
  output logic [GROUPS-1:0][ENGINES-1:0]                 group_req_view_slot,
  output logic [GROUPS-1:0][ENGINES-1:0][REQ_X_BITS-1:0] group_req_x,
  output logic [GROUPS-1:0][ENGINES-1:0][REQ_Y_BITS-1:0] group_req_y,
  input  logic [GROUPS-1:0][ENGINES-1:0]                 group_credit
);

  logic [ENGINES-1:0][GROUPS-1:0] addressed;

  // ---------------------------------------------------------------------------
  // Request stations
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      for (int group = 0; group < GROUPS; group++) begin
        addressed[engine][group] = engine_req_valid[engine] && engine_req_group[engine] == 2'(group);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      for (int group = 0; group < GROUPS; group++) begin
        if (!rst_n[engine]) begin
          group_req_valid[group][engine] <= 1'b0;
        end else begin
          group_req_valid[group][engine] <= addressed[engine][group];
        end
      end
    end
  end

  // Only the addressed station loads, so the long hops to the other three
  // groups do not toggle.
  always_ff @(posedge clk) begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      for (int group = 0; group < GROUPS; group++) begin
        if (addressed[engine][group]) begin
          group_req_view_slot[group][engine] <= engine_req_view_slot[engine];
          group_req_x[group][engine]         <= engine_req_x[engine];
          group_req_y[group][engine]         <= engine_req_y[engine];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Credit stations
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      for (int group = 0; group < GROUPS; group++) begin
        if (!rst_n[engine]) begin
          engine_req_credit[engine][group] <= 1'b0;
        end else begin
          engine_req_credit[engine][group] <= group_credit[group][engine];
        end
      end
    end
  end

endmodule
