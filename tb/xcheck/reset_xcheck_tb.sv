// =============================================================================
// reset_xcheck_tb.sv    unknown control outputs after reset, four-state
// =============================================================================
`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD   = 1.17647;
  localparam real PHY_PERIOD    = 1.0;
  localparam real RING_PERIOD   = 10.0;
  localparam int  LINKS         = 4;
  localparam int  ERROR_LIMIT   = 20;

  // Low time of each reset pin at power-up. The PHY and core resets end only
  // once the ring reset has been low for 4 ring cycles, because the
  // protocol-error clear's registers take their value from the ring reset.
  localparam real CORE_RESET_NS = 40.0;
  localparam real PHY_RESET_NS  = 40.0;
  localparam real RING_RESET_NS = 40.0;

  // Core cycles
  localparam int  START_LIMIT   = 500;
  localparam int  IDLE_CYCLES   = 300;
  localparam int  ANSWER_LIMIT  = 500;
  localparam int  TAIL_CYCLES   = 200;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  logic core_clk = 0, phy0_clk = 0, phy1_clk = 0, ring_clk = 0, scan_clk = 0;
  logic core_rst_n = 0, phy0_rst_n = 0, phy1_rst_n = 0, ring_rst_n = 0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // The PHY clocks start out of phase with the core clock and with each other
  initial begin
    #0.13;
    forever #(PHY_PERIOD / 2) phy0_clk = ~phy0_clk;
  end

  initial begin
    #0.37;
    forever #(PHY_PERIOD / 2) phy1_clk = ~phy1_clk;
  end

  initial #(CORE_RESET_NS) core_rst_n = 1;
  initial #(PHY_RESET_NS)  phy0_rst_n = 1;
  initial #(PHY_RESET_NS)  phy1_rst_n = 1;
  initial #(RING_RESET_NS) ring_rst_n = 1;

  // ===========================================================================
  // Design
  // ===========================================================================

  logic         req_valid = 0, req_write = 0, rsp_ready = 1;
  logic [47:0]  req_addr = 0;
  logic [5:0]   req_id = 0;
  logic [127:0] req_wdata = 0;
  logic         ring_in_valid = 0;
  logic [47:0]  ring_in_data = 0;
  logic         scan_mode = 0, scan_en = 0;
  logic [7:0]   scan_in = 0;

  wire          req_ready, rsp_valid, rsp_last, rsp_write, rsp_error;
  wire [127:0]  rsp_data;
  wire [5:0]    rsp_id;
  wire          ring_out_valid;
  wire [47:0]   ring_out_data;
  wire [7:0]    scan_out;

  wire  [LINKS-1:0] tx_valid, up;
  wire  [63:0]      tx_flit [LINKS];
  logic [LINKS-1:0] rx_valid = '0, idle = '1;
  logic [63:0]      rx_flit [LINKS] = '{default: '0};
  wire  [LINKS-1:0] link_clk = {phy1_clk, phy1_clk, phy0_clk, phy0_clk};

  miastko_ilb dut (
    .core_clk, .phy0_clk, .phy1_clk, .ring_clk, .scan_clk,
    .core_rst_n, .phy0_rst_n, .phy1_rst_n, .ring_rst_n,
    .req_valid, .req_ready, .req_addr, .req_id, .req_write, .req_wdata,
    .rsp_valid, .rsp_ready, .rsp_data, .rsp_id, .rsp_last, .rsp_write, .rsp_error,
    .lnk0_tx_valid (tx_valid[0]), .lnk0_tx_ready (1'b1), .lnk0_tx_flit (tx_flit[0]),
    .lnk0_rx_valid (rx_valid[0]), .lnk0_rx_flit (rx_flit[0]), .lnk0_up (up[0]), .lnk0_idle (idle[0]),
    .lnk1_tx_valid (tx_valid[1]), .lnk1_tx_ready (1'b1), .lnk1_tx_flit (tx_flit[1]),
    .lnk1_rx_valid (rx_valid[1]), .lnk1_rx_flit (rx_flit[1]), .lnk1_up (up[1]), .lnk1_idle (idle[1]),
    .lnk2_tx_valid (tx_valid[2]), .lnk2_tx_ready (1'b1), .lnk2_tx_flit (tx_flit[2]),
    .lnk2_rx_valid (rx_valid[2]), .lnk2_rx_flit (rx_flit[2]), .lnk2_up (up[2]), .lnk2_idle (idle[2]),
    .lnk3_tx_valid (tx_valid[3]), .lnk3_tx_ready (1'b1), .lnk3_tx_flit (tx_flit[3]),
    .lnk3_rx_valid (rx_valid[3]), .lnk3_rx_flit (rx_flit[3]), .lnk3_up (up[3]), .lnk3_idle (idle[3]),
    .ring_in_valid, .ring_in_data, .ring_out_valid, .ring_out_data,
    .scan_mode, .scan_en, .scan_in, .scan_out
  );

  // ===========================================================================
  // Reports
  // ===========================================================================

  int errors = 0;

  task automatic report(string message, bit always_shown = 0);
    errors++;
    if (errors <= ERROR_LIMIT || always_shown) begin
      $display("XCHECK ERROR  %0.3f ns  %s", $realtime, message);
    end
  endtask

  // ===========================================================================
  // Reset in effect
  // ===========================================================================

  // A reset takes effect within three cycles of each clock that it is
  // synchronized into, and the outputs on a gated branch one cycle later,
  // once the reset has opened their root gate. req_ready is judged from the
  // falling edge after the third rising edge of core_clk and ring_out_valid
  // after that of ring_clk; the gated outputs after the fourth.
  logic core_acted = 0, core_gated_acted = 0, ring_acted = 0;
  logic [LINKS-1:0] link_acted = '0;

  initial begin
    repeat (3) @(posedge core_clk);
    @(negedge core_clk) core_acted = 1;
    @(negedge core_clk) core_gated_acted = 1;
  end

  initial begin
    repeat (3) @(posedge ring_clk);
    @(negedge ring_clk) ring_acted = 1;
  end

  for (genvar link = 0; link < LINKS; link++) begin : g_acted
    initial begin
      repeat (4) @(posedge link_clk[link]);
      @(negedge link_clk[link]) link_acted[link] = 1;
    end
  end

  // ===========================================================================
  // Control outputs never unknown
  // ===========================================================================

  // Gates with known inputs give no unknown value, even for a moment, so a
  // check on every change is exact.
  always @(core_acted or req_ready) begin
    if (core_acted && $isunknown(req_ready)) begin
      report($sformatf("req_ready %b", req_ready));
    end
  end

  always @(core_gated_acted or rsp_valid or rsp_last or rsp_write or rsp_error) begin
    if (core_gated_acted && $isunknown({rsp_valid, rsp_last, rsp_write, rsp_error})) begin
      report($sformatf("rsp_valid %b rsp_last %b rsp_write %b rsp_error %b",
                       rsp_valid, rsp_last, rsp_write, rsp_error));
    end
  end

  for (genvar link = 0; link < LINKS; link++) begin : g_link_unknown
    always @(link_acted[link] or tx_valid[link] or up[link]) begin
      if (link_acted[link] && $isunknown({tx_valid[link], up[link]})) begin
        report($sformatf("lnk%0d_tx_valid %b lnk%0d_up %b", link, tx_valid[link], link, up[link]));
      end
    end
  end

  always @(ring_acted or ring_out_valid) begin
    if (ring_acted && $isunknown(ring_out_valid)) begin
      report($sformatf("ring_out_valid %b", ring_out_valid));
    end
  end

  // ===========================================================================
  // Values during reset, and payload under valid
  // ===========================================================================

  always @(negedge core_clk) begin
    if (core_gated_acted && !core_rst_n && (req_ready !== 0 || rsp_valid !== 0)) begin
      report($sformatf("in core reset: req_ready %b rsp_valid %b", req_ready, rsp_valid));
    end
    if (rsp_valid === 1 && $isunknown({rsp_data, rsp_id})) begin
      report($sformatf("rsp_valid with rsp_id %h rsp_data %h", rsp_id, rsp_data));
    end
  end

  for (genvar link = 0; link < LINKS; link++) begin : g_link_values
    wire phy_rst_n = link < 2 ? phy0_rst_n : phy1_rst_n;
    always @(negedge link_clk[link]) begin
      if (link_acted[link] && (!phy_rst_n || !core_rst_n) && up[link] !== 0) begin
        report($sformatf("in reset: lnk%0d_up %b", link, up[link]));
      end
      if (link_acted[link] && up[link] === 0 && tx_valid[link] !== 0) begin
        report($sformatf("lnk%0d_tx_valid %b while lnk%0d_up is low", link, tx_valid[link], link));
      end
      if (tx_valid[link] === 1 && $isunknown(tx_flit[link])) begin
        report($sformatf("lnk%0d_tx_valid with lnk%0d_tx_flit %h", link, link, tx_flit[link]));
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_acted && !ring_rst_n && ring_out_valid !== 0) begin
      report($sformatf("in ring reset: ring_out_valid %b", ring_out_valid));
    end
    if (ring_out_valid === 1 && $isunknown(ring_out_data)) begin
      report($sformatf("ring_out_valid with ring_out_data %h", ring_out_data));
    end
  end

  // ===========================================================================
  // Link adapters
  // ===========================================================================

  // Each link answers its requests in order: a write acknowledge, or a read
  // header and eight data flits. Inputs change on falling edges, and a flit
  // seen valid there is taken at the next rising edge.
  for (genvar link = 0; link < LINKS; link++) begin : g_adapter
    logic [6:0]  waiting [$];
    logic [6:0]  current;
    logic        taken = 0;
    logic [63:0] taken_flit;
    int          data_flits = 0;
    int          flit_index = -1;

    always @(negedge link_clk[link]) begin
      if (taken && data_flits > 0) begin
        data_flits--;
      end else if (taken) begin
        waiting.push_back({taken_flit[63:62] == 2'b10, taken_flit[61:56]});
        data_flits = taken_flit[63:62] == 2'b10 ? 2 : 0;
      end
      taken      = tx_valid[link] === 1;
      taken_flit = tx_flit[link];

      rx_valid[link] = 0;
      if (flit_index < 0 && waiting.size() > 0 && data_flits == 0 && up[link] === 1) begin
        current    = waiting.pop_front();
        flit_index = 0;
      end
      if (flit_index == 0) begin
        rx_valid[link] = 1;
        rx_flit[link]  = {current[6] ? 2'b10 : 2'b01, current[5:0], 56'd0};
        flit_index     = current[6] ? -1 : 1;
      end else if (flit_index > 0) begin
        rx_valid[link] = 1;
        rx_flit[link]  = {8'(link), 8'(current[5:0]), 16'(flit_index), 32'hA5C3_0F96};
        flit_index     = flit_index == 8 ? -1 : flit_index + 1;
      end
      idle[link] = waiting.size() == 0 && data_flits == 0 && !taken && flit_index < 0;
    end
  end

  // ===========================================================================
  // Requests
  // ===========================================================================

  int responses = 0;

  always @(negedge core_clk) begin
    if (rsp_valid === 1 && rsp_last === 1) begin
      responses++;
      if (rsp_error !== 0) begin
        report($sformatf("error response to ID %0d", rsp_id));
      end
    end
  end

  // The request stays until a falling edge has seen req_ready high, since the
  // rising edge after it then takes it.
  task automatic request(logic write, logic [47:0] address, logic [5:0] id, inout int sent);
    logic ready;
    int   cycles = 0;
    req_valid = 1;
    req_write = write;
    req_addr  = address;
    req_id    = id;
    req_wdata = {4{26'(id), address[5:0]}};
    do begin
      ready = req_ready === 1;
      @(negedge core_clk);
      cycles++;
    end while (!ready && cycles < ANSWER_LIMIT);
    req_valid = 0;
    if (ready) begin
      sent++;
    end else begin
      report($sformatf("request ID %0d not taken in %0d core cycles", id, ANSWER_LIMIT));
    end
  endtask

  // Ring read of STATUS, once it has left reset
  task automatic ring_read();
    @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_data  = {3'd0, 2'd1, 3'd0, 8'h08, 32'd0};
    @(negedge ring_clk);
    ring_in_valid = 0;
    repeat (3) @(negedge ring_clk);
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    automatic int cycles = 0;
    automatic int sent = 0;

    // Service starts once the masks are loaded and every link is up
    while (req_ready !== 1 && cycles < START_LIMIT) begin
      @(negedge core_clk);
      cycles++;
    end
    if (req_ready !== 1) begin
      report($sformatf("req_ready still low %0d core cycles after reset", START_LIMIT));
    end else begin
      $display("req_ready high in core cycle %0d", cycles);
    end

    repeat (IDLE_CYCLES) @(negedge core_clk);

    // One read and one write a link with the default masks
    for (int link = 0; link < LINKS && req_ready === 1; link++) begin
      request(0, 48'(link) << 6, 6'(2 * link), sent);
      request(1, (48'(link) << 6) | 48'h10, 6'(2 * link + 1), sent);
    end
    ring_read();

    cycles = 0;
    while (responses < sent && cycles < ANSWER_LIMIT) begin
      @(negedge core_clk);
      cycles++;
    end
    if (responses != sent) begin
      report($sformatf("%0d responses to %0d requests after %0d core cycles", responses, sent, ANSWER_LIMIT));
    end

    repeat (TAIL_CYCLES) @(negedge core_clk);

    if ($isunknown({req_ready, rsp_valid, rsp_last, rsp_write, rsp_error, tx_valid, up, ring_out_valid})) begin
      report($sformatf({"unknown at the end: req_ready %b rsp_valid %b rsp_last %b rsp_write %b rsp_error %b",
                        " lnk3..0_tx_valid %b lnk3..0_up %b ring_out_valid %b"},
                       req_ready, rsp_valid, rsp_last, rsp_write, rsp_error, tx_valid, up, ring_out_valid), 1);
    end

    if (errors > 0) begin
      $display("XCHECK FAIL  %0d errors, %0d of %0d requests answered", errors, responses, 2 * LINKS);
      $fatal(1);
    end
    $display("XCHECK PASS  %0d requests answered, no unknown control output after reset", sent);
    $finish;
  end

endmodule
