module mrs_tile_fwd_input
  import mrs_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic [32*LANES-1:0]     s_fwd_data,
  input  logic                    s_fwd_valid,
  input  logic                    s_fwd_first,
  input  logic [1:0]              s_fwd_tag,
  output logic [LANES-1:0][31:0]  word,
  output logic [FRAME_CYCLES-1:0] write_enable,
  output logic                    frame_start,
  output logic [1:0]              frame_tag
);

  logic       valid;
  logic       first;
  logic [1:0] tag;
  logic [3:0] count;
  logic [3:0] position;

  // port registers
  always_ff @(posedge clk) begin
    word <= s_fwd_data;
    first <= s_fwd_first;
    tag <= s_fwd_tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
    end else begin
      valid <= s_fwd_valid;
    end
  end

  // input cycle within the frame
  assign position = first ? 4'd0 : count;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else if (valid) begin
      count <= position + 4'd1;
    end
  end

  always_comb begin
    for (int p = 0; p < FRAME_CYCLES; p++) begin
      write_enable[p] = valid && position == 4'(p);
    end
  end

  assign frame_start = valid && position == 4'(FRAME_CYCLES - 1);

  // the tag is only guaranteed with word 0
  always_ff @(posedge clk) begin
    if (valid && first) begin
      frame_tag <= tag;
    end
  end

endmodule
