// =============================================================================
// ilb_link_adapter.sv    PHY adapter model of one die-to-die link
// =============================================================================
`timescale 1ns/1ps

module ilb_link_adapter #(
  parameter int LINK = 0
) (
  input  logic        clk,
  input  logic        phy_reset_n,
  input  logic        core_reset_n,
  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic [63:0] tx_flit,
  output logic        rx_valid,
  output logic [63:0] rx_flit,
  input  logic        up,
  output logic        idle
);
  import ilb_ref_model_pkg::*;

  // ---------------------------------------------------------------------------
  // Requests taken from the bridge
  // ---------------------------------------------------------------------------

  class adapter_entry;
    ilb_request   request;
    bit           write;
    logic [5:0]   id;
    logic [47:0]  address;
    logic [127:0] write_data;
    int           ready_cycle;
  endclass

  // lnk_up must return within this many cycles of its resets ending with lnk_idle high
  localparam int UP_BOUND_CYCLES = 4000;

  // lnk_up may fall only this long after a reset pin was last seen low
  localparam realtime RESET_TO_FALL_NS = 20.0;

  int           cycle               = 0;
  logic         sampled_valid       = 0;
  logic [63:0]  sampled_flit        = 0;
  logic         sampled_up          = 0;
  logic         previous_up         = 0;
  int           phy_reset_cycles    = 0;
  int           core_reset_cycles   = 0;
  int           down_cycles         = 0;
  bit           armed               = 0;
  realtime      edge_ns             = 0;
  bit           bad_header_sent     = 0;
  bit           down_header_sent    = 0;
  realtime      reset_low_ns        = 0;

  bit           assembling          = 0;
  int           data_flits          = 0;
  adapter_entry partial;
  adapter_entry in_flight[$];

  // response being sent
  bit           sending             = 0;
  bit           sending_dead        = 0;
  logic [63:0]  flits[9];
  int           flit_count          = 0;
  int           flit_index          = 0;
  int           pause_at            = -1;
  adapter_entry current;

  // drain after lnk_up falls
  bit           draining            = 0;
  int           drain_timer         = 0;
  adapter_entry late_writes[$];

  initial begin
    tx_ready = 0;
    rx_valid = 0;
    rx_flit  = 0;
    idle     = 1;
    set_link_defaults(LINK);
    link_status[LINK] = '{default: 0};
  end

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic void perform(adapter_entry entry, output logic [127:0] line [4]);
    if (entry.write)
      memory_write(entry.address[47:4], entry.write_data);
    else
      for (int beat = 0; beat < 4; beat++)
        line[beat] = memory_read({entry.address[47:6], beat[1:0]});
  endfunction

  // ---------------------------------------------------------------------------
  // Request flits
  // ---------------------------------------------------------------------------

  function automatic void take_flit(logic [63:0] flit);
    if (!assembling) begin
      partial            = new();
      partial.id         = flit[61:56];
      partial.address    = flit[47:0];
      partial.write_data = 0;
      if (flit[55:48] != 0)
        fail($sformatf("link %0d request header %h has nonzero bits 55:48", LINK, flit));
      case (flit[63:62])
        2'b01: begin
          partial.write = 0;
          finish_request();
        end
        2'b10: begin
          partial.write = 1;
          assembling    = 1;
          data_flits    = 0;
        end
        default:
          fail($sformatf("link %0d request header %h has kind %b", LINK, flit, flit[63:62]));
      endcase
    end else if (data_flits == 0) begin
      partial.write_data[63:0] = flit;
      data_flits = 1;
    end else begin
      partial.write_data[127:64] = flit;
      assembling = 0;
      finish_request();
    end
  endfunction

  function automatic void finish_request();
    int latency = $urandom_range(link_knobs[LINK].latency_max, link_knobs[LINK].latency_min);
    partial.request     = scoreboard.link_request(LINK, partial.write, partial.id,
                                                  partial.address, partial.write_data);
    partial.ready_cycle = cycle + latency;
    in_flight.push_back(partial);
    link_status[LINK].taken++;
    link_status[LINK].taken_since_core_reset++;
  endfunction

  // ---------------------------------------------------------------------------
  // Drain after lnk_up falls
  // ---------------------------------------------------------------------------

  function automatic void start_drain();
    adapter_entry kept[$];
    draining    = 1;
    drain_timer = $urandom_range(link_knobs[LINK].drain_delay_max, link_knobs[LINK].drain_delay_min);
    assembling  = 0;
    foreach (in_flight[i]) begin
      if (chance(link_knobs[LINK].drain_answer_percent))
        kept.push_back(in_flight[i]);
      else if (in_flight[i].write && chance(link_knobs[LINK].drain_perform_percent))
        late_writes.push_back(in_flight[i]);
    end
    in_flight = kept;
    if (sending && chance(50))
      sending_dead = 1;
    pause_at = -1;
    link_status[LINK].paused = 0;
  endfunction

  function automatic void step_drain();
    logic [127:0] unused [4];
    if (in_flight.size() != 0 || sending)
      return;
    if (drain_timer > 0) begin
      drain_timer--;
      return;
    end
    foreach (late_writes[i])
      perform(late_writes[i], unused);
    late_writes.delete();
    draining = 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Response flits
  // ---------------------------------------------------------------------------

  function automatic void start_response();
    logic [127:0] line [4];
    current = in_flight.pop_front();
    perform(current, line);
    flits[0] = {current.write ? 2'b10 : 2'b01,
                link_knobs[LINK].scramble_id ? 6'($urandom()) : current.id, 56'h0};
    if (current.write)
      flit_count = 1;
    else begin
      for (int beat = 0; beat < 4; beat++) begin
        flits[1 + 2 * beat] = line[beat][63:0];
        flits[2 + 2 * beat] = line[beat][127:64];
      end
      flit_count = 9;
      if (link_knobs[LINK].pause_after_flits >= 0) begin
        pause_at = link_knobs[LINK].pause_after_flits + 1;
        link_knobs[LINK].pause_after_flits = -1;
      end
    end
    flit_index   = 0;
    sending      = 1;
    sending_dead = 0;
  endfunction

  function automatic void drive_response();
    rx_valid = 0;
    down_header_sent = 0;
    if (link_knobs[LINK].random_idle_payload)
      rx_flit = {$urandom(), $urandom()};

    if (!sending && in_flight.size() != 0 && in_flight[0].ready_cycle <= cycle)
      start_response();

    // Headers while the link is down and the adapter idle, which the
    // bridge must ignore up to and including the edge at which lnk_up rises
    if (!sending && link_knobs[LINK].down_header_kind >= 0 && !sampled_up && idle) begin
      rx_valid = 1;
      rx_flit  = {2'(link_knobs[LINK].down_header_kind), 6'($urandom()), 56'h0};
      down_header_sent = 1;
      return;
    end

    if (!sending) begin
      if (link_knobs[LINK].inject_bad_header && sampled_up &&
          (in_flight.size() == 0 || link_knobs[LINK].inject_when_busy)) begin
        rx_valid = 1;
        rx_flit  = {chance(50) ? 2'b00 : 2'b11, 6'($urandom()), 56'h0};
        bad_header_sent = 1;
      end
      return;
    end

    if (sending_dead) begin
      sending = 0;
      return;
    end

    if (pause_at >= 0 && flit_index == pause_at) begin
      link_status[LINK].paused = 1;
      if (!link_knobs[LINK].release_pause)
        return;
      link_knobs[LINK].release_pause = 0;
      link_status[LINK].paused = 0;
      pause_at = -1;
    end

    if (chance(link_knobs[LINK].gap_percent))
      return;

    rx_valid = 1;
    rx_flit  = flits[flit_index];
    flit_index++;
    if (flit_index == flit_count) begin
      sending = 0;
      if (sampled_up) begin
        scoreboard.link_answer(current.request);
        link_status[LINK].answered++;
      end else
        link_status[LINK].answered_down++;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Cycle, on the falling edge so that nothing races the bridge's flops
  // ---------------------------------------------------------------------------

  always @(posedge clk)
    edge_ns = $realtime;

  // Outputs are judged only once a reset has acted, since the flops start unknown
  always @(negedge clk) begin
    cycle++;
    phy_reset_cycles  = phy_reset_n  ? 0 : phy_reset_cycles + 1;
    core_reset_cycles = core_reset_n ? 0 : core_reset_cycles + 1;
    if (armed)
      step();
    else
      armed = phy_reset_cycles > 5 || core_reset_cycles > 6;
  end

  function automatic void step();
    // transfer on the rising edge just passed
    if (sampled_valid && tx_ready)
      take_flit(sampled_flit);

    if (sampled_valid && !tx_ready && up === 1'b1 && phy_reset_n && core_reset_n &&
        (tx_valid !== 1'b1 || tx_flit !== sampled_flit))
      fail($sformatf("link %0d tx flit %h withdrawn or changed while tx_ready was low",
                     LINK, sampled_flit));

    if (sampled_valid && tx_ready && sampled_up && up === 1'b0)
      link_status[LINK].taken_at_fall++;

    previous_up   = sampled_up;
    sampled_valid = tx_valid;
    sampled_flit  = tx_flit;
    sampled_up    = up;

    // the knob drops once the header has been taken and reported
    if (bad_header_sent) begin
      scoreboard.protocol_error_header(LINK, edge_ns, previous_up === 1'b1 && sampled_up === 1'b1);
      bad_header_sent = 0;
      link_knobs[LINK].inject_bad_header = 0;
    end

    // reset and protocol checks
    if (!phy_reset_n || !core_reset_n)
      reset_low_ns = $realtime;
    if ($isunknown(up) || $isunknown(tx_valid))
      fail($sformatf("link %0d control output unknown: up %b tx_valid %b", LINK, up, tx_valid));
    if (tx_valid === 1'b1 && $isunknown(tx_flit))
      fail($sformatf("link %0d tx flit unknown while valid: %h", LINK, tx_flit));
    if (tx_valid === 1'b1 && up !== 1'b1)
      fail($sformatf("link %0d tx_valid high while lnk_up low", LINK));
    if ((phy_reset_cycles > 5 || core_reset_cycles > 6) && (up !== 1'b0 || tx_valid !== 1'b0))
      fail($sformatf("link %0d up %b tx_valid %b while its logic is in reset (phy %0d, core %0d cycles)",
                     LINK, up, tx_valid, phy_reset_cycles, core_reset_cycles));

    if (sampled_up && !previous_up) begin
      if (!idle)
        fail($sformatf("link %0d lnk_up rose while lnk_idle was low", LINK));
      scoreboard.link_up_rose(LINK);
      if (down_header_sent)
        link_status[LINK].rise_headers++;
    end

    if (!sampled_up && previous_up && $realtime - reset_low_ns > RESET_TO_FALL_NS)
      fail($sformatf("link %0d lnk_up fell %0.1f ns after a reset pin was last low",
                     LINK, $realtime - reset_low_ns));

    if (!sampled_up && previous_up)
      start_drain();

    // lnk_up must come back once the resets are gone and the adapter is idle
    if (!sampled_up && idle && phy_reset_n && core_reset_n)
      down_cycles++;
    else
      down_cycles = 0;
    if (down_cycles == UP_BOUND_CYCLES)
      fail($sformatf("link %0d lnk_up still low %0d cycles after its resets ended with lnk_idle high",
                     LINK, UP_BOUND_CYCLES));

    drive_response();

    if (draining)
      step_drain();

    link_status[LINK].in_flight = in_flight.size() + (sending ? 1 : 0);

    if (sampled_up)
      idle = in_flight.size() == 0 && !sending && !assembling;
    else
      idle = !draining && in_flight.size() == 0 && !sending;

    tx_ready = chance(link_knobs[LINK].tx_ready_percent);
  endfunction

endmodule
