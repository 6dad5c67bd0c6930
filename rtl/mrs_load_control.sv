module mrs_load_control
  import mrs_pkg::*;
(
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        ctrl_load,
  input  logic        push_request,
  input  logic [31:0] push_data,
  output logic        push_ack,
  output logic        push_error,
  output logic        loaded,
  output logic        accepting,
  input  logic        queue_empty,
  input  logic        serializer_idle,
  input  logic        stack_empty,
  input  logic        wave_done,
  output logic        open_next,
  output logic [31:0] cfg_data,
  output logic        cfg_valid
);

  // ACCEPT alone has bit 1 set, so the status crossing starts at a flop
  typedef enum logic [1:0] {
    RUN = 2'b00,
    DRAIN = 2'b01,
    ACCEPT = 2'b11
  } state_t;

  localparam int COUNT_BITS = $clog2(CHAIN_WORDS + 1);
  localparam logic [COUNT_BITS-1:0] CHAIN_LENGTH = COUNT_BITS'(CHAIN_WORDS);

  state_t                state;
  state_t                state_next;
  logic                  load_level;
  logic                  request_level;
  logic                  armed;
  logic                  taken;
  logic                  take;
  logic                  drained;
  logic                  loaded_next;
  logic [COUNT_BITS-1:0] push_count;
  logic                  chain_full;
  logic                  cfg_clk;

  // apb domain levels
  mrs_sync u_load_sync (
    .clk     (clk_core),
    .rst     (core_reset),
    .async_in(ctrl_load),
    .sync_out(load_level)
  );

  // Reads "request high" in reset, so the first low seen after reset is the real one.
  mrs_sync #(
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk     (clk_core),
    .rst     (core_reset),
    .async_in(push_request),
    .sync_out(request_level)
  );

  // load state
  assign drained = queue_empty && serializer_idle && stack_empty && wave_done;
  assign chain_full = push_count == CHAIN_LENGTH;

  always_comb begin
    state_next = state;
    if (!load_level) begin
      state_next = RUN;
    end else if (state == RUN) begin
      state_next = DRAIN;
    end else if (state == DRAIN && drained) begin
      state_next = ACCEPT;
    end

    if (state == RUN) begin
      loaded_next = loaded && !load_level;
    end else begin
      loaded_next = state == ACCEPT && !load_level && chain_full;
    end
  end

  assign open_next = loaded_next;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      state <= RUN;
      loaded <= 1'b0;
    end else begin
      state <= state_next;
      loaded <= loaded_next;
    end
  end

  assign accepting = state[1];

  // push handshake
  // A push beyond the chain length is acknowledged with the error flag and shifts nothing.
  assign take = state == ACCEPT && armed && request_level && !taken;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      armed <= 1'b0;
      taken <= 1'b0;
      push_ack <= 1'b0;
      push_error <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      if (!request_level) begin
        armed <= 1'b1;
      end
      if (take) begin
        taken <= 1'b1;
        push_error <= chain_full;
      end else if (!request_level) begin
        taken <= 1'b0;
      end
      push_ack <= taken && request_level;
      cfg_valid <= take && !chain_full;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset || !accepting) begin
      push_count <= '0;
    end else if (take && !chain_full) begin
      push_count <= push_count + 1'b1;
    end
  end

  // push word to tile 1
  mrs_clock_gate u_cfg_gate (
    .clk        (clk_core),
    .enable     (take),
    .test_enable(scan_en),
    .gated_clk  (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_data <= push_data;
  end

endmodule
