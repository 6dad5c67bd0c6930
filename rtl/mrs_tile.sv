module mrs_tile
  import mrs_pkg::*;
(
  input  logic                         clk_core,
  input  logic                         s_rst_n,
  input  logic [32*LANES-1:0]          s_fwd_data,
  input  logic                         s_fwd_valid,
  input  logic                         s_fwd_first,
  input  logic [1:0]                   s_fwd_tag,
  output logic [31:0]                  s_ret_data,
  output logic                         s_ret_valid,
  output logic                         s_ret_first,
  output logic [1:0]                   s_ret_tag,
  input  logic [31:0]                  s_cfg_data,
  input  logic                         s_cfg_valid,
  input  logic                         s_scan_en,
  input  logic [STACK_SCAN_CHAINS-1:0] s_scan_in,
  output logic                         n_rst_n,
  output logic [32*LANES-1:0]          n_fwd_data,
  output logic                         n_fwd_valid,
  output logic                         n_fwd_first,
  output logic [1:0]                   n_fwd_tag,
  input  logic [31:0]                  n_ret_data,
  input  logic                         n_ret_valid,
  input  logic                         n_ret_first,
  input  logic [1:0]                   n_ret_tag,
  output logic [31:0]                  n_cfg_data,
  output logic                         n_cfg_valid,
  output logic                         n_scan_en,
  output logic [STACK_SCAN_CHAINS-1:0] n_scan_out
);

  logic                   reset_n;
  logic                   rst;
  logic [LANES-1:0][31:0] word;
  logic [FRAME_CYCLES-1:0] write_enable;
  logic                   frame_start;
  logic [1:0]             frame_tag;
  logic [WORDS-1:0][31:0] slot;
  logic [31:0]            control;
  logic [WORDS-1:0][30:0] modulus;
  logic [WORDS-1:0][33:0] mu;
  logic [WORDS-1:0][30:0] multiplier;
  logic [WORDS-1:0][30:0] addend;
  logic [LANES-1:0]       op_valid;
  logic [2:0]             op_side;
  logic [LANES-1:0][31:0] op_a;
  logic [LANES-1:0][30:0] op_s;
  logic [LANES-1:0][30:0] op_b;
  logic [LANES-1:0][31:0] op_c;
  logic [LANES-1:0][30:0] op_m;
  logic [LANES-1:0][33:0] op_mu;
  logic [LANES-1:0]       result_valid;
  logic [LANES-1:0][2:0]  result_side;
  logic [LANES-1:0][31:0] result;
  logic [LANES-1:0][31:0] fwd_data;

  // reset stage
  always_ff @(posedge clk_core) begin
    reset_n <= s_rst_n;
  end

  assign rst = !reset_n;
  assign n_rst_n = reset_n;

  // scan, stitched by the flow
  assign n_scan_en = s_scan_en;
  assign n_scan_out = '0;

  mrs_tile_fwd_input u_fwd_input (
    .clk         (clk_core),
    .rst         (rst),
    .s_fwd_data  (s_fwd_data),
    .s_fwd_valid (s_fwd_valid),
    .s_fwd_first (s_fwd_first),
    .s_fwd_tag   (s_fwd_tag),
    .word        (word),
    .write_enable(write_enable),
    .frame_start (frame_start),
    .frame_tag   (frame_tag)
  );

  mrs_tile_frame_buffer u_frame_buffer (
    .clk         (clk_core),
    .test_enable (s_scan_en),
    .word        (word),
    .write_enable(write_enable),
    .slot        (slot)
  );

  mrs_tile_config u_config (
    .clk        (clk_core),
    .rst        (rst),
    .test_enable(s_scan_en),
    .s_cfg_data (s_cfg_data),
    .s_cfg_valid(s_cfg_valid),
    .n_cfg_data (n_cfg_data),
    .n_cfg_valid(n_cfg_valid),
    .control    (control),
    .modulus    (modulus),
    .mu         (mu),
    .multiplier (multiplier),
    .addend     (addend)
  );

  mrs_tile_operand u_operand (
    .clk        (clk_core),
    .rst        (rst),
    .test_enable(s_scan_en),
    .frame_start(frame_start),
    .frame_tag  (frame_tag),
    .word       (word),
    .slot       (slot),
    .control    (control),
    .modulus    (modulus),
    .mu         (mu),
    .multiplier (multiplier),
    .addend     (addend),
    .op_valid   (op_valid),
    .op_side    (op_side),
    .op_a       (op_a),
    .op_s       (op_s),
    .op_b       (op_b),
    .op_c       (op_c),
    .op_m       (op_m),
    .op_mu      (op_mu)
  );

  // the multiply-add registers its operands before any logic, so selection needs no stage of its own
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    mrs_modmuladd #(.SIDE_WIDTH(3)) u_modmuladd (
      .clk        (clk_core),
      .rst        (rst),
      .test_enable(s_scan_en),
      .in_valid   (op_valid[l]),
      .in_side    (op_side),
      .a          (op_a[l]),
      .s          (op_s[l]),
      .b          (op_b[l]),
      .c          (op_c[l]),
      .m          (op_m[l]),
      .mu         (op_mu[l]),
      .out_valid  (result_valid[l]),
      .out_side   (result_side[l]),
      .r          (result[l])
    );
  end

  mrs_tile_output u_output (
    .clk         (clk_core),
    .rst         (rst),
    .test_enable (s_scan_en),
    .result_valid(result_valid),
    .result_side (result_side[0]),
    .result      (result),
    .fwd_data    (fwd_data),
    .fwd_valid   (n_fwd_valid),
    .fwd_first   (n_fwd_first),
    .fwd_tag     (n_fwd_tag)
  );

  assign n_fwd_data = fwd_data;

  mrs_tile_return u_return (
    .clk        (clk_core),
    .rst        (rst),
    .test_enable(s_scan_en),
    .ret        (control[22]),
    .fwd_data   (fwd_data),
    .fwd_valid  (n_fwd_valid),
    .fwd_first  (n_fwd_first),
    .fwd_tag    (n_fwd_tag),
    .n_ret_data (n_ret_data),
    .n_ret_valid(n_ret_valid),
    .n_ret_first(n_ret_first),
    .n_ret_tag  (n_ret_tag),
    .s_ret_data (s_ret_data),
    .s_ret_valid(s_ret_valid),
    .s_ret_first(s_ret_first),
    .s_ret_tag  (s_ret_tag)
  );

endmodule
