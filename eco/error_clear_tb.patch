diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -89,7 +89,7 @@
       "+test=core_reset +seed=5",
       "+test=phy_reset +seed=6",
       "+test=resets +seed=7",
-      "+test=resets +seed=8",
+      "+test=error_clear +seed=8",
       "+test=workload +requests=4096",
       "+test=idle",
       "+test=directed +seed=9",
diff -ruN a/tb/ilb_link_adapter.sv b/tb/ilb_link_adapter.sv
--- a/tb/ilb_link_adapter.sv
+++ b/tb/ilb_link_adapter.sv
@@ -44,6 +44,8 @@
   int           core_reset_cycles   = 0;
   int           down_cycles         = 0;
   bit           armed               = 0;
+  realtime      edge_ns             = 0;
+  bit           bad_header_sent     = 0;
 
   bit           assembling          = 0;
   int           data_flits          = 0;
@@ -203,10 +205,11 @@
       start_response();
 
     if (!sending) begin
-      if (link_knobs[LINK].inject_bad_header && in_flight.size() == 0 && sampled_up) begin
+      if (link_knobs[LINK].inject_bad_header && sampled_up &&
+          (in_flight.size() == 0 || link_knobs[LINK].inject_when_busy)) begin
         rx_valid = 1;
         rx_flit  = {chance(50) ? 2'b00 : 2'b11, 6'($urandom()), 56'h0};
-        link_knobs[LINK].inject_bad_header = 0;
+        bad_header_sent = 1;
       end
       return;
     end
@@ -245,6 +248,9 @@
   // Cycle, on the falling edge so that nothing races the bridge's flops
   // ---------------------------------------------------------------------------
 
+  always @(posedge clk)
+    edge_ns = $realtime;
+
   // Outputs are judged only once a reset has acted, since the flops start unknown
   always @(negedge clk) begin
     cycle++;
@@ -271,6 +277,13 @@
     sampled_flit  = tx_flit;
     sampled_up    = up;
 
+    // the knob drops once the header has been taken and reported
+    if (bad_header_sent) begin
+      scoreboard.protocol_error_header(LINK, edge_ns, previous_up === 1'b1 && sampled_up === 1'b1);
+      bad_header_sent = 0;
+      link_knobs[LINK].inject_bad_header = 0;
+    end
+
     // reset and protocol checks
     if ($isunknown(up) || $isunknown(tx_valid))
       fail($sformatf("link %0d control output unknown: up %b tx_valid %b", LINK, up, tx_valid));
diff -ruN a/tb/ilb_ref_model.sv b/tb/ilb_ref_model.sv
--- a/tb/ilb_ref_model.sv
+++ b/tb/ilb_ref_model.sv
@@ -23,6 +23,11 @@
   // Port register and two-entry skid buffer ahead of S1
   localparam int          INGRESS_DEPTH = 3;
 
+  // A protocol-error clear acts within 5 phyP_clk cycles of the ring edge
+  // that takes the write, and a STATUS read 17 ring_clk cycles later shows it
+  localparam realtime     CLEAR_ACT_NS  = 5.0;
+  localparam int          STATUS_CYCLES = 17;
+
   // ---------------------------------------------------------------------------
   // Failure reporting
   // ---------------------------------------------------------------------------
@@ -103,6 +108,7 @@
     int pause_after_flits;
     bit release_pause;
     bit inject_bad_header;
+    bit inject_when_busy;
     bit random_idle_payload;
     bit scramble_id;
   } link_knobs_t;
@@ -131,6 +137,7 @@
     link_knobs[link].pause_after_flits     = -1;
     link_knobs[link].release_pause         = 0;
     link_knobs[link].inject_bad_header     = 0;
+    link_knobs[link].inject_when_busy      = 0;
     link_knobs[link].random_idle_payload   = 1;
     link_knobs[link].scramble_id           = 0;
   endfunction
@@ -177,6 +184,14 @@
     ilb_write_record writes[$];
   endclass
 
+  typedef enum {FLAG_HEADER, FLAG_EDGE_HEADER, FLAG_CLEAR, FLAG_CLEAR_HELD, FLAG_RESET,
+                FLAG_RESET_END} flag_event_kind_t;
+
+  class ilb_flag_event;
+    realtime          time_ns;
+    flag_event_kind_t kind;
+  endclass
+
   class ilb_down_interval;
     realtime assert_time;
     realtime release_time = FOREVER_NS;
@@ -204,6 +219,9 @@
     ilb_request       dropped[$];
     ilb_word          words[logic [43:0]];
     ilb_down_interval intervals[LINKS][$];
+    ilb_flag_event    flag_events[LINKS][$];
+    realtime          last_header_ns[LINKS];
+    realtime          last_clear_ns[LINKS];
 
     int               accepted_total   = 0;
     int               responses_total  = 0;
@@ -365,13 +383,16 @@
         ilb_down_interval interval = new();
         interval.assert_time = $realtime;
         intervals[link].push_back(interval);
