module mrs_serializer
  import mrs_pkg::*;
(
  input  logic                clk_core,
  input  logic                core_reset,
  input  logic                scan_en,
  input  logic                queue_empty,
  input  logic [32*WORDS-1:0] head_data,
  input  logic [1:0]          head_tag,
  output logic                pop,
  output logic                idle,
  output logic [32*LANES-1:0] fwd_data,
  output logic                fwd_valid,
  output logic                fwd_first,
  output logic [1:0]          fwd_tag
);

  localparam int SLOTS = FRAME_CYCLES * LANES;
  localparam int COUNT_BITS = $clog2(FRAME_CYCLES + 1);
  localparam logic [COUNT_BITS-1:0] FIRST_CYCLE = COUNT_BITS'(FRAME_CYCLES);

  logic                  launch;
  logic [COUNT_BITS-1:0] cycles_left;
  logic                  sending;
  logic [32*SLOTS-1:0]   frame;
  logic [1:0]            frame_tag;
  logic                  frame_clk;
  logic                  output_clk;

  assign sending = cycles_left != 0;

  // A launch loads the frame register at the next edge, which may be the edge that sends the
  // last cycle of the previous frame, so frames can follow back to back.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      launch <= 1'b0;
      cycles_left <= '0;
      fwd_valid <= 1'b0;
      fwd_first <= 1'b0;
    end else begin
      launch <= !queue_empty && !launch && cycles_left <= 2;
      if (launch) begin
        cycles_left <= FIRST_CYCLE;
      end else if (sending) begin
        cycles_left <= cycles_left - 1'b1;
      end
      fwd_valid <= sending;
      fwd_first <= cycles_left == FIRST_CYCLE;
    end
  end

  assign pop = launch;
  assign idle = !launch && !sending;

  // frame shift register
  mrs_clock_gate u_frame_gate (
    .clk        (clk_core),
    .enable     (launch | sending),
    .test_enable(scan_en),
    .gated_clk  (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (launch) begin
      frame <= (32 * SLOTS)'(head_data);
      frame_tag <= head_tag;
    end else begin
      frame <= frame >> (32 * LANES);
    end
  end

  // output register to tile 1
  mrs_clock_gate u_output_gate (
    .clk        (clk_core),
    .enable     (sending),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    fwd_data <= frame[32*LANES-1:0];
    fwd_tag <= frame_tag;
  end

endmodule
