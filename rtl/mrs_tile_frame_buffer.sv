module mrs_tile_frame_buffer
  import mrs_pkg::*;
(
  input  logic                    clk,
  input  logic                    test_enable,
  input  logic [LANES-1:0][31:0]  word,
  input  logic [FRAME_CYCLES-1:0] write_enable,
  output logic [WORDS-1:0][31:0]  slot
);

  for (genvar p = 0; p < FRAME_CYCLES; p++) begin : g_position
    logic gated_clk;

    mrs_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (write_enable[p]),
      .test_enable(test_enable),
      .gated_clk  (gated_clk)
    );

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      if (LANES * p + l < WORDS) begin : g_slot
        logic [31:0] data;

        always_ff @(posedge gated_clk) begin
          data <= word[l];
        end

        assign slot[LANES * p + l] = data;
      end
    end
  end

endmodule