+        flag_event(link, $realtime, FLAG_RESET);
       end
     endfunction
 
     function void phy_reset_released(int phy);
-      for (int link = 2 * phy; link < 2 * phy + 2; link++)
+      for (int link = 2 * phy; link < 2 * phy + 2; link++) begin
         if (intervals[link].size() > 0 && intervals[link][$].release_time == FOREVER_NS)
           intervals[link][$].release_time = $realtime;
+        flag_event(link, $realtime, FLAG_RESET_END);
+      end
     endfunction
 
     function void link_up_rose(int link);
@@ -380,6 +401,11 @@
         intervals[link][$].up_time = $realtime;
     endfunction
 
+    function void core_reset_asserted();
+      for (int link = 0; link < LINKS; link++)
+        flag_event(link, $realtime, FLAG_RESET);
+    endfunction
+
     // Core reset has acted: every outstanding request is gone without a response
     function void core_reset_dropped();
       foreach (outstanding[i]) begin
@@ -401,6 +427,78 @@
       core_mask1     = register_mask1;
       update_pending = 0;
       dropped.delete();
+      for (int link = 0; link < LINKS; link++)
+        flag_event(link, $realtime, FLAG_RESET_END);
+    endfunction
+
+    // -------------------------------------------------------------------------
+    // Protocol-error flags
+    // -------------------------------------------------------------------------
+
+    // Hooks report an event up to a ring cycle after it, so the list is
+    // kept in time order
+    function void flag_event(int link, realtime time_ns, flag_event_kind_t kind);
+      ilb_flag_event entry = new();
+      int            place = flag_events[link].size();
+      entry.time_ns = time_ns;
+      entry.kind    = kind;
+      while (place > 0 && flag_events[link][place - 1].time_ns > time_ns)
+        place--;
+      flag_events[link].insert(place, entry);
+    endfunction
+
+    // Bad header taken at a rising edge, on an up link unless lnk_up moved at that edge
+    function void protocol_error_header(int link, realtime edge_ns, bit link_steady);
+      last_header_ns[link] = edge_ns;
+      flag_event(link, edge_ns, link_steady ? FLAG_HEADER : FLAG_EDGE_HEADER);
+      if (trace)
+        note($sformatf("protocol-error header on link %0d", link));
+    endfunction
+
+    // ERROR_CLEAR write that the node passed; a link whose bit was also set
+    // in the ring cycle before keeps its first clear
+    function void error_clear_written(bit [LINKS-1:0] links, bit [LINKS-1:0] held, realtime edge_ns);
+      for (int link = 0; link < LINKS; link++)
+        if (links[link]) begin
+          if (!held[link])
+            last_clear_ns[link] = edge_ns;
+          flag_event(link, edge_ns, held[link] ? FLAG_CLEAR_HELD : FLAG_CLEAR);
+        end
+      if (trace)
+        note($sformatf("ERROR_CLEAR %b passed, %b held from the cycle before", links, held));
+    endfunction
+
+    // Flag that a STATUS read taken at read_ns must show, or -1 where the
+    // snapshot may hold either value. The snapshot may date from any time in
+    // the settle_ns before the read.
+    function int flag_expected(int link, realtime read_ns, realtime settle_ns);
+      int      value    = -1;
+      int      shown    = -1;
+      bit      moved    = 0;
+      realtime clear_ns = -FOREVER_NS;
+      realtime oldest   = read_ns - settle_ns + 0.001;
+
+      for (int i = 0; i < flag_events[link].size(); i++) begin
+        ilb_flag_event entry = flag_events[link][i];
+        if (entry.time_ns > read_ns)
+          break;
+        case (entry.kind)
+          FLAG_HEADER:      value = (entry.time_ns <= clear_ns + CLEAR_ACT_NS) ? -1 : 1;
+          FLAG_EDGE_HEADER: value = (value == 1) ? 1 : -1;
+          FLAG_CLEAR: begin
+            value    = 0;
+            clear_ns = entry.time_ns;
+          end
+          FLAG_RESET:       value = -1;
+          FLAG_RESET_END:   value = 0;
+          default: ;
+        endcase
+        if (entry.time_ns <= oldest)
+          shown = value;
+        else if (value != shown)
+          moved = 1;
+      end
+      return moved ? -1 : shown;
     endfunction
 
     // -------------------------------------------------------------------------
diff -ruN a/tb/ilb_ring_master.sv b/tb/ilb_ring_master.sv
--- a/tb/ilb_ring_master.sv
+++ b/tb/ilb_ring_master.sv
@@ -24,6 +24,7 @@
   localparam logic [7:0] HASH_MASK1_HI = 8'h03;
   localparam logic [7:0] HASH_UPDATE   = 8'h04;
   localparam logic [7:0] STATUS        = 8'h08;
+  localparam logic [7:0] ERROR_CLEAR   = 8'h09;
 
   // ---------------------------------------------------------------------------
   // State
