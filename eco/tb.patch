--- a/tb/moorea_mrs_tb.sv
+++ b/tb/moorea_mrs_tb.sv
@@ -26,16 +26,20 @@
   // stages, the strip's reset register and one register a tile), and ACCEPTING needs that wave
   localparam int WAVE_EDGES = 2 + 1 + TILES;
   localparam int MAX_ERRORS = 12;
+  localparam int PCLK_HISTORY = 64;
 
   localparam logic [11:0] CTRL = 12'h000;
   localparam logic [11:0] STATUS = 12'h004;
   localparam logic [11:0] CFG_DATA = 12'h008;
   localparam logic [11:0] INFO = 12'h00c;
-  localparam logic [31:0] INFO_VALUE = {4'h0, 8'(TILES), 4'(LANES), 16'(CHAIN_WORDS)};
+  localparam logic [11:0] RESULTS = 12'h010;
+  localparam int REVISION = 1;
+  localparam logic [31:0] INFO_VALUE = {4'(REVISION), 8'(TILES), 4'(LANES), 16'(CHAIN_WORDS)};
 
   localparam int LOADED = 0;
   localparam int ACCEPTING = 1;
   localparam int CORE_IN_RESET = 2;
+  localparam int BUSY = 3;
 
   localparam int TYPICAL = 0;
   localparam int SMALL = 1;
@@ -111,6 +115,8 @@
   int cycle;
   int pclk_cycle;
   realtime last_pclk_rise;
+  realtime core_rise_time;
+  realtime pclk_rise [PCLK_HISTORY];
   logic [63:0] random_state;
 
   string case_names [CASES];
@@ -186,6 +192,7 @@
 
   always @(posedge clk_core) begin
     cycle++;
+    core_rise_time = $realtime;
   end
 
   // the first pclk edge after the earliest time at which the core can set ACCEPTING after rst_n
@@ -201,6 +208,7 @@
   always @(posedge pclk) begin
     pclk_cycle++;
     last_pclk_rise = $realtime;
+    pclk_rise[pclk_cycle % PCLK_HISTORY] = $realtime;
     if (wave_pending && $realtime > wave_time) begin
       wave_first_edge = pclk_cycle;
       wave_pending = 0;
@@ -295,6 +303,117 @@
     end
   end
 
