// =============================================================================
// ilb_ring_master.sv    register ring master and ring checker
// =============================================================================
`timescale 1ns/1ps

module ilb_ring_master (
  input  logic        clk,
  input  logic        reset_n,
  output logic        ring_in_valid,
  output logic [47:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [47:0] ring_out_data
);
  import ilb_ref_model_pkg::*;

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ  = 2'd1;
  localparam logic [1:0] OP_REPLY = 2'd2;
  localparam logic [1:0] OP_PASS  = 2'd3;

  localparam logic [7:0] HASH_MASK0_LO = 8'h00;
  localparam logic [7:0] HASH_MASK0_HI = 8'h01;
  localparam logic [7:0] HASH_MASK1_LO = 8'h02;
  localparam logic [7:0] HASH_MASK1_HI = 8'h03;
  localparam logic [7:0] HASH_UPDATE   = 8'h04;
  localparam logic [7:0] STATUS        = 8'h08;
  localparam logic [7:0] ERROR_CLEAR   = 8'h09;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  // Knobs
  int           noise_percent    = 0;
  bit           random_idle_data = 1;

  // HASH_UPDATE bit 0: 0 or 1 when known, 2 when either may be read
  int           pending_state    = 2;

  int           cycle            = 0;
  int           reset_cycles     = 0;
  int           since_reset      = 0;
  realtime      edge_ns          = 0;
  realtime      period_ns        = 0;

  // word on ring_in and the output it should produce
  bit           word_entered     = 0;
  bit           word_of_access   = 0;
  logic [47:0]  word_in;
  logic [47:0]  expect_word;
  logic [31:0]  expect_mask      = 32'hFFFF_FFFF;
  bit           expect_access    = 0;

  // access of the test
  bit           access_wanted    = 0;
  logic [47:0]  access_word;
  bit           access_done      = 0;
  logic [31:0]  access_data;
  bit           access_replied   = 0;

  // writes sent in consecutive cycles, and the cycle of each link's last clear
  logic [47:0]  burst_words[$];
  int           clear_cycle [LINKS] = '{default: -2};

  int           words_checked    = 0;
  int           flags_checked    = 0;

  initial begin
    ring_in_valid = 0;
    ring_in_data  = 0;
  end

  // ---------------------------------------------------------------------------
  // Register model
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] register_value(logic [7:0] address);
    case (address)
      HASH_MASK0_LO: return scoreboard.register_mask0[31:0];
      HASH_MASK0_HI: return {22'h0, scoreboard.register_mask0[41:32]};
      HASH_MASK1_LO: return scoreboard.register_mask1[31:0];
      HASH_MASK1_HI: return {22'h0, scoreboard.register_mask1[41:32]};
      HASH_UPDATE:   return {31'h0, pending_state == 1};
      ERROR_CLEAR:   return 0;
      default:       return 0;
    endcase
  endfunction

  function automatic bit predictable(logic [7:0] address);
    if (address == STATUS || (address >= 8'h10 && address <= 8'h13))
      return 0;
    return 1;
  endfunction

  function automatic void expect_reply(logic [7:0] address);
    expect_word = {3'd0, OP_REPLY, 3'd0, address, register_value(address)};
    expect_mask = predictable(address) ? 32'hFFFF_FFFF : 32'h0;
    if (address == HASH_UPDATE && pending_state == 2)
      expect_mask = 32'hFFFF_FFFE;
  endfunction

  // Apply a word aimed at this node and set the reply it should produce
  function automatic void model_access(logic [47:0] word);
    logic [1:0]  op      = word[44:43];
    logic [7:0]  address = word[39:32];
    logic [31:0] data    = word[31:0];

    if (op == OP_WRITE) begin
      case (address)
        HASH_MASK0_LO: scoreboard.register_mask0[31:0]  = data;
        HASH_MASK0_HI: scoreboard.register_mask0[41:32] = data[9:0];
        HASH_MASK1_LO: scoreboard.register_mask1[31:0]  = data;
        HASH_MASK1_HI: scoreboard.register_mask1[41:32] = data[9:0];
        HASH_UPDATE:
          if (data[0]) begin
            if (pending_state != 0)
              fail("bench wrote HASH_UPDATE while an update could still be pending");
            scoreboard.update_requested();
            pending_state = 1;
          end
        default: ;
      endcase
    end

    expect_reply(address);

    // the reply shows the new request as pending, later reads may not
    if (address == HASH_UPDATE && pending_state == 1)
      pending_state = 2;
  endfunction

  function automatic void predict(logic [47:0] word);
    logic [2:0] hop = word[47:45];
    logic [1:0] op  = word[44:43];
    expect_access = 0;
    if ((op == OP_WRITE || op == OP_READ) && hop == 0) begin
      model_access(word);
      expect_access = 1;
    end else if (op == OP_WRITE || op == OP_READ) begin
      expect_word = {hop - 3'd1, word[44:0]};
      expect_mask = 32'hFFFF_FFFF;
    end else begin
      expect_word = word;
      expect_mask = 32'hFFFF_FFFF;
    end
  endfunction

  // Protocol-error flags against the reference model, once the snapshot
  // refreshes again after a ring reset
  function automatic void check_flags(logic [31:0] status);
    if (since_reset < STATUS_CYCLES)
      return;
    for (int link = 0; link < LINKS; link++) begin
      int expected = scoreboard.flag_expected(link, edge_ns, STATUS_CYCLES * period_ns);
      if (expected < 0)
        continue;
      flags_checked++;
      if (status[16 + link] !== expected[0])
        fail($sformatf("STATUS protocol-error flag of link %0d reads %b, the model expects %0d",
                       link, status[16 + link], expected));
    end
  endfunction

  // A link whose bit was also written in the cycle before keeps its first clear
  function automatic void clear_passed(logic [3:0] links);
    logic [3:0] held = 0;
    for (int link = 0; link < LINKS; link++)
      if (links[link]) begin
        held[link]        = clear_cycle[link] == cycle - 1;
        clear_cycle[link] = cycle;
      end
    scoreboard.error_clear_written(links, held, edge_ns);
  endfunction

  // ---------------------------------------------------------------------------
  // Cycle, on the falling edge
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    period_ns = $realtime - edge_ns;
    edge_ns   = $realtime;
  end

  always @(negedge clk) begin
    bit near_reset;
    cycle++;
    reset_cycles = reset_n ? 0 : reset_cycles + 1;
    since_reset  = reset_n ? since_reset + 1 : 0;
    near_reset   = !reset_n || since_reset <= 4;

    if (cycle > 6 && $isunknown(ring_out_valid))
      fail("ring_out_valid unknown");
    if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
      fail($sformatf("ring_out_data unknown while valid: %h", ring_out_data));
    if (reset_cycles > 4 && ring_out_valid !== 1'b0)
      fail("ring_out_valid high while the ring logic is in reset");

    // output for the word that entered on the rising edge just passed
    if (word_entered) begin
      if (ring_out_valid === 1'b1) begin
        if (((ring_out_data ^ expect_word) & {16'hFFFF, expect_mask}) != 0)
          fail($sformatf("ring word %h left as %h, expected %h (data mask %h)",
                         word_in, ring_out_data, expect_word, expect_mask));
        if (expect_access) begin
          if (trace)
            note($sformatf("ring access %h replied %h", word_in, ring_out_data));
          if (word_in[39:32] == HASH_UPDATE && pending_state == 2 && !ring_out_data[0])
            pending_state = 0;
          if (word_in[39:32] == STATUS)
            check_flags(ring_out_data[31:0]);
          if (word_in[44:43] == OP_WRITE && word_in[39:32] == ERROR_CLEAR)
            clear_passed(word_in[3:0]);
        end
        if (word_of_access) begin
          access_data    = ring_out_data[31:0];
          access_replied = 1;
        end
        words_checked++;
      end else if (!near_reset) begin
        fail($sformatf("ring word %h entered but no word left a cycle later", word_in));
      end
      if (word_of_access)
        access_done = 1;
    end else if (ring_out_valid === 1'b1 && !near_reset) begin
      fail($sformatf("ring_out_valid high with no word entered: %h", ring_out_data));
    end

    // next word
    word_entered   = 0;
    word_of_access = 0;
    ring_in_valid  = 0;
    if (random_idle_data)
      ring_in_data = {$urandom(), 16'($urandom())};
    if (access_wanted) begin
      access_wanted  = 0;
      word_in        = access_word;
      word_entered   = 1;
      word_of_access = 1;
    end else if (burst_words.size() != 0) begin
      word_in      = burst_words.pop_front();
      word_entered = 1;
    end else if ($urandom_range(99) < noise_percent) begin
      logic [1:0] op;
      op      = 2'($urandom());
      word_in = {(op < 2) ? 3'($urandom_range(7, 1)) : 3'($urandom()), op, 3'd0,
                 8'($urandom()), 32'($urandom())};
      word_entered = 1;
    end
    if (word_entered) begin
      ring_in_valid = 1;
      ring_in_data  = word_in;
      if (!near_reset)
        predict(word_in);
      else begin
        // registers are at their defaults, so only reads are sent here
        expect_access = (word_in[47:45] == 0 && word_in[44:43] < 2);
        expect_reply(word_in[39:32]);
        expect_mask = 32'hFFFF_FFFF;
        if (!expect_access)
          expect_word = word_in[44:43] < 2 ? {word_in[47:45] - 3'd1, word_in[44:0]} : word_in;
        else
          expect_reply(word_in[39:32]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Accesses for the tests
  // ---------------------------------------------------------------------------

  task automatic access(logic [1:0] op, logic [7:0] address, logic [31:0] data,
                        output logic [31:0] reply, output bit replied);
    send_word({3'd0, op, 3'd0, address, data}, reply, replied);
  endtask

  // Any word, such as one with a hop count for a later node
  task automatic send_word(logic [47:0] word, output logic [31:0] reply, output bit replied);
    access_word    = word;
    access_done    = 0;
    access_replied = 0;
    access_wanted  = 1;
    wait (access_done);
    reply   = access_data;
    replied = access_replied;
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    logic [31:0] reply;
    bit          replied;
    access(OP_WRITE, address, data, reply, replied);
    if (!replied)
      fail($sformatf("ring write of register %h got no reply", address));
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    bit replied;
    access(OP_READ, address, 0, data, replied);
    if (!replied)
      fail($sformatf("ring read of register %h got no reply", address));
  endtask

  // First access after a ring reset: the word may still be dropped
  task automatic probe_register(logic [7:0] address);
    logic [31:0] reply;
    bit          replied;
    access(OP_READ, address, 0, reply, replied);
  endtask

  // Two writes to one register in consecutive ring cycles
  task automatic write_consecutive(logic [7:0] address, logic [31:0] first, logic [31:0] second);
    burst_words.push_back({3'd0, OP_WRITE, 3'd0, address, first});
    burst_words.push_back({3'd0, OP_WRITE, 3'd0, address, second});
    wait (burst_words.size() == 0);
    @(negedge clk);
  endtask

  task automatic write_masks(logic [41:0] mask0, logic [41:0] mask1);
    write_register(HASH_MASK0_LO, mask0[31:0]);
    write_register(HASH_MASK0_HI, {22'h0, mask0[41:32]});
    write_register(HASH_MASK1_LO, mask1[31:0]);
    write_register(HASH_MASK1_HI, {22'h0, mask1[41:32]});
  endtask

  // Poll HASH_UPDATE until the core has loaded the masks
  task automatic wait_update(int limit);
    logic [31:0] value;
    bit          replied;
    for (int poll = 0; poll < limit; poll++) begin
      access(OP_READ, HASH_UPDATE, 0, value, replied);
      if (replied && !value[0]) begin
        pending_state = 0;
        scoreboard.update_confirmed();
        return;
      end
      repeat (4) @(negedge clk);
    end
    fail($sformatf("hash-mask update still pending after %0d polls", limit));
  endtask

  task automatic apply_masks(logic [41:0] mask0, logic [41:0] mask1, int limit);
    if (pending_state != 0)
      wait_update(limit);
    write_masks(mask0, mask1);
    write_register(HASH_UPDATE, 1);
    wait_update(limit);
  endtask

  // Core reset reloads the masks, so the update flag is unknown until read
  function automatic void core_reset_seen();
    pending_state = 2;
  endfunction

  function automatic void reset_seen();
    scoreboard.ring_reset_asserted();
    pending_state = 2;
  endfunction

endmodule