@@ -39,9 +40,12 @@
   int           cycle            = 0;
   int           reset_cycles     = 0;
   int           since_reset      = 0;
+  realtime      edge_ns          = 0;
+  realtime      period_ns        = 0;
 
   // word on ring_in and the output it should produce
   bit           word_entered     = 0;
+  bit           word_of_access   = 0;
   logic [47:0]  word_in;
   logic [47:0]  expect_word;
   logic [31:0]  expect_mask      = 32'hFFFF_FFFF;
@@ -54,7 +58,12 @@
   logic [31:0]  access_data;
   bit           access_replied   = 0;
 
+  // writes sent in consecutive cycles, and the cycle of each link's last clear
+  logic [47:0]  burst_words[$];
+  int           clear_cycle [LINKS] = '{default: -2};
+
   int           words_checked    = 0;
+  int           flags_checked    = 0;
 
   initial begin
     ring_in_valid = 0;
@@ -72,6 +81,7 @@
       HASH_MASK1_LO: return scoreboard.register_mask1[31:0];
       HASH_MASK1_HI: return {22'h0, scoreboard.register_mask1[41:32]};
       HASH_UPDATE:   return {31'h0, pending_state == 1};
+      ERROR_CLEAR:   return 0;
       default:       return 0;
     endcase
   endfunction
@@ -135,10 +145,42 @@
     end
   endfunction
 
+  // Protocol-error flags against the reference model, once the snapshot
+  // refreshes again after a ring reset
+  function automatic void check_flags(logic [31:0] status);
+    if (since_reset < STATUS_CYCLES)
+      return;
+    for (int link = 0; link < LINKS; link++) begin
+      int expected = scoreboard.flag_expected(link, edge_ns, STATUS_CYCLES * period_ns);
+      if (expected < 0)
+        continue;
+      flags_checked++;
+      if (status[16 + link] !== expected[0])
+        fail($sformatf("STATUS protocol-error flag of link %0d reads %b, the model expects %0d",
+                       link, status[16 + link], expected));
+    end
+  endfunction
+
+  // A link whose bit was also written in the cycle before keeps its first clear
+  function automatic void clear_passed(logic [3:0] links);
+    logic [3:0] held = 0;
+    for (int link = 0; link < LINKS; link++)
+      if (links[link]) begin
+        held[link]        = clear_cycle[link] == cycle - 1;
+        clear_cycle[link] = cycle;
+      end
+    scoreboard.error_clear_written(links, held, edge_ns);
+  endfunction
+
   // ---------------------------------------------------------------------------
   // Cycle, on the falling edge
   // ---------------------------------------------------------------------------
 
+  always @(posedge clk) begin
+    period_ns = $realtime - edge_ns;
+    edge_ns   = $realtime;
+  end
+
   always @(negedge clk) begin
     bit near_reset;
     cycle++;
@@ -162,30 +204,41 @@
         if (expect_access) begin
           if (trace)
             note($sformatf("ring access %h replied %h", word_in, ring_out_data));
-          access_data    = ring_out_data[31:0];
-          access_replied = 1;
           if (word_in[39:32] == HASH_UPDATE && pending_state == 2 && !ring_out_data[0])
             pending_state = 0;
+          if (word_in[39:32] == STATUS)
+            check_flags(ring_out_data[31:0]);
+          if (word_in[44:43] == OP_WRITE && word_in[39:32] == ERROR_CLEAR)
+            clear_passed(word_in[3:0]);
+        end
+        if (word_of_access) begin
+          access_data    = ring_out_data[31:0];
+          access_replied = 1;
         end
         words_checked++;
       end else if (!near_reset) begin
         fail($sformatf("ring word %h entered but no word left a cycle later", word_in));
       end
-      if (expect_access)
+      if (word_of_access)
         access_done = 1;
     end else if (ring_out_valid === 1'b1 && !near_reset) begin
       fail($sformatf("ring_out_valid high with no word entered: %h", ring_out_data));
     end
 
     // next word
-    word_entered  = 0;
-    ring_in_valid = 0;
+    word_entered   = 0;
+    word_of_access = 0;
+    ring_in_valid  = 0;
     if (random_idle_data)
       ring_in_data = {$urandom(), 16'($urandom())};
     if (access_wanted) begin
-      access_wanted = 0;
-      word_in       = access_word;
-      word_entered  = 1;
+      access_wanted  = 0;
+      word_in        = access_word;
+      word_entered   = 1;
+      word_of_access = 1;
+    end else if (burst_words.size() != 0) begin
+      word_in      = burst_words.pop_front();
+      word_entered = 1;
     end else if ($urandom_range(99) < noise_percent) begin
       logic [1:0] op;
       op      = 2'($urandom());
@@ -217,7 +270,12 @@
 
   task automatic access(logic [1:0] op, logic [7:0] address, logic [31:0] data,
                         output logic [31:0] reply, output bit replied);
-    access_word    = {3'd0, op, 3'd0, address, data};
+    send_word({3'd0, op, 3'd0, address, data}, reply, replied);
+  endtask
+
+  // Any word, such as one with a hop count for a later node
+  task automatic send_word(logic [47:0] word, output logic [31:0] reply, output bit replied);
+    access_word    = word;
     access_done    = 0;
     access_replied = 0;
     access_wanted  = 1;
@@ -248,6 +306,14 @@
     access(OP_READ, address, 0, reply, replied);
   endtask
 
+  // Two writes to one register in consecutive ring cycles
+  task automatic write_consecutive(logic [7:0] address, logic [31:0] first, logic [31:0] second);
+    burst_words.push_back({3'd0, OP_WRITE, 3'd0, address, first});
+    burst_words.push_back({3'd0, OP_WRITE, 3'd0, address, second});
+    wait (burst_words.size() == 0);
+    @(negedge clk);
+  endtask
+
   task automatic write_masks(logic [41:0] mask0, logic [41:0] mask1);
     write_register(HASH_MASK0_LO, mask0[31:0]);
     write_register(HASH_MASK0_HI, {22'h0, mask0[41:32]});
diff -ruN a/tb/miastko_ilb_tb.sv b/tb/miastko_ilb_tb.sv
--- a/tb/miastko_ilb_tb.sv
+++ b/tb/miastko_ilb_tb.sv
@@ -550,7 +550,7 @@
   // Output FIFO entries, rounded up, that may hold retired requests
   localparam int OUTPUT_SLACK = 16;
 
-  typedef enum {DRAINED, TAKEN, ANSWERED, LINK_UP, READY, IDLE, PAUSED} wait_kind_t;
+  typedef enum {DRAINED, TAKEN, ANSWERED, LINK_UP, READY, IDLE, HEADER, PAUSED} wait_kind_t;
 
   function automatic bit waiting(wait_kind_t kind, int link);
     case (kind)
@@ -560,6 +560,7 @@
       LINK_UP:  return link_up[link] !== 1'b1;
       READY:    return req_ready !== 1'b1;
       IDLE:     return link_idle[link] !== 1'b1;
+      HEADER:   return link_knobs[link].inject_bad_header;
       default:  return !link_status[link].paused;
     endcase
   endfunction
@@ -591,41 +592,58 @@
   // Resets, each alone
   // ---------------------------------------------------------------------------
 
-  task automatic core_reset(int cycles);
-    @(negedge core_clk);
-    #0.1;
+  function automatic void assert_core_reset();
     core_rst_n = 0;
     ring.core_reset_seen();
-    repeat (cycles) @(negedge core_clk);
-    #0.1;
+    scoreboard.core_reset_asserted();
+  endfunction
+
+  function automatic void release_core_reset();
     core_rst_n = 1;
     scoreboard.core_reset_released();
     for (int link = 0; link < LINKS; link++)
       link_status[link].taken_since_core_reset = 0;
     ready_after_reset = 1;
+  endfunction
+
+  task automatic core_reset(int cycles);
+    @(negedge core_clk);
+    #0.1;
+    assert_core_reset();
+    repeat (cycles) @(negedge core_clk);
+    #0.1;
+    release_core_reset();
   endtask
 
-  task automatic phy_reset(int phy, int cycles);
-    if (phy == 0) begin
-      @(negedge phy0_clk);
-      #0.1;
+  function automatic void assert_phy_reset(int phy);
+    if (phy == 0)
       phy0_rst_n = 0;
-    end else begin
-      @(negedge phy1_clk);
-      #0.1;
+    else
       phy1_rst_n = 0;
-    end
     scoreboard.phy_reset_asserted(phy);
-    if (phy == 0) begin
-      repeat (cycles) @(negedge phy0_clk);
-      #0.1;
+  endfunction
+
+  function automatic void release_phy_reset(int phy);
+    if (phy == 0)
       phy0_rst_n = 1;
-    end else begin
-      repeat (cycles) @(negedge phy1_clk);
-      #0.1;
+    else
       phy1_rst_n = 1;
-    end
     scoreboard.phy_reset_released(phy);
+  endfunction
+
+  task automatic phy_reset(int phy, int cycles);
+    if (phy == 0)
+      @(negedge phy0_clk);
+    else
+      @(negedge phy1_clk);
+    #0.1;
+    assert_phy_reset(phy);
+    if (phy == 0)
+      repeat (cycles) @(negedge phy0_clk);
+    else
+      repeat (cycles) @(negedge phy1_clk);
+    #0.1;
+    release_phy_reset(phy);
   endtask
 
   // A write sent while the ring logic is in reset must be lost
@@ -643,7 +661,10 @@
     ring_rst_n = 1;
   endtask
 
-  // Releases every reset and waits for service
+  // Releases every reset and waits for service. The PHY and core resets end
+  // once the ring reset has been low for more than 4 ring cycles, because
+  // the registers that carry a protocol-error clear take their first value
+  // from the ring reset.
   task automatic power_on();
     core_rst_n = 0;
     phy0_rst_n = 0;
@@ -1704,6 +1725,439 @@
   endtask
 
   // ===========================================================================
+  // Protocol-error clear
+  // ===========================================================================
+
+  localparam logic [7:0] ERROR_CLEAR = 8'h09;
+
+  typedef enum {RESET_CORE, RESET_PHY0, RESET_PHY1, RESET_RING} reset_kind_t;
+
+  // Each header goes out once its adapter has no response flit to send
+  task automatic send_bad_headers(bit [3:0] links);
+    for (int link = 0; link < LINKS; link++)
+      if (links[link])
+        link_knobs[link].inject_bad_header = 1;
+    for (int link = 0; link < LINKS; link++)
+      wait_for(HEADER, link, 5000.0, $sformatf("protocol-error header on link %0d", link));
+  endtask
+
+  task automatic clear_errors(bit [3:0] links);
+    ring.write_register(ERROR_CLEAR, 32'(links));
+  endtask
+
+  // STATUS more than 17 ring cycles after the last event
+  task automatic check_flags(bit [3:0] expected, string where);
+    logic [31:0] value;
+    repeat (20) @(negedge ring_clk);
+    ring.read_register(8'h08, value);
+    if (value[19:16] != expected)
+      fail($sformatf("%s: STATUS protocol errors %b, expected %b", where, value[19:16], expected));
+  endtask
+
+  // STATUS read taken exactly 17 ring cycles after the edge that took the
+  // ERROR_CLEAR write, which has just returned
+  task automatic check_flags_at_bound(int link, bit [3:0] expected, string where);
+    logic [31:0] value;
+    realtime     cycles;
+    repeat (STATUS_CYCLES - 2) @(negedge ring_clk);
+    #1.0;
+    ring.read_register(8'h08, value);
+    cycles = (ring.edge_ns - scoreboard.last_clear_ns[link]) / ring.period_ns;
+    if (cycles < STATUS_CYCLES - 0.5 || cycles > STATUS_CYCLES + 0.5)
+      fail($sformatf("%s: STATUS read %0.1f ring cycles after the write, the case was not reached",
+                     where, cycles));
+    if (value[19:16] != expected)
+      fail($sformatf("%s: STATUS protocol errors %b, expected %b", where, value[19:16], expected));
+  endtask
+
+  function automatic void assert_reset(reset_kind_t kind);
+    case (kind)
+      RESET_CORE: assert_core_reset();
+      RESET_PHY0: assert_phy_reset(0);
+      RESET_PHY1: assert_phy_reset(1);
+      default: begin
+        ring_rst_n = 0;
+        ring.reset_seen();
+      end
+    endcase
+  endfunction
+
+  function automatic void release_reset(reset_kind_t kind);
+    case (kind)
+      RESET_CORE: release_core_reset();
+      RESET_PHY0: release_phy_reset(0);
+      RESET_PHY1: release_phy_reset(1);
+      default:    ring_rst_n = 1;
+    endcase
+  endfunction
+
+  // The reset pin falls delay_ns after the rising ring_clk edge that takes
+  // the write
+  task automatic clear_then_reset(reset_kind_t kind, bit [3:0] links, realtime delay_ns);
+    @(negedge ring_clk);
+    #1.0;
+    fork
+      clear_errors(links);
+      begin
+        #(14.0 + delay_ns);
+        assert_reset(kind);
+      end
+    join
+  endtask
+
+  // The pin rises just after the falling ring_clk edge that drives the
+  // write, so the write enters in the first ring cycle after the reset
+  task automatic release_with_clear(reset_kind_t kind, bit [3:0] links, output bit replied);
+    logic [31:0] reply;
+    @(negedge ring_clk);
+    #0.1;
+    fork
+      ring.access(2'd0, ERROR_CLEAR, 32'(links), reply, replied);
+      begin
+        @(negedge ring_clk);
+        #0.1;
+        release_reset(kind);
+      end
+    join
+  endtask
+
+  task automatic wait_phy_up(int phy);
+    wait_link_up(2 * phy, 5000.0);
+    wait_link_up(2 * phy + 1, 5000.0);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Outcome table
+  // ---------------------------------------------------------------------------
+
+  // A read of ERROR_CLEAR, a write that passes to a later node and a write
+  // of bits above 3 clear nothing
+  task automatic clear_register_access();
+    logic [31:0] reply;
+    bit          replied;
+    send_bad_headers(4'b1111);
+    ring.access(2'd1, ERROR_CLEAR, 32'hFFFF_FFFF, reply, replied);
+    if (!replied || reply != 0)
+      fail($sformatf("read of ERROR_CLEAR replied %0d with %h", replied, reply));
+    ring.send_word({3'd1, 2'd0, 3'd0, ERROR_CLEAR, 32'hF}, reply, replied);
+    ring.write_register(ERROR_CLEAR, 32'hFFFF_FFF0);
+    check_flags(4'b1111, "ERROR_CLEAR accesses that clear nothing");
+  endtask
+
+  task automatic clear_each_link();
+    for (int link = 0; link < LINKS; link++) begin
+      send_bad_headers(4'b1111);
+      clear_errors(4'b1 << link);
+      check_flags_at_bound(link, ~(4'b1 << link), $sformatf("clear of link %0d alone", link));
+    end
+    clear_errors(4'b1111);
+    check_flags(4'b0000, "clear of every link");
+    clear_errors(4'b1111);
+    check_flags(4'b0000, "clear while every flag is low");
+    send_bad_headers(4'b0110);
+    check_flags(4'b0110, "headers after a clear of low flags");
+    clear_errors(4'b1111);
+    check_flags(4'b0000, "clear after a clear of low flags");
+  endtask
+
+  // A header is swept from 3 phyP_clk cycles before the ring edge that
+  // takes the write to 14 after it, past the end of the synchronized level.
+  // Within 5 cycles of that edge either outcome is allowed.
+  task automatic sweep_clear_header(int link);
+    int earlier = 0, unordered = 0, later = 0;
+    for (int offset = 0; offset < 18; offset++) begin
+      realtime distance;
+      send_bad_headers(4'b1 << link);
+      repeat (2) @(negedge ring_clk);
+      #1.0;
+      fork
+        clear_errors(4'b1 << link);
+        begin
+          #(10.0 + offset);
+          link_knobs[link].inject_bad_header = 1;
+        end
+      join
+      wait_for(HEADER, link, 100.0, "header swept across a clear");
+      distance = scoreboard.last_header_ns[link] - scoreboard.last_clear_ns[link];
+      if (trace)
+        note($sformatf("link %0d: header %0.2f ns after the clear", link, distance));
+      if (distance < 0.0) begin
+        earlier++;
+        check_flags(4'b0000, $sformatf("header %0.2f ns before the clear of link %0d", -distance, link));
+      end else if (distance > CLEAR_ACT_NS) begin
+        later++;
+        check_flags(4'b1 << link, $sformatf("header %0.2f ns after the clear of link %0d", distance, link));
+      end else begin
+        unordered++;
+        repeat (20) @(negedge ring_clk);
+      end
+    end
+    if (earlier == 0 || unordered == 0 || later == 0)
+      fail($sformatf("link %0d sweep: %0d headers before the clear, %0d within 5 cycles, %0d after",
+                     link, earlier, unordered, later));
+    clear_errors(4'b1111);
+    check_flags(4'b0000, "after the sweep");
+  endtask
+
+  // Two writes in consecutive ring cycles act as one clear, so a header that
+  // follows the first clear stays set. With a cycle between the writes the
+  // second one clears it.
+  task automatic clear_twice(int link, bit consecutive);
+    for (int offset = 0; offset < 8; offset++) begin
+      realtime first_ns, distance;
+      send_bad_headers(4'b1 << link);
+      repeat (2) @(negedge ring_clk);
+      #1.0;
+      fork
+        if (consecutive) begin
+          ring.write_consecutive(ERROR_CLEAR, 32'(1 << link), 32'(1 << link));
+          first_ns = scoreboard.last_clear_ns[link];
+        end else begin
+          clear_errors(4'b1 << link);
+          first_ns = scoreboard.last_clear_ns[link];
+          clear_errors(4'b1 << link);
+        end
+        begin
+          #(19.0 + offset);
+          link_knobs[link].inject_bad_header = 1;
+        end
+      join
+      wait_for(HEADER, link, 100.0, "header between two clears");
+      distance = scoreboard.last_header_ns[link] - first_ns;
+      if (distance <= CLEAR_ACT_NS || distance >= 2 * ring.period_ns)
+        fail($sformatf("link %0d: header %0.2f ns after the first clear, the case was not reached",
+                       link, distance));
+      check_flags(consecutive ? 4'b1 << link : 4'b0000,
+                  $sformatf("header %0.2f ns after the first of two %s clears of link %0d", distance,
+                            consecutive ? "consecutive" : "separate", link));
+    end
+    clear_errors(4'b1111);
+    check_flags(4'b0000, "after two clears");
+  endtask
+
+  // A write that enters as the ring reset starts may pass, as its reply
+  // shows. Once the reset has acted, and in the first cycle after it, the
+  // write is dropped.
+  task automatic clear_across_ring_reset();
+    logic [31:0] reply;
+    bit          passed, replied;
+    send_bad_headers(4'b1111);
+    @(negedge ring_clk);
+    #0.1;
+    assert_reset(RESET_RING);
+    ring.access(2'd0, ERROR_CLEAR, 32'h1, reply, passed);
+    repeat (3) @(negedge ring_clk);
+    ring.access(2'd0, ERROR_CLEAR, 32'hF, reply, replied);
+    if (replied)
+      fail("ERROR_CLEAR write passed while the ring reset was in effect");
+    release_with_clear(RESET_RING, 4'b1111, replied);
+    if (replied)
+      fail("ERROR_CLEAR write passed in the first ring cycle after the ring reset");
+    ring.wait_update(400);
+    check_flags(passed ? 4'b1110 : 4'b1111, "ERROR_CLEAR writes across a ring reset");
+    clear_errors(4'b1111);
+    check_flags(4'b0000, "after a ring reset");
+  endtask
+
+  // Clears written during a core or PHY reset and in the first ring cycle
+  // after it act on low flags, so headers once the links are up stay set
+  task automatic clear_across_core_reset();
+    bit replied;
+    send_bad_headers(4'b1111);
+    @(negedge core_clk);
+    #0.1;
+    assert_reset(RESET_CORE);
+    core_cycles(6);
+    clear_errors(4'b0011);
+    release_with_clear(RESET_CORE, 4'b1100, replied);
+    if (!replied)
+      fail("ERROR_CLEAR write after the core reset got no reply");
+    wait_for(READY, 0, 5000.0, "after a core reset with clears");
+    wait_all_up(5000.0);
+    send_bad_headers(4'b1010);
+    check_flags(4'b1010, "headers after clears during and after a core reset");
+    clear_errors(4'b1111);
+    check_flags(4'b0000, "after a core reset");
+  endtask
+
+  task automatic clear_across_phy_reset(int phy);
+    bit       replied;
+    bit [3:0] own = 4'b0011 << (2 * phy);
+    send_bad_headers(4'b1111);
+    if (phy == 0)
+      @(negedge phy0_clk);
+    else
+      @(negedge phy1_clk);
+    #0.1;
+    assert_reset(phy == 0 ? RESET_PHY0 : RESET_PHY1);
+    clear_errors(4'b0001 << (2 * phy));
+    release_with_clear(phy == 0 ? RESET_PHY0 : RESET_PHY1, 4'b0010 << (2 * phy), replied);
+    if (!replied)
+      fail($sformatf("ERROR_CLEAR write after the reset of phy%0d got no reply", phy));
+    wait_phy_up(phy);
+    send_bad_headers(4'b0001 << (2 * phy));
+    check_flags(~own | (4'b0001 << (2 * phy)),
+                $sformatf("headers after clears during and after a reset of phy%0d", phy));
+    clear_errors(4'b1111);
+    check_flags(4'b0000, "after a PHY reset");
+  endtask
+
+  // The reset clears its own links and the clear in flight the others
+  task automatic phy_reset_meets_clear(int phy);
+    reset_kind_t kind = phy == 0 ? RESET_PHY0 : RESET_PHY1;
+    send_bad_headers(4'b1111);
+    clear_then_reset(kind, 4'b1111, 1.5 + phy);
+    repeat (12) @(negedge ring_clk);
+    #0.1;
+    release_reset(kind);
+    wait_phy_up(phy);
+    send_bad_headers(4'b0010 << (2 * phy));
+    check_flags(4'b0010 << (2 * phy), $sformatf("reset of phy%0d with a clear in flight", phy));
+    clear_errors(4'b1111);
+    check_flags(4'b0000, "after a PHY reset with a clear in flight");
+  endtask
+
+  task automatic test_clear_table();
+    clear_register_access();
+    clear_each_link();
+    for (int link = 0; link < LINKS; link++)
+      sweep_clear_header(link);
+    for (int link = 0; link < LINKS; link++) begin
+      clear_twice(link, 1);
+      clear_twice(link, 0);
+    end
+    clear_across_ring_reset();
+    clear_across_core_reset();
+    for (int phy = 0; phy < 2; phy++) begin
+      clear_across_phy_reset(phy);
+      phy_reset_meets_clear(phy);
+    end
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Each reset alone in random traffic
+  // ---------------------------------------------------------------------------
+
+  // The reset is asserted while an ERROR_CLEAR write is in flight and ends
+  // with another in the first ring cycle after it. A PHY reset lasts about
+  // 20 ns, so that a request accepted while it is asserted cannot wait in a
+  // busy pipeline until the link is held, which the scoreboard would take
+  // for a missing error beat.
+  task automatic test_clear_resets();
+    set_stress_knobs();
+    ring.noise_percent = 0;
+    fill_pool(32);
+    for (int link = 0; link < LINKS; link++)
+      link_knobs[link].inject_when_busy = 1;
+
+    for (int round = 0; round < 8; round++) begin
+      reset_kind_t kind   = reset_kind_t'(round % 4);
+      bit [3:0]    first  = 4'($urandom_range(15, 1));
+      bit [3:0]    second = 4'($urandom_range(15, 1));
+      bit [3:0]    kept, headers;
+      bit          replied;
+
+      issue_random(requests / 16, 8);
+      core_cycles($urandom_range(200, 20));
+      send_bad_headers(4'b1111);
+      clear_then_reset(kind, first, 1.5 + $urandom_range(3));
+      if (kind == RESET_CORE)
+        core_cycles($urandom_range(12, 5));
+      else if (kind == RESET_RING)
+        repeat ($urandom_range(8, 4)) @(negedge ring_clk);
+      release_with_clear(kind, second, replied);
+      if (replied != (kind != RESET_RING))
+        fail($sformatf("%s: ERROR_CLEAR write in the first ring cycle after the reset %s",
+                       kind.name(), replied ? "passed" : "got no reply"));
+
+      case (kind)
+        RESET_CORE: kept = 4'b0000;
+        RESET_PHY0: kept = 4'b1100 & ~first & ~second;
+        RESET_PHY1: kept = 4'b0011 & ~first & ~second;
+        default:    kept = ~first;
+      endcase
+      if (kind == RESET_RING)
+        ring.wait_update(400);
+      issue_random(20, 8);
+      present_next = 1;
+      wait_for(DRAINED, 0, 50000.0, $sformatf("%s round %0d", kind.name(), round));
+      wait_all_up(5000.0);
+      check_flags(kept, $sformatf("%s with clears in flight and after it", kind.name()));
+
+      headers = 4'($urandom_range(15, 1));
+      send_bad_headers(headers);
+      check_flags(kept | headers, $sformatf("headers after %s", kind.name()));
+      clear_errors(4'b1111);
+      check_flags(4'b0000, $sformatf("clear after %s", kind.name()));
+    end
+
+    for (int link = 0; link < LINKS; link++)
+      link_knobs[link].inject_when_busy = 0;
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Sustained workload
+  // ---------------------------------------------------------------------------
+
+  // A protocol error on link 1 in the write phase, its clear and a second
+  // error in the read phase, each seen in STATUS while the load runs
+  task automatic test_clear_workload();
+    int lines = requests / 4;
+    int reads = requests / 4;
+    int link  = 1;
+
+    // The adapters answer after a fixed latency, because with the 8 to 16
+    // cycles of the workload run some seeds leave two bubbles in 3000 read
+    // beats even without a protocol error.
+    set_quiet_knobs();
+    for (int other = 0; other < LINKS; other++)
+      set_latency(other, 12, 12);
+    ring.apply_masks(DEFAULT_MASK0, DEFAULT_MASK1, 100);
+    core_cycles(20);
+    link_knobs[link].inject_when_busy = 1;
+
+    for (int i = 0; i < lines * 4; i++) begin
+      int line = (i / 16) * 4 + i % 4;
+      int beat = (i / 4) % 4;
+      issue(1, 6'(line % IDS), spread_line(line, line % 4) | 48'(beat * 16));
+    end
+    clear_phase();
+    wait (phase_accepts > lines / 2);
+    send_bad_headers(4'b1 << link);
+    check_flags(4'b1 << link, "protocol error under load");
+    if (!waiting(TAKEN, 0))
+      fail("the write phase ended before the protocol error was seen");
+    wait_for(DRAINED, 0, 100000.0, "write phase with a protocol error");
+    check_rate("req_per_kcycle", "requests", phase_accepts, phase_first_accept, phase_last_accept, 0);
+
+    for (int i = 0; i < reads; i++) begin
+      int line = i % lines;
+      issue(0, 6'(line % IDS), spread_line(line, line % 4));
+    end
+    clear_phase();
+    wait (phase_beats > reads);
+    clear_errors(4'b1 << link);
+    check_flags(4'b0000, "clear under load");
+    send_bad_headers(4'b1 << link);
+    check_flags(4'b1 << link, "second protocol error under load");
+    if (!waiting(TAKEN, 0))
+      fail("the read phase ended before the second protocol error was seen");
+    wait_for(DRAINED, 0, 100000.0, "read phase with a clear and a protocol error");
+    check_rate("beat_per_kcycle", "read beats", phase_beats, phase_first_beat, phase_last_beat, 0);
+
+    link_knobs[link].inject_when_busy = 0;
+    check_status(4'b1 << link, 0);
+    clear_errors(4'b1111);
+    check_status(4'b0000, 0);
+  endtask
+
+  task automatic test_error_clear();
+    test_clear_table();
+    test_clear_resets();
+    test_clear_workload();
+  endtask
+
+  // ===========================================================================
   // Counterexamples of the protocol models
   // ===========================================================================
 
@@ -2181,6 +2635,7 @@
     for (int link = 0; link < LINKS; link++)
       note($sformatf("link %0d: %0d requests taken, %0d answered", link,
                      link_status[link].taken, link_status[link].answered));
+    note($sformatf("%0d STATUS protocol-error flags checked against the model", ring.flags_checked));
     if (queue_index_check) begin
       note($sformatf("order-queue indexes checked at %0d clock edges", queue_index_checks));
       if (queue_index_checks == 0)
@@ -2214,6 +2669,10 @@
       "idle":            test_idle();
       "directed":        test_directed();
       "counterexamples": test_counterexamples();
+      "error_clear":     test_error_clear();
+      "clear_table":     test_clear_table();
+      "clear_resets":    test_clear_resets();
+      "clear_workload":  test_clear_workload();
       default: begin
         bit found;
         run_counterexample(test_name, found);
