module mrs_tile_operand
  import mrs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_enable,
  input  logic                   frame_start,
  input  logic [1:0]             frame_tag,
  input  logic [LANES-1:0][31:0] word,
  input  logic [WORDS-1:0][31:0] slot,
  input  logic [31:0]            control,
  input  logic [WORDS-1:0][30:0] modulus,
  input  logic [WORDS-1:0][33:0] mu,
  input  logic [WORDS-1:0][30:0] multiplier,
  input  logic [WORDS-1:0][30:0] addend,
  output logic [LANES-1:0]       op_valid,
  output logic [2:0]             op_side,
  output logic [LANES-1:0][31:0] op_a,
  output logic [LANES-1:0][30:0] op_s,
  output logic [LANES-1:0][30:0] op_b,
  output logic [LANES-1:0][31:0] op_c,
  output logic [LANES-1:0][30:0] op_m,
  output logic [LANES-1:0][33:0] op_mu
);

  // slots that arrive in the last input cycle, still in the port register at frame start
  localparam int LAST_SLOT = LANES * (FRAME_CYCLES - 1);

  typedef struct packed {
    logic        a_from_x;
    logic        s_from_x;
    logic        c_from_y;
    logic [30:0] addend;
    logic [30:0] multiplier;
    logic [33:0] mu;
    logic [30:0] modulus;
    logic [31:0] word;
  } entry_t;

  logic [WORDS-1:0]        written;
  logic [3:0]              index_x;
  logic [3:0]              index_y;
  logic                    active;
  logic [FRAME_CYCLES-1:0] step;
  logic [WORDS-1:0][31:0]  start_view;
  logic [31:0]             x_start;
  logic [31:0]             y_start;
  logic                    digit_clk;
  logic [31:0]             x_digit;
  logic [31:0]             y_digit;
  entry_t [WORDS-1:0]      entry;

  assign written = control[10:0];
  assign index_x = control[14:11];
  assign index_y = control[18:15];

  // processing steps, one-hot, so the slot selects come straight from flops
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      step <= FRAME_CYCLES'(1);
    end else begin
      active <= frame_start || (active && !step[FRAME_CYCLES - 1]);
      if (active) begin
        step <= {step[FRAME_CYCLES - 2:0], step[FRAME_CYCLES - 1]};
      end
    end
  end

  // digits, copied at the edge that starts processing
  for (genvar j = 0; j < WORDS; j++) begin : g_view
    if (j < LAST_SLOT) begin : g_buffer
      assign start_view[j] = slot[j];
    end else begin : g_port
      assign start_view[j] = word[j - LAST_SLOT];
    end
  end

  always_comb begin
    x_start = '0;
    y_start = '0;
    for (int j = 0; j < WORDS; j++) begin
      if (index_x == 4'(j)) begin
        x_start = start_view[j];
      end
      if (index_y == 4'(j)) begin
        y_start = start_view[j];
      end
    end
  end

  mrs_clock_gate u_digit_gate (
    .clk        (clk),
    .enable     (frame_start),
    .test_enable(test_enable),
    .gated_clk  (digit_clk)
  );

  always_ff @(posedge digit_clk) begin
    x_digit <= x_start;
    y_digit <= y_start;
  end

  // slot entries
  for (genvar j = 0; j < WORDS; j++) begin : g_entry
    assign entry[j] = {written[j] && control[19], written[j] && control[20], written[j] && control[21],
                       addend[j], multiplier[j], mu[j], modulus[j], slot[j]};
  end

  assign op_side = {step[0], frame_tag};

  // lane l takes slot LANES * k + l in step k
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    entry_t [FRAME_CYCLES-1:0] lane_entry;
    entry_t                    selected;

    for (genvar k = 0; k < FRAME_CYCLES; k++) begin : g_step
      if (LANES * k + l < WORDS) begin : g_slot
        assign lane_entry[k] = entry[LANES * k + l];
      end else begin : g_none
        assign lane_entry[k] = '0;
      end
    end

    always_comb begin
      selected = '0;
      for (int k = 0; k < FRAME_CYCLES; k++) begin
        selected = selected | (step[k] ? lane_entry[k] : '0);
      end
    end

    if (LANES * (FRAME_CYCLES - 1) + l < WORDS) begin : g_full
      assign op_valid[l] = active;
    end else begin : g_short
      assign op_valid[l] = active && !step[FRAME_CYCLES - 1];
    end

    assign op_a[l] = selected.a_from_x ? x_digit : selected.word;
    assign op_s[l] = selected.s_from_x ? x_digit[30:0] : 31'd0;
    assign op_b[l] = selected.multiplier;
    assign op_c[l] = selected.c_from_y ? y_digit : {1'b0, selected.addend};
    assign op_m[l] = selected.modulus;
    assign op_mu[l] = selected.mu;
  end

endmodule
