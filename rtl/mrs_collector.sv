module mrs_collector
  import mrs_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  core_reset,
  input  logic                  scan_en,
  input  logic                  frame_sent,
  input  logic [31:0]           ret_data,
  input  logic                  ret_valid,
  input  logic                  ret_first,
  input  logic [1:0]            ret_tag,
  output logic [32*Q_WORDS-1:0] out_data,
  output logic [1:0]            out_tag,
  output logic                  out_valid,
  output logic                  stack_empty
);

  // frames in flight at the latency limit and the shortest frame spacing
  localparam int MAX_IN_FLIGHT = (40 + TILES * 26) / FRAME_CYCLES + 1;
  localparam int INDEX_BITS = $clog2(Q_WORDS + 1);
  localparam logic [INDEX_BITS-1:0] LAST_POSITION = INDEX_BITS'(Q_WORDS - 1);

  logic [INDEX_BITS-1:0]                word_index;
  logic [INDEX_BITS-1:0]                position;
  logic                                 last_word;
  logic [$clog2(MAX_IN_FLIGHT + 1)-1:0] in_flight;

  assign position = ret_first ? '0 : word_index;
  assign last_word = ret_valid && position == LAST_POSITION;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      word_index <= '0;
      out_valid <= 1'b0;
    end else begin
      if (ret_valid) begin
        word_index <= position + 1'b1;
      end
      out_valid <= last_word;
    end
  end

  // result words, each register written as its word arrives
  for (genvar i = 0; i < Q_WORDS; i++) begin : g_word
    logic        word_clk;
    logic [31:0] word;

    mrs_clock_gate u_clock_gate (
      .clk        (clk_core),
      .enable     (ret_valid && position == INDEX_BITS'(i)),
      .test_enable(scan_en),
      .gated_clk  (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= ret_data;
    end

    assign out_data[32*i+:32] = word;

    if (i == 0) begin : g_tag
      always_ff @(posedge word_clk) begin
        out_tag <= ret_tag;
      end
    end
  end

  // frames sent into tile 1 and not yet out
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      in_flight <= '0;
    end else if (frame_sent && !last_word) begin
      in_flight <= in_flight + 1'b1;
    end else if (last_word && !frame_sent) begin
      in_flight <= in_flight - 1'b1;
    end
  end

  assign stack_empty = in_flight == 0;

endmodule
