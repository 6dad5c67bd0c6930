module mrs_tile_output
  import mrs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_enable,
  input  logic [LANES-1:0]       result_valid,
  input  logic [2:0]             result_side,
  input  logic [LANES-1:0][31:0] result,
  output logic [LANES-1:0][31:0] fwd_data,
  output logic                   fwd_valid,
  output logic                   fwd_first,
  output logic [1:0]             fwd_tag
);

  logic result_first;

  assign result_first = result_valid[0] && result_side[2];

  // data, per lane
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic        gated_clk;
    logic [31:0] data;

    mrs_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (result_valid[l]),
      .test_enable(test_enable),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= result[l];
    end

    assign fwd_data[l] = data;
  end

  // sideband, held through the frame
  always_ff @(posedge clk) begin
    if (rst) begin
      fwd_valid <= 1'b0;
      fwd_first <= 1'b0;
      fwd_tag <= '0;
    end else begin
      fwd_valid <= result_valid[0];
      fwd_first <= result_first;
      if (result_first) begin
        fwd_tag <= result_side[1:0];
      end
    end
  end

endmodule
