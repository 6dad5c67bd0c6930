`timescale 1ns/1ps

module mrs_mutant_harness
  import mrs_pkg::*;
#(
  parameter int OBSERVED_BITS = 1 + 32 * Q_WORDS + 2 + 1 + 32 + 1 + 1 + 7
) (
  output logic [OBSERVED_BITS-1:0] observed,
  output logic                     stalled
);

  localparam int IMAGES = 9;
  localparam int CORE_RESET_CYCLES = 24;
  localparam int APB_RESET_CYCLES = 3;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] CFG_DATA = 12'h008;
  localparam logic [11:0] INFO = 12'h00c;

  localparam int LOADED = 0;
  localparam int ACCEPTING = 1;

  logic clk_core;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic [32*WORDS-1:0] in_data;
  logic [1:0] in_tag;
  logic in_valid;
  logic in_ready;
  logic [32*Q_WORDS-1:0] out_data;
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
    .scan_en(1'b0),
    .scan_in(7'h0),
    .scan_out(scan_out)
  );

  assign observed = {scan_out, apb_pslverr, apb_pready, apb_prdata, out_valid, out_tag, out_data, in_ready};

  // stimulus state
  string label;
  string cases_dir;
  int unsigned seed;
  real budget_us;
  logic [63:0] random_state;
  logic [31:0] images [IMAGES * CHAIN_WORDS];
  int cycle;
  int pclk_cycle;
  realtime last_pclk_rise;
  int core_resets;
  int apb_resets;
  int loads;
  int pushes;
  int transfers;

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

  // clocks, pclk with a random phase and up to 40 ps of period jitter
  task automatic run_core_clock();
    forever begin
      #0.444;
      clk_core = 1'b1;
      #0.445;
      clk_core = 1'b0;
    end
  endtask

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

  always @(posedge clk_core) cycle++;

  always @(posedge pclk) begin
    pclk_cycle++;
    last_pclk_rise = $realtime;
  end

  // coefficients, any value, offered with the director's density
  int offer_percent;

  always @(negedge clk_core) begin
    in_valid = random_below(100) < offer_percent;
    for (int i = 0; i < WORDS; i++) in_data[32*i +: 32] = random32();
    in_tag = 2'(random32());
  end

  // APB master, one state machine driven at pclk negedges
  typedef enum logic [1:0] {BUS_IDLE, BUS_SETUP, BUS_ACCESS, BUS_DONE} bus_state_t;
  bus_state_t bus_state;
  bit bus_request;
  bit bus_cut_on_reset;
  bit request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [3:0] request_strobe;
  realtime setup_time;
  bit ready_seen;
  logic [31:0] sampled_rdata;
  bit sampled_error;
  int responses;
  logic [31:0] response_data;
  bit response_error;
  bit response_cut;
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

  always @(posedge pclk) begin
    if (bus_state == BUS_SETUP && setup_time < $realtime) -> setup_edge;
    if (bus_state == BUS_ACCESS && ready_seen) begin
      response_data = sampled_rdata;
      response_error = sampled_error;
      response_cut = 0;
      bus_state = BUS_DONE;
      responses++;
    end
  end

  always @(negedge pclk) begin
    case (bus_state)
      BUS_IDLE, BUS_DONE: begin
        if (bus_request) bus_start();
        else if (bus_state == BUS_DONE) bus_idle();
      end
      BUS_SETUP: begin
        if (last_pclk_rise > setup_time) begin
          apb_penable = 1'b1;
          bus_state = BUS_ACCESS;
        end
      end
      default: ;
    endcase
    ready_seen = bus_state == BUS_ACCESS && apb_pready;
    sampled_rdata = apb_prdata;
    sampled_error = apb_pslverr;
  end

  // presetn may also reset the master, which then drops its transfer
  always @(negedge presetn) begin
    if (bus_cut_on_reset && (bus_state == BUS_SETUP || bus_state == BUS_ACCESS)) begin
      bus_idle();
      response_error = 0;
      response_cut = 1;
      responses++;
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, input bit now, output logic [31:0] read_data,
                              output bit error);
    int ticket;
    wait (bus_state != BUS_SETUP && bus_state != BUS_ACCESS && !bus_request);
    request_write = write;
    request_address = address;
    request_data = data;
    request_strobe = strobe;
    ticket = responses;
    bus_request = 1;
    if (now && bus_state == BUS_IDLE) bus_start();
    wait (responses != ticket);
    read_data = response_data;
    error = response_error;
    transfers++;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb_transfer(1, address, data, 4'hf, 0, unused, error);
  endtask

  task automatic read_status(output logic [31:0] status);
    bit error;
    apb_transfer(0, STATUS, 32'h0, 4'h0, 0, status, error);
  endtask

  task automatic wait_status(int field, bit value, int limit);
    logic [31:0] status;
    read_status(status);
    for (int tries = 0; status[field] != value && tries < limit; tries++) read_status(status);
  endtask

  // resets at random points in time, held at least for the specification's minimum
  task automatic core_reset_low(int cycles, bit at_once);
    realtime start;
    int core_edges;
    int apb_edges;
    if (!at_once) #(real'(random_below(880)) / 1000.0);
    start = $realtime;
    core_edges = 0;
    apb_edges = 0;
    rst_n = 1'b0;
    core_resets++;
    fork
      while (core_edges < cycles) begin
        @(posedge clk_core);
        if ($realtime > start) core_edges++;
      end
      while (apb_edges < APB_RESET_CYCLES) begin
        @(posedge pclk);
        if ($realtime > start) apb_edges++;
      end
    join
    #(real'(random_below(880)) / 1000.0);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_low(int cycles);
    realtime start;
    int edges;
    #(real'(random_below(4900)) / 1000.0);
    start = $realtime;
    edges = 0;
    presetn = 1'b0;
    apb_resets++;
    while (edges < cycles) begin
      @(posedge pclk);
      if ($realtime > start) edges++;
    end
    #(real'(random_below(4900)) / 1000.0);
    presetn = 1'b1;
  endtask

  function automatic int core_reset_length();
    return random_below(3) == 0 ? CORE_RESET_CYCLES : random_between(CORE_RESET_CYCLES, 2 * CORE_RESET_CYCLES);
  endfunction

  task automatic core_reset_random();
    core_reset_low(core_reset_length(), 0);
  endtask

  // rst_n timed from an input handshake at edge H, so that tile k's reset meets word 0 of that frame in
  // its last two stages: the first edge that samples rst_n low is H + 22k + nudge, with the nudge from -2 to 1
  int aim_tile;

  task automatic aimed_core_reset();
    int tile;
    int waited;
    tile = aim_tile > 0 ? aim_tile : random_between(1, TILES);
    waited = 0;
    do begin
      @(negedge clk_core);
      #0.1;
      waited++;
    end while (!(in_valid && in_ready) && waited < 4000);
    @(posedge clk_core);
    repeat (22 * tile + random_between(-2, 1) - 1) @(posedge clk_core);
    #0.1;
    core_reset_low(core_reset_length(), 1);
  endtask

  task automatic apb_reset_random();
    apb_reset_low(random_below(3) == 0 ? APB_RESET_CYCLES : random_between(APB_RESET_CYCLES, 3 * APB_RESET_CYCLES));
  endtask

  task automatic reset_of_kind(int kind);
    case (kind)
      0: core_reset_random();
      1: apb_reset_random();
      default: begin
        fork
          core_reset_random();
          apb_reset_random();
        join
      end
    endcase
  endtask

  // a load of one image, restarted from its first push whenever a reset cuts it
  task automatic load_image(int image, bit cut);
    int cut_at;
    int done;
    int resets_before;
    int kind;
    logic [31:0] status;
    bit error;
    logic [31:0] unused;
    cut_at = cut ? random_below(CHAIN_WORDS) : CHAIN_WORDS;
    done = 0;
    while (!done) begin
      resets_before = core_resets + apb_resets;
      apb_write(CTRL, 32'h0);
      apb_write(CTRL, 32'h1);
      offer_percent = random_below(2) == 0 ? offer_percent : 0;
      wait_status(ACCEPTING, 1, 300);
      for (int i = 0; i < CHAIN_WORDS && core_resets + apb_resets == resets_before; i++) begin
        if (i == cut_at) begin
          kind = random_below(3);
          swept_push(images[image * CHAIN_WORDS + i], kind, kind == 0 ? random_between(-2, 40) : random_between(-2, 8));
          cut_at = CHAIN_WORDS;
        end else begin
          apb_write(CFG_DATA, images[image * CHAIN_WORDS + i]);
          pushes++;
        end
        if (random_below(200) == 0) read_status(status);
      end
      if (core_resets + apb_resets != resets_before) continue;
      if (random_below(4) == 0) apb_transfer(1, CFG_DATA, random32(), 4'hf, 0, unused, error);
      apb_write(CTRL, 32'h0);
      wait_status(LOADED, 1, 50);
      done = 1;
      loads++;
    end
  endtask

  // a push with a reset at an offset from its setup edge, in clk_core cycles for rst_n alone and in pclk
  // cycles otherwise, and a negative offset starts the push that many pclk cycles after the reset
  task automatic swept_push(logic [31:0] word, int kind, int offset);
    logic [31:0] unused;
    bit error;
    logic [31:0] status;

    // a refused access first, so that the push's own error code is seen in STATUS after it
    if (random_below(2) == 0) apb_transfer(1, INFO, random32(), 4'hf, 0, unused, error);
    bus_cut_on_reset = random_below(2) == 0;
    if (offset < 0) repeat (2) @(negedge pclk);
    fork
      begin
        if (offset < 0) repeat (-offset) @(negedge pclk);
        apb_transfer(1, CFG_DATA, word, 4'hf, offset < 0, unused, error);
        pushes++;
      end
      begin
        if (offset >= 0) begin
          @(setup_edge);
          if (kind == 0) repeat (offset) @(negedge clk_core);
          else repeat (offset) @(negedge pclk);
        end
        reset_of_kind(kind);
      end
    join
    bus_cut_on_reset = 0;
    read_status(status);
  endtask

  // pushes cut by rst_n at every clk_core offset of the handshake, within one load state
  task automatic push_sweep(int first, int last);
    apb_write(CTRL, 32'h1);
    for (int offset = first; offset <= last; offset++) begin
      wait_status(ACCEPTING, 1, 300);
      repeat (random_below(3)) apb_write(CFG_DATA, random32());
      swept_push(random32(), 0, offset);
    end
    apb_write(CTRL, 32'h0);
  endtask

  // traffic with register accesses, refused ones among them, and resets at random points
  task automatic traffic(int cycles, int resets, bit aimed);
    logic [31:0] data;
    bit error;
    int end_cycle;
    offer_percent = aimed || random_below(3) == 0 ? 100 : random_between(20, 90);
    end_cycle = cycle + cycles;
    fork
      while (cycle < end_cycle) begin
        case (random_below(8))
          0: read_status(data);
          1: apb_transfer(0, random_below(2) == 0 ? CTRL : INFO, 32'h0, 4'h0, 0, data, error);
          2: apb_transfer(1, 12'(random32()), random32(), 4'(random32()), 0, data, error);
          3: apb_transfer(random_below(2) == 1, random_below(2) == 0 ? STATUS : INFO, random32(), 4'hf, 0, data, error);
          4: apb_transfer(1, CFG_DATA, random32(), random_below(2) == 0 ? 4'hf : 4'(random32()), 0, data, error);
          5: apb_transfer(0, CFG_DATA, 32'h0, 4'h0, 0, data, error);
          default: repeat (random_below(200)) @(negedge clk_core);
        endcase
      end
      if (aimed) begin
        aimed_core_reset();
      end else begin
        for (int r = 0; r < resets; r++) begin
          repeat (random_below(cycles / resets)) @(negedge clk_core);
          reset_of_kind(random_below(3));
        end
      end
    join
  endtask

  task automatic read_images();
    string names [IMAGES];
    string path;
    int fd;
    names = '{"typical", "small", "wide", "unreduced", "extreme", "scrambled_1", "scrambled_2", "scrambled_3", "scrambled_4"};
    for (int c = 0; c < IMAGES; c++) begin
      path = {cases_dir, "/", names[c], "/config.hex"};
      fd = $fopen(path, "r");
      if (fd == 0) begin
        $display("%s: cannot read %s", label, path);
        $finish;
      end
      $fclose(fd);
      $readmemh(path, images, c * CHAIN_WORDS, c * CHAIN_WORDS + CHAIN_WORDS - 1);
    end
  endtask

  // a transfer that never ends stops both models alike, so the run must not count as a confirmation
  initial begin
    #1;
    wait (budget_us > 0.0);
    #(2.0 * budget_us * 1000.0 + 50_000.0);
    $display("%s: watchdog, still running at %0.0f ns", label, $realtime);
    stalled = 1'b1;
    $finish;
  end

  initial begin
    stalled = 1'b0;
    clk_core = 1'b0;
    pclk = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    cycle = 0;
    pclk_cycle = 0;
    last_pclk_rise = 0.0;
    offer_percent = 0;
    bus_state = BUS_IDLE;
    bus_request = 0;
    bus_cut_on_reset = 0;
    ready_seen = 0;
    responses = 0;
    setup_time = 0.0;
    core_resets = 0;
    apb_resets = 0;
    loads = 0;
    pushes = 0;
    transfers = 0;

    label = "harness";
    void'($value$plusargs("label=%s", label));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = {32'h6a09_e667, seed} | 64'h1;
    cases_dir = "tests/cases";
    void'($value$plusargs("cases=%s", cases_dir));
    budget_us = 150.0;
    void'($value$plusargs("budget_us=%f", budget_us));

    aim_tile = 0;
    void'($value$plusargs("aim_tile=%d", aim_tile));
    bus_idle();
    read_images();

    fork
      run_core_clock();
      run_apb_clock();
    join_none

    // power-on, both resets from time zero and released in a random order
    fork
      begin
        repeat (random_between(CORE_RESET_CYCLES, 2 * CORE_RESET_CYCLES)) @(posedge clk_core);
        #(real'(random_below(880)) / 1000.0);
        rst_n = 1'b1;
      end
      begin
        repeat (random_between(APB_RESET_CYCLES + 1, 4 * APB_RESET_CYCLES)) @(posedge pclk);
        #(real'(random_below(4900)) / 1000.0);
        presetn = 1'b1;
      end
    join
    offer_percent = 100;
    repeat (random_below(100)) @(negedge clk_core);

    // a load and traffic, then mixed steps until the budget is spent
    load_image(random_below(IMAGES), 0);
    traffic(random_between(600, 1500), 0, 0);
    push_sweep(-2, 40);
    push_sweep(-2, 40);
    while ($realtime < budget_us * 1000.0) begin
      case (random_below(8))
        0: load_image(random_below(IMAGES), 1);
        1, 2: traffic(random_between(600, 3000), random_between(1, 3), 0);
        3: push_sweep(0, 16);
        4: begin
          load_image(random_below(IMAGES), 0);
          traffic(random_between(400, 1200), 0, 0);
        end
        default: begin
          load_image(random_below(IMAGES), 0);
          traffic(random_between(800, 1200), 0, 1);
        end
      endcase
    end

    offer_percent = 0;
    repeat (600) @(negedge clk_core);
    $display("%s: seed %0d, mutant %0d, %0d clk_core cycles, %0d loads, %0d pushes, %0d APB transfers, %0d rst_n, %0d presetn, %0d activations",
             label, seed, mrs_mutant::number, cycle, loads, pushes, transfers, core_resets, apb_resets, mrs_mutant::activations);
    $finish;
  end

endmodule
