// =============================================================================
// miastko_ilb_tb.sv    self-checking top-level testbench of the bridge
// =============================================================================
`timescale 1ns/1ps

module miastko_ilb_tb;
  import ilb_ref_model_pkg::*;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  real  core_period_ns = 1.17647;
  logic core_clk       = 0;
  logic phy0_clk       = 0;
  logic phy1_clk       = 0;
  logic ring_clk       = 0;
  logic scan_clk       = 0;

  logic core_rst_n     = 0;
  logic phy0_rst_n     = 0;
  logic phy1_rst_n     = 0;
  logic ring_rst_n     = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.13;
    forever #0.5 phy0_clk = ~phy0_clk;
  end

  initial begin
    #0.37;
    forever #0.5 phy1_clk = ~phy1_clk;
  end

  initial begin
    #1.1;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // ===========================================================================
  // Design
  // ===========================================================================

  logic         req_valid   = 0;
  logic         req_ready;
  logic         req_write   = 0;
  logic [47:0]  req_addr    = 0;
  logic [5:0]   req_id      = 0;
  logic [127:0] req_wdata   = 0;

  logic         rsp_valid;
  logic         rsp_ready   = 0;
  logic         rsp_last;
  logic         rsp_write;
  logic         rsp_error;
  logic [127:0] rsp_data;
  logic [5:0]   rsp_id;

  logic [3:0]   tx_valid;
  logic [3:0]   tx_ready;
  logic [63:0]  tx_flit [4];
  logic [3:0]   rx_valid;
  logic [63:0]  rx_flit [4];
  logic [3:0]   link_up;
  logic [3:0]   link_idle;

  logic         ring_in_valid;
  logic [47:0]  ring_in_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;

  logic         scan_mode   = 0;
  logic         scan_en     = 0;
  logic [7:0]   scan_in     = 0;
  logic [7:0]   scan_out;

  miastko_ilb dut (
    .core_clk       (core_clk),
    .phy0_clk       (phy0_clk),
    .phy1_clk       (phy1_clk),
    .ring_clk       (ring_clk),
    .scan_clk       (scan_clk),
    .core_rst_n     (core_rst_n),
    .phy0_rst_n     (phy0_rst_n),
    .phy1_rst_n     (phy1_rst_n),
    .ring_rst_n     (ring_rst_n),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_id         (req_id),
    .req_wdata      (req_wdata),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_last       (rsp_last),
    .rsp_write      (rsp_write),
    .rsp_error      (rsp_error),
    .rsp_data       (rsp_data),
    .rsp_id         (rsp_id),
    .lnk0_tx_valid  (tx_valid[0]),
    .lnk0_tx_ready  (tx_ready[0]),
    .lnk0_tx_flit   (tx_flit[0]),
    .lnk0_rx_valid  (rx_valid[0]),
    .lnk0_rx_flit   (rx_flit[0]),
    .lnk0_up        (link_up[0]),
    .lnk0_idle      (link_idle[0]),
    .lnk1_tx_valid  (tx_valid[1]),
    .lnk1_tx_ready  (tx_ready[1]),
    .lnk1_tx_flit   (tx_flit[1]),
    .lnk1_rx_valid  (rx_valid[1]),
    .lnk1_rx_flit   (rx_flit[1]),
    .lnk1_up        (link_up[1]),
    .lnk1_idle      (link_idle[1]),
    .lnk2_tx_valid  (tx_valid[2]),
    .lnk2_tx_ready  (tx_ready[2]),
    .lnk2_tx_flit   (tx_flit[2]),
    .lnk2_rx_valid  (rx_valid[2]),
    .lnk2_rx_flit   (rx_flit[2]),
    .lnk2_up        (link_up[2]),
    .lnk2_idle      (link_idle[2]),
    .lnk3_tx_valid  (tx_valid[3]),
    .lnk3_tx_ready  (tx_ready[3]),
    .lnk3_tx_flit   (tx_flit[3]),
    .lnk3_rx_valid  (rx_valid[3]),
    .lnk3_rx_flit   (rx_flit[3]),
    .lnk3_up        (link_up[3]),
    .lnk3_idle      (link_idle[3]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Adapters and ring master
  // ===========================================================================

  for (genvar link = 0; link < LINKS; link++) begin : adapter
    ilb_link_adapter #(.LINK(link)) model (
      .clk          (link < 2 ? phy0_clk : phy1_clk),
      .phy_reset_n  (link < 2 ? phy0_rst_n : phy1_rst_n),
      .core_reset_n (core_rst_n),
      .tx_valid     (tx_valid[link]),
      .tx_ready     (tx_ready[link]),
      .tx_flit      (tx_flit[link]),
      .rx_valid     (rx_valid[link]),
      .rx_flit      (rx_flit[link]),
      .up           (link_up[link]),
      .idle         (link_idle[link])
    );
  end

  ilb_ring_master ring (
    .clk(ring_clk), .reset_n(ring_rst_n),
    .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data));

  // ===========================================================================
  // Mesh channels
  // ===========================================================================

  typedef struct {
    bit           write;
    logic [5:0]   id;
    logic [47:0]  address;
    logic [127:0] data;
  } request_t;

  // Core reset acts within this many core cycles of the pin
  localparam int CORE_GRACE     = 4;

  // The specification's ORDER_QUEUE_DEPTH, which the bench keeps at its
  // default, and the transmit FIFO depth
  localparam int QUEUE_DEPTH    = 96;
  localparam int TX_FIFO_DEPTH  = 8;

  // S1 and the two skid entries hold requests ahead of those credits
  localparam int AHEAD_OF_QUEUE = 3;

  request_t     request_queue[$];
  ilb_request   recent[$];
  int           req_gap_percent     = 0;
  int           req_spacing         = 0;
  bit           present_next        = 0;
  bit           random_idle_payload = 1;

  int           rsp_ready_percent   = 100;
  int           rsp_stall_percent   = 0;
  int           rsp_stall_left      = 0;

  int           core_cycle          = 0;
  int           core_reset_cycles   = 0;
  bit           armed               = 0;
  bit           ready_after_reset   = 0;
  int           last_present_cycle  = 0;

  logic         req_ready_seen      = 0;
  logic         rsp_valid_seen      = 0;
  logic         rsp_last_seen;
  logic         rsp_write_seen;
  logic         rsp_error_seen;
  logic [127:0] rsp_data_seen;
  logic [5:0]   rsp_id_seen;

  int           burst_count         = 0;
  logic [5:0]   burst_id;
  logic [127:0] burst_beats [4];

  // core cycle of the last beat of the latest read
  int           read_end_cycle      = -1;

  // figures of the current phase
  int           phase_accepts       = 0;
  int           phase_first_accept  = -1;
  int           phase_last_accept   = -1;
  int           phase_beats         = 0;
  int           phase_first_beat    = -1;
  int           phase_last_beat     = -1;
  int           phase_acks          = 0;
  int           phase_first_ack     = -1;
  int           phase_last_ack      = -1;

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic void clear_phase();
    phase_accepts      = 0;
    phase_first_accept = -1;
    phase_last_accept  = -1;
    phase_beats        = 0;
    phase_first_beat   = -1;
    phase_last_beat    = -1;
    phase_acks         = 0;
    phase_first_ack    = -1;
    phase_last_ack     = -1;
  endfunction

  function automatic void request_accepted();
    if (core_reset_cycles >= CORE_GRACE)
      fail("request accepted while the core was in reset");
    recent.push_back(scoreboard.accept(req_write, req_id, req_addr, req_wdata));
    if (recent.size() > 64)
      void'(recent.pop_front());
    phase_accepts++;
    if (phase_first_accept < 0)
      phase_first_accept = core_cycle;
    phase_last_accept = core_cycle;
    req_valid = 0;
  endfunction

  function automatic void response_beat();
    if (core_reset_cycles >= CORE_GRACE)
      fail("response beat while the core was in reset");

    if (burst_count > 0) begin
      if (rsp_id_seen != burst_id || rsp_write_seen || rsp_error_seen)
        fail($sformatf("beat of id %0d write %b error %b inside the read burst of id %0d",
                       rsp_id_seen, rsp_write_seen, rsp_error_seen, burst_id));
      burst_beats[burst_count] = rsp_data_seen;
      burst_count++;
      if (rsp_last_seen != (burst_count == 4))
        fail($sformatf("rsp_last %b on beat %0d of a read of id %0d", rsp_last_seen,
                       burst_count - 1, burst_id));
      count_read_beat();
      if (burst_count == 4) begin
        scoreboard.read_response(burst_id, burst_beats);
        burst_count    = 0;
        read_end_cycle = core_cycle;
      end
    end else if (rsp_error_seen) begin
      if (!rsp_last_seen || rsp_data_seen != 0)
        fail($sformatf("error beat of id %0d with rsp_last %b data %h", rsp_id_seen,
                       rsp_last_seen, rsp_data_seen));
      scoreboard.error_response(rsp_id_seen, rsp_write_seen);
    end else if (rsp_write_seen) begin
      if (!rsp_last_seen || rsp_data_seen != 0)
        fail($sformatf("write acknowledge of id %0d with rsp_last %b data %h", rsp_id_seen,
                       rsp_last_seen, rsp_data_seen));
      scoreboard.write_response(rsp_id_seen);
      phase_acks++;
      if (phase_first_ack < 0)
        phase_first_ack = core_cycle;
      phase_last_ack = core_cycle;
    end else begin
      if (rsp_last_seen)
        fail($sformatf("read of id %0d ended after one beat", rsp_id_seen));
      burst_id       = rsp_id_seen;
      burst_beats[0] = rsp_data_seen;
      burst_count    = 1;
      count_read_beat();
    end
  endfunction

  function automatic void count_read_beat();
    phase_beats++;
    if (phase_first_beat < 0)
      phase_first_beat = core_cycle;
    phase_last_beat = core_cycle;
  endfunction

  // ---------------------------------------------------------------------------
  // Core cycle, on the falling edge so that nothing races the bridge's flops
  // ---------------------------------------------------------------------------

  // Channels open once the core reset has acted, since the flops start unknown
  always @(negedge core_clk) begin
    core_cycle++;
    if (armed)
      core_step();
    else begin
      core_reset_cycles = core_rst_n ? 0 : core_reset_cycles + 1;
      armed = core_reset_cycles >= CORE_GRACE;
    end
  end

  function automatic void core_step();
    // transfers on the rising edge just passed
    if (req_valid && req_ready_seen)
      request_accepted();

    if (rsp_valid_seen && rsp_ready)
      response_beat();
    else if (rsp_valid_seen && core_rst_n && core_reset_cycles == 0 &&
             (rsp_valid !== 1'b1 || rsp_id !== rsp_id_seen || rsp_last !== rsp_last_seen ||
              rsp_write !== rsp_write_seen || rsp_error !== rsp_error_seen ||
              rsp_data !== rsp_data_seen))
      fail($sformatf("response beat of id %0d withdrawn or changed while rsp_ready was low",
                     rsp_id_seen));

    // core reset
    core_reset_cycles = core_rst_n ? 0 : core_reset_cycles + 1;
    if (core_reset_cycles == CORE_GRACE) begin
      scoreboard.core_reset_dropped();
      burst_count = 0;
    end

    // sample
    req_ready_seen = req_ready;
    rsp_valid_seen = rsp_valid;
    rsp_last_seen  = rsp_last;
    rsp_write_seen = rsp_write;
    rsp_error_seen = rsp_error;
    rsp_data_seen  = rsp_data;
    rsp_id_seen    = rsp_id;

    if ($isunknown(req_ready) || $isunknown(rsp_valid))
      fail($sformatf("mesh control output unknown: req_ready %b rsp_valid %b", req_ready, rsp_valid));
    if (rsp_valid === 1'b1 &&
        $isunknown({rsp_id, rsp_last, rsp_write, rsp_error, rsp_data}))
      fail("response payload unknown while rsp_valid is high");
    if (core_reset_cycles >= CORE_GRACE && (req_ready !== 1'b0 || rsp_valid !== 1'b0))
      fail($sformatf("req_ready %b rsp_valid %b while the core is in reset", req_ready, rsp_valid));

    if (ready_after_reset && req_ready === 1'b1) begin
      ready_after_reset = 0;
      for (int link = 0; link < LINKS; link++)
        if ((link < 2 ? phy0_rst_n : phy1_rst_n) && link_up[link] !== 1'b1)
          fail($sformatf("req_ready rose after core reset while lnk%0d_up was low", link));
    end

    // next request
    if (!req_valid && request_queue.size() != 0 &&
        core_cycle - last_present_cycle >= req_spacing &&
        (present_next || !chance(req_gap_percent))) begin
      request_t request;
      request            = request_queue.pop_front();
      req_valid          = 1;
      req_write          = request.write;
      req_id             = request.id;
      req_addr           = request.address;
      req_wdata          = request.data;
      present_next       = 0;
      last_present_cycle = core_cycle;
    end else if (!req_valid && random_idle_payload) begin
      req_write = 1'($urandom());
      req_id    = 6'($urandom());
      req_addr  = {$urandom(), 16'($urandom())};
      req_wdata = {$urandom(), $urandom(), $urandom(), $urandom()};
    end

    // response back-pressure
    if (rsp_stall_left > 0) begin
      rsp_stall_left--;
      rsp_ready = 0;
    end else if (chance(rsp_stall_percent)) begin
      rsp_stall_left = $urandom_range(40, 5);
      rsp_ready      = 0;
    end else
      rsp_ready = chance(rsp_ready_percent);
  endfunction

  // ---------------------------------------------------------------------------
  // Link port edges, recorded for the request latency sweep
  // ---------------------------------------------------------------------------

  bit      record_edges = 0;
  realtime core_edge_ns [$];
  realtime phy_edge_ns [2][$];
  bit      phy_flit_taken [2][$];
  bit      tx_valid_after [LINKS][$];

  task automatic record_core_edges();
    while (record_edges) begin
      @(posedge core_clk);
      core_edge_ns.push_back($realtime);
    end
  endtask

  // Flits are driven on falling edges, so the rising edge sees them settled,
  // while lnkN_up and lnkN_tx_valid are read on the falling edge after the
  // rising edge that loads them.
  task automatic record_phy_edges(int phy);
    bit [1:0] up_seen = {link_up[2 * phy + 1] === 1'b1, link_up[2 * phy] === 1'b1};
    while (record_edges) begin
      if (phy == 0)
        @(posedge phy0_clk);
      else
        @(posedge phy1_clk);
      phy_edge_ns[phy].push_back($realtime);
      phy_flit_taken[phy].push_back(|(up_seen & {rx_valid[2 * phy + 1] === 1'b1, rx_valid[2 * phy] === 1'b1}));

      if (phy == 0)
        @(negedge phy0_clk);
      else
        @(negedge phy1_clk);
      up_seen = {link_up[2 * phy + 1] === 1'b1, link_up[2 * phy] === 1'b1};
      for (int link = 2 * phy; link < 2 * phy + 2; link++)
        if (tx_valid_after[link].size() < phy_edge_ns[phy].size())
          tx_valid_after[link].push_back(tx_valid[link] === 1'b1);
    end
  endtask

  function automatic void clear_edges();
    core_edge_ns.delete();
    foreach (phy_edge_ns[phy]) begin
      phy_edge_ns[phy].delete();
      phy_flit_taken[phy].delete();
    end
    foreach (tx_valid_after[link])
      tx_valid_after[link].delete();
  endfunction

  // ===========================================================================
  // Stimulus helpers
  // ===========================================================================

  function automatic void issue(bit write, logic [5:0] id, logic [47:0] address);
    request_t request;
    request.write   = write;
    request.id      = id;
    request.address = address;
    request.data    = write ? new_write_data() : {$urandom(), $urandom(), $urandom(), $urandom()};
    request_queue.push_back(request);
  endfunction

  function automatic logic [47:0] random_address();
    return {$urandom(), 16'($urandom())};
  endfunction

  function automatic logic [47:0] address_for(int link, logic [41:0] mask0, logic [41:0] mask1);
    logic [47:0] address;
    for (int tries = 0; tries < 1000; tries++) begin
      address = random_address();
      if (hash_link(address, mask0, mask1) == link)
        return address;
    end
    fail($sformatf("no address hashes to link %0d", link));
    return 0;
  endfunction

  function automatic logic [47:0] address_on(int link);
    return address_for(link, scoreboard.core_mask0, scoreboard.core_mask1);
  endfunction

  // An address that moves from link_before to link_after between two mask pairs
  function automatic logic [47:0] moving_address(int link_before, logic [41:0] before0,
                                                 logic [41:0] before1, int link_after,
                                                 logic [41:0] after0, logic [41:0] after1);
    logic [47:0] address;
    for (int tries = 0; tries < 4000; tries++) begin
      address = random_address();
      if (hash_link(address, before0, before1) == link_before &&
          hash_link(address, after0, after1) == link_after)
        return address;
    end
    fail("no address moves between the requested links");
    return 0;
  endfunction

  // Line with bits 7:6 set so that the default hash picks the link
  function automatic logic [47:0] spread_line(int index, int link);
    logic [47:0] address = 48'(index) << 8;
    int          base    = hash_link(address, DEFAULT_MASK0, DEFAULT_MASK1);
    address[7:6] = 2'(base ^ link);
    return address;
  endfunction

  function automatic logic [41:0] random_mask();
    logic [41:0] mask;
    do
      mask = {10'($urandom()), $urandom()};
    while (mask == 0);
    return mask;
  endfunction

  // Pool of lines shared by several IDs and links
  logic [47:0] pool [$];

  function automatic void fill_pool(int lines);
    pool.delete();
    for (int i = 0; i < lines; i++)
      pool.push_back(random_address() & ~48'h3F);
  endfunction

  function automatic logic [47:0] pool_address();
    return pool[$urandom_range(pool.size() - 1)] | 48'($urandom_range(63));
  endfunction

  // Random traffic with ID collisions and back-to-back requests of one ID
  function automatic void issue_random(int count, int id_span);
    int issued = 0;
    while (issued < count) begin
      logic [5:0] id     = chance(75) ? 6'($urandom_range(id_span - 1)) : 6'($urandom());
      int         repeat_count = chance(25) ? $urandom_range(6, 2) : 1;
      for (int i = 0; i < repeat_count && issued < count; i++) begin
        issue(chance(50), id, pool_address());
        issued++;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Waits
  // ---------------------------------------------------------------------------

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Output FIFO entries, rounded up, that may hold retired requests
  localparam int OUTPUT_SLACK = 16;

  typedef enum {DRAINED, TAKEN, ANSWERED, LINK_UP, READY, IDLE, HEADER, PAUSED} wait_kind_t;

  function automatic bit waiting(wait_kind_t kind, int link);
    case (kind)
      DRAINED:  return request_queue.size() != 0 || req_valid || scoreboard.outstanding.size() != 0;
      TAKEN:    return request_queue.size() != 0 || req_valid;
      ANSWERED: return !scoreboard.all_answered();
      LINK_UP:  return link_up[link] !== 1'b1;
      READY:    return req_ready !== 1'b1;
      IDLE:     return link_idle[link] !== 1'b1;
      HEADER:   return link_knobs[link].inject_bad_header;
      default:  return !link_status[link].paused;
    endcase
  endfunction

  task automatic wait_for(wait_kind_t kind, int link, realtime limit_ns, string where);
    realtime start = $realtime;
    while (waiting(kind, link)) begin
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: still waiting for %s after %0.0f ns (%0d requests queued, %0d outstanding)",
                       where, kind.name(), limit_ns, request_queue.size() + req_valid,
                       scoreboard.outstanding.size()));
        scoreboard.report_outstanding(6);
        return;
      end
      @(negedge core_clk);
    end
  endtask

  task automatic wait_link_up(int link, realtime limit_ns);
    wait_for(LINK_UP, link, limit_ns, $sformatf("lnk%0d_up", link));
  endtask

  task automatic wait_all_up(realtime limit_ns);
    for (int link = 0; link < LINKS; link++)
      wait_link_up(link, limit_ns);
  endtask

  // ---------------------------------------------------------------------------
  // Resets, each alone
  // ---------------------------------------------------------------------------

  function automatic void assert_core_reset();
    core_rst_n = 0;
    ring.core_reset_seen();
    scoreboard.core_reset_asserted();
  endfunction

  function automatic void release_core_reset();
    core_rst_n = 1;
    scoreboard.core_reset_released();
    for (int link = 0; link < LINKS; link++)
      link_status[link].taken_since_core_reset = 0;
    ready_after_reset = 1;
  endfunction

  task automatic core_reset(int cycles);
    @(negedge core_clk);
    #0.1;
    assert_core_reset();
    repeat (cycles) @(negedge core_clk);
    #0.1;
    release_core_reset();
  endtask

  function automatic void assert_phy_reset(int phy);
    if (phy == 0)
      phy0_rst_n = 0;
    else
      phy1_rst_n = 0;
    scoreboard.phy_reset_asserted(phy);
  endfunction

  function automatic void release_phy_reset(int phy);
    if (phy == 0)
      phy0_rst_n = 1;
    else
      phy1_rst_n = 1;
    scoreboard.phy_reset_released(phy);
  endfunction

  task automatic phy_reset(int phy, int cycles);
    if (phy == 0)
      @(negedge phy0_clk);
    else
      @(negedge phy1_clk);
    #0.1;
    assert_phy_reset(phy);
    if (phy == 0)
      repeat (cycles) @(negedge phy0_clk);
    else
      repeat (cycles) @(negedge phy1_clk);
    #0.1;
    release_phy_reset(phy);
  endtask

  // A write sent while the ring logic is in reset must be lost
  task automatic ring_reset(int cycles);
    logic [31:0] reply;
    bit          replied;
    @(negedge ring_clk);
    #0.1;
    ring_rst_n = 0;
    ring.reset_seen();
    repeat (5) @(negedge ring_clk);
    ring.access(2'd0, 8'(2 * $urandom_range(1)), $urandom(), reply, replied);
    repeat (cycles - 7) @(negedge ring_clk);
    #0.1;
    ring_rst_n = 1;
  endtask

  // Releases every reset and waits for service. The PHY and core resets end
  // once the ring reset has been low for more than 4 ring cycles, because
  // the registers that carry a protocol-error clear take their first value
  // from the ring reset.
  task automatic power_on();
    core_rst_n = 0;
    phy0_rst_n = 0;
    phy1_rst_n = 0;
    ring_rst_n = 0;
    ring.reset_seen();
    scoreboard.phy_reset_asserted(0);
    scoreboard.phy_reset_asserted(1);
    #60.1;
    ring_rst_n = 1;
    phy0_rst_n = 1;
    phy1_rst_n = 1;
    scoreboard.phy_reset_released(0);
    scoreboard.phy_reset_released(1);
    @(negedge core_clk);
    #0.1;
    core_rst_n = 1;
    scoreboard.core_reset_released();
    ready_after_reset = 1;
    wait_for(READY, 0, 5000.0, "power-on");
    wait_all_up(1000.0);
    repeat (6) @(negedge ring_clk);
    ring.wait_update(100);
  endtask

  // ---------------------------------------------------------------------------
  // Register checks
  // ---------------------------------------------------------------------------

  // Status is a snapshot at most 16 ring cycles old, so read it after a quiet spell
  task automatic check_status(bit [3:0] protocol_errors, bit check_counts);
    logic [31:0] value;
    repeat (20) @(negedge ring_clk);
    ring.read_register(8'h08, value);
    if (value[7:0] != 0)
      fail($sformatf("STATUS occupancy %0d with nothing outstanding", value[7:0]));
    if (value[11:8] != link_up)
      fail($sformatf("STATUS lnk_up %b, ports show %b", value[11:8], link_up));
    if (value[12])
      fail("STATUS shows an update pending while none was asked for");
    if (value[19:16] != protocol_errors)
      fail($sformatf("STATUS protocol errors %b, expected %b", value[19:16], protocol_errors));
    if (check_counts)
      for (int link = 0; link < LINKS; link++) begin
        ring.read_register(8'h10 + 8'(link), value);
        if (value != 32'(link_status[link].taken_since_core_reset))
          fail($sformatf("LINK_REQUESTS%0d reads %0d, the adapter took %0d", link, value,
                         link_status[link].taken_since_core_reset));
      end
  endtask

  // Entries whose beats already sit in the output FIFO have left the order queue
  task automatic check_occupancy();
    logic [31:0] value;
    int          outstanding;
    rsp_ready_percent = 0;
    rsp_stall_percent = 0;
    issue_random(60, 16);
    wait_for(TAKEN, 0, 20000.0, "requests for the occupancy check");
    wait_for(ANSWERED, 0, 20000.0, "answers for the occupancy check");
    repeat (20) @(negedge ring_clk);
    outstanding = scoreboard.outstanding.size();
    ring.read_register(8'h08, value);
    if (value[7:0] > outstanding || value[7:0] + OUTPUT_SLACK < outstanding)
      fail($sformatf("STATUS occupancy %0d with %0d requests outstanding and rsp_ready low",
                     value[7:0], outstanding));
    rsp_ready_percent = 70;
    wait_for(DRAINED, 0, 20000.0, "after the occupancy check");
  endtask

  // Writes to read-only and unmapped addresses change nothing
  task automatic check_mask_registers();
    logic [31:0] value;
    ring.read_register(8'h00, value);
    ring.read_register(8'h01, value);
    ring.write_register(8'h01, 32'hFFFF_FC00 | value);
    ring.read_register(8'h02, value);
    ring.read_register(8'h03, value);
    ring.write_register(8'h03, 32'h8000_0000 | value);
    ring.write_register(8'h04, 0);
    ring.write_register(8'h05, $urandom());
    ring.read_register(8'h05, value);
    ring.write_register(8'h08, $urandom());
    ring.write_register(8'h10, $urandom());
    ring.write_register(8'h13, $urandom());
    ring.write_register(8'hFF, $urandom());
    ring.read_register(8'hFF, value);
    ring.read_register(8'h7F, value);
  endtask

  // ---------------------------------------------------------------------------
  // Knob sets
  // ---------------------------------------------------------------------------

  task automatic set_stress_knobs();
    req_gap_percent   = 10;
    rsp_ready_percent = 70;
    rsp_stall_percent = 2;
    for (int link = 0; link < LINKS; link++) begin
      link_knobs[link].tx_ready_percent = 70;
      link_knobs[link].gap_percent      = 20;
    end
    link_knobs[0].latency_min = 2;
    link_knobs[0].latency_max = 10;
    link_knobs[1].latency_min = 5;
    link_knobs[1].latency_max = 40;
    link_knobs[2].latency_min = 1;
    link_knobs[2].latency_max = 4;
    link_knobs[3].latency_min = 20;
    link_knobs[3].latency_max = 80;
    ring.noise_percent = 20;
  endtask

  task automatic set_quiet_knobs();
    req_gap_percent     = 0;
    rsp_ready_percent   = 100;
    rsp_stall_percent   = 0;
    random_idle_payload   = 0;
    ring.random_idle_data = 0;
    ring.noise_percent    = 0;
    for (int link = 0; link < LINKS; link++) begin
      link_knobs[link].random_idle_payload = 0;
      link_knobs[link].tx_ready_percent = 100;
      link_knobs[link].gap_percent      = 0;
      link_knobs[link].latency_min      = 8;
      link_knobs[link].latency_max      = 16;
    end
  endtask

  function automatic void set_latency(int link, int low, int high);
    link_knobs[link].latency_min = low;
    link_knobs[link].latency_max = high;
  endfunction

  // ===========================================================================
  // Tests
  // ===========================================================================

  int requests = 3000;

  // ---------------------------------------------------------------------------
  // Random mixed traffic
  // ---------------------------------------------------------------------------

  task automatic test_traffic();
    set_stress_knobs();
    fill_pool(48);
    issue_random(requests, 6);
    wait_for(DRAINED, 0, 100000.0, "random traffic");

    // long stalls of rsp_ready fill the output stage, response headers carry stray IDs
    rsp_stall_percent = 10;
    rsp_ready_percent = 40;
    link_knobs[1].scramble_id = 1;
    link_knobs[2].scramble_id = 1;
    issue_random(requests / 4, 4);
    wait_for(DRAINED, 0, 100000.0, "random traffic under stalls");
    link_knobs[1].scramble_id = 0;
    link_knobs[2].scramble_id = 0;

    // credit limits: order queue, one link's read lines, one TX FIFO
    rsp_stall_percent = 2;
    rsp_ready_percent = 70;
    for (int link = 0; link < LINKS; link++)
      set_latency(link, 300, 400);
    issue_random(requests / 10, 16);
    wait_for(DRAINED, 0, 100000.0, "order queue full");
    set_latency(2, 400, 500);
    for (int i = 0; i < 80; i++)
      issue(0, 6'($urandom_range(15)), address_on(2));
    set_latency(2, 1, 4);
    wait_for(DRAINED, 0, 100000.0, "read lines of link 2 used up");
    link_knobs[1].tx_ready_percent = 3;
    for (int i = 0; i < 60; i++)
      issue(1, 6'($urandom_range(15)), address_on(1));
    issue_random(100, 8);
    wait_for(DRAINED, 0, 100000.0, "TX FIFO of link 1 full");
    link_knobs[1].tx_ready_percent = 70;

    ring.noise_percent = 0;
    check_mask_registers();
    check_status(4'b0000, 1);
    check_occupancy();
  endtask

  // ---------------------------------------------------------------------------
  // One ID spread over links while an earlier link's head waits
  // ---------------------------------------------------------------------------

  task automatic test_spread();
    for (int round = 0; round < 24; round++) begin
      int         slow  = $urandom_range(3);
      int         first = (slow + 1 + $urandom_range(2)) % 4;
      int         other;
      logic [5:0] id_a  = 6'($urandom());
      logic [5:0] id_b  = id_a + 6'($urandom_range(62, 1));
      do
        other = $urandom_range(3);
      while (other == first);

      for (int link = 0; link < LINKS; link++)
        set_latency(link, 1, 6);
      set_latency(slow, 150, 250);

      // head of link first waits on the slow link, read R queues behind it
      issue(chance(50), id_a, address_on(slow));
      issue(chance(50), id_a, address_on(first));
      issue(0, id_b, address_on(first));
      issue(1, id_b, address_on(other));
      issue(chance(50), id_b, address_on(slow));
      issue(0, id_b, address_on(first));
      wait_for(DRAINED, 0, 20000.0, "spread round");
    end

    // one ID alternating over the links at full rate, completions meet issues in S2
    req_gap_percent   = 0;
    rsp_ready_percent = 100;
    for (int link = 0; link < LINKS; link++) begin
      set_latency(link, 1, 3);
      link_knobs[link].tx_ready_percent = 100;
      link_knobs[link].gap_percent      = 0;
    end
    for (int round = 0; round < 6; round++) begin
      logic [5:0] id = 6'($urandom());
      int         kind = round % 3;
      for (int i = 0; i < requests / 10; i++)
        issue(kind == 2 ? chance(50) : kind == 1, id,
              address_on(chance(70) ? i % 4 : $urandom_range(3)));
      wait_for(DRAINED, 0, 50000.0, "one ID over the links");
    end

    // few IDs, skewed link latencies, full rate
    req_gap_percent   = 0;
    rsp_ready_percent = 90;
    set_latency(0, 1, 3);
    set_latency(1, 60, 200);
    set_latency(2, 5, 20);
    set_latency(3, 1, 100);
    fill_pool(16);
    issue_random(requests, 2);
    wait_for(DRAINED, 0, 100000.0, "spread traffic");
  endtask

  // ---------------------------------------------------------------------------
  // Hash-mask changes and ring reset
  // ---------------------------------------------------------------------------

  task automatic test_masks();
    logic [41:0] old0, old1, new0, new1;
    logic [47:0] address;
    int          link_before, link_after;

    set_stress_knobs();
    ring.noise_percent = 10;
    fill_pool(32);

    // changes in mid-traffic
    for (int round = 0; round < 4; round++) begin
      issue_random(requests / 8, 8);
      core_cycles($urandom_range(400, 50));
      ring.apply_masks(random_mask(), random_mask(), 400);
    end
    wait_for(DRAINED, 0, 100000.0, "traffic across mask changes");

    // write pending on one link, masks move its address, read follows
    for (int round = 0; round < 6; round++) begin
      logic [31:0] value;
      old0 = scoreboard.core_mask0;
      old1 = scoreboard.core_mask1;
      do begin
        new0 = random_mask();
        new1 = random_mask();
      end while (new0 == new1);
      link_before = $urandom_range(3);
      link_after  = (link_before + 1 + $urandom_range(2)) % 4;
      address     = moving_address(link_before, old0, old1, link_after, new0, new1);
      set_latency(link_before, round == 0 ? 1000 : 150, round == 0 ? 1000 : 250);
      issue(1, 6'($urandom()), address);
      issue(0, 6'($urandom()), address);
      wait_for(TAKEN, 0, 5000.0, "write before mask change");
      ring.write_masks(new0, new1);
      ring.write_register(8'h04, 1);
      issue(0, 6'($urandom()), address);
      issue(1, 6'($urandom()), address);
      issue(0, 6'($urandom()), address);

      // the update waits for the slow write, and both views show it pending
      if (round == 0) begin
        repeat (30) @(negedge ring_clk);
        ring.read_register(8'h08, value);
        if (!value[12])
          fail("STATUS shows no update pending while the update waits for a slow write");
      end
      ring.wait_update(400);
      wait_for(DRAINED, 0, 20000.0, "read across mask change");
      set_latency(link_before, 2, 10);
    end

    // write pending, ring reset restores the default masks
    for (int round = 0; round < 3; round++) begin
      do begin
        new0 = random_mask();
        new1 = random_mask();
      end while (new0 == new1);
      ring.apply_masks(new0, new1, 400);
      link_before = $urandom_range(3);
      link_after  = (link_before + 1 + $urandom_range(2)) % 4;
      address     = moving_address(link_before, new0, new1, link_after, DEFAULT_MASK0, DEFAULT_MASK1);
      set_latency(link_before, 200, 300);
      issue(1, 6'($urandom()), address);
      wait_for(TAKEN, 0, 5000.0, "write before ring reset");
      ring.noise_percent = 0;
      ring_reset(10);
      ring.probe_register(8'h00);
      issue(0, 6'($urandom()), address);
      ring.wait_update(400);
      issue(0, 6'($urandom()), address);
      wait_for(DRAINED, 0, 20000.0, "read across ring reset");
      set_latency(link_before, 2, 10);
      ring.noise_percent = 10;
    end

    // write live in the adapter of a link that is reset while the update waits
    for (int round = 0; round < 4; round++) begin
      logic [5:0] id = 6'($urandom());
      old0 = scoreboard.core_mask0;
      old1 = scoreboard.core_mask1;
      do begin
        new0 = random_mask();
        new1 = random_mask();
      end while (new0 == new1);
      address = moving_address(0, old0, old1, 2 + round % 2, new0, new1);
      set_latency(0, 2, 6);
      issue(1, id, address);
      wait_for(DRAINED, 0, 5000.0, "first write");
      set_latency(0, 400, 500);
      link_knobs[0].drain_answer_percent  = 0;
      link_knobs[0].drain_perform_percent = (round < 2) ? 100 : 0;
      link_knobs[0].drain_delay_min       = 200;
      link_knobs[0].drain_delay_max       = 300;
      issue(1, id, address);
      wait_for(TAKEN, 0, 5000.0, "live write");
      core_cycles(20);
      ring.write_masks(new0, new1);
      ring.write_register(8'h04, 1);
      issue(0, 6'($urandom()), address);
      phy_reset(0, 12);
      issue(0, 6'($urandom()), address);
      ring.wait_update(600);
      issue(0, 6'($urandom()), address);
      issue(1, id, address);
      issue(0, id, address);
      wait_for(DRAINED, 0, 20000.0, "reads after reset and mask change");
      wait_link_up(0, 5000.0);
      set_latency(0, 2, 10);
      link_knobs[0].drain_answer_percent  = 50;
      link_knobs[0].drain_perform_percent = 50;
      link_knobs[0].drain_delay_min       = 0;
      link_knobs[0].drain_delay_max       = 20;
    end

    // ring reset in mid-traffic, ring access in its first cycle after
    for (int round = 0; round < 2; round++) begin
      issue_random(requests / 8, 8);
      core_cycles($urandom_range(300, 100));
      ring.noise_percent = 0;
      ring_reset($urandom_range(12, 8));
      ring.probe_register(8'h02);
      ring.wait_update(400);
      ring.noise_percent = 10;
      wait_for(DRAINED, 0, 50000.0, "traffic across ring reset");
    end
    core_reset_meets_update();

    ring.apply_masks(DEFAULT_MASK0, DEFAULT_MASK1, 400);
    ring.noise_percent = 0;
    check_status(4'b0000, 0);
  endtask

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------

  task automatic fill_link_lines(int link, int count);
    logic [47:0] address;
    for (int i = 0; i < count; i++) begin
      address = address_on(link);
      issue(1, 6'($urandom()), address);
      issue(0, 6'($urandom()), address);
    end
  endtask

  task automatic test_core_reset();
    set_stress_knobs();
    ring.noise_percent = 0;
    fill_pool(32);

    // link 3 serves 16 reads, then phy1 goes idle while phy0 links stay busy
    for (int round = 0; round < 2; round++) begin
      fill_link_lines(3, 16);
      fill_link_lines(2, 5);
      wait_for(DRAINED, 0, 50000.0, "lines of links 2 and 3");
      for (int i = 0; i < 200; i++)
        issue(chance(50), 6'($urandom_range(7)), address_on($urandom_range(1)));
      core_cycles(150);
      set_latency(3, 150, 200);
      set_latency(2, 100, 120);
      issue(0, 6'($urandom()), address_on(3));
      issue(0, 6'($urandom()), address_on(2));
      core_reset($urandom_range(12, 6));
      request_queue.delete();
      issue(0, 6'($urandom()), address_on(3));
      present_next = 1;
      wait_for(READY, 0, 5000.0, "after core reset with phy1 idle");
      for (int i = 0; i < 4; i++) begin
        issue(0, 6'($urandom()), address_on(3));
        issue(0, 6'($urandom()), address_on(2));
      end
      issue_random(100, 8);
      wait_for(DRAINED, 0, 50000.0, "reads after core reset with phy1 idle");
      set_latency(3, 20, 80);
      set_latency(2, 1, 4);
    end

    // idle and gated everywhere, then core reset, then a read on each link
    for (int link = 0; link < LINKS; link++) begin
      fill_link_lines(link, 16);
      wait_for(DRAINED, 0, 50000.0, "sixteen requests before idle reset");
      core_cycles(300);
      set_latency(link, 200, 220);
      core_reset(8);
      issue(0, 6'($urandom()), address_on(link));
      present_next = 1;
      wait_for(DRAINED, 0, 50000.0, "read after idle core reset");
      set_latency(link, 2, 12);
    end

    // adapters still answer old requests while the core restarts
    for (int round = 0; round < 3; round++) begin
      for (int link = 0; link < LINKS; link++) begin
        set_latency(link, 60, 200);
        link_knobs[link].drain_answer_percent = 100;
        link_knobs[link].drain_delay_min      = 20;
        link_knobs[link].drain_delay_max      = 200;
      end
      issue_random(300, 8);
      core_cycles($urandom_range(300, 120));
      core_reset($urandom_range(10, 5));
      request_queue.delete();
      for (int link = 0; link < LINKS; link++) begin
        set_latency(link, 2, 30);
        link_knobs[link].drain_answer_percent = 50;
      end
      issue_random(200, 8);
      wait_for(DRAINED, 0, 50000.0, "traffic after core reset");
    end

    // core reset loads the mask registers as they stand, written but never applied
    for (int round = 0; round < 2; round++) begin
      logic [41:0] new0, new1;
      do begin
        new0 = random_mask();
        new1 = random_mask();
      end while (new0 == new1);
      if (round == 1)
        ring.apply_masks(new0 ^ 42'h1, new1 ^ 42'h2, 400);
      ring.write_masks(new0, new1);
      issue_random(100, 8);
      core_cycles($urandom_range(150, 20));
      core_reset(8);
      issue_random(200, 8);
      present_next = 1;
      wait_for(DRAINED, 0, 50000.0, "traffic on reloaded masks");
      ring.wait_update(100);
    end
    ring.apply_masks(DEFAULT_MASK0, DEFAULT_MASK1, 400);

    // core reset at random points of random traffic
    for (int round = 0; round < 4; round++) begin
      issue_random(200, 8);
      core_cycles($urandom_range(250, 20));
      core_reset($urandom_range(8, 4));
      issue_random(50, 8);
      wait_for(DRAINED, 0, 50000.0, "random core reset");
    end
    status_during_core_reset();

    check_status(4'b0000, 0);
  endtask

  // ---------------------------------------------------------------------------
  // PHY resets
  // ---------------------------------------------------------------------------

  task automatic test_phy_reset();
    logic [47:0] address;

    set_stress_knobs();
    ring.noise_percent = 0;
    fill_pool(32);

    // read half received when phy0 resets
    for (int round = 0; round < 3; round++) begin
      int link = round % 2;
      fill_link_lines(link, 5 + round * 4);
      wait_for(DRAINED, 0, 20000.0, "reads before half-received read");
      link_knobs[link].gap_percent        = 0;
      link_knobs[link].pause_after_flits  = 4;
      link_knobs[link].drain_answer_percent = 50;
      issue(0, 6'($urandom()), address_on(link));
      wait_for(PAUSED, link, 5000.0, "pause point");
      core_cycles(10);
      phy_reset(0, 10);
      issue(0, 6'($urandom()), address_on(link));
      present_next = 1;
      wait_link_up(link, 5000.0);
      fill_link_lines(link, 6);
      fill_link_lines(1 - link, 4);
      wait_for(DRAINED, 0, 20000.0, "reads after half-received read");
      link_knobs[link].gap_percent = 20;
    end

    // responses still in the adapters when phy0 and phy1 reset
    for (int phy = 0; phy < 2; phy++) begin
      for (int link = 2 * phy; link < 2 * phy + 2; link++) begin
        set_latency(link, 60, 150);
        link_knobs[link].drain_answer_percent = 100;
        link_knobs[link].drain_delay_min      = 10;
        link_knobs[link].drain_delay_max      = 100;
      end
      for (int i = 0; i < 30; i++)
        issue(chance(50), 6'($urandom_range(7)), address_on(2 * phy + $urandom_range(1)));
      issue_random(40, 8);
      core_cycles(100);
      phy_reset(phy, 12);
      issue(0, 6'($urandom()), address_on(2 * phy));
      present_next = 1;
      wait_link_up(2 * phy, 5000.0);
      wait_link_up(2 * phy + 1, 5000.0);
      for (int link = 2 * phy; link < 2 * phy + 2; link++) begin
        set_latency(link, 2, 20);
        link_knobs[link].drain_answer_percent = 50;
        fill_link_lines(link, 8);
      end
      wait_for(DRAINED, 0, 30000.0, "reads after reset with responses in flight");
    end

    // reset edge swept across requests passing the pipeline
    for (int offset = 0; offset < 12; offset++) begin
      logic [47:0] addresses [4];
      for (int i = 0; i < 4; i++)
        addresses[i] = address_on(offset % 2);
      set_latency(0, 1, 3);
      set_latency(1, 1, 3);
      link_knobs[0].tx_ready_percent = 100;
      link_knobs[1].tx_ready_percent = 100;
      req_gap_percent = 0;
      clear_phase();
      for (int i = 0; i < 4; i++) begin
        issue(1, 6'(i), addresses[i]);
        issue(0, 6'(i + 8), addresses[i]);
      end
      wait (phase_accepts > 0);
      repeat (offset) @(negedge core_clk);
      phy_reset(0, 8);
      wait_link_up(0, 5000.0);
      wait_link_up(1, 5000.0);
      for (int i = 0; i < 4; i++) begin
        issue(0, 6'(i), addresses[i]);
        issue(1, 6'(i), addresses[i]);
        issue(0, 6'(i + 8), addresses[i]);
      end
      wait_for(DRAINED, 0, 20000.0, "reads after swept reset");
    end
    req_gap_percent = 10;
    link_knobs[0].tx_ready_percent = 70;
    link_knobs[1].tx_ready_percent = 70;

    // steady traffic to each link, one request every second cycle, across its PHY reset
    for (int link = 0; link < LINKS; link++) begin
      realtime start;
      set_latency(link, 4, 12);
      req_gap_percent = 0;
      req_spacing     = 2;
      for (int i = 0; i < 400; i++)
        issue(chance(50), 6'($urandom_range(15)), address_on(link));
      core_cycles($urandom_range(300, 150));
      phy_reset(link / 2, 10);
      start = $realtime;
      wait_link_up(link, 2000.0);
      note($sformatf("lnk%0d_up back %0.1f ns after its PHY reset ended, %0d requests still queued",
                     link, $realtime - start, request_queue.size()));
      wait_for(DRAINED, 0, 50000.0, "steady traffic across a PHY reset");
    end
    req_spacing     = 0;
    req_gap_percent = 10;

    // protocol errors and the resets that clear them
    wait_for(DRAINED, 0, 5000.0, "before protocol errors");
    link_knobs[3].inject_bad_header = 1;
    link_knobs[0].inject_bad_header = 1;
    core_cycles(50);
    check_status(4'b1001, 0);
    link_knobs[1].inject_bad_header = 1;
    link_knobs[2].inject_bad_header = 1;
    core_cycles(50);
    check_status(4'b1111, 0);
    for (int link = 0; link < LINKS; link++)
      fill_link_lines(link, 2);
    wait_for(DRAINED, 0, 5000.0, "traffic after protocol errors");
    phy_reset(1, 10);
    wait_all_up(5000.0);
    check_status(4'b0011, 0);
    core_reset(8);
    wait_for(READY, 0, 5000.0, "after core reset clearing errors");
    check_status(4'b0000, 0);

    // from the idle, gated state
    for (int phy = 0; phy < 2; phy++) begin
      fill_link_lines(2 * phy, 16);
      wait_for(DRAINED, 0, 20000.0, "sixteen requests before idle reset");
      core_cycles(300);
      set_latency(2 * phy, 200, 220);
      address = address_on(2 * phy);
      phy_reset(phy, 10);
      issue(0, 6'($urandom()), address);
      present_next = 1;
      wait_for(DRAINED, 0, 20000.0, "read after idle phy reset");
      wait_link_up(2 * phy, 5000.0);
      issue(0, 6'($urandom()), address);
      wait_for(DRAINED, 0, 20000.0, "second read after idle phy reset");
      set_latency(2 * phy, 2, 12);
    end

    // PHY resets at random points of random traffic
    for (int round = 0; round < 6; round++) begin
      issue_random(150, 8);
      core_cycles($urandom_range(200, 10));
      phy_reset_ns(round % 2, random_phy_low_ns(16.0));
      issue_random(30, 8);
      present_next = 1;
      wait_for(DRAINED, 0, 50000.0, "random phy reset");
    end
    sweep_short_reset_at_drain();
    wait_all_up(5000.0);
    check_status(4'b0000, 0);
  endtask

  // ---------------------------------------------------------------------------
  // Every reset, each alone, at random in random traffic
  // ---------------------------------------------------------------------------

  task automatic test_resets();
    set_stress_knobs();
    ring.noise_percent = 5;
    fill_pool(32);
    for (int round = 0; round < 16; round++) begin
      int kind = $urandom_range(4);
      issue_random(requests / 16, 8);
      core_cycles($urandom_range(300, 20));
      case (kind)
        0: begin
          core_reset($urandom_range(12, 4));
          issue_random(20, 8);
        end
        1, 2: begin
          phy_reset_ns(kind - 1, random_phy_low_ns(20.0));
          issue_random(20, 8);
          present_next = 1;
        end
        3: begin
          ring.noise_percent = 0;
          ring_reset($urandom_range(12, 8));
          ring.probe_register(8'h00);
          ring.wait_update(400);
          ring.noise_percent = 5;
        end
        default: begin
          ring.apply_masks(random_mask(), random_mask(), 400);
        end
      endcase
      wait_for(DRAINED, 0, 50000.0, $sformatf("reset round %0d", round));
      wait_all_up(5000.0);
    end
    ring.noise_percent = 0;
    check_status(4'b0000, 0);
  endtask

  // ---------------------------------------------------------------------------
  // Sustained workload
  // ---------------------------------------------------------------------------

  // Events per 1000 core cycles, from the first event to the last; the bridge
  // takes one request and returns one beat per core cycle
  function automatic void check_rate(string measure, string what, int count, int first, int last,
                                     bit figure);
    int cycles = last - first + 1;
    int rate;
    if (count == 0) begin
      fail($sformatf("no %s to measure %s", what, measure));
      return;
    end
    rate = (count * 1000 + cycles / 2) / cycles;
    if (figure)
      $display("FIGURE %s %0d", measure, rate);
    note($sformatf("%s %0d: %0d %s in %0d core cycles", measure, rate, count, what, cycles));
    if (rate < 1000)
      fail($sformatf("%s %0d, below one per core cycle", measure, rate));
  endfunction

  task automatic test_workload();
    int lines = requests / 4;
    int reads = requests / 4;

    set_quiet_knobs();
    ring.apply_masks(DEFAULT_MASK0, DEFAULT_MASK1, 100);
    core_cycles(20);

    // Window of the power check's full load
    $display("FIGURE load_start_ns %0d", longint'($realtime));

    // full-rate writes, four lines on four links in turn
    for (int i = 0; i < lines * 4; i++) begin
      int line = (i / 16) * 4 + i % 4;
      int beat = (i / 4) % 4;
      issue(1, 6'(line % IDS), spread_line(line, line % 4) | 48'(beat * 16));
    end
    clear_phase();
    wait_for(DRAINED, 0, 100000.0, "write phase");
    check_rate("req_per_kcycle", "requests", phase_accepts, phase_first_accept, phase_last_accept, 1);

    // full-rate reads of the written lines
    for (int i = 0; i < reads; i++) begin
      int line = i % lines;
      issue(0, 6'(line % IDS), spread_line(line, line % 4));
    end
    clear_phase();
    wait_for(DRAINED, 0, 100000.0, "read phase");
    check_rate("beat_per_kcycle", "read beats", phase_beats, phase_first_beat, phase_last_beat, 1);
    $display("FIGURE load_end_ns %0d", longint'($realtime));

    check_status(4'b0000, 1);
    $display("FIGURE cycles %0d", core_cycle);
  endtask

  // ---------------------------------------------------------------------------
  // Idle
  // ---------------------------------------------------------------------------

  task automatic test_idle();
    realtime quiet_ns       = 10000.0;

    // Seven core cycles to the TX FIFO, then up to five PHY cycles through the FIFO
    // crossing and flit register, plus the half cycles at which the bench samples
    realtime issue_limit_ns = 7.0 * core_period_ns + 5.0 * 1.0 + 0.5 * core_period_ns + 0.5;
    void'($value$plusargs("idle_ns=%f", quiet_ns));

    set_quiet_knobs();
    ring.apply_masks(DEFAULT_MASK0, DEFAULT_MASK1, 100);
    check_mask_registers();
    check_status(4'b0000, 1);

    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    #(quiet_ns);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));

    // each link alone after the quiet spell, a write and then a read
    for (int link = 0; link < LINKS; link++) begin
      issue(1, 6'(link), address_on(link));
      wait_for(DRAINED, 0, 5000.0, "write after idle");
      core_cycles(200);
      issue(0, 6'(link), address_on(link));
      wait_for(DRAINED, 0, 5000.0, "read after idle");
      note($sformatf("read on link %0d reached the adapter %0.3f ns after acceptance", link,
                     scoreboard.last_read_issue));
      if (scoreboard.last_read_issue > issue_limit_ns)
        fail($sformatf("read on link %0d took %0.3f ns from acceptance to the link, limit %0.3f ns",
                       link, scoreboard.last_read_issue, issue_limit_ns));
      core_cycles(200);
    end

    // requests wait in one quiet link's TX FIFO while its adapter holds tx_ready low
    for (int link = 0; link < LINKS; link++) begin
      link_knobs[link].tx_ready_percent = 0;
      for (int i = 0; i < 12; i++)
        issue(1, 6'(i), address_on(link));
      core_cycles(300);
      link_knobs[link].tx_ready_percent = 100;
      wait_for(DRAINED, 0, 5000.0, "writes held by tx_ready");
      core_cycles(100);
      fill_link_lines(link, 12);
      wait_for(DRAINED, 0, 5000.0, "requests after tx_ready returned");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Directed timing cases
  // ---------------------------------------------------------------------------

  // Wake-up and choice close in one cycle, so one ID alternating over the
  // links is acknowledged once per core cycle
  task automatic check_alternating_rate();
    logic [5:0] id = 6'($urandom());
    for (int link = 0; link < LINKS; link++)
      set_latency(link, 2, 2);
    for (int i = 0; i < 400; i++)
      issue(1, id, address_on(i % LINKS));
    clear_phase();
    wait_for(DRAINED, 0, 20000.0, "one ID alternating over the links");
    check_rate("ack_per_kcycle", "acknowledges of one ID", phase_acks, phase_first_ack,
               phase_last_ack, 0);
  endtask

  // Falling edge of core_clk at a given phase of the PHY clocks, so that a
  // round trip through a link takes the same number of core cycles each time
  task automatic align_to_phy(real phase_ns);
    real phase;
    do begin
      @(negedge core_clk);
      phase = $realtime - $floor($realtime);
    end while (phase < phase_ns || phase >= phase_ns + 0.06);
  endtask

  // The only earlier request of an ID, on another link, completes in any
  // cycle from before the next request's S2 to after it
  task automatic sweep_completion_meeting();
    for (int link = 0; link < LINKS; link++)
      set_latency(link, 1, 1);
    for (int write = 0; write < 2; write++)
      for (int link = 0; link < LINKS; link++)
        for (int phase = 0; phase < 2; phase++)
          for (int spacing = 1; spacing <= 40; spacing++) begin
            logic [5:0] id = 6'($urandom());
            align_to_phy(0.5 * phase);
            req_spacing = spacing;
            issue(write, id, address_on(link));
            issue(chance(50), id, address_on((link + 1 + $urandom_range(2)) % LINKS));
            wait_for(DRAINED, 0, 2000.0, "request meeting the completion of its predecessor");
          end
    req_spacing = 0;
  endtask

  // A lone request for link 3 is swept across the cycle in which the
  // recovering link starts to hold requests. rsp_ready is held low with the
  // output FIFO full of link 0 beats, so its error beat cannot leave early.
  task automatic sweep_recovery_request();
    for (int link = 0; link < LINKS; link++) begin
      set_latency(link, 2, 4);
      link_knobs[link].drain_delay_min = 0;
      link_knobs[link].drain_delay_max = 0;
    end
    for (int round = 0; round < 32; round++) begin
      logic [47:0] address = address_on(3);
      rsp_ready_percent = 0;
      issue(0, 6'($urandom()), address_on(0));
      issue(0, 6'($urandom()), address_on(0));
      wait_for(TAKEN, 0, 2000.0, "reads that fill the output FIFO");
      wait_for(ANSWERED, 0, 2000.0, "reads that fill the output FIFO");
      core_cycles(12);
      phy_reset(1, 10);
      core_cycles(round % 16);
      issue(chance(50), 6'($urandom()), address);
      present_next = 1;
      core_cycles(40);
      rsp_ready_percent = 100;
      wait_for(DRAINED, 0, 3000.0, "request for a recovering link");
      wait_link_up(2, 3000.0);
      wait_link_up(3, 3000.0);
      issue(1, 6'($urandom()), address);
      issue(0, 6'($urandom()), address);
      wait_for(DRAINED, 0, 3000.0, "requests after the link recovered");
    end
  endtask

  // A lone request for link 3 is issued in each cycle around the one in which
  // the link starts to hold requests with the refusal of its stale enable
  // already gone, so that its issue meets the raise. The adapter drains for 32
  // cycles after lnk3_up falls, which holds lnk3_idle low until well after
  // that refusal has cleared. The error beat waits behind a full output FIFO
  // until the link is up again, as in the sweep above.
  task automatic sweep_issue_at_raise();
    for (int link = 0; link < LINKS; link++)
      set_latency(link, 2, 4);
    link_knobs[3].drain_delay_min = 32;
    link_knobs[3].drain_delay_max = 32;
    for (int phase = 0; phase < 2; phase++)
      for (int offset = 10; offset < 30; offset++) begin
        logic [47:0] address = address_on(3);
        rsp_ready_percent = 0;
        issue(0, 6'($urandom()), address_on(0));
        issue(0, 6'($urandom()), address_on(0));
        wait_for(TAKEN, 0, 2000.0, "reads that fill the output FIFO");
        wait_for(ANSWERED, 0, 2000.0, "reads that fill the output FIFO");
        core_cycles(12);
        align_to_phy(0.5 * phase);
        phy_reset(1, 10);
        core_cycles(offset);
        issue(phase, 6'($urandom()), address);
        present_next = 1;
        core_cycles(40);
        rsp_ready_percent = 100;
        wait_for(DRAINED, 0, 3000.0, "request issued as its link is raised");
        wait_link_up(2, 3000.0);
        wait_link_up(3, 3000.0);
        fill_link_lines(3, 2);
        issue(0, 6'($urandom()), address);
        wait_for(DRAINED, 0, 3000.0, "requests after the raise");
      end
    link_knobs[3].drain_delay_min = 0;
    link_knobs[3].drain_delay_max = 0;
  endtask

  // A second reset of phy1 lands in each cycle of the recovery from the first,
  // including the cycles in which links 2 and 3 are being raised
  task automatic sweep_second_phy_reset();
    for (int offset = 0; offset < 24; offset++) begin
      issue(chance(50), 6'($urandom()), address_on(2 + offset % 2));
      phy_reset(1, 10);
      core_cycles(offset);
      phy_reset(1, 10);
      issue(chance(50), 6'($urandom()), address_on(3 - offset % 2));
      present_next = 1;
      wait_link_up(2, 3000.0);
      wait_link_up(3, 3000.0);
      fill_link_lines(2, 2);
      fill_link_lines(3, 2);
      wait_for(DRAINED, 0, 3000.0, "requests after a second PHY reset");
    end
  endtask

  // Every 17th request goes to slow link 3, so the order queue stays full and
  // its oldest entry stops retirement at a position that moves by 17 each
  // time, while the entries behind it on the fast links complete
  task automatic fill_queue_behind_slow_link();
    for (int link = 0; link < LINKS - 1; link++)
      set_latency(link, 1, 2);
    set_latency(3, 300, 300);
    for (int i = 0; i < 17 * 192; i++) begin
      int link = (i % 17 == 0) ? 3 : $urandom_range(2);
      issue(chance(25) ? 0 : 1, 6'(link * 16 + $urandom_range(15)), address_on(link));
    end
    wait_for(DRAINED, 0, 40000.0, "order queue full behind a slow link");
  endtask

  // After a core reset with every adapter idle, the two links of one PHY
  // pass the same steps on the same clock, so they come up together. The
  // adapter of link 1 then holds lnk1_tx_ready low while writes for link 1
  // arrive: its transmit FIFO takes exactly its depth, S1 and the skid
  // buffer hold three more, and one header waits at the port.
  task automatic check_links_after_core_reset();
    realtime up_ns [LINKS];
    int      taken;

    wait_for(DRAINED, 0, 5000.0, "before the core reset");
    core_cycles(100);
    core_reset(8);
    up_ns = '{default: 0.0};
    while (up_ns[0] == 0.0 || up_ns[1] == 0.0 || up_ns[2] == 0.0 || up_ns[3] == 0.0) begin
      @(negedge phy0_clk or negedge phy1_clk);
      for (int link = 0; link < LINKS; link++)
        if (up_ns[link] == 0.0 && link_up[link] === 1'b1)
          up_ns[link] = $realtime;
    end
    for (int link = 0; link < LINKS; link += 2)
      if (up_ns[link + 1] - up_ns[link] > 1.01 || up_ns[link] - up_ns[link + 1] > 1.01)
        fail($sformatf("after a core reset lnk%0d_up rose at %0.3f ns and lnk%0d_up at %0.3f ns",
                       link, up_ns[link], link + 1, up_ns[link + 1]));
    wait_for(READY, 0, 5000.0, "after the core reset");

    link_knobs[1].tx_ready_percent = 0;
    taken = link_status[1].taken;
    clear_phase();
    for (int i = 0; i < TX_FIFO_DEPTH + 8; i++)
      issue(1, 6'($urandom()), address_on(1));
    core_cycles(100);
    if (phase_accepts != TX_FIFO_DEPTH + AHEAD_OF_QUEUE)
      fail($sformatf("%0d writes for link 1 taken while lnk1_tx_ready was low, expected %0d",
                     phase_accepts, TX_FIFO_DEPTH + AHEAD_OF_QUEUE));
    if (tx_valid[1] !== 1'b1 || link_status[1].taken != taken)
      fail($sformatf("lnk1_tx_valid %b with %0d requests taken while lnk1_tx_ready was low",
                     tx_valid[1], link_status[1].taken - taken));
    link_knobs[1].tx_ready_percent = 100;
    wait_for(DRAINED, 0, 5000.0, "writes held by lnk1_tx_ready");
  endtask

  // A lone read for each link meets the response to an earlier write or
  // read on a link of the same PHY, which the adapter latency moves one
  // phyP_clk cycle at a time from before the read's header flit to after
  // it. The header is due at the third phyP_clk edge after the transmit FIFO
  // write whenever a link of that PHY took a flit at one of the three edges
  // before, and at the fourth at the latest. A write acknowledge taken three
  // edges before, with nothing after it, is the case that only the PHY
  // gate's look-ahead covers, and each link must meet it. The adapters send
  // no protocol-error header here, so every flit on an up link counts.
  task automatic sweep_request_latency();
    int judged = 0, third = 0, fourth = 0;
    int woken [LINKS] = '{default: 0};

    record_edges = 1;
    fork
      record_core_edges();
      record_phy_edges(0);
      record_phy_edges(1);
    join_none
    for (int write = 1; write >= 0; write--)
      for (int link = 0; link < LINKS; link++)
        for (int other = 0; other < 2; other++)
          for (int phase = 0; phase < 4; phase++)
            for (int latency = 1; latency <= 9; latency++) begin
              int         answer_link = link ^ other;
              int         phy         = link / 2;
              int         write_edge, first, rise;
              realtime    write_ns;
              bit         taken [3];
              ilb_request read;

              clear_edges();
              set_latency(answer_link, latency, latency);
              set_latency(link ^ 1 ^ other, 8, 16);
              align_to_phy(0.1 + 0.25 * phase);
              recent.delete();
              req_spacing = 10;
              issue(write, 6'(2 * link), address_on(answer_link));
              issue(0, 6'(2 * link + 1), address_on(link));
              wait_for(DRAINED, 0, 2000.0, "read meeting a response");
              req_spacing = 0;
              read = recent[1];

              // transfer edge, then the edge that writes the transmit FIFO
              write_edge = -1;
              foreach (core_edge_ns[i])
                if (core_edge_ns[i] < read.accept_time)
                  write_edge = i + 6;
              if (write_edge < 6 || write_edge >= core_edge_ns.size()) begin
                fail("core_clk edges of the read's transfer not recorded");
                continue;
              end
              write_ns = core_edge_ns[write_edge];

              // The Interface leaves out phases with a phyP_clk edge within
              // 0.3 ns after the write, since that edge may miss the pointer.
              first = -1;
              foreach (phy_edge_ns[phy][i])
                if (first < 0 && phy_edge_ns[phy][i] > write_ns)
                  first = i;
              if (first < 1 || phy_edge_ns[phy][first] - write_ns < 0.3)
                continue;

              rise = -1;
              for (int i = first; i < tx_valid_after[link].size() && rise < 0; i++)
                if (tx_valid_after[link][i])
                  rise = i - first + 1;
              if (tx_valid_after[link][first - 1])
                fail($sformatf("lnk%0d_tx_valid high before the read was written", link));

              for (int i = 0; i < 3; i++)
                taken[i] = phy_flit_taken[phy][first - 1 + i];
              if (trace)
                note($sformatf("link %0d: %s response of link %0d at latency %0d, flits taken %b%b%b, header at edge %0d",
                               link, write ? "write" : "read", answer_link, latency, taken[0], taken[1],
                               taken[2], rise));
              judged++;
              if (rise == 3)
                third++;
              else if (rise == 4)
                fourth++;
              else
                fail($sformatf("lnk%0d_tx_valid rose at phy%0d_clk edge %0d after the transmit FIFO write, expected the third or fourth",
                               link, phy, rise));
              if ((taken[0] || taken[1] || taken[2]) && rise != 3)
                fail($sformatf("lnk%0d_tx_valid rose at phy%0d_clk edge %0d after the transmit FIFO write with a flit taken %0d edges before edge 3",
                               link, phy, rise, taken[2] ? 1 : taken[1] ? 2 : 3));
              if (write && taken[0] && !taken[1] && !taken[2])
                woken[answer_link]++;
            end
    record_edges = 0;
    clear_edges();
    for (int link = 0; link < LINKS; link++)
      set_latency(link, 8, 16);
    note($sformatf("request latency: %0d reads judged, %0d headers at edge 3, %0d at edge 4, acknowledges three edges before %p",
                   judged, third, fourth, woken));
    if (fourth == 0)
      fail("the request latency sweep met no idle PHY");
    foreach (woken[link])
      if (woken[link] == 0)
        fail($sformatf("the request latency sweep met no acknowledge of link %0d three edges before a header", link));
  endtask

  // Shortest PHY reset pulse of the Interface, section 7.1
  localparam realtime PHY_RESET_MIN_NS = 4.71;

  // Starts at once, so the pulse can begin and end at any phase of phyP_clk
  task automatic phy_reset_ns(int phy, realtime low_ns);
    assert_phy_reset(phy);
    #(low_ns);
    release_phy_reset(phy);
  endtask

  function automatic realtime random_phy_low_ns(realtime longest_ns);
    return PHY_RESET_MIN_NS + (longest_ns - PHY_RESET_MIN_NS) * $urandom_range(1000) / 1000.0;
  endfunction

  // Link 2 stays in recovery after a reset of phy1, because its error beats
  // for one ID wait behind a read of that ID that adapter 0 holds. Once
  // adapter 0 answers, a short second reset of phy1, 4.71 ns to 5.92 ns
  // long, is swept in steps of 0.1 ns across the moment at which link 2
  // drains. Link 2 must then come up and serve every later request normally.
  task automatic sweep_short_reset_at_drain();
    int tries = 0;

    set_quiet_knobs();
    for (int link = 0; link < LINKS; link++)
      set_latency(link, 4, 40);
    link_knobs[2].drain_answer_percent = 0;
    link_knobs[2].drain_delay_min      = 0;
    link_knobs[2].drain_delay_max      = 0;
    wait_for(DRAINED, 0, 20000.0, "before the short resets at the drain");

    for (int attempt = 0; attempt < 250; attempt++) begin
      realtime    delay_ns = 0.1 * attempt;
      realtime    low_ns   = PHY_RESET_MIN_NS + 0.11 * (attempt % 12);
      logic [5:0] id       = 6'($urandom());
      string      where    = $sformatf("phy1 reset of %0.2f ns, %0.2f ns after link 0 answered",
                                       low_ns, delay_ns);
      ilb_request held, last_ahead, last_other;
      int         errors;
      tries++;

      // read held by adapter 0, then its ID on link 2 and other IDs on link 3
      set_latency(2, 2000, 2000);
      link_knobs[0].pause_after_flits = 7;
      issue(0, id, address_on(0));
      for (int i = 0; i < 3; i++)
        issue(chance(50), id, address_on(2));
      for (int i = 0; i < 3; i++)
        issue(chance(50), 6'(id + 1 + i), address_on(3));
      wait_for(TAKEN, 0, 2000.0, where);
      held       = recent[recent.size() - 7];
      last_ahead = recent[recent.size() - 4];
      last_other = recent[recent.size() - 1];
      wait_for(PAUSED, 0, 2000.0, where);
      wait_until_sent(last_ahead, where);
      wait_until_sent(last_other, where);

      // link 3 recovers, link 2 waits for the held read
      phy_reset(1, 12);
      set_latency(2, 4, 40);
      wait_link_up(3, 2000.0);
      if (link_up[2] !== 1'b0 || held.answered) begin
        fail($sformatf("%s: lnk2_up rose before link 0 answered, the case was not reached", where));
        break;
      end

      // The answer is set on a phy0_clk falling edge, so the poll looks
      // just after each one to time the second reset from it.
      link_knobs[0].release_pause = 1;
      for (int cycles = 0; !held.answered && cycles < 2000; cycles++) begin
        @(negedge phy0_clk);
        #0.01;
      end
      if (!held.answered) begin
        fail($sformatf("%s: adapter 0 never answered the held read", where));
        break;
      end
      if (held.answered_time + delay_ns > $realtime)
        #(held.answered_time + delay_ns - $realtime);
      phy_reset_ns(1, low_ns);

      wait_link_up(2, 3000.0);
      wait_link_up(3, 3000.0);
      wait_for(DRAINED, 0, 5000.0, where);

      // service on link 2 once it is up
      errors = scoreboard.errors_total;
      issue(1, 6'($urandom()), address_on(2));
      issue(0, 6'($urandom()), address_on(2));
      wait_for(DRAINED, 0, 5000.0, where);
      if (scoreboard.errors_total != errors) begin
        fail($sformatf("%s: lnk2_up is high, but %0d of 2 requests to link 2 got error beats",
                       where, scoreboard.errors_total - errors));
        phy_reset(1, 10);
        wait_link_up(2, 3000.0);
        wait_link_up(3, 3000.0);
        break;
      end
    end

    restore_drain(2);
    note($sformatf("short phy1 resets at the drain of link 2: %0d tries", tries));
  endtask

  // Adapters of the links in links present headers of one kind at every
  // edge while their links are down and idle, up to the edge at which
  // lnkN_up rises, across a reset of phy or, with phy at -1, a core reset
  task automatic down_headers_across_reset(logic [1:0] kind, int phy, bit [3:0] links,
                                           string where);
    int rises [LINKS];

    wait_for(DRAINED, 0, 5000.0, where);
    for (int link = 0; link < LINKS; link++) begin
      rises[link] = link_status[link].rise_headers;
      if (links[link])
        link_knobs[link].down_header_kind = kind;
    end
    if (phy < 0) begin
      core_reset(8);
      wait_for(READY, 0, 5000.0, where);
    end else
      phy_reset(phy, 10);
    wait_all_up(3000.0);

    // the adapters see lnkN_up on the falling edge after the rise
    core_cycles(4);
    for (int link = 0; link < LINKS; link++)
      if (links[link]) begin
        link_knobs[link].down_header_kind = -1;
        if (link_status[link].rise_headers == rises[link])
          fail($sformatf("%s: no header at the edge at which lnk%0d_up rose, the case was not reached",
                         where, link));
      end
  endtask

  // The adapter holds each write for 100 cycles, so an acknowledge that the
  // bridge counted while the link was down would leave first
  task automatic writes_after_down_acknowledges(bit [3:0] links, string where);
    ilb_request writes [$];
    bit         early = 0;

    for (int link = 0; link < LINKS; link++)
      if (links[link]) begin
        set_latency(link, 100, 100);
        issue(1, 6'(link * 16 + $urandom_range(15)), address_on(link));
      end
    wait_for(TAKEN, 0, 2000.0, where);
    for (int i = $countones(links); i > 0; i--)
      writes.push_back(recent[recent.size() - i]);
    for (int cycles = 0; cycles < 2000; cycles++) begin
      bit waiting_answer = 0;
      foreach (writes[i]) begin
        if (writes[i].responded && !writes[i].answered && !early) begin
          fail($sformatf("%s: write to link %0d acknowledged before its adapter answered",
                         where, $clog2(writes[i].allowed)));
          early = 1;
        end
        waiting_answer |= !writes[i].answered;
      end
      if (!waiting_answer)
        break;
      @(negedge core_clk);
    end
    wait_for(DRAINED, 0, 5000.0, where);
    for (int link = 0; link < LINKS; link++)
      if (links[link])
        set_latency(link, 8, 16);
  endtask

  // Protocol-error headers and write acknowledges presented while a link is
  // down, after a PHY reset and after a core reset
  task automatic check_headers_while_down();
    for (int reset = 0; reset < 3; reset++) begin
      int       phy   = reset < 2 ? reset : -1;
      bit [3:0] links = reset == 0 ? 4'b0011 : reset == 1 ? 4'b1100 : 4'b1111;
      string    name  = reset < 2 ? $sformatf("phy%0d", reset) : "core";

      down_headers_across_reset(reset == 1 ? 2'b11 : 2'b00, phy, links,
                                $sformatf("protocol-error headers while down across a %s reset", name));
      check_flags(4'b0000, $sformatf("protocol-error headers while down across a %s reset", name));

      down_headers_across_reset(2'b10, phy, links,
                                $sformatf("write acknowledges while down across a %s reset", name));
      writes_after_down_acknowledges(links,
                                     $sformatf("write acknowledges while down across a %s reset", name));
    end

    down_headers_across_reset(2'b11, -1, 4'b1111, "protocol-error headers of kind 11 across a core reset");
    check_flags(4'b0000, "protocol-error headers of kind 11 across a core reset");
  endtask

  // Adapter 1 holds a read header at its port while a hash-mask update is
  // made pending, and takes it at an edge near the one at which a phy0 reset
  // drops lnk1_up, at best at that edge while lnk1_idle is still high there.
  // Its drain then keeps lnk1_idle low for 600 cycles, and the update must
  // stay pending until lnk1_idle is high again.
  task automatic update_after_idle_at_fall();
    int at_fall = 0;

    set_latency(1, 4, 40);
    link_knobs[1].drain_answer_percent = 0;
    link_knobs[1].drain_delay_min      = 600;
    link_knobs[1].drain_delay_max      = 600;
    for (int round = 0; round < 16; round++) begin
      int          edges = round % 4;
      realtime     phase = 0.1 + 0.3 * (round / 4);
      realtime     start;
      logic [31:0] value;
      string       where = $sformatf("update pending across a phy0 reset, read taken %0d edges after the pin, phase %0.1f ns",
                                     edges, phase);
      int          taken  = link_status[1].taken_at_fall;

      wait_for(DRAINED, 0, 5000.0, where);
      if (ring.pending_state != 0)
        ring.wait_update(400);
      link_knobs[1].tx_ready_percent = 0;
      core_cycles(4);
      issue(0, 6'($urandom()), address_on(1));
      wait_for(TAKEN, 0, 2000.0, where);
      while (tx_valid[1] !== 1'b1)
        @(negedge phy0_clk);
      ring.write_register(8'h04, 1);

      // The knob is set just after a falling edge, so tx_ready rises at the next one.
      @(negedge phy0_clk);
      #(phase);
      start = $realtime;
      assert_phy_reset(0);
      repeat (edges) @(negedge phy0_clk);
      #0.01;
      link_knobs[1].tx_ready_percent = 100;
      #(start + 10.0 - $realtime);
      release_phy_reset(0);
      at_fall += link_status[1].taken_at_fall - taken;

      while (link_idle[1] !== 1'b1) begin
        ring.read_register(8'h04, value);
        if (!value[0] && link_idle[1] !== 1'b1) begin
          fail($sformatf("%s: update applied while lnk1_idle was still low after lnk1_up fell", where));
          break;
        end
      end
      ring.wait_update(400);
      wait_all_up(3000.0);
    end
    restore_drain(1);
    note($sformatf("update pending across a phy0 reset: %0d of 16 reads taken at the edge at which lnk1_up fell",
                   at_fall));
    if (at_fall == 0)
      fail("no read was taken at the edge at which lnk1_up fell, the case was not reached");
  endtask

  task automatic test_directed();
    set_quiet_knobs();
    check_alternating_rate();
    sweep_completion_meeting();
    sweep_recovery_request();
    sweep_issue_at_raise();
    sweep_second_phy_reset();
    check_headers_while_down();
    fill_queue_behind_slow_link();
    check_links_after_core_reset();
    sweep_request_latency();
    update_after_idle_at_fall();
    check_status(4'b0000, 0);
  endtask

  // ===========================================================================
  // Protocol-error clear
  // ===========================================================================

  localparam logic [7:0] ERROR_CLEAR = 8'h09;

  typedef enum {RESET_CORE, RESET_PHY0, RESET_PHY1, RESET_RING} reset_kind_t;

  // Each header goes out once its adapter has no response flit to send
  task automatic send_bad_headers(bit [3:0] links);
    for (int link = 0; link < LINKS; link++)
      if (links[link])
        link_knobs[link].inject_bad_header = 1;
    for (int link = 0; link < LINKS; link++)
      wait_for(HEADER, link, 5000.0, $sformatf("protocol-error header on link %0d", link));
  endtask

  task automatic clear_errors(bit [3:0] links);
    ring.write_register(ERROR_CLEAR, 32'(links));
  endtask

  // STATUS more than 17 ring cycles after the last event
  task automatic check_flags(bit [3:0] expected, string where);
    logic [31:0] value;
    repeat (20) @(negedge ring_clk);
    ring.read_register(8'h08, value);
    if (value[19:16] != expected)
      fail($sformatf("%s: STATUS protocol errors %b, expected %b", where, value[19:16], expected));
  endtask

  // STATUS read taken exactly 17 ring cycles after the edge that took the
  // ERROR_CLEAR write, which has just returned
  task automatic check_flags_at_bound(int link, bit [3:0] expected, string where);
    logic [31:0] value;
    realtime     cycles;
    repeat (STATUS_CYCLES - 2) @(negedge ring_clk);
    #1.0;
    ring.read_register(8'h08, value);
    cycles = (ring.edge_ns - scoreboard.last_clear_ns[link]) / ring.period_ns;
    if (cycles < STATUS_CYCLES - 0.5 || cycles > STATUS_CYCLES + 0.5)
      fail($sformatf("%s: STATUS read %0.1f ring cycles after the write, the case was not reached",
                     where, cycles));
    if (value[19:16] != expected)
      fail($sformatf("%s: STATUS protocol errors %b, expected %b", where, value[19:16], expected));
  endtask

  function automatic void assert_reset(reset_kind_t kind);
    case (kind)
      RESET_CORE: assert_core_reset();
      RESET_PHY0: assert_phy_reset(0);
      RESET_PHY1: assert_phy_reset(1);
      default: begin
        ring_rst_n = 0;
        ring.reset_seen();
      end
    endcase
  endfunction

  function automatic void release_reset(reset_kind_t kind);
    case (kind)
      RESET_CORE: release_core_reset();
      RESET_PHY0: release_phy_reset(0);
      RESET_PHY1: release_phy_reset(1);
      default:    ring_rst_n = 1;
    endcase
  endfunction

  // The reset pin falls delay_ns after the rising ring_clk edge that takes
  // the write
  task automatic clear_then_reset(reset_kind_t kind, bit [3:0] links, realtime delay_ns);
    @(negedge ring_clk);
    #1.0;
    fork
      clear_errors(links);
      begin
        #(14.0 + delay_ns);
        assert_reset(kind);
      end
    join
  endtask

  // The pin rises just after the falling ring_clk edge that drives the
  // write, so the write enters in the first ring cycle after the reset
  task automatic release_with_clear(reset_kind_t kind, bit [3:0] links, output bit replied);
    logic [31:0] reply;
    @(negedge ring_clk);
    #0.1;
    fork
      ring.access(2'd0, ERROR_CLEAR, 32'(links), reply, replied);
      begin
        @(negedge ring_clk);
        #0.1;
        release_reset(kind);
      end
    join
  endtask

  task automatic wait_phy_up(int phy);
    wait_link_up(2 * phy, 5000.0);
    wait_link_up(2 * phy + 1, 5000.0);
  endtask

  // ---------------------------------------------------------------------------
  // Outcome table
  // ---------------------------------------------------------------------------

  // A read of ERROR_CLEAR, a write that passes to a later node and a write
  // of bits above 3 clear nothing
  task automatic clear_register_access();
    logic [31:0] reply;
    bit          replied;
    send_bad_headers(4'b1111);
    ring.access(2'd1, ERROR_CLEAR, 32'hFFFF_FFFF, reply, replied);
    if (!replied || reply != 0)
      fail($sformatf("read of ERROR_CLEAR replied %0d with %h", replied, reply));
    ring.send_word({3'd1, 2'd0, 3'd0, ERROR_CLEAR, 32'hF}, reply, replied);
    ring.write_register(ERROR_CLEAR, 32'hFFFF_FFF0);
    check_flags(4'b1111, "ERROR_CLEAR accesses that clear nothing");
  endtask

  task automatic clear_each_link();
    for (int link = 0; link < LINKS; link++) begin
      send_bad_headers(4'b1111);
      clear_errors(4'b1 << link);
      check_flags_at_bound(link, ~(4'b1 << link), $sformatf("clear of link %0d alone", link));
    end
    clear_errors(4'b1111);
    check_flags(4'b0000, "clear of every link");
    clear_errors(4'b1111);
    check_flags(4'b0000, "clear while every flag is low");
    send_bad_headers(4'b0110);
    check_flags(4'b0110, "headers after a clear of low flags");
    clear_errors(4'b1111);
    check_flags(4'b0000, "clear after a clear of low flags");
  endtask

  // A header is swept from 3 phyP_clk cycles before the ring edge that
  // takes the write to 14 after it, past the end of the synchronized level.
  // Within 5 cycles of that edge either outcome is allowed.
  task automatic sweep_clear_header(int link);
    int earlier = 0, unordered = 0, later = 0;
    for (int offset = 0; offset < 18; offset++) begin
      realtime distance;
      send_bad_headers(4'b1 << link);
      repeat (2) @(negedge ring_clk);
      #1.0;
      fork
        clear_errors(4'b1 << link);
        begin
          #(10.0 + offset);
          link_knobs[link].inject_bad_header = 1;
        end
      join
      wait_for(HEADER, link, 100.0, "header swept across a clear");
      distance = scoreboard.last_header_ns[link] - scoreboard.last_clear_ns[link];
      if (trace)
        note($sformatf("link %0d: header %0.2f ns after the clear", link, distance));
      if (distance < 0.0) begin
        earlier++;
        check_flags(4'b0000, $sformatf("header %0.2f ns before the clear of link %0d", -distance, link));
      end else if (distance > CLEAR_ACT_NS) begin
        later++;
        check_flags(4'b1 << link, $sformatf("header %0.2f ns after the clear of link %0d", distance, link));
      end else begin
        unordered++;
        repeat (20) @(negedge ring_clk);
      end
    end
    if (earlier == 0 || unordered == 0 || later == 0)
      fail($sformatf("link %0d sweep: %0d headers before the clear, %0d within 5 cycles, %0d after",
                     link, earlier, unordered, later));
    clear_errors(4'b1111);
    check_flags(4'b0000, "after the sweep");
  endtask

  // Two writes in consecutive ring cycles act as one clear, so a header that
  // follows the first clear stays set. With a cycle between the writes the
  // second one clears it.
  task automatic clear_twice(int link, bit consecutive);
    for (int offset = 0; offset < 8; offset++) begin
      realtime first_ns, distance;
      send_bad_headers(4'b1 << link);
      repeat (2) @(negedge ring_clk);
      #1.0;
      fork
        if (consecutive) begin
          ring.write_consecutive(ERROR_CLEAR, 32'(1 << link), 32'(1 << link));
          first_ns = scoreboard.last_clear_ns[link];
        end else begin
          clear_errors(4'b1 << link);
          first_ns = scoreboard.last_clear_ns[link];
          clear_errors(4'b1 << link);
        end
        begin
          #(19.0 + offset);
          link_knobs[link].inject_bad_header = 1;
        end
      join
      wait_for(HEADER, link, 100.0, "header between two clears");
      distance = scoreboard.last_header_ns[link] - first_ns;
      if (distance <= CLEAR_ACT_NS || distance >= 2 * ring.period_ns)
        fail($sformatf("link %0d: header %0.2f ns after the first clear, the case was not reached",
                       link, distance));
      check_flags(consecutive ? 4'b1 << link : 4'b0000,
                  $sformatf("header %0.2f ns after the first of two %s clears of link %0d", distance,
                            consecutive ? "consecutive" : "separate", link));
    end
    clear_errors(4'b1111);
    check_flags(4'b0000, "after two clears");
  endtask

  // A write that enters as the ring reset starts may pass, as its reply
  // shows. Once the reset has acted, and in the first cycle after it, the
  // write is dropped.
  task automatic clear_across_ring_reset();
    logic [31:0] reply;
    bit          passed, replied;
    send_bad_headers(4'b1111);
    @(negedge ring_clk);
    #0.1;
    assert_reset(RESET_RING);
    ring.access(2'd0, ERROR_CLEAR, 32'h1, reply, passed);
    repeat (3) @(negedge ring_clk);
    ring.access(2'd0, ERROR_CLEAR, 32'hF, reply, replied);
    if (replied)
      fail("ERROR_CLEAR write passed while the ring reset was in effect");
    release_with_clear(RESET_RING, 4'b1111, replied);
    if (replied)
      fail("ERROR_CLEAR write passed in the first ring cycle after the ring reset");
    ring.wait_update(400);
    check_flags(passed ? 4'b1110 : 4'b1111, "ERROR_CLEAR writes across a ring reset");
    clear_errors(4'b1111);
    check_flags(4'b0000, "after a ring reset");
  endtask

  // Clears written during a core or PHY reset and in the first ring cycle
  // after it act on low flags, so headers once the links are up stay set
  task automatic clear_across_core_reset();
    bit replied;
    send_bad_headers(4'b1111);
    @(negedge core_clk);
    #0.1;
    assert_reset(RESET_CORE);
    core_cycles(6);
    clear_errors(4'b0011);
    release_with_clear(RESET_CORE, 4'b1100, replied);
    if (!replied)
      fail("ERROR_CLEAR write after the core reset got no reply");
    wait_for(READY, 0, 5000.0, "after a core reset with clears");
    wait_all_up(5000.0);
    send_bad_headers(4'b1010);
    check_flags(4'b1010, "headers after clears during and after a core reset");
    clear_errors(4'b1111);
    check_flags(4'b0000, "after a core reset");
  endtask

  task automatic clear_across_phy_reset(int phy);
    bit       replied;
    bit [3:0] own = 4'b0011 << (2 * phy);
    send_bad_headers(4'b1111);
    if (phy == 0)
      @(negedge phy0_clk);
    else
      @(negedge phy1_clk);
    #0.1;
    assert_reset(phy == 0 ? RESET_PHY0 : RESET_PHY1);
    clear_errors(4'b0001 << (2 * phy));
    release_with_clear(phy == 0 ? RESET_PHY0 : RESET_PHY1, 4'b0010 << (2 * phy), replied);
    if (!replied)
      fail($sformatf("ERROR_CLEAR write after the reset of phy%0d got no reply", phy));
    wait_phy_up(phy);
    send_bad_headers(4'b0001 << (2 * phy));
    check_flags(~own | (4'b0001 << (2 * phy)),
                $sformatf("headers after clears during and after a reset of phy%0d", phy));
    clear_errors(4'b1111);
    check_flags(4'b0000, "after a PHY reset");
  endtask

  // The reset clears its own links and the clear in flight the others
  task automatic phy_reset_meets_clear(int phy);
    reset_kind_t kind = phy == 0 ? RESET_PHY0 : RESET_PHY1;
    send_bad_headers(4'b1111);
    clear_then_reset(kind, 4'b1111, 1.5 + phy);
    repeat (12) @(negedge ring_clk);
    #0.1;
    release_reset(kind);
    wait_phy_up(phy);
    send_bad_headers(4'b0010 << (2 * phy));
    check_flags(4'b0010 << (2 * phy), $sformatf("reset of phy%0d with a clear in flight", phy));
    clear_errors(4'b1111);
    check_flags(4'b0000, "after a PHY reset with a clear in flight");
  endtask

  task automatic test_clear_table();
    clear_register_access();
    clear_each_link();
    for (int link = 0; link < LINKS; link++)
      sweep_clear_header(link);
    for (int link = 0; link < LINKS; link++) begin
      clear_twice(link, 1);
      clear_twice(link, 0);
    end
    clear_across_ring_reset();
    clear_across_core_reset();
    for (int phy = 0; phy < 2; phy++) begin
      clear_across_phy_reset(phy);
      phy_reset_meets_clear(phy);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Each reset alone in random traffic
  // ---------------------------------------------------------------------------

  // The reset is asserted while an ERROR_CLEAR write is in flight and ends
  // with another in the first ring cycle after it. A PHY reset lasts about
  // 20 ns, so that a request accepted while it is asserted cannot wait in a
  // busy pipeline until the link is held, which the scoreboard would take
  // for a missing error beat.
  task automatic test_clear_resets();
    set_stress_knobs();
    ring.noise_percent = 0;
    fill_pool(32);
    for (int link = 0; link < LINKS; link++)
      link_knobs[link].inject_when_busy = 1;

    for (int round = 0; round < 8; round++) begin
      reset_kind_t kind   = reset_kind_t'(round % 4);
      bit [3:0]    first  = 4'($urandom_range(15, 1));
      bit [3:0]    second = 4'($urandom_range(15, 1));
      bit [3:0]    kept, headers;
      bit          replied;

      issue_random(requests / 16, 8);
      core_cycles($urandom_range(200, 20));
      send_bad_headers(4'b1111);
      clear_then_reset(kind, first, 1.5 + $urandom_range(3));
      if (kind == RESET_CORE)
        core_cycles($urandom_range(12, 5));
      else if (kind == RESET_RING)
        repeat ($urandom_range(8, 4)) @(negedge ring_clk);
      release_with_clear(kind, second, replied);
      if (replied != (kind != RESET_RING))
        fail($sformatf("%s: ERROR_CLEAR write in the first ring cycle after the reset %s",
                       kind.name(), replied ? "passed" : "got no reply"));

      case (kind)
        RESET_CORE: kept = 4'b0000;
        RESET_PHY0: kept = 4'b1100 & ~first & ~second;
        RESET_PHY1: kept = 4'b0011 & ~first & ~second;
        default:    kept = ~first;
      endcase
      if (kind == RESET_RING)
        ring.wait_update(400);
      issue_random(20, 8);
      present_next = 1;
      wait_for(DRAINED, 0, 50000.0, $sformatf("%s round %0d", kind.name(), round));
      wait_all_up(5000.0);
      check_flags(kept, $sformatf("%s with clears in flight and after it", kind.name()));

      headers = 4'($urandom_range(15, 1));
      send_bad_headers(headers);
      check_flags(kept | headers, $sformatf("headers after %s", kind.name()));
      clear_errors(4'b1111);
      check_flags(4'b0000, $sformatf("clear after %s", kind.name()));
    end

    for (int link = 0; link < LINKS; link++)
      link_knobs[link].inject_when_busy = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Sustained workload
  // ---------------------------------------------------------------------------

  // A protocol error on link 1 in the write phase, its clear and a second
  // error in the read phase, each seen in STATUS while the load runs
  task automatic test_clear_workload();
    int lines = requests / 4;
    int reads = requests / 4;
    int link  = 1;

    // The adapters answer after a fixed latency, because with the 8 to 16
    // cycles of the workload run some seeds leave two bubbles in 3000 read
    // beats even without a protocol error.
    set_quiet_knobs();
    for (int other = 0; other < LINKS; other++)
      set_latency(other, 12, 12);
    ring.apply_masks(DEFAULT_MASK0, DEFAULT_MASK1, 100);
    core_cycles(20);
    link_knobs[link].inject_when_busy = 1;

    for (int i = 0; i < lines * 4; i++) begin
      int line = (i / 16) * 4 + i % 4;
      int beat = (i / 4) % 4;
      issue(1, 6'(line % IDS), spread_line(line, line % 4) | 48'(beat * 16));
    end
    clear_phase();
    wait (phase_accepts > lines / 2);
    send_bad_headers(4'b1 << link);
    check_flags(4'b1 << link, "protocol error under load");
    if (!waiting(TAKEN, 0))
      fail("the write phase ended before the protocol error was seen");
    wait_for(DRAINED, 0, 100000.0, "write phase with a protocol error");
    check_rate("req_per_kcycle", "requests", phase_accepts, phase_first_accept, phase_last_accept, 0);

    for (int i = 0; i < reads; i++) begin
      int line = i % lines;
      issue(0, 6'(line % IDS), spread_line(line, line % 4));
    end
    clear_phase();
    wait (phase_beats > reads);
    clear_errors(4'b1 << link);
    check_flags(4'b0000, "clear under load");
    send_bad_headers(4'b1 << link);
    check_flags(4'b1 << link, "second protocol error under load");
    if (!waiting(TAKEN, 0))
      fail("the read phase ended before the second protocol error was seen");
    wait_for(DRAINED, 0, 100000.0, "read phase with a clear and a protocol error");
    check_rate("beat_per_kcycle", "read beats", phase_beats, phase_first_beat, phase_last_beat, 0);

    link_knobs[link].inject_when_busy = 0;
    check_status(4'b1 << link, 0);
    clear_errors(4'b1111);
    check_status(4'b0000, 0);
  endtask

  task automatic test_error_clear();
    test_clear_table();
    test_clear_resets();
    test_clear_workload();
  endtask

  // ===========================================================================
  // Counterexamples of the protocol models
  // ===========================================================================

  // Each test replays at the ports the trace with which one variant of a
  // protocol model fails. A run with +fault= plants the fault of that variant.

  task automatic wait_until_sent(ilb_request request, string where);
    realtime start = $realtime;
    while (request.sent_link < 0) begin
      if ($realtime - start > 5000.0) begin
        fail($sformatf("%s: %s never reached its link", where, request.describe()));
        return;
      end
      @(negedge core_clk);
    end
  endtask

  task automatic wait_until_answered(ilb_request request, string where);
    realtime start = $realtime;
    while (!request.answered) begin
      if ($realtime - start > 5000.0) begin
        fail($sformatf("%s: the link never answered %s", where, request.describe()));
        return;
      end
      @(negedge core_clk);
    end
  endtask

  // Quiet knobs for each case, with the planted fault, if any, acting
  task automatic begin_case();
    set_quiet_knobs();
    fault_armed = 1;
  endtask

  function automatic void restore_drain(int link);
    link_knobs[link].drain_answer_percent  = 50;
    link_knobs[link].drain_perform_percent = 50;
    link_knobs[link].drain_delay_min       = 0;
    link_knobs[link].drain_delay_max       = 20;
  endfunction

  // Five beats of another ID on link fill the output FIFO while rsp_ready is low
  task automatic fill_output_fifo(int link);
    logic [5:0] id = 6'($urandom());
    rsp_ready_percent = 0;
    issue(0, id, address_on(link));
    issue(1, id, address_on(link));
    wait_for(TAKEN, 0, 2000.0, "requests that fill the output FIFO");
    wait_for(ANSWERED, 0, 2000.0, "requests that fill the output FIFO");
    core_cycles(20);
  endtask

  // ---------------------------------------------------------------------------
  // Message model
  // ---------------------------------------------------------------------------

  // Variant 1. Adapter 0 performs a write long after its PHY reset, while a
  // mask update moves the write's address to link 1, where a second write and
  // then a read of it follow. The update waits for lnk0_idle, so the read
  // returns the second write.
  task automatic message_late_write();
    logic [41:0] new0, new1;
    logic [47:0] address;
    logic [5:0]  id     = 6'($urandom());
    int          errors = scoreboard.errors_total;
    logic [31:0] value;

    begin_case();
    do begin
      new0 = random_mask();
      new1 = random_mask();
    end while (new0 == new1);
    address = moving_address(0, scoreboard.core_mask0, scoreboard.core_mask1, 1, new0, new1);

    set_latency(0, 2000, 2000);
    link_knobs[0].drain_answer_percent  = 0;
    link_knobs[0].drain_perform_percent = 100;
    link_knobs[0].drain_delay_min       = 600;
    link_knobs[0].drain_delay_max       = 600;
    recent.delete();
    issue(1, id, address);
    wait_for(TAKEN, 0, 2000.0, "write to link 0");
    wait_until_sent(recent[0], "write to link 0");
    phy_reset(0, 12);
    wait_for(DRAINED, 0, 2000.0, "error beat of the write held by adapter 0");
    if (scoreboard.errors_total != errors + 1)
      fail("the write held by the reset link got no error beat");

    // Update asked for while adapter 0 still holds the write. Ten ring cycles
    // later the request has reached the core and S1 has stopped.
    ring.write_masks(new0, new1);
    ring.write_register(8'h04, 1);
    repeat (10) @(negedge ring_clk);
    if (link_idle[0] !== 1'b0)
      fail("adapter 0 raised lnk0_idle before the pending update was read");
    ring.read_register(8'h04, value);
    if (link_idle[0] === 1'b0 && !value[0])
      fail("masks loaded while lnk0_idle was still low after lnk0_up fell");
    issue(1, id, address);
    wait_for(DRAINED, 0, 5000.0, "second write, after the mask change");
    ring.wait_update(100);

    // read after the late write
    wait_for(IDLE, 0, 5000.0, "late write of adapter 0");
    issue(0, id, address);
    wait_for(DRAINED, 0, 2000.0, "read of the twice-written address");
    wait_link_up(0, 3000.0);
    restore_drain(0);
  endtask

  // Variant 2. A read for link 0 arrives while the link recovers from a PHY
  // reset with nothing in flight, and a second read follows. A read taken
  // after the hold has started is served, from a line that the receive unit
  // writes.
  task automatic message_recovering_read();
    int recovering = 0;

    begin_case();
    set_latency(0, 2, 4);
    link_knobs[0].drain_delay_min = 0;
    link_knobs[0].drain_delay_max = 0;
    for (int offset = 0; offset < 20; offset++) begin
      logic [47:0] address = address_on(0);
      realtime     hold_ns;
      ilb_request  read;

      phy_reset(0, 10);

      // The Interface bounds the start of the hold by 3 phy0_clk and then 3
      // core_clk cycles after the reset pin rises, lnk0_idle being high.
      hold_ns = $realtime + 3.0 * 1.0 + 3.0 * core_period_ns;
      core_cycles(offset);
      recent.delete();
      issue(0, 6'($urandom()), address);
      present_next = 1;
      wait_for(TAKEN, 0, 2000.0, "read during recovery");
      read = recent[0];
      issue(0, 6'($urandom()), address);
      wait_for(DRAINED, 0, 3000.0, "reads during and after recovery");
      wait_link_up(0, 3000.0);

      // transfer edge half a cycle before the bench sees it
      if (read.accept_time - 0.5 * core_period_ns > hold_ns) begin
        if (read.errored)
          fail($sformatf("error beat for a read taken after the hold started: %s", read.describe()));
        if (read.accept_time < scoreboard.intervals[0][$].up_time)
          recovering++;
      end
    end
    if (recovering == 0)
      fail("no read was taken between the start of the hold and lnk0_up");
    restore_drain(0);
  endtask

  // Variant 3. Reads of one ID on two links, the later one answered first
  task automatic message_two_links();
    for (int first = 0; first < LINKS; first++) begin
      int         second = (first + 1) % LINKS;
      logic [5:0] id     = 6'($urandom());
      begin_case();
      set_latency(first, 150, 150);
      set_latency(second, 2, 2);
      recent.delete();
      issue(0, id, address_on(first));
      issue(0, id, address_on(second));
      wait_for(TAKEN, 0, 2000.0, "reads of one ID on two links");
      wait_for(ANSWERED, 0, 3000.0, "reads of one ID on two links");
      if (recent[1].answered_time > recent[0].answered_time)
        fail($sformatf("link %0d answered before link %0d, the case was not reached", first, second));
      wait_for(DRAINED, 0, 3000.0, "reads of one ID on two links");
    end
  endtask

  // Variant 4. Reads of one ID on two links are both received while the
  // output FIFO is full. The first completes once rsp_ready returns and must
  // wake the second, and a mask update must then complete.
  task automatic message_wake();
    for (int first = 0; first < LINKS; first++) begin
      int         second = (first + 1) % LINKS;
      logic [5:0] id     = 6'($urandom());
      begin_case();
      set_latency(first, 2, 2);
      set_latency(second, 30, 30);
      fill_output_fifo((first + 2) % LINKS);
      recent.delete();
      issue(0, id, address_on(first));
      issue(0, id, address_on(second));
      wait_for(TAKEN, 0, 2000.0, "reads of one ID on two links");
      wait_for(ANSWERED, 0, 2000.0, "reads of one ID on two links");
      core_cycles(10);
      if (recent[0].responded || recent[0].answered_time > recent[1].answered_time)
        fail("the first read was not answered first and held, the case was not reached");
      rsp_ready_percent = 100;
      wait_for(DRAINED, 0, 2000.0, "read woken by the first read's completion");
    end
    ring.apply_masks(scoreboard.core_mask0, scoreboard.core_mask1, 100);
  endtask

  // Variant 5. Adapter 0 answers a request after lnk0_up has fallen. The
  // answer is ignored, the request gets an error beat, and the link serves
  // later requests in step.
  task automatic message_down_answer();
    begin_case();
    for (int round = 0; round < 2; round++) begin
      int answered_down = link_status[0].answered_down;
      set_latency(0, 40, 40);
      link_knobs[0].drain_answer_percent = 100;
      link_knobs[0].drain_delay_min      = 0;
      link_knobs[0].drain_delay_max      = 0;
      recent.delete();
      issue(round == 0, 6'($urandom()), address_on(0));
      wait_for(TAKEN, 0, 2000.0, "request to link 0");
      wait_until_sent(recent[0], "request to link 0");
      phy_reset(0, 12);
      wait_for(DRAINED, 0, 3000.0, "request answered after lnk0_up fell");
      wait_link_up(0, 3000.0);
      if (link_status[0].answered_down == answered_down)
        fail("adapter 0 sent no answer while lnk0_up was low, the case was not reached");
      if (!recent[0].errored)
        fail($sformatf("no error beat for a request answered while its link was down: %s",
                       recent[0].describe()));
      set_latency(0, 2, 6);
      fill_link_lines(0, 3);
      wait_for(DRAINED, 0, 3000.0, "requests after the ignored answer");
    end
    restore_drain(0);
  endtask

  // Variant 6. A write is outstanding on link 0 when a mask update moves its
  // address to link 1, and a read of another ID follows. The update waits for
  // the write, so the read returns its data.
  task automatic message_undrained_load();
    logic [41:0] new0, new1;
    logic [47:0] address;
    logic [31:0] value;
    ilb_request  write;

    begin_case();
    do begin
      new0 = random_mask();
      new1 = random_mask();
    end while (new0 == new1);
    address = moving_address(0, scoreboard.core_mask0, scoreboard.core_mask1, 1, new0, new1);
    set_latency(0, 500, 500);
    recent.delete();
    issue(1, 6'($urandom()), address);
    wait_for(TAKEN, 0, 2000.0, "write to link 0");
    write = recent[0];
    wait_until_sent(write, "write to link 0");
    ring.write_masks(new0, new1);
    ring.write_register(8'h04, 1);
    repeat (10) @(negedge ring_clk);
    ring.read_register(8'h04, value);
    if (!write.responded && !value[0])
      fail("masks loaded while a write hashed with the old masks was outstanding");
    issue(0, 6'($urandom()), address);
    ring.wait_update(400);
    wait_for(DRAINED, 0, 3000.0, "read after the mask change");
    set_latency(0, 8, 16);
  endtask

  // ---------------------------------------------------------------------------
  // Pipeline model
  // ---------------------------------------------------------------------------

  // Variant 1. A read of the fast link is received behind a head that waits
  // on a slow write of the same ID, and then a read of that ID goes to the
  // slow link. It must wait for the received read, which has not completed.
  task automatic pipeline_receive_tracking();
    for (int slow = 0; slow < LINKS; slow++) begin
      int         fast  = (slow + 3) % LINKS;
      logic [5:0] id    = 6'($urandom());
      logic [5:0] other = id ^ 6'h20;
      begin_case();
      set_latency(slow, 150, 150);
      set_latency(fast, 2, 2);
      recent.delete();
      issue(1, id, address_on(slow));
      issue(0, id, address_on(fast));
      issue(0, other, address_on(slow));
      wait_for(TAKEN, 0, 2000.0, "write and reads of one ID");
      wait_until_answered(recent[1], "read of the fast link");
      core_cycles(10);
      issue(0, id, address_on(slow));
      wait_for(TAKEN, 0, 2000.0, "read after the received one");
      if (recent[0].answered || recent[1].responded)
        fail("the slow write was answered early, the case was not reached");
      wait_for(DRAINED, 0, 3000.0, "requests of one ID behind a slow write");
    end
  endtask

  // Variant 2. A read is received while the next read of its ID passes S1 to
  // S3, but completes only later because the output FIFO is full. The next
  // read must wait for that completion. Its arrival is swept across the
  // receipt.
  task automatic pipeline_receive_wake();
    begin_case();
    for (int link = 0; link < LINKS; link++)
      set_latency(link, 2, 2);
    for (int offset = 0; offset < 20; offset++) begin
      logic [5:0] id = 6'($urandom());
      fill_output_fifo(2);
      recent.delete();
      issue(0, id, address_on(1));
      wait_for(TAKEN, 0, 2000.0, "read of link 1");
      wait_until_sent(recent[0], "read of link 1");
      core_cycles(offset);
      issue(0, id, address_on(0));
      wait_for(TAKEN, 0, 2000.0, "read of link 0");
      wait_until_answered(recent[0], "read of link 1");
      core_cycles(10);
      rsp_ready_percent = 100;
      wait_for(DRAINED, 0, 2000.0, "reads of one ID across a late completion");
    end
  endtask

  // Variant 3. Requests of one ID on two links in consecutive cycles, the
  // later one answered first. The later one reads the count table in the
  // cycle in which the earlier one writes it. A finished request of the ID
  // first leaves its count word written.
  task automatic pipeline_last_update();
    for (int round = 0; round < 8; round++) begin
      int         slow  = round % LINKS;
      int         fast  = (slow + 1 + round / LINKS) % LINKS;
      logic [5:0] id    = 6'($urandom());
      bit         write = round % 2;
      begin_case();
      set_latency(slow, 2, 2);
      issue(write, id, address_on(slow));
      wait_for(DRAINED, 0, 2000.0, "request that writes the count word");
      set_latency(slow, 60, 60);
      set_latency(fast, 1, 1);
      recent.delete();
      issue(write, id, address_on(slow));
      issue(0, id, address_on(fast));
      wait_for(TAKEN, 0, 2000.0, "requests of one ID in consecutive cycles");
      if (recent[1].accept_time - recent[0].accept_time > 1.5 * core_period_ns)
        fail("the two requests were not taken in consecutive cycles");
      wait_for(DRAINED, 0, 2000.0, "requests of one ID in consecutive cycles");
    end
  endtask

  // Variants 4 and 5. A read of one link, then a read of its ID on the link
  // before it, presented so that the first read's last beat leaves the given
  // number of cycles after the second is taken. At 6 the second is in S2 in
  // the cycle that forwards the first's completion. At 7 it is in S3 when
  // that completion wakes the entry being written. The distance follows from
  // the request stages (transfer, S1, S2, S3) and the completion path
  // (registered event, two read stages, output register, transfer).
  task automatic meet_completion(int target);
    int met = 0;
    begin_case();
    for (int link = 0; link < LINKS; link++)
      set_latency(link, 2, 2);
    for (int first = 0; first < LINKS; first++)
      for (int delta = target - 2; delta <= target + 2; delta++) begin
        int         second = (first + 3) % LINKS;
        logic [5:0] id     = 6'($urandom());
        int         round_trip;
        int         measured;

        // round trip of a lone read at the same clock phase
        align_to_phy(0.2);
        recent.delete();
        issue(0, id, address_on(first));
        wait_for(DRAINED, 0, 2000.0, "lone read");
        round_trip = $rtoi((recent[0].response_time - recent[0].accept_time) / core_period_ns + 0.5);

        align_to_phy(0.2);
        recent.delete();
        req_spacing = round_trip - delta;
        issue(0, id, address_on(first));
        issue(0, id, address_on(second));
        wait_for(DRAINED, 0, 2000.0, "read meeting its predecessor's completion");
        req_spacing = 0;
        measured = $rtoi((recent[0].response_time - recent[1].accept_time) / core_period_ns + 0.5);
        if (measured == target)
          met++;
        if (trace)
          note($sformatf("read taken %0d cycles before its predecessor's last beat, %0d aimed at",
                         measured, delta));
      end
    if (met == 0)
      fail($sformatf("no read was taken %0d cycles before its predecessor's last beat", target));
    note($sformatf("%0d reads taken %0d cycles before their predecessor's last beat", met, target));
  endtask

  // Variant 6. The order queue fills with writes that no link answers yet,
  // then drains in order, each entry retiring in the cycle after it
  // completes. Every credit must return, so the queue fills as far again.
  task automatic pipeline_retire_credit();
    logic [31:0] value;
    begin_case();
    for (int round = 0; round < 2; round++) begin
      for (int link = 0; link < LINKS; link++)
        set_latency(link, 1500, 1500);
      clear_phase();
      for (int i = 0; i < QUEUE_DEPTH + 16; i++)
        issue(1, 6'(i % IDS), address_on(i % LINKS));
      core_cycles(200);
      if (phase_accepts != QUEUE_DEPTH + AHEAD_OF_QUEUE)
        fail($sformatf("%0d requests taken while no link answered, expected %0d", phase_accepts,
                       QUEUE_DEPTH + AHEAD_OF_QUEUE));
      repeat (20) @(negedge ring_clk);
      ring.read_register(8'h08, value);
      if (value[7:0] != QUEUE_DEPTH)
        fail($sformatf("STATUS occupancy %0d with the order queue full", value[7:0]));
      for (int link = 0; link < LINKS; link++)
        set_latency(link, 1, 4);
      wait_for(DRAINED, 0, 10000.0, "full order queue");
    end
  endtask

  task automatic pipeline_completion_forward();
    meet_completion(6);
  endtask

  task automatic pipeline_s3_wake();
    meet_completion(7);
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  // Returns 0 for a name that is not a counterexample test
  task automatic run_counterexample(string name, output bit found);
    found = 1;
    case (name)
      "message_late_write":          message_late_write();
      "message_recovering_read":     message_recovering_read();
      "message_two_links":           message_two_links();
      "message_wake":                message_wake();
      "message_down_answer":         message_down_answer();
      "message_undrained_load":      message_undrained_load();
      "pipeline_receive_tracking":   pipeline_receive_tracking();
      "pipeline_receive_wake":       pipeline_receive_wake();
      "pipeline_last_update":        pipeline_last_update();
      "pipeline_completion_forward": pipeline_completion_forward();
      "pipeline_s3_wake":            pipeline_s3_wake();
      "pipeline_retire_credit":      pipeline_retire_credit();
      default:                       found = 0;
    endcase
  endtask

  // ---------------------------------------------------------------------------
  // Core reset against a pending hash-mask update
  // ---------------------------------------------------------------------------

  // A line whose link under the new masks differs from its link under both
  // older mask pairs
  function automatic logic [47:0] line_apart(logic [41:0] new0, logic [41:0] new1,
                                             logic [41:0] old0, logic [41:0] old1,
                                             logic [41:0] older0, logic [41:0] older1);
    logic [47:0] address;
    int          link;
    for (int tries = 0; tries < 4000; tries++) begin
      address = random_address() & ~48'h3F;
      link    = hash_link(address, new0, new1);
      if (link != hash_link(address, old0, old1) && link != hash_link(address, older0, older1))
        return address;
    end
    fail("no line leaves both older mask pairs");
    return 0;
  endfunction

  // Each link must take exactly the requests that the given masks send it,
  // counted from the core reset just released
  task automatic check_masks_in_force(logic [41:0] mask0, logic [41:0] mask1,
                                      logic [41:0] old0, logic [41:0] old1,
                                      logic [41:0] older0, logic [41:0] older1, string where);
    logic [47:0] lines [16];
    int          expected [LINKS] = '{default: 0};
    foreach (lines[i])
      lines[i] = line_apart(mask0, mask1, old0, old1, older0, older1);
    for (int i = 0; i < 200; i++) begin
      logic [47:0] address = lines[$urandom_range(15)] | 48'($urandom_range(63));
      issue(chance(50), 6'($urandom_range(7)), address);
      expected[hash_link(address, mask0, mask1)]++;
    end
    present_next = 1;
    wait_for(DRAINED, 0, 50000.0, where);
    for (int link = 0; link < LINKS; link++)
      if (link_status[link].taken_since_core_reset != expected[link])
        fail($sformatf("%s: lnk%0d took %0d requests, the mask registers send it %0d", where, link,
                       link_status[link].taken_since_core_reset, expected[link]));
  endtask

  task automatic core_reset_meets_update();
    logic [41:0] first0, first1, second0, second1, third0, third1, fourth0, fourth1;
    logic [31:0] value;
    link_knobs_t saved [LINKS] = link_knobs;
    int          link = $urandom_range(3);

    first0  = random_mask();
    first1  = random_mask();
    second0 = random_mask();
    second1 = random_mask();
    third0  = random_mask();
    third1  = random_mask();
    fourth0 = random_mask();
    fourth1 = random_mask();
    ring.wait_update(100);

    // a write held by its adapter keeps the update pending while new masks are written
    set_latency(link, 3000, 3000);
    link_knobs[link].drain_answer_percent = 0;
    issue(1, 6'($urandom()), address_on(link));
    wait_for(TAKEN, 0, 5000.0, "write that holds the update");
    ring.write_masks(first0, first1);
    ring.write_register(8'h04, 1);
    ring.write_masks(second0, second1);
    ring.read_register(8'h04, value);
    if (!value[0])
      fail("HASH_UPDATE reads 0 while a held write keeps the update waiting");
    #100.0;
    core_reset(42);
    link_knobs = saved;
    check_masks_in_force(second0, second1, first0, first1, first0, first1,
                         "core reset while an update was pending");
    ring.wait_update(100);

    // second core reset while the adapters still delay the reload of the first
    for (int target = 0; target < LINKS; target++) begin
      link_knobs[target].drain_delay_min = 500;
      link_knobs[target].drain_delay_max = 500;
    end
    ring.write_masks(third0, third1);
    core_reset(8);

    // Writes within 8 ring cycles of the release may still be applied by the first reset
    repeat (7) @(negedge ring_clk);
    ring.write_masks(fourth0, fourth1);
    ring.read_register(8'h04, value);
    if (!value[0])
      fail("HASH_UPDATE reads 0 while draining adapters delay the reload after a core reset");
    link_knobs = saved;
    core_reset(8);
    check_masks_in_force(fourth0, fourth1, third0, third1, second0, second1,
                         "second core reset while the reload of the first was pending");
    ring.wait_update(100);

    // core reset with no update pending
    ring.write_masks(first0, first1);
    core_cycles(20);
    core_reset(8);
    check_masks_in_force(first0, first1, fourth0, fourth1, fourth0, fourth1,
                         "core reset with the mask registers written and no update pending");
    ring.wait_update(100);
  endtask

  // ---------------------------------------------------------------------------
  // Status snapshot during a core reset
  // ---------------------------------------------------------------------------

  localparam logic [31:0] STATUS_IN_CORE_RESET = 32'h0000_1000;

  task automatic check_counts_cleared(string where);
    logic [31:0] value;
    for (int link = 0; link < LINKS; link++) begin
      ring.read_register(8'h10 + 8'(link), value);
      if (value != 0)
        fail($sformatf("%s: LINK_REQUESTS%0d reads %0d", where, link, value));
    end
  endtask

  // The pin falls at points spread over three ring cycles, so the reset meets
  // the status refresh in each of its phases
  task automatic status_during_core_reset();
    logic [31:0] value;
    string       where;
    for (int round = 0; round < 10; round++) begin
      realtime offset = 0.1 + 3.1 * round;

      // traffic, a protocol-error header, idle
      for (int i = 0; i < 12; i++)
        issue(chance(50), 6'($urandom_range(7)), address_on(i % LINKS));
      wait_for(DRAINED, 0, 20000.0, "traffic before a core reset");
      send_bad_headers(4'b0001 << (round % LINKS));
      repeat (20) @(negedge ring_clk);

      @(negedge ring_clk);
      #(offset);
      assert_core_reset();
      where = $sformatf("core reset %0d, pin low %0.1f ns after a ring edge", round, offset);

      // more than 16 ring cycles after the reset acted
      repeat (20) @(negedge ring_clk);
      ring.read_register(8'h08, value);
      if (value != STATUS_IN_CORE_RESET)
        fail($sformatf("%s: STATUS reads %h during the reset, expected %h", where, value,
                       STATUS_IN_CORE_RESET));
      check_counts_cleared(where);
      ring.read_register(8'h08, value);
      if (value != STATUS_IN_CORE_RESET)
        fail($sformatf("%s: STATUS reads %h 30 ring cycles into the reset, expected %h", where,
                       value, STATUS_IN_CORE_RESET));
      @(negedge ring_clk);
      #0.1;
      release_core_reset();

      // Link and update bits may already move, the others hold their reset values
      ring.read_register(8'h08, value);
      if ((value & ~32'h0000_1F00) != 0)
        fail($sformatf("%s: STATUS reads %h just after the reset", where, value));
      check_counts_cleared($sformatf("%s, just after the reset", where));
      wait_for(READY, 0, 5000.0, where);
      wait_all_up(5000.0);
      check_status(4'b0000, 1);
    end
  endtask

  task automatic test_counterexamples();
    string names [12] = '{"message_late_write", "message_recovering_read", "message_two_links",
                          "message_wake", "message_down_answer", "message_undrained_load",
                          "pipeline_receive_tracking", "pipeline_receive_wake",
                          "pipeline_last_update", "pipeline_completion_forward",
                          "pipeline_s3_wake", "pipeline_retire_credit"};
    bit found;
    foreach (names[i]) begin
      note($sformatf("counterexample %s", names[i]));
      run_counterexample(names[i], found);
      wait_for(DRAINED, 0, 10000.0, names[i]);
    end
    ring.apply_masks(DEFAULT_MASK0, DEFAULT_MASK1, 400);
    check_status(4'b0000, 0);
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  string   test_name   = "traffic";
  int      seed        = 1;
  realtime watchdog_ns = 400000.0;

  function automatic void finish_run();
    note($sformatf("test %s seed %0d: %0d requests, %0d responses, %0d errors, %0d dropped, %0d read beats, %0d ring words, %0d outstanding at most",
                   test_name, seed, scoreboard.accepted_total, scoreboard.responses_total,
                   scoreboard.errors_total, scoreboard.dropped_total, scoreboard.read_beats_total,
                   ring.words_checked, scoreboard.peak_outstanding));
    for (int link = 0; link < LINKS; link++)
      note($sformatf("link %0d: %0d requests taken, %0d answered", link,
                     link_status[link].taken, link_status[link].answered));
    note($sformatf("%0d STATUS protocol-error flags checked against the model", ring.flags_checked));
    if (queue_index_check) begin
      note($sformatf("order-queue indexes checked at %0d clock edges", queue_index_checks));
      if (queue_index_checks == 0)
        fail("the order-queue index check saw no clock edge");
    end

    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("requests=%d", requests));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    scoreboard = new();

    power_on();
    case (test_name)
      "traffic":         test_traffic();
      "spread":          test_spread();
      "masks":           test_masks();
      "core_reset":      test_core_reset();
      "phy_reset":       test_phy_reset();
      "resets":          test_resets();
      "workload":        test_workload();
      "idle":            test_idle();
      "directed":        test_directed();
      "counterexamples": test_counterexamples();
      "error_clear":     test_error_clear();
      "clear_table":     test_clear_table();
      "clear_resets":    test_clear_resets();
      "clear_workload":  test_clear_workload();
      default: begin
        bit found;
        run_counterexample(test_name, found);
        if (!found)
          fail($sformatf("unknown test %s", test_name));
      end
    endcase
    wait_for(DRAINED, 0, 50000.0, "end of test");
    finish_run();
  end

  // Watchdog
  initial begin
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    fail($sformatf("watchdog: test still running after %0.0f ns", watchdog_ns));
    scoreboard.report_outstanding(8);
    finish_run();
  end

endmodule
