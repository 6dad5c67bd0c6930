module mrs_tile_config
  import mrs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_enable,
  input  logic [31:0]            s_cfg_data,
  input  logic                   s_cfg_valid,
  output logic [31:0]            n_cfg_data,
  output logic                   n_cfg_valid,
  output logic [31:0]            control,
  output logic [WORDS-1:0][30:0] modulus,
  output logic [WORDS-1:0][33:0] mu,
  output logic [WORDS-1:0][30:0] multiplier,
  output logic [WORDS-1:0][30:0] addend
);

  logic [31:0]                            data;
  logic                                   strobe;
  logic                                   gated_clk;
  logic [TILE_CFG_WORDS-1:0][31:0]        cfg;
  logic [WORDS-1:0][SLOT_CFG_WORDS*32-1:0] record;

  // port registers
  always_ff @(posedge clk) begin
    data <= s_cfg_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      strobe <= 1'b0;
    end else begin
      strobe <= s_cfg_valid;
    end
  end

  // segment, one word along per push
  mrs_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (strobe),
    .test_enable(test_enable),
    .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    cfg[0] <= data;
    for (int i = 1; i < TILE_CFG_WORDS; i++) begin
      cfg[i] <= cfg[i - 1];
    end
  end

  assign n_cfg_data = cfg[TILE_CFG_WORDS - 1];
  assign n_cfg_valid = strobe;

  // control word and slot records
  assign control = cfg[0];

  for (genvar j = 0; j < WORDS; j++) begin : g_slot
    assign record[j] = cfg[1 + SLOT_CFG_WORDS * j +: SLOT_CFG_WORDS];
    assign modulus[j] = record[j][30:0];
    assign mu[j] = record[j][64:31];
    assign multiplier[j] = record[j][95:65];
    assign addend[j] = record[j][126:96];
  end

endmodule
