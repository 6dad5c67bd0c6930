module madd_tb;

  localparam int SIDE_WIDTH = 16;
  localparam int LATENCY = mrs_pkg::MADD_STAGES;
  localparam int FIELDS = 7;
  localparam int MAX_VECTORS = 16384;
  localparam int TIMEOUT_CYCLES = 400000;

  typedef struct {
    int unsigned           due;
    logic [SIDE_WIDTH-1:0] side;
    logic [31:0]           r;
    int                    index;
  } expected_t;

  logic                  clk = 1'b0;
  logic                  rst = 1'b1;
  logic                  test_enable = 1'b0;
  logic                  in_valid = 1'b0;
  logic [SIDE_WIDTH-1:0] in_side = '0;
  logic [31:0]           a = '0;
  logic [30:0]           s = '0;
  logic [30:0]           b = '0;
  logic [31:0]           c = '0;
  logic [30:0]           m = '0;
  logic [33:0]           mu = '0;
  logic                  out_valid;
  logic [SIDE_WIDTH-1:0] out_side;
  logic [31:0]           r;

  mrs_modmuladd #(.SIDE_WIDTH(SIDE_WIDTH)) dut (
    .clk        (clk),
    .rst        (rst),
    .test_enable(test_enable),
    .in_valid   (in_valid),
    .in_side    (in_side),
    .a          (a),
    .s          (s),
    .b          (b),
    .c          (c),
    .m          (m),
    .mu         (mu),
    .out_valid  (out_valid),
    .out_side   (out_side),
    .r          (r)
  );

  always #0.5 clk = ~clk;

  logic [63:0]   vectors [FIELDS*MAX_VECTORS];
  int            vector_count;
  expected_t     pending [$];
  int unsigned   cycle = 0;
  int unsigned   reset_cycle = 0;
  int            checked = 0;
  int            errors = 0;
  int            issued = 0;
  int            dropped = 0;
  logic          gates_forced = 1'b0;
  logic [31:0]   held_r;
  logic [SIDE_WIDTH-1:0] held_side;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    gates_forced <= test_enable;
  end

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("madd_tb: cycle %0d: %s", cycle, message);
    end
  endtask

  // output check, half a cycle after the edge
  always @(negedge clk) begin
    if (rst) begin
      if (out_valid && cycle > reset_cycle) begin
        fail("out_valid during reset");
      end
    end else begin
      if (out_valid) begin
        if (pending.size() == 0) begin
          fail("out_valid with nothing in flight");
        end else begin
          expected_t expected;
          expected = pending.pop_front();
          checked++;
          if (expected.due != cycle) begin
            fail($sformatf("vector %0d came after %0d cycles, expected %0d", expected.index,
                           cycle - expected.due + LATENCY, LATENCY));
          end
          if (out_side !== expected.side || r !== expected.r) begin
            fail($sformatf("vector %0d: r %h side %h, expected r %h side %h", expected.index,
                           r, out_side, expected.r, expected.side));
          end
        end
      end else if (pending.size() != 0 && pending[0].due <= cycle) begin
        fail($sformatf("vector %0d missing", pending[0].index));
        void'(pending.pop_front());
      end

      // a gated result register holds while nothing arrives
      if (!out_valid && !gates_forced && cycle > reset_cycle) begin
        if (r !== held_r || out_side !== held_side) begin
          fail("result register changed without out_valid");
        end
      end
    end
    held_r = r;
    held_side = out_side;
  end

  task automatic drive_idle();
    in_valid = 1'b0;
    a = $urandom();
    s = 31'($urandom());
    b = 31'($urandom());
    c = $urandom();
    m = 31'($urandom());
    mu = 34'({$urandom(), $urandom()});
    in_side = SIDE_WIDTH'($urandom());
  endtask

  task automatic drive_vector(int index);
    int base;
    base = FIELDS * index;
    in_valid = 1'b1;
    a = vectors[base][31:0];
    s = vectors[base+1][30:0];
    b = vectors[base+2][30:0];
    c = vectors[base+3][31:0];
    m = vectors[base+4][30:0];
    mu = vectors[base+5][33:0];
    in_side = SIDE_WIDTH'(issued);
    if (!rst) begin
      pending.push_back('{due: cycle + LATENCY, side: in_side, r: vectors[base+6][31:0],
                          index: index});
    end
    issued++;
  endtask

  // one pass over every vector, back to back when max_gap is 0
  task automatic run_pass(int max_gap, int burst);
    for (int i = 0; i < vector_count; i++) begin
      @(negedge clk);
      drive_vector(i);
      if (max_gap > 0 && (i % burst) == burst - 1) begin
        int gap;
        gap = 1 + int'($urandom_range(max_gap - 1));
        repeat (gap) begin
          @(negedge clk);
          drive_idle();
        end
      end
    end
    @(negedge clk);
    drive_idle();
  endtask

  task automatic drain();
    repeat (LATENCY + 2) @(negedge clk);
    if (pending.size() != 0) begin
      fail($sformatf("%0d results never came", pending.size()));
      pending.delete();
    end
  endtask

  task automatic apply_reset(int cycles);
    rst = 1'b1;
    reset_cycle = cycle;
    dropped += pending.size();
    pending.delete();
    repeat (cycles) @(negedge clk);
    rst = 1'b0;
    reset_cycle = cycle;
  endtask

  initial begin
    string path;
    int watchdog;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/madd/vectors.hex";
    end
    foreach (vectors[i]) begin
      vectors[i] = '0;
    end
    $readmemh(path, vectors);
    vector_count = 0;
    while (vector_count < MAX_VECTORS && vectors[FIELDS*vector_count+4] != 0) begin
      vector_count++;
    end
    if (vector_count == 0) begin
      $fatal(1, "BENCH FAIL: no vectors in %s", path);
    end
    $display("madd_tb: %0d vectors, latency %0d", vector_count, LATENCY);

    // inputs offered during reset must not come out
    drive_idle();
    repeat (3) @(negedge clk);
    for (int i = 0; i < 4; i++) begin
      @(negedge clk);
      drive_vector(i);
    end
    @(negedge clk);
    drive_idle();
    apply_reset(2);
    drain();

    // back to back
    run_pass(0, 1);
    drain();

    // gaps after single vectors and after bursts
    run_pass(4, 1);
    drain();
    run_pass(9, 7);
    drain();

    // clock gates held open by the scan enable
    test_enable = 1'b1;
    run_pass(3, 5);
    drain();
    test_enable = 1'b0;

    // reset with the pipeline full, then traffic in the first cycle after it
    for (int i = 0; i < LATENCY + 3; i++) begin
      @(negedge clk);
      drive_vector(i);
    end
    apply_reset(1);
    for (int i = 0; i < 64; i++) begin
      drive_vector(vector_count - 1 - i);
      @(negedge clk);
    end
    drive_idle();
    drain();

    $display("madd_tb: %0d results checked, %0d dropped by reset, %0d errors", checked, dropped,
             errors);
    if (errors != 0 || checked != issued - dropped - 4) begin
      $fatal(1, "BENCH FAIL");
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(TIMEOUT_CYCLES * 1.0);
    $fatal(1, "BENCH FAIL: watchdog");
  end

endmodule
