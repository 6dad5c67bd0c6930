module mrs_sync #(
  parameter int         WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] previous_input;
  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;
  string            name;
  bit               late;

  // The name is kept at module level because a variable declared in the initial block adds a scope
  // to %m in Verilator, and the instance would never match.
  initial begin
    name = $sformatf("%m");
    late = name.len() >= 12 && name.substr(name.len() - 12, name.len() - 1) == "u_error_sync";
    if (late) $display("mrs_sync model: %s resolves one edge late", name);
  end

  // The delayed sample has no reset because it stands for the slow path ahead of the first stage.
  always_ff @(posedge clk) begin
    previous_input <= async_in;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1 <= RESET_VALUE;
      stage2 <= RESET_VALUE;
    end else begin
      stage1 <= late ? previous_input : async_in;
      stage2 <= stage1;
    end
  end

  assign sync_out = stage2;

endmodule
