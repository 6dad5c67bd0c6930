`timescale 1ns/1fs

module four_state_tb;

  localparam real CORE_PERIOD = 0.889;
  localparam real APB_PERIOD = 5.0;
  localparam int  CORE_RESET_CYCLES = 24;
  localparam int  APB_RESET_CYCLES = 3;
  localparam int  CORE_CYCLES_AFTER = 600;

  logic         clk_core = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic [351:0] in_data = 'x;
  logic [1:0]   in_tag = 'x;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [159:0] out_data;
  logic [1:0]   out_tag;
  logic         out_valid;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'bx;
  logic [11:0]  apb_paddr = 'x;
  logic [31:0]  apb_pwdata = 'x;
  logic [3:0]   apb_pstrb = 'x;
  logic [2:0]   apb_pprot = 'x;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [6:0]   scan_out;

  logic core_released = 1'b0;
  logic apb_released = 1'b0;
  int   unknown = 0;
  int   core_samples = 0;
  int   apb_samples = 0;
  int   transfers = 0;

  moorea_mrs dut (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .in_data    (in_data),
    .in_tag     (in_tag),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .out_data   (out_data),
    .out_tag    (out_tag),
    .out_valid  (out_valid),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_pstrb  (apb_pstrb),
    .apb_pprot  (apb_pprot),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en    (1'b0),
    .scan_in    (7'bx),
    .scan_out   (scan_out)
  );

  // clocks, pclk with an offset so that its edges fall between core edges
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  initial begin
    #1.3;
    forever #(APB_PERIOD / 2) pclk = ~pclk;
  end

  // control outputs, sampled at every falling edge once their domain's reset has ended
  always @(negedge clk_core) begin
    if (core_released) begin
      core_samples++;
      if ((^{in_ready, out_valid}) === 1'bx) begin
        unknown++;
        if (unknown <= 10) $display("unknown at %0.3f ns: in_ready %b out_valid %b", $realtime, in_ready, out_valid);
      end
    end
  end

  always @(negedge pclk) begin
    if (apb_released) begin
      apb_samples++;
      if ((^{apb_pready, apb_pslverr}) === 1'bx) begin
        unknown++;
        if (unknown <= 10) $display("unknown at %0.3f ns: apb_pready %b apb_pslverr %b", $realtime, apb_pready, apb_pslverr);
      end
    end
  end

  // resets at their minimum lengths
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    apb_released = 1'b1;
  end

  // a coefficient offered with unknown data, which the unloaded core must not take
  initial begin
    wait (core_released);
    repeat (8) @(negedge clk_core);
    in_valid = 1'b1;
  end

  // apb transfer with unknown data and strobes outside its address phase
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 'x;
    apb_pstrb = write ? 4'hf : 4'h0;
    apb_pprot = 3'b000;
    @(negedge pclk);
    apb_penable = 1'b1;
    do @(negedge pclk); while (apb_pready !== 1'b1);
    if (!write && (^apb_prdata) === 1'bx) begin
      unknown++;
      if (unknown <= 10) $display("unknown at %0.3f ns: apb_prdata %h from address %h", $realtime, apb_prdata, address);
    end
    @(negedge pclk);
    transfers++;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    apb_pwdata = 'x;
    apb_pstrb = 'x;
    apb_pprot = 'x;
  endtask

  // An access in the first pclk cycle after presetn, reads of every register and a load request. The read
  // data must be known too, STATUS.BUSY and RESULTS included.
  initial begin
    wait (apb_released);
    transfer(1'b0, 12'h004, 'x);
    transfer(1'b0, 12'h00c, 'x);
    transfer(1'b0, 12'h010, 'x);
    transfer(1'b0, 12'h000, 'x);
    transfer(1'b1, 12'h000, 32'h1);
    repeat (4) @(negedge pclk);
    transfer(1'b0, 12'h004, 'x);
    transfer(1'b0, 12'h008, 'x);
    transfer(1'b0, 12'h010, 'x);
    transfer(1'b0, 12'h100, 'x);
  end

  initial begin
    wait (core_released);
    repeat (CORE_CYCLES_AFTER) @(posedge clk_core);
    $display("figure four_state_samples %0d", core_samples + apb_samples);
    $display("figure four_state_unknown_samples %0d", unknown);
    $display("figure four_state_apb_transfers %0d", transfers);
    if (transfers != 9) begin
      $display("MISS four_state: %0d of 9 apb transfers completed", transfers);
    end else if (unknown == 0) begin
      $display("PASS four_state: in_ready, out_valid, apb_pready, apb_pslverr and the read data known in all %0d samples after reset",
               core_samples + apb_samples);
    end else begin
      $display("MISS four_state: %0d of %0d samples of a control output unknown after reset",
               unknown, core_samples + apb_samples);
    end
    $finish;
  end

endmodule
