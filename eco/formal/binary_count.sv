// deliberate bad input for the result count proof, a plain binary count that changes several bits in one step
module binary_count (
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        queue_empty,
  input  logic        serializer_idle,
  input  logic        stack_empty,
  input  logic        out_valid,
  output logic        busy,
  output logic [31:0] result_count
);

  logic result_strobe;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      busy <= 1'b0;
      result_strobe <= 1'b0;
    end else begin
      busy <= !queue_empty || !serializer_idle || !stack_empty;
      result_strobe <= out_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      result_count <= '0;
    end else if (result_strobe) begin
      result_count <= result_count + 32'd1;
    end
  end

endmodule