+  // BUSY and RESULTS sources as timed changes, UNKNOWN while a core reset takes effect
+  localparam int UNKNOWN = -1;
+  localparam realtime HISTORY_NS = 400.0;
+  realtime busy_at [$];
+  int busy_value [$];
+  realtime count_at [$];
+  int count_value [$];
+  int accept_edges [$];
+  int held;
+  int busy_now;
+  int result_count;
+  bit count_unknown;
+  int core_clear_edge;
+  realtime busy_change_at;
+  event busy_changed;
+
+  // entries stay in time order, and the last one older than HISTORY_NS is kept
+  task automatic record_change(ref realtime at [$], ref int value [$], input realtime time_of_change, input int new_value);
+    if (at.size() > 0 && time_of_change < at[at.size() - 1]) time_of_change = at[at.size() - 1];
+    at.push_back(time_of_change);
+    value.push_back(new_value);
+    while (at.size() > 2 && at[1] < $realtime - HISTORY_NS) begin
+      void'(at.pop_front());
+      void'(value.pop_front());
+    end
+  endtask
+
+  // the values held from low to high, with a change at low or at high counted in
+  function automatic bit window_range(ref realtime at [$], ref int value [$], input realtime low, input realtime high,
+                                      output int lowest, output int highest);
+    int i;
+    bit known;
+    lowest = value[0];
+    for (i = 1; i < at.size() && at[i] < low; i++) lowest = value[i];
+    highest = lowest;
+    known = lowest != UNKNOWN;
+    for (; i < at.size() && at[i] <= high; i++) begin
+      if (value[i] == UNKNOWN) known = 0;
+      if (value[i] < lowest) lowest = value[i];
+      if (value[i] > highest) highest = value[i];
+    end
+    return known;
+  endfunction
+
+  // busy_core follows the work held one edge later, and the count steps two edges after out_valid rises
+  always @(negedge clk_core) begin
+    int busy_next;
+    while (accept_edges.size() > 0 && accept_edges[0] <= cycle) begin
+      void'(accept_edges.pop_front());
+      held++;
+    end
+    if (monitor_enable && out_valid) begin
+      if (held > 0) held--;
+      if (!count_unknown) begin
+        result_count++;
+        record_change(count_at, count_value, core_rise_time + 2.0 * core_period_ns, result_count);
+      end
+    end
+    if (core_clear_edge >= 0 && cycle + 1 >= core_clear_edge) begin
+      held = 0;
+      accept_edges.delete();
+      core_clear_edge = -1;
+      busy_now = 0;
+      record_change(busy_at, busy_value, core_rise_time + core_period_ns, 0);
+      result_count = 0;
+      count_unknown = 0;
+      record_change(count_at, count_value, core_rise_time + core_period_ns, 0);
+    end else if (core_clear_edge < 0) begin
+      busy_next = held > 0;
+      if (busy_next != busy_now) begin
+        busy_now = busy_next;
+        busy_change_at = core_rise_time + core_period_ns;
+        record_change(busy_at, busy_value, busy_change_at, busy_now);
+        -> busy_changed;
+      end
+    end
+  end
+
+  // RESULTS may read any value from rst_n falling until STATUS.CORE_IN_RESET clears, 2 or 3 pclk cycles
+  // after rst_n rises. The core reset takes effect within RESET_GRACE cycles, and one more is allowed for
+  // the new registers.
+  realtime count_any_from;
+  int count_any_until;
+
+  always @(negedge rst_n) begin
+    core_clear_edge = cycle + RESET_GRACE + 1;
+    busy_now = UNKNOWN;
+    record_change(busy_at, busy_value, $realtime, UNKNOWN);
+    count_unknown = 1;
+    record_change(count_at, count_value, $realtime, UNKNOWN);
+    count_any_from = $realtime;
+    count_any_until = 1 << 30;
+  end
+
+  always @(posedge rst_n) begin
+    count_any_until = pclk_cycle + 4;
+  end
+
+  // the pclk side's synchronizers hold their reset values until it has sampled the core after presetn
+  int apb_down_edge;
+  int apb_up_edge;
+
+  always @(negedge presetn) begin
+    apb_down_edge = pclk_cycle;
+    apb_up_edge = 1 << 30;
+  end
+
+  always @(posedge presetn) begin
+    apb_up_edge = pclk_cycle + APB_RESET_TAKES + 1;
+  end
+
   // input driver, one decision a clk_core negedge for the edge that follows
   bit drive_enable;
   int drive_case;
@@ -354,6 +473,7 @@
       expect_cycle.push_back(cycle + 1);
       expect_id.push_back(index);
       handshake_cycle.push_back(cycle + 1);
+      accept_edges.push_back(cycle + 1);
       last_handshake = cycle + 1;
       last_handshake_time = $realtime;
       accepted++;
@@ -477,6 +597,8 @@
       done_edge_time = $realtime;
       bus_state = BUS_DONE;
       responses++;
+      if (!apb_pwrite && !sampled_error && apb_paddr == STATUS) check_busy(sampled_rdata[BUSY]);
+      if (!apb_pwrite && !sampled_error && apb_paddr == RESULTS) check_results(sampled_rdata);
     end
   end
 
@@ -551,9 +673,12 @@
     end
   end
 
+  // The ticket is kept in the module, not in the task, because Verilator builds one trigger for every inlined
+  // wait on a task variable and evaluates them all at every time step. Only one process uses the bus at a time.
+  int ticket;
+
   task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               input bit now, output logic [31:0] read_data, output bit error, output bit cut);
