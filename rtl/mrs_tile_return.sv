module mrs_tile_return
  import mrs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_enable,
  input  logic                   ret,
  input  logic [LANES-1:0][31:0] fwd_data,
  input  logic                   fwd_valid,
  input  logic                   fwd_first,
  input  logic [1:0]             fwd_tag,
  input  logic [31:0]            n_ret_data,
  input  logic                   n_ret_valid,
  input  logic                   n_ret_first,
  input  logic [1:0]             n_ret_tag,
  output logic [31:0]            s_ret_data,
  output logic                   s_ret_valid,
  output logic                   s_ret_first,
  output logic [1:0]             s_ret_tag
);

  logic        inject_start;
  logic [4:1]  phase;
  logic        inject;
  logic [31:0] inject_word;
  logic [31:0] north_data;
  logic        north_valid;
  logic        north_first;
  logic [1:0]  north_tag;
  logic        south_clk;

  // result words 0 to 4, one per cycle from the first output cycle on
  assign inject_start = ret && fwd_valid && fwd_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else begin
      phase <= {phase[3:1], inject_start};
    end
  end

  assign inject = inject_start || phase != '0;

  if (LANES == 1) begin : g_direct
    assign inject_word = fwd_data[0];
  end else begin : g_queue
    // word pairs leave the output register faster than the return takes them, so words 1
    // to 4 wait here for one or two cycles
    logic        hold_clk;
    logic        next_clk;
    logic [31:0] hold;
    logic [31:0] next;

    mrs_clock_gate u_hold_gate (
      .clk        (clk),
      .enable     (inject_start || phase[1] || phase[2] || phase[3]),
      .test_enable(test_enable),
      .gated_clk  (hold_clk)
    );

    mrs_clock_gate u_next_gate (
      .clk        (clk),
      .enable     (phase[1] || phase[2]),
      .test_enable(test_enable),
      .gated_clk  (next_clk)
    );

    always_ff @(posedge hold_clk) begin
      if (inject_start) begin
        hold <= fwd_data[1];
      end else if (phase[1]) begin
        hold <= fwd_data[0];
      end else begin
        hold <= next;
      end
    end

    always_ff @(posedge next_clk) begin
      if (phase[1]) begin
        next <= fwd_data[1];
      end else begin
        next <= fwd_data[0];
      end
    end

    assign inject_word = inject_start ? fwd_data[0] : hold;
  end

  // port registers, north side
  always_ff @(posedge clk) begin
    if (inject) begin
      north_data <= inject_word;
    end else begin
      north_data <= n_ret_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      north_valid <= 1'b0;
      north_first <= 1'b0;
      north_tag <= '0;
    end else if (inject) begin
      north_valid <= 1'b1;
      north_first <= inject_start;
      north_tag <= fwd_tag;
    end else begin
      north_valid <= n_ret_valid;
      north_first <= n_ret_first;
      north_tag <= n_ret_tag;
    end
  end

  // port registers, south side
  mrs_clock_gate u_south_gate (
    .clk        (clk),
    .enable     (north_valid),
    .test_enable(test_enable),
    .gated_clk  (south_clk)
  );

  always_ff @(posedge south_clk) begin
    s_ret_data <= north_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s_ret_valid <= 1'b0;
      s_ret_first <= 1'b0;
      s_ret_tag <= '0;
    end else begin
      s_ret_valid <= north_valid;
      s_ret_first <= north_first;
      s_ret_tag <= north_tag;
    end
  end

  // An injected word must find the return free, and five words leave before the next frame's.
  // The checks start once the tile's reset has been seen: before that every register may hold
  // any value. The flag has an initial value, is read only here and leaves synthesis with the
  // assertions.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && reset_seen) begin
      assert (!(inject && n_ret_valid));
      assert (!(inject_start && phase != '0));
    end
  end

endmodule
