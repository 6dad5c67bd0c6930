`timescale 1ns/1ps

module mrs_tile_tb;

  import mrs_pkg::*;

  localparam int PIN_TO_PIN = FRAME_CYCLES + 2 + MADD_STAGES;
  localparam int PIN_TO_PIN_LIMIT = 26;
  localparam int RETURN_CYCLES = 2;
  localparam int FRAMES = 24;
  localparam int MAX_ERRORS = 12;
  localparam int RESET_SETTLE = 3;

  // primes from 3 to 2^31 - 1, a few of them tiny
  localparam logic [30:0] PRIMES [WORDS] = '{
    31'd2147483647, 31'd3, 31'd536870909, 31'd65537, 31'd2147483629, 31'd17,
    31'd1073741827, 31'd131071, 31'd5, 31'd998244353, 31'd1000000007
  };

  // the smallest and the largest prime of every bit length from 2 to 31
  localparam int LENGTHS = 30;
  localparam logic [30:0] PRIMES_LOW [LENGTHS] = '{
    31'd3, 31'd5, 31'd11, 31'd17, 31'd37, 31'd67, 31'd131, 31'd257, 31'd521, 31'd1031,
    31'd2053, 31'd4099, 31'd8209, 31'd16411, 31'd32771, 31'd65537, 31'd131101, 31'd262147, 31'd524309, 31'd1048583,
    31'd2097169, 31'd4194319, 31'd8388617, 31'd16777259, 31'd33554467, 31'd67108879, 31'd134217757, 31'd268435459,
    31'd536870923, 31'd1073741827
  };
  localparam logic [30:0] PRIMES_HIGH [LENGTHS] = '{
    31'd3, 31'd7, 31'd13, 31'd31, 31'd61, 31'd127, 31'd251, 31'd509, 31'd1021, 31'd2039,
    31'd4093, 31'd8191, 31'd16381, 31'd32749, 31'd65521, 31'd131071, 31'd262139, 31'd524287, 31'd1048573, 31'd2097143,
    31'd4194301, 31'd8388593, 31'd16777213, 31'd33554393, 31'd67108859, 31'd134217689, 31'd268435399, 31'd536870909,
    31'd1073741789, 31'd2147483647
  };

  logic clk_core;
  logic s_rst_n;
  logic [32*LANES-1:0] s_fwd_data;
  logic s_fwd_valid;
  logic s_fwd_first;
  logic [1:0] s_fwd_tag;
  logic [31:0] s_ret_data;
  logic s_ret_valid;
  logic s_ret_first;
  logic [1:0] s_ret_tag;
  logic [31:0] s_cfg_data;
  logic s_cfg_valid;
  logic s_scan_en;
  logic [STACK_SCAN_CHAINS-1:0] s_scan_in;
  logic n_rst_n;
  logic [32*LANES-1:0] n_fwd_data;
  logic n_fwd_valid;
  logic n_fwd_first;
  logic [1:0] n_fwd_tag;
  logic [31:0] n_ret_data;
  logic n_ret_valid;
  logic n_ret_first;
  logic [1:0] n_ret_tag;
  logic [31:0] n_cfg_data;
  logic n_cfg_valid;
  logic n_scan_en;
  logic [STACK_SCAN_CHAINS-1:0] n_scan_out;

  mrs_tile dut (
    .clk_core(clk_core),
    .s_rst_n(s_rst_n),
    .s_fwd_data(s_fwd_data),
    .s_fwd_valid(s_fwd_valid),
    .s_fwd_first(s_fwd_first),
    .s_fwd_tag(s_fwd_tag),
    .s_ret_data(s_ret_data),
    .s_ret_valid(s_ret_valid),
    .s_ret_first(s_ret_first),
    .s_ret_tag(s_ret_tag),
    .s_cfg_data(s_cfg_data),
    .s_cfg_valid(s_cfg_valid),
    .s_scan_en(s_scan_en),
    .s_scan_in(s_scan_in),
    .n_rst_n(n_rst_n),
    .n_fwd_data(n_fwd_data),
    .n_fwd_valid(n_fwd_valid),
    .n_fwd_first(n_fwd_first),
    .n_fwd_tag(n_fwd_tag),
    .n_ret_data(n_ret_data),
    .n_ret_valid(n_ret_valid),
    .n_ret_first(n_ret_first),
    .n_ret_tag(n_ret_tag),
    .n_cfg_data(n_cfg_data),
    .n_cfg_valid(n_cfg_valid),
    .n_scan_en(n_scan_en),
    .n_scan_out(n_scan_out)
  );

  int errors;
  bit finished;
  int cycle;
  real period_ns;
  logic [63:0] random_state;
  int unsigned seed;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  task automatic finish_run();
    if (!finished) begin
      finished = 1;
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL mrs_tile: %0d errors", errors);
    end
    $finish;
  endtask

  task automatic fail(string message);
    errors++;
    $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= MAX_ERRORS) finish_run();
  endtask

  always @(posedge clk_core) begin
    cycle++;
  end

  // the bench's copy of cfg[0] to cfg[44]
  logic [31:0] segment [TILE_CFG_WORDS];
  logic [30:0] modulus [WORDS];
  logic [30:0] multiplier [WORDS];
  logic [30:0] addend [WORDS];
  logic [31:0] control;

  function automatic int bit_length(logic [30:0] m);
    int n;
    n = 0;
    for (int i = 0; i < 31; i++) if (m[i]) n = i + 1;
    return n;
  endfunction

  function automatic logic [33:0] barrett_mu(logic [30:0] m);
    logic [127:0] power;
    power = 128'd1 << (bit_length(m) + 33);
    return 34'(power / {97'd0, m});
  endfunction

  // ((A - S) * B + C) mod m, exact
  function automatic logic [31:0] multiply_add(logic [31:0] a, logic [31:0] s, logic [30:0] b, logic [31:0] c, logic [30:0] m);
    logic [127:0] d;
    logic [127:0] z;
    d = {96'd0, a} + ({97'd0, m} << 32) - {96'd0, s};
    z = d * {97'd0, b} + {96'd0, c};
    return 32'(z % {97'd0, m});
  endfunction

  // moduli of every bit length in turn, starting at a random one
  int next_length;
  bit length_checked [32];

  function automatic logic [30:0] next_prime();
    int index;
    index = next_length % LENGTHS;
    next_length++;
    return random_below(2) == 0 ? PRIMES_LOW[index] : PRIMES_HIGH[index];
  endfunction

  task automatic make_segment(bit ret, bit sweep);
    logic [127:0] record;
    logic [3:0] idx_x;
    logic [3:0] idx_y;
    idx_x = 4'(random_below(WORDS));
    idx_y = 4'(random_below(WORDS));
    control = {9'd0, ret, 3'(random32()), idx_y, idx_x, 11'(random32())};
    for (int j = 0; j < WORDS; j++) begin
      modulus[j] = sweep ? next_prime() : PRIMES[random_below(WORDS)];
      if (!control[j] && random_below(2) == 0) begin
        multiplier[j] = 31'd1;
        addend[j] = 31'd0;
      end else begin
        multiplier[j] = 31'({1'b0, random32()} % {2'b0, modulus[j]});
        addend[j] = 31'(random32());
      end
      record = {1'b0, addend[j], multiplier[j], barrett_mu(modulus[j]), modulus[j]};
      for (int k = 0; k < SLOT_CFG_WORDS; k++) begin
        segment[1 + SLOT_CFG_WORDS * j + k] = record[32*k +: 32];
      end
    end
    segment[0] = control;
  endtask

  // configuration chain, where a push is the registered strobe and cfg[44] leaves
  logic [31:0] chain_model [TILE_CFG_WORDS];
  bit chain_known [TILE_CFG_WORDS];
  bit strobe_model;
  logic [31:0] data_model;
  bit cfg_check;
  int cfg_leaving_checked;

  always @(posedge clk_core) begin
    if (strobe_model) begin
      for (int i = TILE_CFG_WORDS - 1; i > 0; i--) begin
        chain_model[i] = chain_model[i-1];
        chain_known[i] = chain_known[i-1];
      end
      chain_model[0] = data_model;
      chain_known[0] = 1;
    end
    strobe_model = s_cfg_valid && rst_sampled;
    data_model = s_cfg_data;
  end

  always @(negedge clk_core) begin
    if (cfg_check) begin
      if (n_cfg_valid !== strobe_model) fail($sformatf("n_cfg_valid is %0d, push strobe %0d expected", n_cfg_valid, strobe_model));
      if (strobe_model && chain_known[TILE_CFG_WORDS-1]) begin
        cfg_leaving_checked++;
        if (n_cfg_data !== chain_model[TILE_CFG_WORDS-1]) begin
          fail($sformatf("n_cfg_data is %h, cfg[44] = %h expected", n_cfg_data, chain_model[TILE_CFG_WORDS-1]));
        end
      end
    end
  end

  task automatic push_segment(int gap_percent);
    int leaving;
    bit chain_full;
    leaving = cfg_leaving_checked;
    chain_full = chain_known[TILE_CFG_WORDS-1];
    for (int i = TILE_CFG_WORDS - 1; i >= 0; i--) begin
      while (random_below(100) < gap_percent) begin
        @(negedge clk_core);
        s_cfg_valid = 1'b0;
        s_cfg_data = random32();
      end
      @(negedge clk_core);
      s_cfg_valid = 1'b1;
      s_cfg_data = segment[i];
    end
    @(negedge clk_core);
    s_cfg_valid = 1'b0;
    s_cfg_data = random32();
    repeat (3) @(negedge clk_core);
    if (chain_full && cfg_leaving_checked - leaving != TILE_CFG_WORDS) begin
      fail($sformatf("%0d words seen leaving on n_cfg, %0d expected", cfg_leaving_checked - leaving, TILE_CFG_WORDS));
    end
  endtask

  // frames in and out, checked in order
  logic [32*WORDS-1:0] frame_out [$];
  logic [1:0] frame_tag [$];
  int frame_start [$];
  int out_word;
  logic [1:0] out_tag_now;
  logic [32*WORDS-1:0] out_words;
  int latency_seen;
  int latency_first;
  int frames_out;
  bit fwd_check;
  int traffic_left;

  task automatic send_frame(bit narrow_x);
    logic [31:0] words [WORDS];
    logic [32*WORDS-1:0] result;
    logic [1:0] tag;
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] a;
    logic [31:0] s;
    logic [31:0] c;
    bit written;
    for (int j = 0; j < WORDS; j++) words[j] = random32();

    // S must stay below 2^31, as a digit always is
    if (narrow_x) words[control[14:11]][31] = 1'b0;
    x = words[control[14:11]];
    y = words[control[18:15]];
    tag = 2'(random32());
    for (int j = 0; j < WORDS; j++) begin
      written = control[j];
      a = written && control[19] ? x : words[j];
      s = written && control[20] ? x : 32'd0;
      c = written && control[21] ? y : {1'b0, addend[j]};
      result[32*j +: 32] = multiply_add(a, s, multiplier[j], c, modulus[j]);
    end
    frame_out.push_back(result);
    frame_tag.push_back(tag);
    if (ret_own) begin
      ret_frame.push_back(result);
      ret_tag.push_back(tag);
    end
    for (int step = 0; step < FRAME_CYCLES; step++) begin
      @(negedge clk_core);
      s_fwd_valid = 1'b1;
      s_fwd_first = step == 0;
      s_fwd_tag = tag;
      for (int w = 0; w < LANES; w++) begin
        s_fwd_data[32*w +: 32] = LANES * step + w < WORDS ? words[LANES * step + w] : random32();
      end

      // pin to pin counts from the edge that would have driven word 0 onto s_fwd
      if (step == 0) frame_start.push_back(cycle);

      // a reset cuts the traffic, possibly within a frame
      if (traffic_left > 0) begin
        traffic_left--;
        if (traffic_left == 0) return;
      end
    end
  endtask

  task automatic fwd_idle();
    s_fwd_valid = 1'b0;
    s_fwd_first = 1'b0;
    s_fwd_tag = 2'(random32());
    s_fwd_data = {LANES{random32()}};
  endtask

  task automatic send_frames(int count, int gap_percent);
    for (int f = 0; f < count; f++) begin
      send_frame(control[20]);
      if (random_below(100) < gap_percent) begin
        repeat (1 + random_below(20)) begin
          @(negedge clk_core);
          fwd_idle();
        end
      end
    end
    @(negedge clk_core);
    fwd_idle();
  endtask

  // output frames, each word against the bench's arithmetic
  always @(negedge clk_core) begin
    if (fwd_check) begin
      if (n_fwd_valid && n_fwd_first) begin
        if (out_word > 0 && out_word < FRAME_CYCLES) fail($sformatf("n_fwd_first after %0d cycles of a frame", out_word));
        if (frame_out.size() == 0) begin
          fail("n_fwd frame with no frame sent");
          out_word = FRAME_CYCLES;
        end else begin
          out_words = frame_out.pop_front();
          out_tag_now = frame_tag.pop_front();
          latency_seen = cycle - frame_start.pop_front();
          if (latency_first < 0) latency_first = latency_seen;
          if (latency_seen != latency_first) fail($sformatf("pin-to-pin latency changed from %0d to %0d cycles", latency_first, latency_seen));
          frames_out++;
          out_word = 0;
        end
      end
      if (n_fwd_valid && out_word < FRAME_CYCLES) begin
        if (n_fwd_tag !== out_tag_now) fail($sformatf("n_fwd_tag %0d, %0d expected", n_fwd_tag, out_tag_now));
        for (int w = 0; w < LANES; w++) begin
          if (LANES * out_word + w < WORDS) begin
            if (n_fwd_data[32*w +: 32] !== out_words[32 * (LANES * out_word + w) +: 32]) begin
              fail($sformatf("n_fwd word %0d is %h, %h expected", LANES * out_word + w, n_fwd_data[32*w +: 32], out_words[32 * (LANES * out_word + w) +: 32]));
            end
            length_checked[bit_length(modulus[LANES * out_word + w])] = 1;
          end
        end
        out_word++;
      end else if (n_fwd_valid) begin
        fail("n_fwd_valid outside a frame");
      end else if (out_word > 0 && out_word < FRAME_CYCLES) begin
        fail($sformatf("n_fwd_valid low in cycle %0d of a frame", out_word));
        out_word = FRAME_CYCLES;
      end
    end
  end

  // return path, two registers when ret is clear and the tile's own words 0 to 4 when it is set
  logic [35:0] ret_history [RETURN_CYCLES];
  bit ret_check;
  bit ret_own;
  bit ret_quiet;
  int ret_word;
  int ret_results;
  int ret_delay;
  int last_first_out;
  logic [32*WORDS-1:0] ret_frame [$];
  logic [1:0] ret_tag [$];
  logic [32*WORDS-1:0] ret_words;
  logic [1:0] ret_tag_now;

  always @(negedge clk_core) begin
    logic [35:0] seen;
    logic [35:0] expected;
    seen = {s_ret_valid, s_ret_first, s_ret_tag, s_ret_data};
    if (n_fwd_valid && n_fwd_first) last_first_out = cycle;
    if (ret_check && !ret_own) begin
      expected = ret_history[RETURN_CYCLES - 1];
      if (seen[35:34] !== expected[35:34] || (expected[35] && seen[33:0] !== expected[33:0])) begin
        fail($sformatf("s_ret %h, n_ret of %0d cycles before was %h", seen, RETURN_CYCLES, expected));
      end
    end
    if (ret_check && ret_own) begin
      if (s_ret_valid && s_ret_first) begin
        if (ret_word > 0 && ret_word < Q_WORDS) fail($sformatf("s_ret_first after %0d result words", ret_word));
        if (ret_frame.size() == 0) begin
          fail("s_ret result with no frame sent");
          ret_word = Q_WORDS;
        end else begin
          ret_words = ret_frame.pop_front();
          ret_tag_now = ret_tag.pop_front();
          ret_delay = cycle - last_first_out;
          if (ret_delay != RETURN_CYCLES) fail($sformatf("s_ret word 0 %0d cycles after n_fwd word 0, %0d expected", ret_delay, RETURN_CYCLES));
          ret_results++;
          ret_word = 0;
        end
      end
      if (s_ret_valid && ret_word < Q_WORDS) begin
        if (s_ret_tag !== ret_tag_now || s_ret_data !== ret_words[32 * ret_word +: 32] || (ret_word > 0 && s_ret_first)) begin
          fail($sformatf("s_ret word %0d: %h tag %0d, %h tag %0d expected", ret_word, s_ret_data, s_ret_tag, ret_words[32 * ret_word +: 32], ret_tag_now));
        end
        ret_word++;
      end else if (s_ret_valid) begin
        fail("s_ret_valid outside a result");
      end else if (ret_word > 0 && ret_word < Q_WORDS) begin
        fail($sformatf("s_ret_valid low after %0d result words", ret_word));
        ret_word = Q_WORDS;
      end
    end

    // random return traffic from the north when the tile only passes it on
    for (int i = RETURN_CYCLES - 1; i > 0; i--) ret_history[i] = ret_history[i-1];
    if (ret_own || ret_quiet) begin
      n_ret_valid = 1'b0;
      n_ret_first = 1'b0;
      n_ret_tag = 2'b0;
      n_ret_data = 32'b0;
    end else begin
      n_ret_valid = random_below(3) != 0;
      n_ret_first = n_ret_valid && random_below(5) == 0;
      n_ret_tag = 2'(random32());
      n_ret_data = random32();
    end
    ret_history[0] = {n_ret_valid, n_ret_first, n_ret_tag, n_ret_data};
  end

  // reset passes north after one register
  bit rst_check;
  logic rst_sampled;
  always @(posedge clk_core) begin
    rst_sampled <= s_rst_n;
  end

  // An edge with the tile's reset clears every valid bit, so every frame and result in flight is
  // lost there. The checks stay on and then expect all valid outputs low until new input.
  always @(posedge clk_core) begin
    if (rst_sampled === 1'b0) begin
      frame_out.delete();
      frame_tag.delete();
      frame_start.delete();
      ret_frame.delete();
      ret_tag.delete();
      out_word = FRAME_CYCLES;
      ret_word = Q_WORDS;
      foreach (ret_history[i]) ret_history[i] = '0;
    end
  end

  always @(negedge clk_core) begin
    if (rst_check && n_rst_n !== rst_sampled) fail($sformatf("n_rst_n is %0d one cycle after s_rst_n was %0d", n_rst_n, rst_sampled));
    if (n_scan_en !== s_scan_en) fail("n_scan_en differs from s_scan_en");
  end

  // first flags only with their valid, from the edge after the first one that samples s_rst_n low
  bit flag_check;
  bit reset_sampled;
  always @(posedge clk_core) begin
    if (reset_sampled) flag_check = 1;
    if (s_rst_n === 1'b0) reset_sampled = 1;
  end

  always @(negedge clk_core) begin
    if (flag_check && n_fwd_first !== 1'b0 && n_fwd_valid !== 1'b1) fail($sformatf("n_fwd_first is %0d with n_fwd_valid %0d", n_fwd_first, n_fwd_valid));
    if (flag_check && s_ret_first !== 1'b0 && s_ret_valid !== 1'b1) fail($sformatf("s_ret_first is %0d with s_ret_valid %0d", s_ret_first, s_ret_valid));
  end

  task automatic tile_reset(int cycles);
    @(negedge clk_core);
    s_rst_n = 1'b0;
    fwd_check = 0;
    ret_check = 0;
    cfg_check = 0;
    frame_out.delete();
    frame_tag.delete();
    frame_start.delete();
    ret_frame.delete();
    ret_tag.delete();
    out_word = FRAME_CYCLES;
    ret_word = Q_WORDS;
    repeat (cycles) @(negedge clk_core);
    s_rst_n = 1'b1;
    repeat (RESET_SETTLE) @(negedge clk_core);
    fwd_check = 1;
    ret_check = 1;
    cfg_check = 1;
  endtask

  task automatic wait_frames();
    int limit = 0;
    while ((frame_out.size() > 0 || (ret_own && ret_frame.size() > 0)) && limit < 2000) begin
      @(negedge clk_core);
      limit++;
    end
    if (frame_out.size() > 0) fail($sformatf("%0d frames did not leave on n_fwd", frame_out.size()));
    if (ret_own && ret_frame.size() > 0) fail($sformatf("%0d results did not leave on s_ret", ret_frame.size()));
    repeat (8) @(negedge clk_core);
  endtask

  task automatic send_and_check(int count, int gap_percent);
    send_frames(count, gap_percent);
    wait_frames();
  endtask

  // Back-to-back frames fill the pipeline, then s_rst_n is low for the given number of cycles.
  // New frames follow in the first cycle with n_rst_n high or some cycles later.
  int resets_in_traffic;

  task automatic reset_in_traffic(int length, int idle, int cut);
    bit quiet;
    quiet = ret_quiet;
    traffic_left = 2 * PIN_TO_PIN + (cut < 0 ? random_below(4 * FRAME_CYCLES) : cut);
    while (traffic_left > 0) send_frame(control[20]);
    @(negedge clk_core);
    fwd_idle();
    ret_quiet = 1;
    s_rst_n = 1'b0;

    // pushes at the edges where the tile is in reset must not move the chain
    for (int i = 1; i <= length; i++) begin
      @(negedge clk_core);
      s_cfg_valid = 1'b1;
      s_cfg_data = random32();
      if (i == length) s_rst_n = 1'b1;
    end
    @(negedge clk_core);
    s_cfg_valid = 1'b0;
    if (n_rst_n !== 1'b1) fail("n_rst_n still low one cycle after s_rst_n rose");
    ret_quiet = quiet;
    resets_in_traffic++;
    repeat (idle) @(negedge clk_core);
    send_and_check(4, 30);
  endtask

  initial begin
    #1;
    #(20_000.0 * period_ns);
    fail("watchdog: the tile bench is still running");
    finish_run();
  end

  initial begin
    errors = 0;
    finished = 0;
    cycle = 0;
    clk_core = 1'b0;
    s_rst_n = 1'b0;
    s_cfg_valid = 1'b0;
    s_cfg_data = 32'h0;
    s_scan_en = 1'b0;
    s_scan_in = '0;
    n_ret_valid = 1'b0;
    n_ret_first = 1'b0;
    n_ret_tag = 2'b0;
    n_ret_data = 32'b0;
    strobe_model = 0;
    data_model = 32'h0;
    foreach (chain_known[i]) chain_known[i] = 0;
    foreach (chain_model[i]) chain_model[i] = 32'h0;
    foreach (ret_history[i]) ret_history[i] = '0;
    cfg_check = 0;
    fwd_check = 0;
    ret_check = 0;
    rst_check = 0;
    flag_check = 0;
    reset_sampled = 0;
    ret_own = 0;
    ret_quiet = 0;
    out_word = FRAME_CYCLES;
    ret_word = Q_WORDS;
    latency_first = -1;
    latency_seen = 0;
    frames_out = 0;
    ret_results = 0;
    ret_delay = 0;
    last_first_out = 0;
    cfg_leaving_checked = 0;
    rst_sampled = 1'b0;
    traffic_left = 0;
    resets_in_traffic = 0;
    foreach (length_checked[i]) length_checked[i] = 0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = {32'h2545_f491, seed} | 64'h1;
    next_length = random_below(LENGTHS);
    period_ns = 0.889;
    void'($value$plusargs("period_ns=%f", period_ns));
    fwd_idle();

    fork
      begin
        int period_ps;
        int high_ps;
        period_ps = int'(period_ns * 1000.0);
        high_ps = period_ps / 2;
        forever begin
          #(real'(period_ps - high_ps) / 1000.0);
          clk_core = 1'b1;
          #(real'(high_ps) / 1000.0);
          clk_core = 1'b0;
        end
      end
    join_none

    repeat (2) @(negedge clk_core);
    rst_check = 1;
    tile_reset(4);

    // ret clear, frames on n_fwd and the return path passed on
    make_segment(0, 1);
    push_segment(30);
    send_and_check(FRAMES, 50);
    if (frames_out > 0) begin
      $display("FIGURE tile_latency_cycles %0d", latency_first);
      if (latency_first != PIN_TO_PIN) fail($sformatf("pin-to-pin latency %0d cycles, %0d expected", latency_first, PIN_TO_PIN));
      if (latency_first > PIN_TO_PIN_LIMIT) fail($sformatf("pin-to-pin latency %0d cycles is above the limit of %0d", latency_first, PIN_TO_PIN_LIMIT));
    end
    make_segment(0, 1);
    push_segment(30);
    send_and_check(FRAMES / 2, 50);

    // ret set, the old segment leaving on n_cfg and results on s_ret
    make_segment(1, 1);
    push_segment(0);
    ret_quiet = 1;
    repeat (RETURN_CYCLES + 1) @(negedge clk_core);
    ret_own = 1;
    send_and_check(FRAMES, 30);
    $display("FIGURE tile_return_cycles %0d", ret_delay);
    if (ret_results != FRAMES) fail($sformatf("%0d results on s_ret, %0d expected", ret_results, FRAMES));

    // resets in mid-traffic drop the frames in flight and keep the constants
    reset_in_traffic(1, 0, -1);
    reset_in_traffic(2, random_below(PIN_TO_PIN), -1);
    reset_in_traffic(1 + random_below(24), random_below(PIN_TO_PIN), -1);

    // the reset at every cycle of the frame, so that word 0 meets it in each pipeline stage
    for (int cut = 0; cut < FRAME_CYCLES; cut++) begin
      reset_in_traffic(1 + random_below(4), random_below(PIN_TO_PIN), cut);
    end

    // the same with the return path passing traffic from the north
    make_segment(0, 0);
    push_segment(0);
    ret_own = 0;
    ret_quiet = 0;
    reset_in_traffic(1, random_below(PIN_TO_PIN), -1);
    reset_in_traffic(24, 0, -1);
    reset_in_traffic(1 + random_below(24), random_below(PIN_TO_PIN), -1);

    for (int n = 2; n <= 31; n++) begin
      if (!length_checked[n]) fail($sformatf("no result checked for a %0d-bit modulus", n));
    end

    // scan enable passes as a wire
    @(negedge clk_core);
    s_scan_en = 1'b1;
    #(period_ns / 4.0);
    if (n_scan_en !== 1'b1) fail("n_scan_en does not follow s_scan_en");
    s_scan_en = 1'b0;
    @(negedge clk_core);

    $display("%0d frames and %0d results checked, %0d resets in traffic, %0d clk_core cycles", frames_out, ret_results, resets_in_traffic, cycle);
    finish_run();
  end

endmodule