-    int ticket;
     wait (bus_state != BUS_SETUP && bus_state != BUS_ACCESS && !bus_request);
     request_write = write;
     request_address = address;
@@ -576,6 +701,7 @@
       STATUS: return "STATUS";
       CFG_DATA: return "CFG_DATA";
       INFO: return "INFO";
+      RESULTS: return "RESULTS";
       default: return $sformatf("0x%03h", address);
     endcase
   endfunction
@@ -596,9 +722,14 @@
   endtask
 
   task automatic apb_read(logic [11:0] address, bit expect_error, output logic [31:0] data);
+    read_register(address, 0, expect_error, data);
+  endtask
+
+  // with now set the transfer starts at once if the bus is idle
+  task automatic read_register(logic [11:0] address, bit now, bit expect_error, output logic [31:0] data);
     bit error;
     bit cut;
-    apb_transfer(0, address, 32'h0, 4'h0, 0, data, error, cut);
+    apb_transfer(0, address, 32'h0, 4'h0, now, data, error, cut);
     if (!response_timeout && error != expect_error) begin
       fail($sformatf("read of %s: %s, expected %s", register_name(address), error ? "PSLVERR" : "OKAY", expect_error ? "PSLVERR" : "OKAY"));
     end
@@ -608,6 +739,49 @@
     if (address == STATUS && !response_timeout && !error) check_wave(data);
   endtask
 
+  // A read completing at pclk edge E holds the source as sampled at edge E - 3, which shows every change
+  // made one core period before edge E - 4 and none made after edge E - 3.
+  task automatic read_window(output realtime low, output realtime high);
+    if (response_edge < 4) begin
+      low = 0.0;
+      high = 0.0;
+    end else begin
+      low = pclk_rise[(response_edge - 3) % PCLK_HISTORY] - core_period_ns;
+      high = pclk_rise[(response_edge - 2) % PCLK_HISTORY];
+    end
+  endtask
+
+  function automatic bit apb_reset_values();
+    return response_edge > apb_down_edge && response_edge <= apb_up_edge;
+  endfunction
+
+  task automatic check_busy(bit seen);
+    realtime low;
+    realtime high;
+    int lowest;
+    int highest;
+    if (seen && apb_reset_values()) return;
+    read_window(low, high);
+    if (window_range(busy_at, busy_value, low, high, lowest, highest) && (int'(seen) < lowest || int'(seen) > highest)) begin
+      fail($sformatf("STATUS.BUSY reads %0d with data registered at %0.3f ns, the core's busy flag was %0d from %0.3f to %0.3f ns",
+                     seen, pclk_rise[response_edge % PCLK_HISTORY], lowest, low, high));
+    end
+  endtask
+
+  task automatic check_results(logic [31:0] seen);
+    realtime low;
+    realtime high;
+    int lowest;
+    int highest;
+    if (done_edge_time > count_any_from && response_edge + 1 <= count_any_until) return;
+    if (seen == 0 && apb_reset_values()) return;
+    read_window(low, high);
+    if (window_range(count_at, count_value, low, high, lowest, highest) && (int'(seen) < lowest || int'(seen) > highest)) begin
+      fail($sformatf("RESULTS reads %0d with data registered at %0.3f ns, the count held %0d to %0d from %0.3f to %0.3f ns",
+                     seen, pclk_rise[response_edge % PCLK_HISTORY], lowest, highest, low, high));
+    end
+  endtask
+
   // ACCEPTING crosses a synchronizer, seen at its second pclk edge, into a registered read
   task automatic check_wave(logic [31:0] status);
     if (status[ACCEPTING] && (wave_pending || response_edge < wave_first_edge + 2)) begin
@@ -616,8 +790,10 @@
     end
   endtask
 
+  // STATUS.BUSY is judged against the traffic in every read
   task automatic expect_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask);
     logic [31:0] data;
