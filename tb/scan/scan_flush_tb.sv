// =============================================================================
// scan_flush_tb.sv    shifts every scan chain of the netlist
// =============================================================================
`timescale 1ns/1ps

module scan_flush_tb;

  `include "scan_chains.svh"

  localparam real SCAN_PERIOD    = 10.0;
  localparam int  ERROR_LIMIT    = 40;
  localparam int  POSITION_LIMIT = 4;

  // Each load gives every flop one bit of a code made of its chain and its
  // position, so that after all loads each flop has shown where it sits.
  localparam int POSITION_BITS = $clog2(MAX_LENGTH + 2);
  localparam int CHAIN_BITS    = $clog2(CHAIN_COUNT);
  localparam int LOADS         = POSITION_BITS + CHAIN_BITS;
  localparam int EDGES         = (LOADS + 1) * MAX_LENGTH;

  // ===========================================================================
  // Design
  // ===========================================================================

  logic         core_clk = 0, phy0_clk = 0, phy1_clk = 0, ring_clk = 0, scan_clk = 0;
  logic         core_rst_n = 0, phy0_rst_n = 0, phy1_rst_n = 0, ring_rst_n = 0;
  logic         req_valid = 0, req_write = 0, rsp_ready = 0;
  logic [47:0]  req_addr = 0;
  logic [5:0]   req_id = 0;
  logic [127:0] req_wdata = 0;
  logic         lnk0_tx_ready = 0, lnk1_tx_ready = 0, lnk2_tx_ready = 0, lnk3_tx_ready = 0;
  logic         lnk0_rx_valid = 0, lnk1_rx_valid = 0, lnk2_rx_valid = 0, lnk3_rx_valid = 0;
  logic [63:0]  lnk0_rx_flit = 0, lnk1_rx_flit = 0, lnk2_rx_flit = 0, lnk3_rx_flit = 0;
  logic         lnk0_idle = 0, lnk1_idle = 0, lnk2_idle = 0, lnk3_idle = 0;
  logic         ring_in_valid = 0;
  logic [47:0]  ring_in_data = 0;
  logic         scan_mode = 1, scan_en = 1;
  logic [7:0]   scan_in = 0;

  wire          req_ready, rsp_valid, rsp_last, rsp_write, rsp_error;
  wire [127:0]  rsp_data;
  wire [5:0]    rsp_id;
  wire          lnk0_tx_valid, lnk1_tx_valid, lnk2_tx_valid, lnk3_tx_valid;
  wire [63:0]   lnk0_tx_flit, lnk1_tx_flit, lnk2_tx_flit, lnk3_tx_flit;
  wire          lnk0_up, lnk1_up, lnk2_up, lnk3_up;
  wire          ring_out_valid;
  wire [47:0]   ring_out_data;
  wire [7:0]    scan_out;

  miastko_ilb dut (.*);

  // ===========================================================================
  // Patterns
  // ===========================================================================

  function automatic logic code_bit(int chain, int position, int load);
    int code = (chain << POSITION_BITS) | (position + 1);
    return code[load];
  endfunction

  // One PRBS-15 a chain, each from its own seed
  logic [14:0] prbs [CHAIN_COUNT];

  function automatic logic next_prbs(int chain);
    logic bit_out = prbs[chain][14] ^ prbs[chain][13];
    prbs[chain] = {prbs[chain][13:0], bit_out};
    return bit_out;
  endfunction

  // The bit at edge t of a load ends, after the load, in the flop at position
  // k = MAX_LENGTH - 1 - t, having passed k + 1 inverting flops.
  function automatic logic stimulus(int chain, int edge_index);
    int load     = edge_index / MAX_LENGTH;
    int position = MAX_LENGTH - 1 - edge_index % MAX_LENGTH;
    logic random_bit = next_prbs(chain);
    if (load < LOADS && position < CHAIN_LENGTH[chain]) begin
      return code_bit(chain, position, load) ^ logic'((position + 1) % 2);
    end
    return random_bit;
  endfunction

  // ===========================================================================
  // Checks
  // ===========================================================================

  logic history [CHAIN_COUNT][EDGES];
  logic shifted [CHAIN_COUNT][EDGES];
  logic observed [CHAIN_COUNT][MAX_LENGTH];
  int   signature [CHAIN_COUNT][MAX_LENGTH];
  logic unknown [CHAIN_COUNT][MAX_LENGTH];
  int   compared [CHAIN_COUNT];
  int   wrong [CHAIN_COUNT];
  int   first_wrong [CHAIN_COUNT];
  int   errors = 0;

  task automatic report(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("SCAN FLUSH ERROR  %s", message);
    end
  endtask

  // Chain c after edge t shows at scan_out the bit of edge t - L + 1, inverted
  // once for each of its L flops.
  task automatic check_outputs(int edge_index);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int length = CHAIN_LENGTH[chain];
      shifted[chain][edge_index] = scan_out[chain];
      if (edge_index < length - 1) begin
        continue;
      end
      compared[chain]++;
      if (scan_out[chain] !== (history[chain][edge_index - length + 1] ^ logic'(length % 2))) begin
        if (wrong[chain] == 0) begin
          first_wrong[chain] = edge_index;
        end
        wrong[chain]++;
      end
    end
  endtask

  // The number of flops that the last stretch of scan_out shows, or 0
  function automatic int measured_length(int chain);
    for (int length = 1; length < EDGES / 2; length++) begin
      bit match = 1;
      for (int edge_index = EDGES - MAX_LENGTH; edge_index < EDGES && match; edge_index++) begin
        match = shifted[chain][edge_index] === (history[chain][edge_index - length + 1] ^ logic'(length % 2));
      end
      if (match) begin
        return length;
      end
    end
    return 0;
  endfunction

  task automatic check_load(int load);
    sample_flops(observed);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        if ($isunknown(observed[chain][position])) begin
          unknown[chain][position] = 1;
        end else if (observed[chain][position]) begin
          signature[chain][position] |= 1 << load;
        end
      end
    end
  endtask

  // A flop whose signature is another position's code sits there in the
  // netlist, not where the chain definitions put it.
  task automatic check_positions(int chain);
    int misplaced = 0;
    for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
      int found = signature[chain][position];
      if (!unknown[chain][position] && found == ((chain << POSITION_BITS) | (position + 1))) begin
        continue;
      end
      misplaced++;
      if (misplaced > POSITION_LIMIT) begin
        continue;
      end
      if (unknown[chain][position]) begin
        report($sformatf("chain %0d position %0d held X after a load", chain, position));
      end else begin
        report($sformatf("chain %0d position %0d shifts as chain %0d position %0d", chain, position,
                         found >> POSITION_BITS, (found & ((1 << POSITION_BITS) - 1)) - 1));
      end
    end
    if (misplaced > 0) begin
      report($sformatf("chain %0d: %0d of %0d flops not where the chain definitions put them", chain, misplaced,
                       CHAIN_LENGTH[chain]));
    end
  endtask

  task automatic check_chain(int chain);
    int length = CHAIN_LENGTH[chain];
    if (wrong[chain] > 0) begin
      int found = measured_length(chain);
      report($sformatf("chain %0d: %0d of %0d bits wrong at scan_out[%0d], the first after edge %0d", chain,
                       wrong[chain], compared[chain], chain, first_wrong[chain]));
      if (found > 0) begin
        report($sformatf("chain %0d shifts through %0d flops, %0d defined", chain, found, length));
      end
    end
    check_positions(chain);
    $display("chain %0d  %5d flops  %6d bits compared  %6d wrong", chain, length, compared[chain], wrong[chain]);
  endtask

  // ===========================================================================
  // Shift
  // ===========================================================================

  initial begin
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      prbs[chain] = 15'(chain + 1);
      compared[chain] = 0;
      wrong[chain] = 0;
      for (int position = 0; position < MAX_LENGTH; position++) begin
        signature[chain][position] = 0;
        unknown[chain][position] = 0;
      end
    end

    // Resets stay asserted while scan_mode is high
    #(4 * SCAN_PERIOD);

    for (int edge_index = 0; edge_index < EDGES; edge_index++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        history[chain][edge_index] = stimulus(chain, edge_index);
        scan_in[chain] = history[chain][edge_index];
      end
      #(SCAN_PERIOD / 2) scan_clk = 1;
      #(SCAN_PERIOD / 2) scan_clk = 0;
      check_outputs(edge_index);
      if (edge_index % MAX_LENGTH == MAX_LENGTH - 1 && edge_index / MAX_LENGTH < LOADS) begin
        check_load(edge_index / MAX_LENGTH);
      end
    end

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      check_chain(chain);
    end
    if (errors > 0) begin
      $display("SCAN FLUSH FAIL  %0d errors over %0d chains, %0d loads", errors, CHAIN_COUNT, LOADS);
      $fatal(1);
    end
    $display("SCAN FLUSH PASS  %0d chains, %0d loads, %0d edges", CHAIN_COUNT, LOADS, EDGES);
    $finish;
  end

endmodule
