module mrs_input_queue
  import mrs_pkg::*;
(
  input  logic                clk_core,
  input  logic                core_reset,
  input  logic                scan_en,
  input  logic [32*WORDS-1:0] in_data,
  input  logic [1:0]          in_tag,
  input  logic                in_valid,
  output logic                in_ready,
  input  logic                open_next,
  input  logic                pop,
  output logic                empty,
  output logic [32*WORDS-1:0] head_data,
  output logic [1:0]          head_tag
);

  localparam int ENTRIES = 4;
  localparam int ENTRY_BITS = 32 * WORDS + 2;
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);
  localparam logic [COUNT_BITS-1:0] FULL = COUNT_BITS'(ENTRIES);

  logic [ENTRY_BITS-1:0]      entry [ENTRIES];
  logic [ENTRIES-1:0]         write_select;
  logic [$clog2(ENTRIES)-1:0] read_pointer;
  logic [COUNT_BITS-1:0]      count;
  logic [COUNT_BITS-1:0]      count_next;
  logic                       accept;

  assign accept = in_valid & in_ready;

  // occupancy and pointers
  always_comb begin
    count_next = count;
    if (accept && !pop) begin
      count_next = count + 1'b1;
    end else if (pop && !accept) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      count <= '0;
      write_select <= ENTRIES'(1);
      read_pointer <= '0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      if (accept) begin
        write_select <= {write_select[ENTRIES-2:0], write_select[ENTRIES-1]};
      end
      read_pointer <= read_pointer + pop;
      in_ready <= open_next && count_next != FULL;
    end
  end

  assign empty = count == 0;

  // entries, written straight from the ports
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] value;

    mrs_clock_gate u_clock_gate (
      .clk        (clk_core),
      .enable     (accept & write_select[i]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {in_tag, in_data};
    end

    assign entry[i] = value;
  end

  assign {head_tag, head_data} = entry[read_pointer];

endmodule
