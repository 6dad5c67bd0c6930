`timescale 1ns/1ps

module scan_shift_tile_tb;

  localparam int CHAINS = 4;

  logic              clk_core = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  int                cycles;
  int unsigned       seed;

  mrs_tile dut (
    .clk_core   (clk_core),
    .s_rst_n    (1'b0),
    .s_fwd_data ('0),
    .s_fwd_valid(1'b0),
    .s_fwd_first(1'b0),
    .s_fwd_tag  ('0),
    .s_ret_data (),
    .s_ret_valid(),
    .s_ret_first(),
    .s_ret_tag  (),
    .s_cfg_data ('0),
    .s_cfg_valid(1'b0),
    .s_scan_en  (1'b1),
    .s_scan_in  (scan_in),
    .n_rst_n    (),
    .n_fwd_data (),
    .n_fwd_valid(),
    .n_fwd_first(),
    .n_fwd_tag  (),
    .n_ret_data ('0),
    .n_ret_valid(1'b0),
    .n_ret_first(1'b0),
    .n_ret_tag  ('0),
    .n_cfg_data (),
    .n_cfg_valid(),
    .n_scan_en  (),
    .n_scan_out (scan_out)
  );

  // shift clock, 10 ns
  always #5 clk_core = ~clk_core;

  // one line a cycle: the bits shifted in and the bits seen at the outputs
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "give +cycles=N");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      scan_in = CHAINS'($urandom);
      #4;
      $display("SHIFT %b %b", scan_in, scan_out);
    end
    $display("SHIFT END");
    $finish;
  end

endmodule
