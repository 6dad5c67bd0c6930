`ifndef STATUS_MODULE
`define STATUS_MODULE mrs_core_status
`endif

module result_count_check (
  input logic clk_core,
  input logic core_reset,
  input logic queue_empty,
  input logic serializer_idle,
  input logic stack_empty,
  input logic out_valid
);

  logic        busy;
  logic [31:0] result_count;

  `STATUS_MODULE status (
    .clk_core       (clk_core),
    .core_reset     (core_reset),
    .queue_empty    (queue_empty),
    .serializer_idle(serializer_idle),
    .stack_empty    (stack_empty),
    .out_valid      (out_valid),
    .busy           (busy),
    .result_count   (result_count)
  );

  logic        past_valid = 1'b0;
  logic        reset_seen = 1'b0;
  logic        past_reset;
  logic        past_work;
  logic        past_strobe;
  logic [31:0] past_count;
  logic        strobe;
  logic [31:0] expected_count;
  logic [31:0] count_binary;
  logic [31:0] count_change;

  // binary value of the count
  always_comb begin
    count_binary[31] = result_count[31];
    for (int i = 30; i >= 0; i--) begin
      count_binary[i] = count_binary[i+1] ^ result_count[i];
    end
  end

  // out_valid one cycle late, and the number of results it has counted since reset
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      strobe <= 1'b0;
      expected_count <= '0;
    end else begin
      strobe <= out_valid;
      expected_count <= expected_count + 32'(strobe);
    end
  end

  // previous cycle
  always_ff @(posedge clk_core) begin
    past_valid <= 1'b1;
    reset_seen <= reset_seen || core_reset;
    past_reset <= core_reset;
    past_work <= !queue_empty || !serializer_idle || !stack_empty;
    past_strobe <= strobe;
    past_count <= result_count;
  end

  assign count_change = result_count ^ past_count;

  // checks
  always_comb begin
    if (past_valid && !past_reset) begin
      one_bit_step: assert ((count_change & (count_change - 32'd1)) == '0);
    end
    if (reset_seen) begin
      count_matches: assert (count_binary == expected_count);
    end
    if (reset_seen && !past_reset && !past_strobe) begin
      count_holds: assert (result_count == past_count);
    end
    // The proof is unbounded, so this also holds at the 2^32nd result after reset, where the count wraps.
    if (reset_seen && !past_reset && past_strobe && past_count == 32'h8000_0000) begin
      count_wraps: assert (result_count == '0);
    end
    if (past_valid) begin
      busy_registered: assert (busy == (!past_reset && past_work));
    end
  end

  // the step from 0xFFFFFFFF to 0, taken from an arbitrary start state
  always_comb begin
    if (past_valid && !past_reset) begin
      wrap_taken: cover (past_count == 32'h8000_0000 && result_count == '0);
    end
  end

endmodule
