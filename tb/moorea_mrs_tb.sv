`timescale 1ns/1ps

module moorea_mrs_tb;

  import mrs_pkg::*;

  localparam int CASES = 9;
  localparam int BASIS_CASES = 5;
  localparam int VECTORS = 128;
  localparam int IN_BITS = 32 * WORDS;
  localparam int OUT_BITS = 32 * Q_WORDS;

  // latency with the queue empty
  localparam int LATENCY = 3 + TILES * (FRAME_CYCLES + 2 + MADD_STAGES) + 2 * TILES + Q_WORDS;
  localparam int LATENCY_LIMIT = 470;
  localparam int RESULT_LIMIT = 2 * LATENCY + 8 * FRAME_CYCLES;

  localparam int CORE_RESET_CYCLES = 24;
  localparam int APB_RESET_CYCLES = 3;
  localparam int RESET_GRACE = 5;
  localparam int APB_RESET_TAKES = 4;
  localparam int APB_WAIT_LIMIT = 160;
  localparam real PCLK_MIN_PERIOD_NS = 4.96;

  // tile 16 leaves reset no earlier than the 19th clk_core edge after rst_n rises (two synchronizer
  // stages, the strip's reset register and one register a tile), and ACCEPTING needs that wave
  localparam int WAVE_EDGES = 2 + 1 + TILES;
  localparam int MAX_ERRORS = 12;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] CFG_DATA = 12'h008;
  localparam logic [11:0] INFO = 12'h00c;
  localparam logic [31:0] INFO_VALUE = {4'h0, 8'(TILES), 4'(LANES), 16'(CHAIN_WORDS)};

  localparam int LOADED = 0;
  localparam int ACCEPTING = 1;
  localparam int CORE_IN_RESET = 2;

  localparam int TYPICAL = 0;
  localparam int SMALL = 1;
  localparam int WIDE = 2;
  localparam int UNREDUCED = 3;
  localparam int EXTREME = 4;
  localparam int SCRAMBLED_1 = 5;
  localparam int SCRAMBLED_2 = 6;
  localparam int SCRAMBLED_3 = 7;
  localparam int SCRAMBLED_4 = 8;

  // ports
  logic clk_core;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic [IN_BITS-1:0] in_data;
  logic [1:0] in_tag;
  logic in_valid;
  logic in_ready;
  logic [OUT_BITS-1:0] out_data;
  logic [1:0] out_tag;
  logic out_valid;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0] apb_pstrb;
  logic [2:0] apb_pprot;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic [6:0] scan_in;
  logic [6:0] scan_out;

  moorea_mrs dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .in_data(in_data),
    .in_tag(in_tag),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .out_data(out_data),
    .out_tag(out_tag),
    .out_valid(out_valid),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test_name;
  string cases_dir;
  int unsigned seed;
  real core_period_ns;
  real watchdog_us;
  int errors;
  bit finished;
  int cycle;
  int pclk_cycle;
  realtime last_pclk_rise;
  logic [63:0] random_state;

  string case_names [CASES];
  logic [31:0] image_words [CASES * CHAIN_WORDS];
  logic [IN_BITS+1:0] input_words [CASES * VECTORS];
  logic [OUT_BITS+1:0] expected_words [CASES * VECTORS];

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic int random_between(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  task automatic finish_run();
    if (!finished) begin
      finished = 1;
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %s: %0d errors", test_name, errors);
      end
    end
    $finish;
  endtask

  task automatic fail(string message);
    errors++;
    $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= MAX_ERRORS) begin
      finish_run();
    end
  endtask

  task automatic note(string message);
    $display("note at %0.3f ns: %s", $realtime, message);
  endtask

  // clocks
  task automatic run_core_clock();
    int period_ps;
    int high_ps;
    period_ps = int'(core_period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      clk_core = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk_core = 1'b0;
    end
  endtask

  // pclk is 5 ns with up to 40 ps of period jitter and a random phase to clk_core
  task automatic run_apb_clock();
    int period_ps;
    #(real'(random_between(1, 4999)) / 1000.0);
    forever begin
      period_ps = 5000 + random_between(-40, 40);
      pclk = 1'b1;
      #(real'(period_ps / 2) / 1000.0);
      pclk = 1'b0;
      #(real'(period_ps - period_ps / 2) / 1000.0);
    end
  endtask

  always @(posedge clk_core) begin
    cycle++;
  end

  // the first pclk edge after the earliest time at which the core can set ACCEPTING after rst_n
  realtime wave_time;
  bit wave_pending;
  int wave_first_edge;

  always @(posedge rst_n) begin
    wave_time = $realtime + real'(WAVE_EDGES - 1) * core_period_ns;
    wave_pending = 1;
  end

  always @(posedge pclk) begin
    pclk_cycle++;
    last_pclk_rise = $realtime;
    if (wave_pending && $realtime > wave_time) begin
      wave_first_edge = pclk_cycle;
      wave_pending = 0;
    end
  end

  // scoreboard in input order
  logic [OUT_BITS+1:0] expect_value [$];
  int expect_cycle [$];
  int expect_id [$];
  bit monitor_enable;
  int flush_cycle;
  int results;
  int flushed;
  int latency_last;
  int latency_max;
  int latency_min;
  int result_cycle [$];
  int last_out_cycle;
  realtime first_result_time;
  bit check_not_ready;
  int not_ready_from;

  function automatic string vector_name(int id);
    return $sformatf("%s[%0d]", case_names[id / VECTORS], id % VECTORS);
  endfunction

  task automatic check_result();
    logic [OUT_BITS+1:0] expected;
    logic [OUT_BITS+1:0] seen;
    int id;
    int latency;
    string words;
    seen = {out_tag, out_data};
    if (cycle - last_out_cycle < FRAME_CYCLES) begin
      fail($sformatf("out_valid pulses %0d cycles apart", cycle - last_out_cycle));
    end
    last_out_cycle = cycle;
    if (expect_value.size() == 0) begin
      fail($sformatf("out_valid with no result expected: tag %0d data %h", out_tag, out_data));
      return;
    end
    expected = expect_value.pop_front();
    id = expect_id.pop_front();
    latency = cycle - expect_cycle.pop_front();
    if (seen !== expected) begin
      words = "";
      for (int i = 0; i < Q_WORDS; i++) begin
        if (seen[32*i +: 32] !== expected[32*i +: 32]) begin
          words = {words, $sformatf(" word %0d %h expected %h", i, seen[32*i +: 32], expected[32*i +: 32])};
        end
      end
      if (seen[OUT_BITS +: 2] !== expected[OUT_BITS +: 2]) begin
        words = {words, $sformatf(" tag %0d expected %0d", seen[OUT_BITS +: 2], expected[OUT_BITS +: 2])};
      end
      fail($sformatf("result mismatch for %s:%s", vector_name(id), words));
    end
    if (results == 0) begin
      first_result_time = $realtime;
    end
    results++;
    result_cycle.push_back(cycle);
    latency_last = latency;
    if (latency > latency_max) latency_max = latency;
    if (latency < latency_min) latency_min = latency;
  endtask

  // outputs are sampled at the negedge, so cycle is the edge that drove them
  always @(negedge clk_core) begin
    if (flush_cycle >= 0 && cycle >= flush_cycle) begin
      if (expect_value.size() > 0) begin
        note($sformatf("%0d results in flight lost in the core reset", expect_value.size()));
      end
      flushed += expect_value.size();
      expect_value.delete();
      expect_cycle.delete();
      expect_id.delete();
      flush_cycle = -1;
    end
    if (monitor_enable && out_valid) begin
      check_result();
    end
    if (monitor_enable && expect_cycle.size() > 0 && cycle - expect_cycle[0] > RESULT_LIMIT) begin
      fail($sformatf("no result for %s accepted at cycle %0d", vector_name(expect_id[0]), expect_cycle[0]));
      void'(expect_value.pop_front());
      void'(expect_cycle.pop_front());
      void'(expect_id.pop_front());
    end
    if (check_not_ready && cycle >= not_ready_from && in_ready) begin
      fail("in_ready is high where it must be low");
      check_not_ready = 0;
    end
  end

  // input driver, one decision a clk_core negedge for the edge that follows
  bit drive_enable;
  int drive_case;
  int drive_next;
  int drive_end;
  int gap_percent;
  int gap_max;
  bit random_tags;
  int gap_left;
  bit offer_taken;
  bit offer_tag_valid;
  logic [1:0] offer_tag;
  int accepted;
  int accepted_total;
  int handshake_cycle [$];
  int last_handshake;
  realtime last_handshake_time;

  task automatic drive_idle();
    in_valid = 1'b0;
    for (int i = 0; i < WORDS; i++) begin
      in_data[32*i +: 32] = random32();
    end
    in_tag = 2'(random32());
  endtask

  always @(negedge clk_core) begin
    int index;
    if (offer_taken) begin
      drive_next++;
      offer_tag_valid = 0;
      if (gap_percent > 0 && random_below(100) < gap_percent) begin
        gap_left = random_between(1, gap_max);
      end
    end
    index = drive_case * VECTORS + drive_next % VECTORS;
    if (gap_left > 0) begin
      gap_left--;
      drive_idle();
    end else if (drive_enable && drive_next < drive_end) begin
      if (!offer_tag_valid) begin
        offer_tag = random_tags ? 2'(random32()) : input_words[index][IN_BITS +: 2];
        offer_tag_valid = 1;
      end
      in_valid = 1'b1;
      in_data = input_words[index][IN_BITS-1:0];
      in_tag = offer_tag;
    end else begin
      drive_idle();
    end

    // in_ready comes from a register, so its value now is the one at the coming edge. Nothing counts
    // before the power-on reset has acted.
    offer_taken = in_valid && in_ready && monitor_enable;
    if (offer_taken) begin
      expect_value.push_back({in_tag, expected_words[index][OUT_BITS-1:0]});
      expect_cycle.push_back(cycle + 1);
      expect_id.push_back(index);
      handshake_cycle.push_back(cycle + 1);
      last_handshake = cycle + 1;
      last_handshake_time = $realtime;
      accepted++;
      accepted_total++;
    end
  end

  task automatic drive_start(int case_index, int count, int percent, int longest);
    drive_case = case_index;
    drive_next = 0;
    drive_end = count;
    gap_percent = percent;
    gap_max = longest;
    offer_tag_valid = 0;
    drive_enable = 1;
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_accepted(int count, int limit, string what);
    int waited = 0;
    while (accepted < count && waited < limit) begin
      @(negedge clk_core);
      waited++;
    end
    if (accepted < count) begin
      fail($sformatf("%s: %0d coefficients accepted after %0d cycles, %0d expected", what, accepted, limit, count));
    end
  endtask

  // every offered coefficient accepted and every result seen
  task automatic drain(string what);
    int waited = 0;
    int limit;
    limit = (drive_end - drive_next) * (FRAME_CYCLES + gap_max) + 2 * RESULT_LIMIT;
    while ((drive_enable && drive_next < drive_end) || expect_value.size() > 0) begin
      @(negedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: traffic did not drain, %0d of %0d offered, %0d results pending", what, drive_next, drive_end, expect_value.size()));
        return;
      end
    end
    drive_enable = 0;
  endtask

  // APB master: one state machine on pclk, driven at negedges
  typedef enum logic [1:0] {BUS_IDLE, BUS_SETUP, BUS_ACCESS, BUS_DONE} bus_state_t;
  bus_state_t bus_state;
  bit bus_request;
  bit request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [3:0] request_strobe;
  bit bus_cut_on_reset;
  bit bus_check;
  int bus_quiet_until;
  realtime setup_time;
  bit ready_seen;
  logic [31:0] sampled_rdata;
  bit sampled_error;
  int sampled_edge;
  int access_waits;
  int responses;
  logic [31:0] response_data;
  bit response_error;
  int response_edge;
  bit response_cut;
  bit response_timeout;
  int response_waits;
  realtime setup_edge_time;
  realtime done_edge_time;
  event setup_edge;

  task automatic bus_start();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = request_write;
    apb_paddr = request_address;
    apb_pwdata = request_write ? request_data : random32();
    apb_pstrb = request_write ? request_strobe : 4'(random32());
    apb_pprot = 3'(random32());
    bus_request = 0;
    bus_state = BUS_SETUP;
    setup_time = $realtime;
    access_waits = 0;
  endtask

  task automatic bus_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'(random32());
    apb_paddr = 12'(random32());
    apb_pwdata = random32();
    apb_pstrb = 4'(random32());
    apb_pprot = 3'(random32());
    bus_state = BUS_IDLE;
  endtask

  task automatic bus_sample();
    ready_seen = apb_pready;
    sampled_rdata = apb_prdata;
    sampled_error = apb_pslverr;
    sampled_edge = pclk_cycle;
  endtask

  always @(posedge pclk) begin
    if (bus_state == BUS_SETUP && setup_time < $realtime) begin
      setup_edge_time = $realtime;
      -> setup_edge;
    end
    if (bus_state == BUS_ACCESS && ready_seen) begin
      response_data = sampled_rdata;
      response_error = sampled_error;
      response_edge = sampled_edge;
      response_cut = 0;
      response_timeout = 0;
      response_waits = access_waits;
      done_edge_time = $realtime;
      bus_state = BUS_DONE;
      responses++;
    end
  end

  always @(negedge pclk) begin
    bit in_access;

    // apb_pready only in the access phase, apb_pslverr only with apb_pready
    in_access = bus_state == BUS_ACCESS || (bus_state == BUS_SETUP && last_pclk_rise > setup_time);
    if (bus_check && pclk_cycle > bus_quiet_until) begin
      if (apb_pready && !in_access) fail("apb_pready is high outside an access phase");
      if (apb_pslverr && !apb_pready) fail("apb_pslverr is high without apb_pready");
    end

    case (bus_state)
      BUS_IDLE, BUS_DONE: begin
        if (bus_request) begin
          bus_start();
        end else if (bus_state == BUS_DONE) begin
          bus_idle();
        end
      end
      BUS_SETUP: begin
        if (last_pclk_rise > setup_time) begin
          apb_penable = 1'b1;
          bus_state = BUS_ACCESS;
          bus_sample();
        end
      end
      BUS_ACCESS: begin
        access_waits++;
        if (access_waits > APB_WAIT_LIMIT) begin
          fail($sformatf("apb_pready stayed low for %0d pclk cycles, %s of %s", APB_WAIT_LIMIT, apb_pwrite ? "write" : "read", register_name(apb_paddr)));
          bus_idle();
          bus_quiet_until = pclk_cycle + APB_RESET_TAKES;
          response_error = 1;
          response_cut = 0;
          response_timeout = 1;
          responses++;
        end else begin
          bus_sample();
        end
      end
    endcase
  end

  // presetn also resets the master, which drops its transfer when told to
  always @(negedge presetn) begin
    bus_quiet_until = pclk_cycle + APB_RESET_TAKES + 1;
    if (bus_cut_on_reset && (bus_state == BUS_SETUP || bus_state == BUS_ACCESS)) begin
      bus_idle();
      response_error = 0;
      response_cut = 1;
      response_timeout = 0;
      responses++;
    end
  end

  // no transfer completes while the pclk side is held in reset
  int apb_reset_edges;
  realtime apb_release_time;
  always @(posedge pclk) begin
    if (!presetn) begin
      apb_reset_edges++;
    end else begin
      apb_reset_edges = 0;
    end
  end

  always @(negedge pclk) begin
    if (apb_reset_edges >= APB_RESET_TAKES && apb_psel && apb_penable && apb_pready) begin
      fail("apb_pready is high while the pclk side is held in reset");
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input bit now, output logic [31:0] read_data, output bit error, output bit cut);
    int ticket;
    wait (bus_state != BUS_SETUP && bus_state != BUS_ACCESS && !bus_request);
    request_write = write;
    request_address = address;
    request_data = data;
    request_strobe = strobe;
    ticket = responses;
    bus_request = 1;
    if (now && bus_state == BUS_IDLE) begin
      bus_start();
    end
    wait (responses != ticket);
    read_data = response_data;
    error = response_error;
    cut = response_cut;
  endtask

  function automatic string register_name(logic [11:0] address);
    case (address)
      CTRL: return "CTRL";
      STATUS: return "STATUS";
      CFG_DATA: return "CFG_DATA";
      INFO: return "INFO";
      default: return $sformatf("0x%03h", address);
    endcase
  endfunction

  task automatic apb_write_strobe(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, bit expect_error);
    logic [31:0] unused;
    bit error;
    bit cut;
    apb_transfer(1, address, data, strobe, 0, unused, error, cut);
    if (!response_timeout && error != expect_error) begin
      fail($sformatf("write of %h to %s with strobe %h: %s, expected %s", data, register_name(address), strobe,
                     error ? "PSLVERR" : "OKAY", expect_error ? "PSLVERR" : "OKAY"));
    end
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit expect_error);
    apb_write_strobe(address, data, 4'hf, expect_error);
  endtask

  task automatic apb_read(logic [11:0] address, bit expect_error, output logic [31:0] data);
    bit error;
    bit cut;
    apb_transfer(0, address, 32'h0, 4'h0, 0, data, error, cut);
    if (!response_timeout && error != expect_error) begin
      fail($sformatf("read of %s: %s, expected %s", register_name(address), error ? "PSLVERR" : "OKAY", expect_error ? "PSLVERR" : "OKAY"));
    end
    if (!response_timeout && error && data !== 32'h0) begin
      fail($sformatf("failed read of %s returned %h", register_name(address), data));
    end
    if (address == STATUS && !response_timeout && !error) check_wave(data);
  endtask

  // ACCEPTING crosses a synchronizer, seen at its second pclk edge, into a registered read
  task automatic check_wave(logic [31:0] status);
    if (status[ACCEPTING] && (wave_pending || response_edge < wave_first_edge + 2)) begin
      fail($sformatf("STATUS.ACCEPTING reads 1 with data registered %0d pclk edges after %0.3f ns, before the reset wave can have passed tile 16",
                     wave_pending ? 0 : response_edge - wave_first_edge + 1, wave_time));
    end
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask);
    logic [31:0] data;
    apb_read(address, 0, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s reads %h, expected %h under mask %h", register_name(address), data, expected, mask));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read(STATUS, 0, status);
    if (status[31:7] != 0 || status[3]) begin
      fail($sformatf("STATUS reads %h, reserved bits set", status));
    end
  endtask

  task automatic expect_error_code(int code);
    logic [31:0] status;
    read_status(status);
    if (status[6:4] != 3'(code)) begin
      fail($sformatf("STATUS.ERROR reads %0d, expected %0d", status[6:4], code));
    end
  endtask

  task automatic wait_status(int field, bit value, int limit, string what);
    logic [31:0] status;
    int tries = 0;
    read_status(status);
    while (status[field] != value && tries < limit) begin
      read_status(status);
      tries++;
    end
    if (status[field] != value) begin
      fail($sformatf("%s: STATUS %h after %0d reads", what, status, limit));
    end
  endtask

  task automatic expect_status_stays(int field, bit value, int reads, string what);
    logic [31:0] status;
    for (int i = 0; i < reads; i++) begin
      read_status(status);
      if (status[field] != value) begin
        fail($sformatf("%s: STATUS reads %h", what, status));
        return;
      end
      wait_core(20);
    end
  endtask

  // in_ready must be low from five cycles after the CTRL.LOAD = 1 write until the load ends
  int load_cycle;

  task automatic request_load();
    apb_write(CTRL, 32'h0, 0);
    apb_write(CTRL, 32'h1, 0);
    load_cycle = cycle;
    not_ready_from = cycle + 5;
    check_not_ready = 1;
  endtask

  task automatic load_begin();
    request_load();
    wait_status(ACCEPTING, 1, 400, "STATUS.ACCEPTING after CTRL.LOAD = 1");
  endtask

  task automatic push_words(int case_index, int first, int count);
    for (int i = first; i < first + count; i++) begin
      apb_write(CFG_DATA, image_words[case_index * CHAIN_WORDS + i], 0);
      if (finished) return;
    end
  endtask

  task automatic load_end(bit expect_loaded);
    check_not_ready = 0;
    apb_write(CTRL, 32'h0, 0);
    wait_status(ACCEPTING, 0, 100, "STATUS.ACCEPTING after CTRL.LOAD = 0");
    if (expect_loaded) begin
      wait_status(LOADED, 1, 100, "STATUS.LOADED after a complete load");
    end else begin
      expect_status_stays(LOADED, 0, 4, "STATUS.LOADED after an incomplete load");
    end
  endtask

  task automatic load_case(int case_index);
    load_begin();
    push_words(case_index, 0, CHAIN_WORDS);
    load_end(1);
  endtask

  // reload under traffic, the driver moving to the new case while in_ready is low
  task automatic reload_with_traffic(int case_index, int count, int percent, int longest, bit eager);
    if (eager) begin
      request_load();

      // the first push waits until every result accepted before the load has left
      apb_write(CFG_DATA, image_words[case_index * CHAIN_WORDS], 0);
      if (expect_value.size() != 0) fail($sformatf("first push of a load completed with %0d results still in flight", expect_value.size()));
      expect_register(STATUS, 32'h2, 32'h3);
      drive_enable = 0;
      push_words(case_index, 1, CHAIN_WORDS - 1);
    end else begin
      load_begin();
      drive_enable = 0;
      push_words(case_index, 0, CHAIN_WORDS);
    end
    if (last_handshake > load_cycle + 5) fail($sformatf("coefficient accepted at cycle %0d, load requested at %0d", last_handshake, load_cycle));
    load_end(1);
    drive_start(case_index, count, percent, longest);
  endtask

  function automatic bit same_image(int first, int second);
    for (int i = 0; i < CHAIN_WORDS; i++) begin
      if (image_words[first * CHAIN_WORDS + i] != image_words[second * CHAIN_WORDS + i]) return 0;
    end
    return 1;
  endfunction

  function automatic int other_case(int current);
    int pick;
    pick = (current + 1 + random_below(BASIS_CASES - 1)) % BASIS_CASES;
    while (same_image(pick, current)) pick = (pick + 1) % BASIS_CASES;
    return pick;
  endfunction

  // rst_n is held for the given clk_core cycles and at least three pclk cycles
  task automatic core_reset_low(int cycles);
    realtime start;
    int core_edges;
    int apb_edges;
    start = $realtime;
    core_edges = 0;
    apb_edges = 0;
    rst_n = 1'b0;
    if (flush_cycle < 0) flush_cycle = cycle + RESET_GRACE;
    if (!check_not_ready || not_ready_from > cycle + RESET_GRACE) not_ready_from = cycle + RESET_GRACE;
    check_not_ready = 1;
    fork
      begin
        while (core_edges < cycles) begin
          @(posedge clk_core);
          if ($realtime > start) core_edges++;
        end
      end
      begin
        while (apb_edges < APB_RESET_CYCLES) begin
          @(posedge pclk);
          if ($realtime > start) apb_edges++;
        end
      end
    join
    @(negedge clk_core);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_low(int cycles);
    realtime start;
    int edges;
    start = $realtime;
    edges = 0;
    presetn = 1'b0;
    while (edges < cycles) begin
      @(posedge pclk);
      if ($realtime > start) edges++;
    end
    @(negedge pclk);
    presetn = 1'b1;
    apb_release_time = $realtime;
  endtask

  task automatic both_resets_low();
    fork
      core_reset_low(CORE_RESET_CYCLES);
      apb_reset_low(APB_RESET_CYCLES);
    join
  endtask

  // both resets from time zero; outputs are judged once the resets have acted
  task automatic power_on();
    fork
      begin
        wait_core(RESET_GRACE + 2);
        monitor_enable = 1;
      end
      begin
        wait_core(2 * CORE_RESET_CYCLES + random_below(8));
        rst_n = 1'b1;
      end
      begin
        repeat (2 * APB_RESET_CYCLES + random_below(4)) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
        bus_check = 1;
      end
    join
    wait_status(CORE_IN_RESET, 0, 20, "STATUS.CORE_IN_RESET after power-on reset");
  endtask

  // runs
  task automatic run_workload();
    int passes = 3;
    int count;
    int skip = 32;
    int span;
    real per_coefficient;
    real per_result;
    count = passes * VECTORS;
    power_on();
    load_case(TYPICAL);
    drive_start(TYPICAL, count, 0, 0);
    wait_accepted(count, count * 2 * FRAME_CYCLES + 200, "workload");
    drain("workload");
    if (handshake_cycle.size() != count || result_cycle.size() != count) begin
      fail($sformatf("workload: %0d handshakes and %0d results, %0d expected", handshake_cycle.size(), result_cycle.size(), count));
      return;
    end
    for (int i = skip + 1; i < count; i++) begin
      if (handshake_cycle[i] - handshake_cycle[i-1] != FRAME_CYCLES) begin
        fail($sformatf("workload: handshakes %0d and %0d are %0d cycles apart", i - 1, i, handshake_cycle[i] - handshake_cycle[i-1]));
        break;
      end
    end
    span = handshake_cycle[count-1] - handshake_cycle[skip];
    per_coefficient = real'(span) / real'(count - 1 - skip);
    per_result = real'(result_cycle[count-1] - result_cycle[skip]) / real'(count - 1 - skip);
    if (per_result != per_coefficient) begin
      fail($sformatf("workload: %0.2f cycles between results but %0.2f between handshakes", per_result, per_coefficient));
    end
    if (per_coefficient != real'(FRAME_CYCLES)) begin
      fail($sformatf("workload: %0.2f cycles per coefficient, %0d expected", per_coefficient, FRAME_CYCLES));
    end
    $display("FIGURE cycles_per_coefficient %0.2f", per_coefficient);
    $display("FIGURE steady_from_ns %0.1f", first_result_time);
    $display("FIGURE steady_to_ns %0.1f", last_handshake_time);
  endtask

  task automatic run_latency();
    int count = 24;
    power_on();
    load_case(TYPICAL);
    for (int i = 0; i < count; i++) begin
      wait_core(random_below(40));
      drive_case = TYPICAL;
      drive_end = i + 1;
      drive_enable = 1;
      drain("latency");
      if (finished) return;
      if (latency_last != LATENCY) begin
        fail($sformatf("latency of %s is %0d cycles, %0d expected", vector_name(TYPICAL * VECTORS + i), latency_last, LATENCY));
      end
    end
    $display("FIGURE latency_cycles %0d", latency_max);
    if (latency_max > LATENCY_LIMIT) begin
      fail($sformatf("latency %0d cycles is above the limit of %0d", latency_max, LATENCY_LIMIT));
    end
    if (latency_min != latency_max) begin
      fail($sformatf("latency varies from %0d to %0d cycles", latency_min, latency_max));
    end
  endtask

  task automatic run_protocol();
    logic [31:0] data;

    // in_valid held high from reset with no load
    drive_start(TYPICAL, VECTORS, 0, 0);
    check_not_ready = 1;
    not_ready_from = RESET_GRACE + 2;
    power_on();
    expect_register(STATUS, 32'h0, 32'hffff_ffff);
    expect_register(CTRL, 32'h0, 32'hffff_ffff);
    expect_register(INFO, INFO_VALUE, 32'hffff_ffff);
    expect_register(CFG_DATA, 32'h0, 32'hffff_ffff);
    wait_core(1000);
    if (accepted != 0) fail("a coefficient was accepted before any load");

    // access errors, each code set anew
    apb_write(CFG_DATA, 32'h1234_5678, 1);
    expect_error_code(2);
    apb_read(12'h010, 1, data);
    expect_error_code(1);
    apb_write(CFG_DATA, 32'h0, 1);
    apb_write(STATUS, 32'hffff_ffff, 1);
    expect_register(STATUS, 32'h10, 32'hffff_ffff);
    apb_write(CFG_DATA, 32'h0, 1);
    apb_write(INFO, 32'h0, 1);
    expect_error_code(1);
    expect_register(INFO, INFO_VALUE, 32'hffff_ffff);
    apb_write(CFG_DATA, 32'h0, 1);
    apb_write(12'hffc, 32'h0, 1);
    expect_error_code(1);
    apb_write(CFG_DATA, 32'h0, 1);
    apb_read(12'h800, 1, data);
    expect_error_code(1);
    apb_write(CFG_DATA, 32'h0, 1);
    apb_read(12'h006, 1, data);
    expect_error_code(1);
    apb_write(CFG_DATA, 32'h0, 1);
    apb_write_strobe(CTRL, 32'h1, 4'h1, 1);
    expect_error_code(1);
    expect_register(CTRL, 32'h0, 32'hffff_ffff);
    apb_write(CTRL, 32'hffff_fffe, 0);
    expect_register(CTRL, 32'h0, 32'hffff_ffff);
    expect_register(STATUS, 32'h10, 32'hffff_ffff);

    // a partial strobe and a push beyond the last word are refused, and the load still completes
    load_begin();
    push_words(TYPICAL, 0, CHAIN_WORDS / 2);
    apb_write_strobe(CFG_DATA, 32'hdead_beef, 4'h7, 1);
    expect_error_code(1);
    push_words(TYPICAL, CHAIN_WORDS / 2, CHAIN_WORDS / 2);
    apb_write(CFG_DATA, image_words[TYPICAL * CHAIN_WORDS], 1);
    expect_error_code(4);
    expect_register(STATUS, 32'h42, 32'hffff_ffff);
    load_end(1);
    wait_accepted(1, 100, "first coefficient after the load");

    // a push outside the load state leaves the constants alone
    gap_percent = 30;
    gap_max = 20;
    apb_write(CFG_DATA, 32'h0bad_c0de, 1);
    expect_error_code(2);
    expect_register(STATUS, 32'h21, 32'hffff_ffff);

    // load requested under traffic with another image, the first push sent at once
    wait_accepted(48, 2000, "traffic before the reload");
    reload_with_traffic(SMALL, VECTORS, 50, 24, 1);
    drain("small case after the reload");

    // an aborted reload leaves the core unloaded
    load_begin();
    push_words(TYPICAL, 0, 100);
    load_end(0);
    accepted = 0;
    drive_start(TYPICAL, 16, 0, 0);
    check_not_ready = 1;
    not_ready_from = cycle;
    wait_core(1000);
    expect_register(STATUS, 32'h20, 32'hffff_ffff);
    if (accepted != 0) fail("a coefficient was accepted after an aborted reload");

    // presetn during a reload does the same
    load_begin();
    push_words(SMALL, 0, 100);
    apb_reset_low(APB_RESET_CYCLES + random_below(4));
    expect_register(CTRL, 32'h0, 32'hffff_ffff);
    expect_error_code(0);
    wait_status(ACCEPTING, 0, 50, "STATUS.ACCEPTING after presetn during a load");
    expect_status_stays(LOADED, 0, 4, "STATUS.LOADED after presetn during a load");
    accepted = 0;
    random_tags = 1;
    drive_start(WIDE, VECTORS, 50, 3 * FRAME_CYCLES);
    check_not_ready = 1;
    not_ready_from = cycle;
    wait_core(1000);
    if (accepted != 0) fail("a coefficient was accepted after presetn cut a reload");
    load_case(WIDE);
    drain("wide case after presetn cut a reload");
  endtask

  task automatic run_core_reset();
    logic [31:0] status;
    logic [31:0] unused;
    bit error;
    bit cut;
    int first;
    power_on();
    load_case(TYPICAL);
    drive_start(TYPICAL, 2 * VECTORS, 20, 8);
    wait_accepted(40 + random_below(20), 4000, "traffic before the core reset");

    fork
      core_reset_low(300);
      begin
        wait_core(RESET_GRACE + 1);
        accepted = 0;
        drive_start(WIDE, VECTORS, 40, 24);
        repeat (4) @(posedge pclk);
        read_status(status);
        if (status != 32'h4) fail($sformatf("STATUS reads %h while rst_n is low", status));
        apb_write(CFG_DATA, 32'h5555_aaaa, 1);
        expect_error_code(3);
        apb_write(CTRL, 32'h1, 0);
        apb_write(CFG_DATA, image_words[WIDE * CHAIN_WORDS], 1);
        read_status(status);
        if (status != 32'h34) fail($sformatf("STATUS reads %h while rst_n is low", status));
      end
    join

    // A push and an input handshake attempt in the first cycle after rst_n rises. The push is refused
    // while the pclk side still sees the reset, else it waits for the load state that CTRL.LOAD asks for.
    apb_transfer(1, CFG_DATA, image_words[WIDE * CHAIN_WORDS], 4'hf, 1, unused, error, cut);
    first = error ? 0 : 1;
    if (error) expect_error_code(3);
    note($sformatf("push in the first cycle after rst_n: %s", error ? "PSLVERR" : "OKAY"));
    wait_status(CORE_IN_RESET, 0, 20, "STATUS.CORE_IN_RESET after rst_n rose");
    wait_status(ACCEPTING, 1, 400, "STATUS.ACCEPTING after rst_n with CTRL.LOAD set");
    expect_register(STATUS, 32'h2, 32'h7);
    wait_core(500);
    if (accepted != 0) fail("a coefficient was accepted after the core reset before a load");
    push_words(WIDE, first, CHAIN_WORDS - first);
    load_end(1);
    wait_accepted(1, 100, "first coefficient after the reload");
    drain("wide case after the core reset");
  endtask

  task automatic run_apb_reset();
    logic [31:0] data;
    bit error;
    bit cut;
    int accepted_before;
    power_on();

    // presetn after exactly 720 pushes ends a complete load
    load_begin();
    push_words(UNREDUCED, 0, CHAIN_WORDS);
    check_not_ready = 0;
    apb_reset_low(APB_RESET_CYCLES);
    wait_status(LOADED, 1, 20, "STATUS.LOADED after presetn ended a complete load");
    drive_start(UNREDUCED, 3 * VECTORS, 30, 12);

    for (int round = 0; round < 3; round++) begin
      wait_core(200 + random_below(400));
      apb_write(INFO, 32'h0, 1);
      accepted_before = accepted;
      apb_reset_low(APB_RESET_CYCLES + (round == 0 ? 0 : random_below(4)));
      case (round)
        0: begin
          apb_transfer(0, INFO, 32'h0, 4'h0, 1, data, error, cut);
          if (error || data !== INFO_VALUE) fail($sformatf("INFO read in the first cycle after presetn: %h, error %0d", data, error));
        end
        1: begin
          apb_transfer(0, CTRL, 32'h0, 4'h0, 1, data, error, cut);
          if (error || data !== 32'h0) fail($sformatf("CTRL read in the first cycle after presetn: %h, error %0d", data, error));
        end
        default: begin
          apb_transfer(1, STATUS, 32'hffff_ffff, 4'hf, 1, data, error, cut);
          if (!error) fail("write to STATUS in the first cycle after presetn completed with OKAY");
        end
      endcase
      if (response_waits == 0) fail("the first access after presetn did not wait");
      expect_error_code(round == 2 ? 1 : 0);
      wait_status(LOADED, 1, 20, "STATUS.LOADED after presetn");
      wait_status(CORE_IN_RESET, 0, 20, "STATUS.CORE_IN_RESET after presetn");
      expect_register(STATUS, 32'h01 | (round == 2 ? 32'h10 : 32'h0), 32'hffff_ffff);
      expect_register(CTRL, 32'h0, 32'hffff_ffff);
      if (accepted == accepted_before) fail("no coefficient was accepted across presetn");
    end

    // an access started while presetn is low waits and then completes
    wait_core(200);
    fork
      apb_reset_low(8);
      begin
        repeat (2) @(posedge pclk);
        @(negedge pclk);
        apb_transfer(0, INFO, 32'h0, 4'h0, 1, data, error, cut);
      end
    join
    if (error || data !== INFO_VALUE) fail($sformatf("INFO read across presetn: %h, error %0d", data, error));
    if (done_edge_time < apb_release_time) fail("an access completed while presetn was held low");
    drain("unreduced case across presetn");
  endtask

  // one push with a reset at an offset from its setup edge
  int sweep_errors;
  int sweep_okays;
  int sweep_cuts;
  realtime handshake_ns;

  task automatic measure_push();
    bit error;
    bit cut;
    logic [31:0] unused;
    apb_transfer(1, CFG_DATA, random32(), 4'hf, 0, unused, error, cut);
    if (error) fail("push during a load ended with PSLVERR");
    handshake_ns = done_edge_time - setup_edge_time;
    note($sformatf("push handshake %0.3f ns, %0d wait cycles", handshake_ns, response_waits));
  endtask

  task automatic swept_push(bit core_side, bit core_steps, int offset);
    logic [31:0] unused;
    logic [31:0] status;
    bit error;
    bit cut;
    int last_error;

    // ERROR holds 1 before a push that rst_n can refuse, so that a refusal which leaves it alone is seen
    if (core_side) apb_write(INFO, random32(), 1);
    read_status(status);
    last_error = int'(status[6:4]);
    if (core_side && last_error != 1) fail($sformatf("STATUS.ERROR reads %0d after a write to INFO", last_error));
    bus_cut_on_reset = !core_side;

    // A negative offset starts the push that many pclk cycles after the reset, so that the pclk side sees
    // the reset between the setup edge and the first access edge.
    if (offset < 0) repeat (2) @(negedge pclk);
    fork
      begin
        if (offset < 0) repeat (-offset) @(negedge pclk);
        apb_transfer(1, CFG_DATA, random32(), 4'hf, offset < 0, unused, error, cut);
      end
      begin
        if (offset >= 0) begin
          @(setup_edge);
          if (core_steps) begin
            repeat (offset) @(negedge clk_core);
          end else begin
            repeat (offset) @(negedge pclk);
          end
        end
        if (core_side) core_reset_low(CORE_RESET_CYCLES);
        else apb_reset_low(APB_RESET_CYCLES);
      end
    join
    bus_cut_on_reset = 0;
    if (response_timeout) return;
    if (core_side) begin
      if (cut) fail("push cut with no presetn");
      if (error) sweep_errors++;
      else sweep_okays++;
      wait_status(CORE_IN_RESET, 0, 20, "STATUS.CORE_IN_RESET after rst_n");
      expect_error_code(error ? 3 : last_error);
      expect_register(STATUS, 32'h0, 32'h1);
    end else begin
      if (error) fail($sformatf("push with presetn %0d %s after its setup edge ended with PSLVERR", offset, core_steps ? "clk_core cycles" : "pclk cycles"));
      if (cut) sweep_cuts++;
      else sweep_okays++;
      expect_register(CTRL, 32'h0, 32'hffff_ffff);
      expect_error_code(0);
      wait_status(ACCEPTING, 0, 50, "STATUS.ACCEPTING after presetn ended the load");
      expect_register(STATUS, 32'h0, 32'h1);
    end
  endtask

  task automatic run_sweep(bit core_side);
    int core_steps;
    int apb_steps;
    int final_case;
    power_on();
    load_begin();
    measure_push();
    core_steps = int'(handshake_ns / core_period_ns) + 2;
    apb_steps = int'(handshake_ns / 5.0) + 2;
    for (int pass = 0; pass < 2; pass++) begin
      for (int offset = pass == 1 && core_side ? -1 : 0; offset <= (pass == 0 ? core_steps : apb_steps); offset++) begin
        if (pass > 0 || offset != 0) begin

          // after rst_n the core enters the load state again while CTRL.LOAD is still set
          if (core_side) wait_status(ACCEPTING, 1, 400, "STATUS.ACCEPTING after rst_n during a load");
          else load_begin();
        end
        push_words(EXTREME, 0, 1 + random_below(3));
        swept_push(core_side, pass == 0, offset);
        if (finished) return;
      end
    end
    note($sformatf("%0d pushes completed, %0d ended with PSLVERR, %0d cut", sweep_okays, sweep_errors, sweep_cuts));
    if (core_side && sweep_errors == 0) fail("no push was refused by a core reset");
    if (!core_side && sweep_cuts == 0) fail("no push was cut by presetn");
    final_case = core_side ? TYPICAL : UNREDUCED;
    if (!core_side) begin
      load_begin();
      push_words(final_case, 0, CHAIN_WORDS - 2);
      swept_push(0, 1, random_below(int'(handshake_ns / core_period_ns)));
      expect_status_stays(LOADED, 0, 4, "STATUS.LOADED after presetn cut the 719th push");
    end
    if (core_side) begin
      wait_status(ACCEPTING, 1, 400, "STATUS.ACCEPTING after rst_n during a load");
      push_words(final_case, 0, CHAIN_WORDS);
      load_end(1);
    end else begin
      load_case(final_case);
    end
    drive_start(final_case, 64, 30, 10);
    drain("traffic after the sweep");
  endtask

  // minimum-length resets from a random point in traffic or in a load
  int first_ready;

  task automatic watch_first_ready();
    first_ready = -1;
    for (int i = 0; i < 4000 && first_ready < 0; i++) begin
      @(negedge clk_core);
      if (in_ready) first_ready = cycle + 1;
    end
  endtask

  task automatic reset_of_kind(int kind);
    case (kind)
      0: core_reset_low(CORE_RESET_CYCLES);
      1: apb_reset_low(APB_RESET_CYCLES);
      default: both_resets_low();
    endcase
  endtask

  // the phases are traffic alone, a load requested under traffic and the pushes of a load
  task automatic run_reset_min();
    int kinds [3];
    int phases [3];
    int loaded_case;
    int next_case;
    int swap;
    int pick;
    string kind_name;
    string phase_name;
    logic [31:0] unused;
    bit error;
    bit cut;
    power_on();
    loaded_case = TYPICAL;
    for (int i = 0; i < 3; i++) begin
      kinds[i] = i;
    end
    for (int i = 2; i > 0; i--) begin
      pick = random_below(i + 1);
      swap = kinds[i];
      kinds[i] = kinds[pick];
      kinds[pick] = swap;
    end

    // the pushes of a load come first because they need no constants
    phases[0] = 2;
    phases[1] = random_below(2);
    phases[2] = 1 - phases[1];

    for (int k = 0; k < 3; k++) begin
      next_case = other_case(loaded_case);
      kind_name = kinds[k] == 0 ? "rst_n" : kinds[k] == 1 ? "presetn" : "rst_n and presetn";
      phase_name = phases[k] == 0 ? "traffic" : phases[k] == 1 ? "a load requested under traffic" : "the pushes of a load";
      note($sformatf("%s at the minimum length during %s", kind_name, phase_name));
      bus_cut_on_reset = 1;
      drive_start(loaded_case, 2 * VECTORS, 40, 16);
      case (phases[k])
        0: begin
          wait_core(random_between(100, 800));
          reset_of_kind(kinds[k]);
        end
        1: begin
          wait_core(random_between(100, 400));
          fork
            begin
              apb_transfer(1, CTRL, 32'h1, 4'hf, 0, unused, error, cut);
              if (!cut) apb_transfer(1, CFG_DATA, image_words[next_case * CHAIN_WORDS], 4'hf, 0, unused, error, cut);
            end
            begin
              wait_core(random_below(LATENCY));
              reset_of_kind(kinds[k]);
            end
          join
        end
        default: begin
          load_begin();
          push_words(loaded_case, 0, random_between(1, CHAIN_WORDS / 2));
          fork
            apb_transfer(1, CFG_DATA, random32(), 4'hf, 0, unused, error, cut);
            begin
              @(setup_edge);
              repeat (random_below(30)) @(negedge clk_core);
              reset_of_kind(kinds[k]);
            end
          join
        end
      endcase
      bus_cut_on_reset = 0;

      // the load at once, then the first coefficient in the first cycle that in_ready allows
      apb_transfer(1, CTRL, 32'h0, 4'hf, 1, unused, error, cut);
      if (error) fail("CTRL write in the first cycle after the reset ended with PSLVERR");
      if (kinds[k] == 1 && response_waits == 0) fail("the first access after presetn did not wait");
      load_begin();
      accepted = 0;
      handshake_cycle.delete();
      drive_start(next_case, 16, 0, 0);
      push_words(next_case, 0, CHAIN_WORDS);
      fork
        watch_first_ready();
      join_none
      load_end(1);
      wait_accepted(1, 200, "first coefficient after the reset");
      if (!finished && handshake_cycle[0] != first_ready) begin
        fail($sformatf("first handshake at cycle %0d, in_ready high for cycle %0d", handshake_cycle[0], first_ready));
      end
      drain("traffic after the reset");
      loaded_case = next_case;
      if (finished) return;
    end
  endtask

  task automatic run_random();
    int order_of_cases [2];
    int target;
    int error_code;
    order_of_cases[0] = EXTREME;
    order_of_cases[1] = other_case(order_of_cases[0]);
    power_on();
    random_tags = 1;
    error_code = 0;
    load_case(order_of_cases[0]);

    // the first case in full and then again, so that the reload meets traffic
    drive_start(order_of_cases[0], 2 * VECTORS, 60, 40);
    for (int step = 1; step <= 2; step++) begin
      target = step == 1 ? VECTORS + random_below(48) : accepted + 48 + random_below(48);
      while (accepted < target && !finished) begin
        wait_core(random_below(200));
        case (random_below(8))
          0, 1: expect_register(STATUS, 32'h01 | (error_code << 4), 32'hffff_ffff);
          2: expect_register(INFO, INFO_VALUE, 32'hffff_ffff);
          3: expect_register(CTRL, 32'h0, 32'hffff_ffff);
          4: expect_register(CFG_DATA, 32'h0, 32'hffff_ffff);
          5: begin
            apb_write(INFO, random32(), 1);
            error_code = 1;
          end
          6: begin
            apb_write(CFG_DATA, random32(), 1);
            error_code = 2;
          end
          default: begin
            if (random_below(3) == 0) begin
              apb_reset_low(APB_RESET_CYCLES + random_below(3));
              error_code = 0;
              wait_status(LOADED, 1, 20, "STATUS.LOADED after presetn");
            end
          end
        endcase
      end
      if (step < 2) reload_with_traffic(order_of_cases[step], VECTORS, 60, 40, random_below(2) == 1);
      expect_error_code(error_code);
    end
    drain("random traffic");
  endtask

  // STATUS read with its data registered at the first pclk edge at which ACCEPTING must still read 0
  task automatic read_status_at_wave();
    logic [31:0] status;
    bit error;
    bit cut;
    @(negedge pclk);
    while (last_pclk_rise + PCLK_MIN_PERIOD_NS <= wave_time) @(negedge pclk);
    apb_transfer(0, STATUS, 32'h0, 4'h0, 1, status, error, cut);
    if (error) fail("STATUS read after rst_n ended with PSLVERR");
    if (response_edge != wave_first_edge) note($sformatf("STATUS read data registered %0d pclk edges after the earliest wave end", response_edge - wave_first_edge + 1));
    check_wave(status);
  endtask

  // images with random control words and constants in every tile
  task automatic run_scrambled();
    int accepted_before;
    power_on();

    // the first image in full and then again, with the second loaded under that traffic
    load_case(SCRAMBLED_1);
    drive_start(SCRAMBLED_1, 2 * VECTORS, 30, 12);
    wait_accepted(VECTORS + 16 + random_below(48), 2 * VECTORS * (FRAME_CYCLES + 12), "traffic on the first scrambled image");
    reload_with_traffic(SCRAMBLED_2, VECTORS, 30, 12, 1);
    drain("second scrambled image after a reload under traffic");

    // rst_n while a load is requested under traffic, then the third image
    accepted_before = accepted;
    drive_start(SCRAMBLED_2, VECTORS, 30, 12);
    wait_accepted(accepted_before + 8 + random_below(32), VECTORS * (FRAME_CYCLES + 12), "traffic before the core reset");
    request_load();
    drive_enable = 0;
    wait_core(random_below(LATENCY));
    core_reset_low(CORE_RESET_CYCLES);
    read_status_at_wave();
    wait_status(ACCEPTING, 1, 400, "STATUS.ACCEPTING after rst_n with CTRL.LOAD set");
    push_words(SCRAMBLED_3, 0, CHAIN_WORDS);
    load_end(1);

    // the third image in full and partly again, then the fourth loaded under that traffic
    accepted_before = accepted;
    drive_start(SCRAMBLED_3, VECTORS + 32, 30, 12);
    wait_accepted(accepted_before + VECTORS + random_below(24), (VECTORS + 32) * (FRAME_CYCLES + 12), "traffic on the third scrambled image");
    reload_with_traffic(SCRAMBLED_4, VECTORS, 30, 12, 0);
    drain("fourth scrambled image after a reload under traffic");
  endtask

  // case files
  task automatic read_file(string name, int case_index);
    string path;
    int fd;
    path = {cases_dir, "/", case_names[case_index], "/", name};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot read ", path});
      return;
    end
    $fclose(fd);
    case (name)
      "config.hex": $readmemh(path, image_words, case_index * CHAIN_WORDS, case_index * CHAIN_WORDS + CHAIN_WORDS - 1);
      "input.hex": $readmemh(path, input_words, case_index * VECTORS, case_index * VECTORS + VECTORS - 1);
      default: $readmemh(path, expected_words, case_index * VECTORS, case_index * VECTORS + VECTORS - 1);
    endcase
  endtask

  task automatic read_cases();
    case_names[TYPICAL] = "typical";
    case_names[SMALL] = "small";
    case_names[WIDE] = "wide";
    case_names[UNREDUCED] = "unreduced";
    case_names[EXTREME] = "extreme";
    case_names[SCRAMBLED_1] = "scrambled_1";
    case_names[SCRAMBLED_2] = "scrambled_2";
    case_names[SCRAMBLED_3] = "scrambled_3";
    case_names[SCRAMBLED_4] = "scrambled_4";
    foreach (image_words[i]) image_words[i] = '1;
    foreach (expected_words[i]) expected_words[i] = '1;
    foreach (input_words[i]) input_words[i] = '0;
    for (int c = 0; c < CASES; c++) begin
      read_file("config.hex", c);
      read_file("input.hex", c);
      read_file("expected.hex", c);

      // a short file leaves the all-ones fill, which no control word or result word can hold
      if (image_words[c * CHAIN_WORDS + CHAIN_WORDS - 1][31:23] != 0) begin
        fail($sformatf("%s: config.hex is short, its last word %h is no control word", case_names[c], image_words[c * CHAIN_WORDS + CHAIN_WORDS - 1]));
      end
      for (int v = 0; v < VECTORS; v++) begin
        for (int w = 0; w < Q_WORDS; w++) begin
          if (expected_words[c * VECTORS + v][32*w + 31]) begin
            fail($sformatf("%s: expected.hex line %0d is missing or its word %0d is not below 2^31", case_names[c], v + 1, w));
            return;
          end
        end
      end
    end
  endtask

  // watchdog in simulated time, about twice a run's length
  function automatic real watchdog_default(string name);
    case (name)
      "workload", "apb_reset", "sweep_core_reset": return 60.0;
      "scrambled": return 190.0;
      "latency": return 80.0;
      "protocol", "reset_min": return 220.0;
      default: return 120.0;
    endcase
  endfunction

  initial begin
    #1;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: %s still running after %0.0f us", test_name, watchdog_us));
    finish_run();
  end

  initial begin
    errors = 0;
    finished = 0;
    cycle = 0;
    pclk_cycle = 0;
    last_pclk_rise = 0.0;
    clk_core = 1'b0;
    pclk = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    scan_en = 1'b0;
    scan_in = 7'h0;
    monitor_enable = 0;
    flush_cycle = -1;
    results = 0;
    flushed = 0;
    latency_last = 0;
    latency_max = 0;
    latency_min = 1 << 30;
    last_out_cycle = -1000;
    first_result_time = 0.0;
    check_not_ready = 0;
    not_ready_from = 0;
    drive_enable = 0;
    drive_case = 0;
    drive_next = 0;
    drive_end = 0;
    gap_percent = 0;
    gap_max = 1;
    random_tags = 0;
    gap_left = 0;
    offer_taken = 0;
    offer_tag_valid = 0;
    offer_tag = 2'h0;
    accepted = 0;
    accepted_total = 0;
    last_handshake = 0;
    last_handshake_time = 0.0;
    bus_state = BUS_IDLE;
    bus_request = 0;
    bus_cut_on_reset = 0;
    bus_check = 0;
    bus_quiet_until = 0;
    ready_seen = 0;
    access_waits = 0;
    responses = 0;
    response_timeout = 0;
    response_cut = 0;
    response_waits = 0;
    setup_time = 0.0;
    apb_reset_edges = 0;
    apb_release_time = 0.0;
    load_cycle = 0;
    sweep_errors = 0;
    sweep_okays = 0;
    sweep_cuts = 0;
    first_ready = -1;
    wave_time = 0.0;
    wave_pending = 1;
    wave_first_edge = 0;
    sampled_edge = 0;
    response_edge = 0;

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    for (int i = 0; i < test_name.len(); i++) seed = seed * 31 + int'(test_name[i]);
    void'($value$plusargs("seed=%d", seed));
    random_state = {32'h9e37_79b9, seed} | 64'h1;
    cases_dir = "tests/cases";
    void'($value$plusargs("cases=%s", cases_dir));
    core_period_ns = 0.889;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    watchdog_us = watchdog_default(test_name);
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    $display("run %s, seed %0d, clk_core %0.3f ns, LANES %0d, MADD_STAGES %0d", test_name, seed, core_period_ns, LANES, MADD_STAGES);

    drive_idle();
    bus_idle();
    read_cases();
    if (errors > 0) finish_run();

    fork
      run_core_clock();
      run_apb_clock();
    join_none

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "protocol": run_protocol();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "sweep_core_reset": run_sweep(1);
      "sweep_apb_reset": run_sweep(0);
      "reset_min": run_reset_min();
      "random": run_random();
      "scrambled": run_scrambled();
      default: fail({"unknown run ", test_name});
    endcase

    if (!finished) begin
      if (expect_value.size() > 0) fail($sformatf("%0d results still expected at the end", expect_value.size()));
      $display("%0d coefficients accepted, %0d results checked, %0d lost in resets, %0d clk_core cycles", accepted_total, results, flushed, cycle);
    end
    finish_run();
  end

endmodule
