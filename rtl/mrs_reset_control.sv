module mrs_reset_control
  import mrs_pkg::*;
(
  input  logic clk_core,
  input  logic pclk,
  input  logic rst_n,
  input  logic presetn,
  output logic core_reset,
  output logic tile_reset_n,
  output logic wave_done,
  output logic apb_reset,
  output logic apb_core_in_reset
);

  // strip register, one register in each tile, and the first cycle of tile 16 out of reset
  localparam int WAVE_BITS = $clog2(TILES + 3);
  localparam logic [WAVE_BITS-1:0] WAVE_CYCLES = WAVE_BITS'(TILES + 2);

  logic                 core_reset_n;
  logic                 apb_reset_n;
  logic                 core_running;
  logic [WAVE_BITS-1:0] wave_count;

  // core domain
  mrs_sync u_core_reset_sync (
    .clk     (clk_core),
    .rst     (1'b0),
    .async_in(rst_n),
    .sync_out(core_reset_n)
  );

  assign core_reset = ~core_reset_n;

  always_ff @(posedge clk_core) begin
    tile_reset_n <= core_reset_n;
  end

  // reset wave through the stack
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      wave_count <= '0;
    end else if (!wave_done) begin
      wave_count <= wave_count + 1'b1;
    end
  end

  assign wave_done = wave_count == WAVE_CYCLES;

  // apb domain
  mrs_sync u_apb_reset_sync (
    .clk     (pclk),
    .rst     (1'b0),
    .async_in(presetn),
    .sync_out(apb_reset_n)
  );

  assign apb_reset = ~apb_reset_n;

  // pclk view of the core reset, reads "in reset" until it sees rst_n high
  mrs_sync #(
    .RESET_VALUE(1'b0)
  ) u_core_reset_view (
    .clk     (pclk),
    .rst     (apb_reset),
    .async_in(rst_n),
    .sync_out(core_running)
  );

  assign apb_core_in_reset = ~core_running;

endmodule