+    if (address == STATUS) mask[BUSY] = 1'b0;
     apb_read(address, 0, data);
     if ((data & mask) !== (expected & mask)) begin
       fail($sformatf("%s reads %h, expected %h under mask %h", register_name(address), data, expected, mask));
@@ -626,7 +802,7 @@
 
   task automatic read_status(output logic [31:0] status);
     apb_read(STATUS, 0, status);
-    if (status[31:7] != 0 || status[3]) begin
+    if (status[31:7] != 0) begin
       fail($sformatf("STATUS reads %h, reserved bits set", status));
     end
   endtask
@@ -886,14 +1062,22 @@
     expect_register(CTRL, 32'h0, 32'hffff_ffff);
     expect_register(INFO, INFO_VALUE, 32'hffff_ffff);
     expect_register(CFG_DATA, 32'h0, 32'hffff_ffff);
+    expect_register(RESULTS, 32'h0, 32'hffff_ffff);
     wait_core(1000);
     if (accepted != 0) fail("a coefficient was accepted before any load");
 
     // access errors, each code set anew
     apb_write(CFG_DATA, 32'h1234_5678, 1);
     expect_error_code(2);
-    apb_read(12'h010, 1, data);
+    apb_read(12'h014, 1, data);
+    expect_error_code(1);
+    apb_write(CFG_DATA, 32'h0, 1);
+    apb_write(RESULTS, 32'hffff_ffff, 1);
+    expect_error_code(1);
+    apb_write(CFG_DATA, 32'h0, 1);
+    apb_write_strobe(RESULTS, random32(), 4'(random32()), 1);
     expect_error_code(1);
+    expect_register(RESULTS, 32'h0, 32'hffff_ffff);
     apb_write(CFG_DATA, 32'h0, 1);
     apb_write(STATUS, 32'hffff_ffff, 1);
     expect_register(STATUS, 32'h10, 32'hffff_ffff);
@@ -1394,6 +1578,273 @@
     drain("fourth scrambled image after a reload under traffic");
   endtask
 
+  // once drained, RESULTS holds every result since rst_n and BUSY is clear
+  task automatic expect_drained();
+    logic [31:0] data;
+    repeat (8) @(negedge pclk);
+    apb_read(RESULTS, 0, data);
+    if (data !== 32'(result_count)) fail($sformatf("RESULTS reads %0d at the end, %0d results since rst_n", data, result_count));
+    read_status(data);
+    if (data[BUSY]) fail("STATUS.BUSY reads 1 with every result returned");
+  endtask
+
+  // reads placed at both edges of the status window around a change of busy_core or the count
+  localparam int EDGE_KINDS = 6;
+  localparam int EDGE_MINIMUM = 8;
+  int edge_exact [EDGE_KINDS];
+
+  function automatic string edge_kind_name(int kind);
+    case (kind / 2)
+      0: return kind % 2 ? "BUSY rising, after the window" : "BUSY rising, before the window";
+      1: return kind % 2 ? "BUSY falling, after the window" : "BUSY falling, before the window";
+      default: return kind % 2 ? "RESULTS step, after the window" : "RESULTS step, before the window";
+    endcase
+  endfunction
+
+  task automatic edge_read(logic [11:0] address, int registered_edge, int expected, int kind);
+    logic [31:0] data;
+    realtime low;
+    realtime high;
+    int lowest;
+    int highest;
+    bit known;
+    read_register(address, 1, 0, data);
+    if (response_waits != 0) fail($sformatf("read of %s waited %0d pclk cycles", register_name(address), response_waits));
+    if (response_edge != registered_edge) return;
+    read_window(low, high);
+    if (address == STATUS) known = window_range(busy_at, busy_value, low, high, lowest, highest);
+    else known = window_range(count_at, count_value, low, high, lowest, highest);
+    if (known && lowest == highest) begin
+      if (lowest != expected) fail($sformatf("%s read placed at %0.3f ns finds %0d in its window, %0d intended", edge_kind_name(kind), pclk_rise[registered_edge % PCLK_HISTORY], lowest, expected));
+      else edge_exact[kind]++;
+    end
+  endtask
+
+  // The first read has its data registered at the pclk edge after the first one at or after the change,
+  // so it must not show the change. The second is registered three edges after the first pclk edge more
+  // than one core period after the change, the earliest read that must show it.
+  task automatic read_at_window_edges(logic [11:0] address, bit rising);
+    realtime at;
+    realtime first_time;
+    int first;
+    int after;
+    int kind;
+    do @(busy_changed); while (busy_now != int'(rising));
+    at = busy_change_at;
+    after = busy_now;
+    kind = rising ? 0 : 2;
+    if (address == RESULTS) begin
+      at += core_period_ns;
+      after = result_count;
+      kind = 4;
+    end
+
+    @(negedge pclk);
+    while (last_pclk_rise < at) @(negedge pclk);
+    first = pclk_cycle;
+    first_time = last_pclk_rise;
+    edge_read(address, first + 1, address == RESULTS ? after - 1 : 1 - after, kind);
+
+    @(negedge pclk);
+    while (pclk_cycle < (first_time > at + core_period_ns ? first : first + 1) + 2) @(negedge pclk);
+    edge_read(address, pclk_cycle + 1, after, kind + 1);
+  endtask
+
+  // random accesses to the new registers while a run asks for them
+  bit reader_active;
+  bit reader_busy;
+
+  always begin
+    logic [31:0] data;
+    wait (reader_active);
+    reader_busy = 1;
+    wait_core(random_below(16));
+    case (random_below(8))
+      0, 1, 2: apb_read(RESULTS, 0, data);
+      3, 4: read_status(data);
+      5: begin
+        apb_write_strobe(RESULTS, random32(), 4'(random32()), 1);
+        expect_error_code(1);
+      end
+      default: begin
+        apb_read(RESULTS, 0, data);
+        read_status(data);
+      end
+    endcase
+    reader_busy = 0;
+  end
+
+  int read_limit;
+
+  task automatic read_while(int condition, int limit);
+    read_limit = limit;
+    reader_active = 1;
+    case (condition)
+      0: wait (accepted >= read_limit || finished);
+      1: wait (cycle >= read_limit || finished);
+      default: wait (drive_next >= drive_end || finished);
+    endcase
+    reader_active = 0;
+    wait (!reader_busy);
+  endtask
+
+  // bursts with window reads at BUSY and RESULTS, a load under traffic and a long run of results
+  task automatic run_status();
+    localparam int BURSTS = 24;
+    logic [31:0] data;
+    int first_case;
+    int second_case;
+    int target;
+    int settled;
+    power_on();
+    first_case = other_case(TYPICAL);
+    second_case = other_case(first_case);
+    expect_register(RESULTS, 32'h0, 32'hffff_ffff);
+    load_case(first_case);
+    random_tags = 1;
+
+    // every burst ends with a lone coefficient, so that its result stands apart from the one before
+    drive_case = first_case;
+    drive_next = 0;
+    drive_end = 0;
+    gap_percent = 40;
+    gap_max = 16;
+    drive_enable = 1;
+    for (int burst = 0; burst < BURSTS && !finished; burst++) begin
+      target = accepted + random_between(2, 10);
+      drive_end = drive_next + target - accepted - 1;
+      read_at_window_edges(STATUS, 1);
+      read_while(0, target - 1);
+      read_while(1, cycle + 4 * FRAME_CYCLES + 40);
+      drive_end++;
+      wait_accepted(target, 200, "lone coefficient of a burst");
+      read_while(1, last_handshake + LATENCY - 80);
+      read_at_window_edges(burst % 2 ? RESULTS : STATUS, 0);
+      wait_core(random_between(20, 120));
+    end
+    for (int kind = 0; kind < EDGE_KINDS; kind++) begin
+      note($sformatf("%0d exact reads for %s", edge_exact[kind], edge_kind_name(kind)));
+      if (edge_exact[kind] < EDGE_MINIMUM) fail($sformatf("only %0d exact reads for %s", edge_exact[kind], edge_kind_name(kind)));
+    end
+
+    // load requested under traffic: BUSY clears once the last result has left, and pushes change neither
+    target = accepted + random_between(16, 64);
+    drive_start(first_case, VECTORS, 30, 12);
+    read_while(0, target);
+    request_load();
+    apb_write(CFG_DATA, image_words[second_case * CHAIN_WORDS], 0);
+    if (expect_value.size() != 0) fail($sformatf("first push of a load completed with %0d results still in flight", expect_value.size()));
+    drive_enable = 0;
+    apb_read(RESULTS, 0, data);
+    read_status(data);
+    settled = result_count;
+    for (int i = 1; i < CHAIN_WORDS && !finished; i++) begin
+      apb_write(CFG_DATA, image_words[second_case * CHAIN_WORDS + i], 0);
+      if (i % 80 == 0) begin
+        expect_register(RESULTS, 32'(settled), 32'hffff_ffff);
+        read_status(data);
+        if (data[BUSY]) fail("STATUS.BUSY reads 1 during the pushes of a load");
+      end
+    end
+    if (last_handshake > load_cycle + 5) fail($sformatf("coefficient accepted at cycle %0d, load requested at %0d", last_handshake, load_cycle));
+    load_end(1);
+    expect_register(RESULTS, 32'(settled), 32'hffff_ffff);
+
+    // back to back until the count passes 4096, so that twelve bits of the Gray code step under reads
+    drive_start(second_case, 4200, 0, 0);
+    read_while(2, 0);
+    drain("traffic after the load under traffic");
+  endtask
+
+  // presetn and rst_n each alone under traffic, with the new registers read across them
+  task automatic run_status_reset();
+    logic [31:0] data;
+    logic [31:0] status;
+    int first_case;
+    int second_case;
+    int results_before;
+    int target;
+    int kept;
+    int discarded;
+    bit reset_seen;
+    power_on();
+    first_case = other_case(TYPICAL);
+    second_case = other_case(first_case);
+    load_case(first_case);
+    drive_start(first_case, 3 * VECTORS, 30, 12);
+
+    // STATUS or RESULTS in the first cycle after presetn, then RESULTS again holds the count
+    for (int round = 0; round < 5 && !finished; round++) begin
+      if (round == 4) drain("traffic before presetn with the core idle");
+      wait_core(random_between(100, 400));
+      apb_read(RESULTS, 0, data);
+      results_before = int'(data);
+      if (round < 4 && expect_value.size() == 0) fail("no coefficient in flight at a presetn meant for traffic");
+      apb_reset_low(APB_RESET_CYCLES + random_below(4));
+      if (round % 2 == 0) begin
+        read_register(STATUS, 1, 0, status);
+        if (response_waits == 0) fail("the first access after presetn did not wait");
+        if (!status[BUSY]) fail($sformatf("STATUS reads %h in the first cycle after presetn, BUSY must be 1", status));
+        if (status[6:4] != 0) fail($sformatf("STATUS.ERROR reads %0d in the first cycle after presetn", status[6:4]));
+      end else begin
+        read_register(RESULTS, 1, 0, data);
+        if (response_waits == 0) fail("the first access after presetn did not wait");
+      end
+      repeat (4) begin
+        apb_read(RESULTS, 0, data);
+        read_status(status);
+      end
+      if (int'(data) < results_before) fail($sformatf("RESULTS reads %0d after presetn, %0d before it", data, results_before));
+      if (round == 4 && status[BUSY]) fail("STATUS.BUSY reads 1 after presetn with the core idle");
+      wait_status(LOADED, 1, 20, "STATUS.LOADED after presetn");
+    end
+
+    // rst_n under traffic, with RESULTS kept only while STATUS.CORE_IN_RESET reads 0
+    target = accepted + random_between(24, 64);
+    drive_start(first_case, VECTORS, 30, 12);
+    while (accepted < target && !finished) begin
+      wait_core(random_below(40));
+      apb_read(RESULTS, 0, data);
+    end
+    kept = 0;
+    discarded = 0;
+    reset_seen = 0;
+    fork
+      begin
+        wait_core(random_between(40, 160));
+        core_reset_low(random_between(60, 120));
+      end
+      for (int i = 0; i < 20; i++) begin
+        apb_read(RESULTS, 0, data);
+        read_status(status);
+        if (status[CORE_IN_RESET]) begin
+          discarded++;
+          reset_seen = 1;
+        end else begin
+          kept++;
+          if (reset_seen && data != 0) fail($sformatf("RESULTS reads %0d after rst_n with no result since", data));
+        end
+      end
+    join
+    note($sformatf("RESULTS across rst_n: %0d reads kept, %0d discarded", kept, discarded));
+    if (discarded == 0) fail("no RESULTS read was made while STATUS.CORE_IN_RESET was set");
+    wait_status(CORE_IN_RESET, 0, 20, "STATUS.CORE_IN_RESET after rst_n");
+    expect_register(RESULTS, 32'h0, 32'hffff_ffff);
+    read_status(status);
+    if (status[BUSY]) fail("STATUS.BUSY reads 1 after rst_n");
+
+    // counting from 0 after the reload
+    drive_enable = 0;
+    load_case(second_case);
+    drive_start(second_case, VECTORS, 30, 12);
+    while (drive_next < drive_end && !finished) begin
+      wait_core(random_below(60));
+      apb_read(RESULTS, 0, data);
+      read_status(status);
+    end
+    drain("traffic after rst_n");
+  endtask
+
   // case files
   task automatic read_file(string name, int case_index);
     string path;
@@ -1452,6 +1903,7 @@
       "scrambled": return 190.0;
       "latency": return 80.0;
       "protocol", "reset_min": return 220.0;
+      "status": return 200.0;
       default: return 120.0;
     endcase
   endfunction
@@ -1525,6 +1977,24 @@
     wave_first_edge = 0;
     sampled_edge = 0;
     response_edge = 0;
+    reader_active = 0;
+    reader_busy = 0;
+    core_rise_time = 0.0;
+    foreach (pclk_rise[i]) pclk_rise[i] = 0.0;
+    busy_at.push_back(0.0);
+    busy_value.push_back(UNKNOWN);
+    count_at.push_back(0.0);
+    count_value.push_back(UNKNOWN);
+    held = 0;
+    busy_now = UNKNOWN;
+    result_count = 0;
+    count_unknown = 1;
+    core_clear_edge = RESET_GRACE + 1;
+    busy_change_at = 0.0;
+    count_any_from = 0.0;
+    count_any_until = 1 << 30;
+    apb_down_edge = -1;
+    apb_up_edge = 1 << 30;
 
     test_name = "workload";
     void'($value$plusargs("test=%s", test_name));
@@ -1561,11 +2031,14 @@
       "reset_min": run_reset_min();
       "random": run_random();
       "scrambled": run_scrambled();
+      "status": run_status();
+      "status_reset": run_status_reset();
       default: fail({"unknown run ", test_name});
     endcase
 
     if (!finished) begin
       if (expect_value.size() > 0) fail($sformatf("%0d results still expected at the end", expect_value.size()));
+      else expect_drained();
       $display("%0d coefficients accepted, %0d results checked, %0d lost in resets, %0d clk_core cycles", accepted_total, results, flushed, cycle);
     end
     finish_run();
