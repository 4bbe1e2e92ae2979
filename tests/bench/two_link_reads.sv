// =============================================================================
// two_link_reads.sv    full-rate writes and reads over two links
// =============================================================================
`timescale 1ns/1ps

module two_link_reads;
  import ilb_ref_model_pkg::*;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  // Phases as in the top-level testbench
  real  core_period_ns = 1.17647;
  logic core_clk       = 0;
  logic phy0_clk       = 0;
  logic phy1_clk       = 0;
  logic ring_clk       = 0;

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
  // Design, adapters and ring master
  // ===========================================================================

  logic         req_valid = 0;
  logic         req_ready;
  logic         req_write = 0;
  logic [47:0]  req_addr  = 0;
  logic [5:0]   req_id    = 0;
  logic [127:0] req_wdata = 0;

  logic         rsp_valid;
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
  logic [7:0]   scan_out;

  miastko_ilb dut (
    .core_clk       (core_clk),
    .phy0_clk       (phy0_clk),
    .phy1_clk       (phy1_clk),
    .ring_clk       (ring_clk),
    .scan_clk       (1'b0),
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
    .rsp_ready      (1'b1),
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
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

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

  request_t     request_queue[$];
  int           core_cycle      = 0;
  int           reset_cycles    = 0;
  bit           armed           = 0;

  logic         req_ready_seen  = 0;
  logic         rsp_valid_seen  = 0;
  logic         rsp_last_seen;
  logic         rsp_write_seen;
  logic         rsp_error_seen;
  logic [127:0] rsp_data_seen;
  logic [5:0]   rsp_id_seen;

  int           burst_count     = 0;
  logic [5:0]   burst_id;
  logic [127:0] burst_beats [4];

  int           accepts         = 0;
  int           first_accept    = -1;
  int           last_accept     = -1;
  int           beats           = 0;
  int           first_beat      = -1;
  int           last_beat       = -1;

  function automatic void clear_phase();
    accepts      = 0;
    first_accept = -1;
    last_accept  = -1;
    beats        = 0;
    first_beat   = -1;
    last_beat    = -1;
  endfunction

  int           issued [LINKS]  = '{default: 0};

  function automatic void issue(bit write, logic [5:0] id, logic [47:0] address);
    request_t request;
    issued[hash_link(address, DEFAULT_MASK0, DEFAULT_MASK1)]++;
    request.write   = write;
    request.id      = id;
    request.address = address;
    request.data    = write ? new_write_data() : 128'h0;
    request_queue.push_back(request);
  endfunction

  function automatic void take_beat();
    if (rsp_error_seen) begin
      fail($sformatf("error beat of id %0d", rsp_id_seen));
    end else if (rsp_write_seen) begin
      scoreboard.write_response(rsp_id_seen);
    end else begin
      if (burst_count == 0)
        burst_id = rsp_id_seen;
      else if (rsp_id_seen != burst_id)
        fail($sformatf("beat of id %0d inside the read of id %0d", rsp_id_seen, burst_id));
      burst_beats[burst_count] = rsp_data_seen;
      burst_count++;
      if (rsp_last_seen != (burst_count == 4))
        fail($sformatf("rsp_last %b on beat %0d of a read of id %0d", rsp_last_seen,
                       burst_count - 1, rsp_id_seen));
      if (burst_count == 4) begin
        scoreboard.read_response(rsp_id_seen, burst_beats);
        burst_count = 0;
      end
      beats++;
      if (first_beat < 0)
        first_beat = core_cycle;
      last_beat = core_cycle;
    end
  endfunction

  // Falling edge, as in the top-level testbench, so that nothing races the
  // bridge's flops. rsp_ready stays high.
  always @(negedge core_clk) begin
    core_cycle++;
    if (!armed) begin
      reset_cycles = core_rst_n ? 0 : reset_cycles + 1;
      armed        = reset_cycles >= 4;
    end else begin
      if (req_valid && req_ready_seen) begin
        void'(scoreboard.accept(req_write, req_id, req_addr, req_wdata));
        accepts++;
        if (first_accept < 0)
          first_accept = core_cycle;
        last_accept = core_cycle;
        req_valid   = 0;
      end
      if (rsp_valid_seen)
        take_beat();

      req_ready_seen = req_ready;
      rsp_valid_seen = rsp_valid;
      rsp_last_seen  = rsp_last;
      rsp_write_seen = rsp_write;
      rsp_error_seen = rsp_error;
      rsp_data_seen  = rsp_data;
      rsp_id_seen    = rsp_id;

      if (!req_valid && request_queue.size() != 0) begin
        request_t request;
        request   = request_queue.pop_front();
        req_valid = 1;
        req_write = request.write;
        req_id    = request.id;
        req_addr  = request.address;
        req_wdata = request.data;
      end
    end
  end

  // ===========================================================================
  // Response flits at the link ports
  // ===========================================================================

  bit      counting = 0;
  int      flits    [LINKS];
  realtime first_ns [LINKS];
  realtime last_ns  [LINKS];

  function automatic void clear_flits();
    foreach (flits[link]) begin
      flits[link]    = 0;
      first_ns[link] = -1.0;
      last_ns[link]  = -1.0;
    end
  endfunction

  function automatic void count_flits(int phy);
    if (!counting)
      return;
    for (int link = 2 * phy; link < 2 * phy + 2; link++)
      if (rx_valid[link] === 1'b1 && link_up[link] === 1'b1) begin
        flits[link]++;
        if (first_ns[link] < 0)
          first_ns[link] = $realtime;
        last_ns[link] = $realtime;
      end
  endfunction

  always @(posedge phy0_clk) count_flits(0);
  always @(posedge phy1_clk) count_flits(1);

  // ===========================================================================
  // Run
  // ===========================================================================

  bit [LINKS-1:0] used_links  = 4'b0011;
  int             link_list[$];
  int             reads       = 8192;
  int             gap_percent = 0;
  int             latency_min = 8;
  int             latency_max = 16;

  function automatic void set_latency(int link, int low, int high);
    link_knobs[link].latency_min = low;
    link_knobs[link].latency_max = high;
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic drain(realtime limit_ns, string where);
    realtime start = $realtime;
    while (request_queue.size() != 0 || req_valid || scoreboard.outstanding.size() != 0) begin
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: %0d requests queued, %0d outstanding after %0.0f ns", where,
                       request_queue.size() + req_valid, scoreboard.outstanding.size(), limit_ns));
        scoreboard.report_outstanding(6);
        return;
      end
      @(negedge core_clk);
    end
  endtask

  // Line whose bits 7:6 steer the default hash to the link
  function automatic logic [47:0] line_address(int line, int link);
    logic [47:0] address = 48'(line) << 8;
    address[7:6] = 2'(hash_link(address, DEFAULT_MASK0, DEFAULT_MASK1) ^ link);
    return address;
  endfunction

  // IDs are dealt so that each ID stays on one link, because an ID that
  // moves between links waits for its earlier link to complete.
  function automatic logic [5:0] line_id(int line);
    int count = link_list.size();
    return 6'(line % (count * (IDS / count)));
  endfunction

  task automatic power_on();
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
    wait (req_ready === 1'b1 && link_up === 4'b1111);
    repeat (6) @(negedge ring_clk);
    ring.wait_update(100);
  endtask

  // Rate per 1000 core cycles, and the most that the links can carry at
  // flits_per_event flits each, one flit per ns and link
  function automatic void report_rate(string measure, int count, int first, int last,
                                      real flits_per_event);
    int cycles = last - first + 1;
    int rate   = (count * 1000 + cycles / 2) / cycles;
    real carried = link_list.size() * core_period_ns * 1000.0 / flits_per_event;
    int  bound   = carried > 1000.0 ? 1000 : int'($floor(carried));
    $display("FIGURE %s %0d", measure, rate);
    $display("FIGURE %s_bound %0d", measure, bound);
    note($sformatf("%s %0d: %0d in %0d core cycles, link bound %0d on %0d links", measure,
                   rate, count, cycles, bound, link_list.size()));
    // A margin of 1% covers the first and last responses of the phase.
    if (rate * 100 < bound * 99)
      fail($sformatf("%s below the link bound: %0d against %0d on %0d links", measure, rate,
                     bound, link_list.size()));
  endfunction

  function automatic void report_flits();
    int      total = 0;
    realtime start = 1.0e12;
    realtime stop  = 0;
    foreach (link_list[i]) begin
      int link = link_list[i];
      total += flits[link];
      if (first_ns[link] < start)
        start = first_ns[link];
      if (last_ns[link] > stop)
        stop = last_ns[link];
      note($sformatf("link %0d: %0d response flits, %0.3f per ns", link, flits[link],
                     flits[link] / (last_ns[link] - first_ns[link] + 1.0)));
    end
    $display("FIGURE read_flit_per_ns %0.3f", total / (stop - start + 1.0));
    $display("FIGURE read_flit_per_ns_needed %0.3f", 2.25 / core_period_ns);
  endfunction

  task automatic run();
    int lines;
    int count;

    void'($value$plusargs("links=%h", used_links));
    void'($value$plusargs("reads=%d", reads));
    void'($value$plusargs("gap_percent=%d", gap_percent));
    if ($value$plusargs("latency=%d", latency_min))
      latency_max = latency_min;
    for (int link = 0; link < LINKS; link++)
      if (used_links[link])
        link_list.push_back(link);
    if (link_list.size() == 0) begin
      fail("+links names no link");
      return;
    end
    count = link_list.size();
    lines = reads - reads % count;

    ring.random_idle_data = 0;
    ring.noise_percent    = 0;
    power_on();

    // The adapters load their defaults at time zero, so the knobs follow power-on.
    for (int link = 0; link < LINKS; link++) begin
      link_knobs[link].random_idle_payload = 0;
      link_knobs[link].tx_ready_percent    = 100;
      link_knobs[link].gap_percent         = gap_percent;
      set_latency(link, latency_min, latency_max);
    end
    note($sformatf("core period %0.5f ns, links %b, adapter latency %0d to %0d PHY cycles",
                   core_period_ns, used_links, latency_min, latency_max));
    ring.apply_masks(DEFAULT_MASK0, DEFAULT_MASK1, 100);
    core_cycles(20);

    // full-rate writes, every beat of each line, lines on the links in turn
    for (int i = 0; i < lines * 4; i++) begin
      int line = (i / (4 * count)) * count + i % count;
      int beat = (i / count) % 4;
      int link = link_list[line % count];
      issue(1, line_id(line), line_address(line, link) | 48'(beat * 16));
    end
    clear_phase();
    drain(200000.0, "write phase");
    // A write takes a header and two data flits, a read line a header and
    // eight data flits for its four beats.
    report_rate("req_per_kcycle", accepts, first_accept, last_accept, 3.0);

    // full-rate reads of the written lines
    clear_flits();
    counting = 1;
    for (int line = 0; line < lines; line++)
      issue(0, line_id(line), line_address(line, link_list[line % count]));
    clear_phase();
    drain(200000.0, "read phase");
    counting = 0;
    report_rate("beat_per_kcycle", beats, first_beat, last_beat, 2.25);
    report_flits();

    for (int link = 0; link < LINKS; link++) begin
      note($sformatf("link %0d: %0d requests taken, %0d answered", link,
                     link_status[link].taken, link_status[link].answered));
      if (link_status[link].taken != issued[link] || link_status[link].answered != issued[link])
        fail($sformatf("link %0d took %0d requests and answered %0d, %0d were sent to it", link,
                       link_status[link].taken, link_status[link].answered, issued[link]));
    end
  endtask

  realtime watchdog_ns = 400000.0;

  initial begin
    void'($urandom(1));
    scoreboard = new();
    run();
    note($sformatf("%0d requests, %0d responses, %0d read beats, %0d outstanding at most",
                   scoreboard.accepted_total, scoreboard.responses_total,
                   scoreboard.read_beats_total, scoreboard.peak_outstanding));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

  initial begin
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
    $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
