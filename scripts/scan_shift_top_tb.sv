`timescale 1ns/1ps

module scan_shift_top_tb;

  localparam int CHAINS = 7;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  int                cycles;
  int unsigned       seed;

  // both clocks shift at 10 ns; chain 6 is the only one on pclk
  moorea_mrs dut (
    .clk_core   (clock),
    .rst_n      (1'b0),
    .pclk       (clock),
    .presetn    (1'b0),
    .in_data    ('0),
    .in_tag     ('0),
    .in_valid   (1'b0),
    .in_ready   (),
    .out_data   (),
    .out_tag    (),
    .out_valid  (),
    .apb_psel   (1'b0),
    .apb_penable(1'b0),
    .apb_pwrite (1'b0),
    .apb_paddr  ('0),
    .apb_pwdata ('0),
    .apb_pstrb  ('0),
    .apb_pprot  ('0),
    .apb_prdata (),
    .apb_pready (),
    .apb_pslverr(),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #5 clock = ~clock;

  // one line a cycle: the bits shifted in and the bits seen at the outputs
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "give +cycles=N");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      scan_in = CHAINS'($urandom);
      #4;
      $display("SHIFT %b %b", scan_in, scan_out);
    end
    $display("SHIFT END");
    $finish;
  end

endmodule
