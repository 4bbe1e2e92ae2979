// =============================================================================
// status_after_drain.sv    STATUS over the ring with the core gate closed
// =============================================================================
`timescale 1ns/1ps

module status_after_drain;
  import ilb_ref_model_pkg::*;

  localparam logic [7:0] STATUS        = 8'h08;
  localparam logic [7:0] LINK_REQUESTS = 8'h10;

  // Up to six requests wait ahead of their order-queue entry (port register,
  // skid buffer, S1 to S3), and up to five retired entries still have a beat
  // in the output FIFO, so the occupancy trails the outstanding count by at
  // most this much.
  localparam int         OCCUPANCY_LAG = 11;

  // All three root gates close within this many cycles of the last response
  localparam int         CLOSE_CYCLES  = 50;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  real  core_period_ns = 1.17647;
  logic core_clk = 0, phy0_clk = 0, phy1_clk = 0, ring_clk = 0;
  logic core_rst_n = 0, phy0_rst_n = 0, phy1_rst_n = 0, ring_rst_n = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // PHY and ring phases of the top-level testbench
  initial #0.13 forever #0.5 phy0_clk = ~phy0_clk;
  initial #0.37 forever #0.5 phy1_clk = ~phy1_clk;
  initial #1.1 forever #5.0 ring_clk = ~ring_clk;

  // ===========================================================================
  // Design, adapters and ring master
  // ===========================================================================

  logic         req_valid = 0, req_write = 0, req_ready;
  logic [5:0]   req_id = 0, rsp_id;
  logic [47:0]  req_addr = 0;
  logic [127:0] req_wdata = 0, rsp_data;
  logic         rsp_valid, rsp_last, rsp_write, rsp_error;
  logic         ring_in_valid, ring_out_valid;
  logic [47:0]  ring_in_data, ring_out_data;

  logic [3:0]   tx_valid, tx_ready, rx_valid, link_up, link_idle;
  logic [63:0]  tx_flit [LINKS];
  logic [63:0]  rx_flit [LINKS];

  miastko_ilb dut (
    .*,
    .scan_clk (1'b0), .scan_mode (1'b0), .scan_en (1'b0), .scan_in (8'h00), .scan_out (),
    .rsp_ready (1'b1),
    .lnk0_tx_valid(tx_valid[0]), .lnk1_tx_valid(tx_valid[1]), .lnk2_tx_valid(tx_valid[2]), .lnk3_tx_valid(tx_valid[3]),
    .lnk0_tx_ready(tx_ready[0]), .lnk1_tx_ready(tx_ready[1]), .lnk2_tx_ready(tx_ready[2]), .lnk3_tx_ready(tx_ready[3]),
    .lnk0_tx_flit(tx_flit[0]),   .lnk1_tx_flit(tx_flit[1]),   .lnk2_tx_flit(tx_flit[2]),   .lnk3_tx_flit(tx_flit[3]),
    .lnk0_rx_valid(rx_valid[0]), .lnk1_rx_valid(rx_valid[1]), .lnk2_rx_valid(rx_valid[2]), .lnk3_rx_valid(rx_valid[3]),
    .lnk0_rx_flit(rx_flit[0]),   .lnk1_rx_flit(rx_flit[1]),   .lnk2_rx_flit(rx_flit[2]),   .lnk3_rx_flit(rx_flit[3]),
    .lnk0_up(link_up[0]),        .lnk1_up(link_up[1]),        .lnk2_up(link_up[2]),        .lnk3_up(link_up[3]),
    .lnk0_idle(link_idle[0]),    .lnk1_idle(link_idle[1]),    .lnk2_idle(link_idle[2]),    .lnk3_idle(link_idle[3])
  );

  for (genvar link = 0; link < LINKS; link++) begin : adapter
    ilb_link_adapter #(.LINK(link)) model (
      .clk (link < 2 ? phy0_clk : phy1_clk), .phy_reset_n (link < 2 ? phy0_rst_n : phy1_rst_n),
      .core_reset_n (core_rst_n), .tx_valid (tx_valid[link]), .tx_ready (tx_ready[link]),
      .tx_flit (tx_flit[link]), .rx_valid (rx_valid[link]), .rx_flit (rx_flit[link]),
      .up (link_up[link]), .idle (link_idle[link]));
  end

  ilb_ring_master ring (.clk (ring_clk), .reset_n (ring_rst_n), .*);

  // The root gate enable of the core is the only signal inside the design
  // that the bench reads.
  wire core_gate_enable = dut.u_core_root.gate_enable;

  // ===========================================================================
  // Mesh channels
  // ===========================================================================

  int           core_cycle    = 0;
  int           requests_left = 0;
  int           issued [LINKS] = '{default: 0};
  int           last_response = 0;
  logic         ready_seen    = 0;
  logic [127:0] beats [4];
  int           beat_count    = 0;

  // outstanding requests over a STATUS read, and the gate while it must stay closed
  bit           window_open   = 0;
  int           window_low;
  int           window_high;
  bit           gate_watch    = 0;

  function automatic void take_beat();
    last_response = core_cycle;
    if (rsp_error) begin
      fail($sformatf("error beat of id %0d", rsp_id));
    end else if (rsp_write) begin
      scoreboard.write_response(rsp_id);
    end else begin
      beats[beat_count % 4] = rsp_data;
      beat_count++;
      if (rsp_last) begin
        if (beat_count != 4)
          fail($sformatf("read of id %0d ended after %0d beats", rsp_id, beat_count));
        scoreboard.read_response(rsp_id, beats);
        beat_count = 0;
      end
    end
  endfunction

  // Requests to 1024 lines at random, so that reads also meet earlier writes
  function automatic void drive_request();
    int line = $urandom_range(1023);
    req_valid = 1;
    req_write = $urandom_range(1);
    req_id    = 6'($urandom());
    req_addr  = 48'(line) << 6;
    req_wdata = 128'h0;
    if (req_write) begin
      req_addr[5:4] = 2'($urandom_range(3));
      req_wdata     = new_write_data();
    end
  endfunction

  // Falling edge, so that nothing races the bridge's flops. rsp_ready stays
  // high, so a beat valid here leaves at the next rising edge.
  always @(negedge core_clk) begin
    core_cycle++;
    if (req_valid && ready_seen) begin
      void'(scoreboard.accept(req_write, req_id, req_addr, req_wdata));
      issued[hash_link(req_addr, DEFAULT_MASK0, DEFAULT_MASK1)]++;
      req_valid = 0;
    end
    if (rsp_valid === 1'b1)
      take_beat();
    ready_seen = req_ready;
    if (!req_valid && requests_left > 0) begin
      requests_left--;
      drive_request();
    end

    if (window_open) begin
      int outstanding = scoreboard.outstanding.size();
      window_low  = outstanding < window_low ? outstanding : window_low;
      window_high = outstanding > window_high ? outstanding : window_high;
    end
    if (gate_watch && core_gate_enable !== 1'b0) begin
      fail($sformatf("core root gate enable %b with the bridge idle", core_gate_enable));
      gate_watch = 0;
    end
  end

  // ===========================================================================
  // Registers
  // ===========================================================================

  logic [31:0] status;
  logic [31:0] counts [LINKS];

  task automatic read_registers();
    ring.read_register(STATUS, status);
    for (int link = 0; link < LINKS; link++)
      ring.read_register(LINK_REQUESTS + 8'(link), counts[link]);
  endtask

  function automatic string range_text(int low, int high);
    return low == high ? $sformatf("%0d", low) : $sformatf("%0d to %0d", low, high);
  endfunction

  // Every link is up, and no update or protocol error is pending in this run
  function automatic void check_registers(string when, int occupancy_low, int occupancy_high,
                                          int count_low [LINKS], int count_high [LINKS]);
    if ($isunknown(status))
      fail($sformatf("%s: STATUS reads %h", when, status));
    else if (status[7:0] < occupancy_low || status[7:0] > occupancy_high)
      fail($sformatf("%s: STATUS occupancy %0d, expected %s", when, status[7:0],
                     range_text(occupancy_low, occupancy_high)));
    if (status[31:8] !== 24'h00_000F)
      fail($sformatf("%s: STATUS %h, expected links up 1111 and no update, error or other bit",
                     when, status));
    for (int link = 0; link < LINKS; link++)
      if ($isunknown(counts[link]) || counts[link] < count_low[link] ||
          counts[link] > count_high[link])
        fail($sformatf("%s: LINK_REQUESTS%0d reads %0d, expected %s", when, link, counts[link],
                       range_text(count_low[link], count_high[link])));
  endfunction

  // ===========================================================================
  // Run
  // ===========================================================================

  localparam int ROUNDS = 3;

  // Reads in ring cycles after the gate closed, the first at twice the age
  // that the snapshot may reach
  int read_delays [3] = '{32, 128, 512};

  // Resets and defaults as in the top-level testbench
  task automatic power_on();
    ring.reset_seen();
    for (int phy = 0; phy < 2; phy++)
      scoreboard.phy_reset_asserted(phy);
    #60.1;
    {ring_rst_n, phy0_rst_n, phy1_rst_n} = 3'b111;
    for (int phy = 0; phy < 2; phy++)
      scoreboard.phy_reset_released(phy);
    @(negedge core_clk) #0.1 core_rst_n = 1;
    scoreboard.core_reset_released();
    wait (req_ready === 1'b1 && link_up === 4'b1111);
    repeat (6) @(negedge ring_clk);
    ring.wait_update(100);
  endtask

  // A burst with a STATUS read in its middle. The snapshot can be 16 ring
  // cycles old, so the bounds hold over the 17 cycles before the read.
  task automatic busy_round(int round);
    int taken [LINKS];
    int accepted = scoreboard.accepted_total;

    requests_left = $urandom_range(600, 1000);
    while (scoreboard.accepted_total < accepted + 200)
      @(negedge core_clk);
    foreach (taken[link]) begin
      taken[link] = link_status[link].taken_since_core_reset;
      if (taken[link] == 0)
        fail($sformatf("round %0d: link %0d took no request before the busy read", round, link));
    end
    window_low  = scoreboard.outstanding.size();
    window_high = window_low;
    window_open = 1;
    repeat (STATUS_CYCLES) @(negedge ring_clk);
    read_registers();
    window_open = 0;

    $display("FIGURE busy_occupancy_%0d %0d", round, status[7:0]);
    if (window_low <= OCCUPANCY_LAG)
      fail($sformatf("round %0d: only %0d requests outstanding around the busy read", round,
                     window_low));
    check_registers($sformatf("round %0d, in traffic", round), window_low - OCCUPANCY_LAG,
                    window_high, taken, issued);
  endtask

  task automatic idle_round(int round);
    int start = core_cycle;
    int close_ring;

    while ((requests_left != 0 || req_valid || scoreboard.outstanding.size() != 0) &&
           core_cycle - start < 100000)
      @(negedge core_clk);
    if (requests_left != 0 || req_valid || scoreboard.outstanding.size() != 0) begin
      fail($sformatf("round %0d: %0d requests outstanding after 100000 cycles", round,
                     scoreboard.outstanding.size()));
      scoreboard.report_outstanding(6);
      return;
    end
    while (core_gate_enable !== 1'b0 && core_cycle - last_response < 1000)
      @(negedge core_clk);
    $display("FIGURE close_cycles_%0d %0d", round, core_cycle - last_response);
    if (core_gate_enable !== 1'b0) begin
      fail($sformatf("round %0d: core root gate still open 1000 cycles after the last response",
                     round));
      return;
    end
    if (core_cycle - last_response > CLOSE_CYCLES)
      fail($sformatf("round %0d: core root gate closed %0d cycles after the last response, limit %0d",
                     round, core_cycle - last_response, CLOSE_CYCLES));

    // drained: nothing allocated, every request counted on its link
    gate_watch = 1;
    close_ring = ring.cycle;
    foreach (issued[link])
      if (link_status[link].taken_since_core_reset != issued[link])
        fail($sformatf("round %0d: link %0d took %0d requests, %0d were hashed to it", round, link,
                       link_status[link].taken_since_core_reset, issued[link]));
    foreach (read_delays[i]) begin
      while (ring.cycle - close_ring < read_delays[i])
        @(negedge ring_clk);
      read_registers();
      check_registers($sformatf("round %0d, %0d ring cycles after the core gate closed", round,
                                read_delays[i]), 0, 0, issued, issued);
    end
    gate_watch = 0;
    $display("FIGURE idle_status_%0d 0x%h", round, status);
  endtask

  realtime watchdog_ns = 200000.0;

  initial begin
    void'($urandom(1));
    scoreboard = new();
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    fork
      begin
        power_on();
        for (int round = 1; round <= ROUNDS; round++) begin
          busy_round(round);
          idle_round(round);
        end
        foreach (counts[link])
          $display("FIGURE link_requests%0d %0d", link, counts[link]);
        note($sformatf("%0d requests, %0d responses, %0d outstanding at most",
                       scoreboard.accepted_total, scoreboard.responses_total,
                       scoreboard.peak_outstanding));
      end
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
      end
    join_any
    $display(error_count == 0 ? "BENCH PASS" : $sformatf("BENCH FAIL: %0d errors", error_count));
    $finish;
  end

endmodule
