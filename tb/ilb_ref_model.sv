// =============================================================================
// ilb_ref_model.sv    transaction reference model and scoreboard
// =============================================================================
`timescale 1ns/1ps

package ilb_ref_model_pkg;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam logic [41:0] DEFAULT_MASK0 = 42'h155_5555_5555;
  localparam logic [41:0] DEFAULT_MASK1 = 42'h2AA_AAAA_AAAA;

  localparam int          LINKS         = 4;
  localparam int          IDS           = 64;

  // Slack around reset edges, in ns: synchronizer latency plus the request pipeline
  localparam realtime     EDGE_NS       = 12.0;

  localparam realtime     FOREVER_NS    = 1.0e12;

  // Port register and two-entry skid buffer ahead of S1
  localparam int          INGRESS_DEPTH = 3;

  // A protocol-error clear acts within 5 phyP_clk cycles of the ring edge
  // that takes the write, and a STATUS read 17 ring_clk cycles later shows it
  localparam realtime     CLEAR_ACT_NS  = 5.0;
  localparam int          STATUS_CYCLES = 17;

  // ---------------------------------------------------------------------------
  // Failure reporting
  // ---------------------------------------------------------------------------

  int error_count = 0;
  int error_limit = 8;
  bit trace       = 0;

  // Order-queue index check, present only in the project's own bench runs
  bit queue_index_check  = 0;
  int queue_index_checks = 0;

  // A planted fault named by +fault= acts once a test arms it
  bit fault_armed        = 0;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Hash and memory contents
  // ---------------------------------------------------------------------------

  function automatic int hash_link(logic [47:0] address, logic [41:0] mask0, logic [41:0] mask1);
    logic [1:0] link;
    link[0] = ^(address[47:6] & mask0);
    link[1] = ^(address[47:6] & mask1);
    return int'(link);
  endfunction

  // Never equal to written data, whose top word holds a nonzero serial
  function automatic logic [127:0] initial_word(logic [43:0] word_address);
    return {32'h0, 20'h5A5A5, word_address, 32'hC0DE_0000 | {16'h0, word_address[15:0]}};
  endfunction

  int unsigned write_serial = 0;

  function automatic logic [127:0] new_write_data();
    write_serial++;
    return {write_serial, $urandom(), $urandom(), $urandom()};
  endfunction

  // Memory behind the four adapters
  logic [127:0] memory [logic [43:0]];

  function automatic logic [127:0] memory_read(logic [43:0] word_address);
    if (memory.exists(word_address))
      return memory[word_address];
    return initial_word(word_address);
  endfunction

  function automatic void memory_write(logic [43:0] word_address, logic [127:0] data);
    memory[word_address] = data;
  endfunction

  // ---------------------------------------------------------------------------
  // Adapter knobs and status, per link
  // ---------------------------------------------------------------------------

  typedef struct {
    int tx_ready_percent;
    int latency_min;
    int latency_max;
    int gap_percent;
    int drain_answer_percent;
    int drain_perform_percent;
    int drain_delay_min;
    int drain_delay_max;
    int pause_after_flits;
    bit release_pause;
    bit inject_bad_header;
    bit inject_when_busy;
    int down_header_kind;
    bit random_idle_payload;
    bit scramble_id;
  } link_knobs_t;

  typedef struct {
    bit paused;
    int in_flight;
    int taken_since_core_reset;
    int taken;
    int answered;
    int answered_down;
    int rise_headers;
    int taken_at_fall;
  } link_status_t;

  link_knobs_t  link_knobs  [LINKS];
  link_status_t link_status [LINKS];

  function automatic void set_link_defaults(int link);
    link_knobs[link].tx_ready_percent      = 100;
    link_knobs[link].latency_min           = 4;
    link_knobs[link].latency_max           = 12;
    link_knobs[link].gap_percent           = 0;
    link_knobs[link].drain_answer_percent  = 50;
    link_knobs[link].drain_perform_percent = 50;
    link_knobs[link].drain_delay_min       = 0;
    link_knobs[link].drain_delay_max       = 20;
    link_knobs[link].pause_after_flits     = -1;
    link_knobs[link].release_pause         = 0;
    link_knobs[link].inject_bad_header     = 0;
    link_knobs[link].inject_when_busy      = 0;
    link_knobs[link].down_header_kind      = -1;
    link_knobs[link].random_idle_payload   = 1;
    link_knobs[link].scramble_id           = 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Transactions
  // ---------------------------------------------------------------------------

  class ilb_request;
    int unsigned     serial;
    bit              write;
    logic [5:0]      id;
    logic [47:0]     address;
    logic [127:0]    write_data;
    realtime         accept_time;
    bit [LINKS-1:0]  allowed;
    bit              mask_settled;
    int              sent_link     = -1;
    realtime         sent_time;
    bit              answered      = 0;
    realtime         answered_time;
    bit              skipped       = 0;
    bit              responded     = 0;
    realtime         response_time;
    bit              errored       = 0;
    bit              dropped       = 0;

    function string describe();
      return $sformatf("#%0d %s id %0d addr %h links %b sent %0d answered %0d",
                       serial, write ? "write" : "read", id, address, allowed,
                       sent_link, answered);
    endfunction
  endclass

  class ilb_write_record;
    int unsigned     serial;
    logic [127:0]    value;
    bit              acknowledged  = 0;
    bit              uncertain     = 0;
    int              performed     = -1;   // -1 unknown, 0 never, 1 done
  endclass

  class ilb_word;
    ilb_write_record writes[$];
  endclass

  typedef enum {FLAG_HEADER, FLAG_EDGE_HEADER, FLAG_CLEAR, FLAG_CLEAR_HELD, FLAG_RESET,
                FLAG_RESET_END} flag_event_kind_t;

  class ilb_flag_event;
    realtime          time_ns;
    flag_event_kind_t kind;
  endclass

  class ilb_down_interval;
    realtime assert_time;
    realtime release_time = FOREVER_NS;
    realtime up_time      = FOREVER_NS;
  endclass

  // ---------------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------------

  class ilb_scoreboard;

    // mask state: registers on the ring side, masks the core hashes with
    logic [41:0]      register_mask0  = DEFAULT_MASK0;
    logic [41:0]      register_mask1  = DEFAULT_MASK1;
    logic [41:0]      core_mask0      = DEFAULT_MASK0;
    logic [41:0]      core_mask1      = DEFAULT_MASK1;
    logic [41:0]      next_mask0      = DEFAULT_MASK0;
    logic [41:0]      next_mask1      = DEFAULT_MASK1;
    bit               update_pending  = 0;

    int unsigned      accept_serial   = 0;
    ilb_request       outstanding[$];
    ilb_request       per_id[IDS][$];
    ilb_request       dropped[$];
    ilb_word          words[logic [43:0]];
    ilb_down_interval intervals[LINKS][$];
    ilb_flag_event    flag_events[LINKS][$];
    realtime          last_header_ns[LINKS];
    realtime          last_clear_ns[LINKS];

    int               accepted_total   = 0;
    int               responses_total  = 0;
    int               errors_total     = 0;
    int               read_beats_total = 0;
    int               dropped_total    = 0;
    realtime          last_read_issue  = 0;
    int               peak_outstanding = 0;

    // -------------------------------------------------------------------------
    // Mask events
    // -------------------------------------------------------------------------

    // Requests still in the port register and skid buffer hash after the update
    function void update_requested();
      int in_ingress = 0;
      next_mask0     = register_mask0;
      next_mask1     = register_mask1;
      update_pending = 1;
      for (int i = outstanding.size() - 1; i >= 0 && in_ingress < INGRESS_DEPTH; i--) begin
        in_ingress++;
        if (outstanding[i].sent_link < 0) begin
          outstanding[i].allowed[hash_link(outstanding[i].address, next_mask0, next_mask1)] = 1;
          outstanding[i].mask_settled = 0;
        end
      end
    endfunction

    function void update_confirmed();
      if (update_pending) begin
        core_mask0     = next_mask0;
        core_mask1     = next_mask1;
        update_pending = 0;
      end
    endfunction

    function void ring_reset_asserted();
      register_mask0 = DEFAULT_MASK0;
      register_mask1 = DEFAULT_MASK1;
      update_requested();
    endfunction

    function bit [LINKS-1:0] links_of(logic [47:0] address);
      bit [LINKS-1:0] links = 0;
      links[hash_link(address, core_mask0, core_mask1)] = 1;
      if (update_pending)
        links[hash_link(address, next_mask0, next_mask1)] = 1;
      return links;
    endfunction

    // -------------------------------------------------------------------------
    // Request accepted at the mesh port
    // -------------------------------------------------------------------------

    function ilb_request accept(bit write, logic [5:0] id, logic [47:0] address,
                                logic [127:0] write_data);
      ilb_request request = new();
      accept_serial++;
      request.serial       = accept_serial;
      request.write        = write;
      request.id           = id;
      request.address      = address;
      request.write_data   = write_data;
      request.accept_time  = $realtime;
      request.allowed      = links_of(address);
      request.mask_settled = !update_pending;
      outstanding.push_back(request);
      per_id[id].push_back(request);
      accepted_total++;
      if (outstanding.size() > peak_outstanding)
        peak_outstanding = outstanding.size();
      if (trace)
        note($sformatf("accept %s", request.describe()));

      if (write) begin
        ilb_write_record record = new();
        logic [43:0] word_address = address[47:4];
        record.serial = request.serial;
        record.value  = write_data;
        if (!words.exists(word_address))
          words[word_address] = new();
        words[word_address].writes.push_back(record);
      end
      return request;
    endfunction

    // -------------------------------------------------------------------------
    // Request taken by an adapter
    // -------------------------------------------------------------------------

    function ilb_request link_request(int link, bit write, logic [5:0] id,
                                      logic [47:0] address, logic [127:0] write_data);
      ilb_request found = null;

      // a request the link passed over matches only when nothing else does
      for (int pass = 0; pass < 2 && found == null; pass++)
        foreach (outstanding[i]) begin
          ilb_request candidate = outstanding[i];
          if (candidate.sent_link < 0 && candidate.skipped == pass && candidate.write == write &&
              candidate.id == id && candidate.address == address &&
              (!write || candidate.write_data == write_data) && candidate.allowed[link]) begin
            found = candidate;
            break;
          end
        end

      if (found == null) begin
        foreach (dropped[i]) begin
          ilb_request candidate = dropped[i];
          if (candidate.sent_link < 0 && candidate.write == write && candidate.id == id &&
              candidate.address == address && (!write || candidate.write_data == write_data)) begin
            candidate.sent_link = link;
            candidate.sent_time = $realtime;
            return candidate;
          end
        end
        fail($sformatf("link %0d carried a request that matches no outstanding one: %s id %0d addr %h data %h",
                       link, write ? "write" : "read", id, address, write_data));
        return null;
      end

      if (found.skipped)
        fail($sformatf("link %0d carried a request out of order: %s", link, found.describe()));

      // requests of this link that were passed over must end in error
      foreach (outstanding[i]) begin
        ilb_request earlier = outstanding[i];
        if (earlier.serial >= found.serial)
          break;
        if (earlier.sent_link < 0 && earlier.allowed == (1 << link))
          earlier.skipped = 1;
      end

      found.sent_link = link;
      found.sent_time = $realtime;
      if (!write)
        last_read_issue = found.sent_time - found.accept_time;
      if (trace)
        note($sformatf("link %0d took %s", link, found.describe()));
      return found;
    endfunction

    // Last flit of a response driven while lnk_up was high
    function void link_answer(ilb_request request);
      if (request == null)
        return;
      request.answered      = 1;
      request.answered_time = $realtime;
      if (trace)
        note($sformatf("answered %s", request.describe()));
    endfunction

    // -------------------------------------------------------------------------
    // Reset events
    // -------------------------------------------------------------------------

    function void phy_reset_asserted(int phy);
      for (int link = 2 * phy; link < 2 * phy + 2; link++) begin
        ilb_down_interval interval = new();
        interval.assert_time = $realtime;
        intervals[link].push_back(interval);
        flag_event(link, $realtime, FLAG_RESET);
      end
    endfunction

    function void phy_reset_released(int phy);
      for (int link = 2 * phy; link < 2 * phy + 2; link++) begin
        if (intervals[link].size() > 0 && intervals[link][$].release_time == FOREVER_NS)
          intervals[link][$].release_time = $realtime;
        flag_event(link, $realtime, FLAG_RESET_END);
      end
    endfunction

    function void link_up_rose(int link);
      if (intervals[link].size() > 0 && intervals[link][$].up_time == FOREVER_NS &&
          intervals[link][$].release_time != FOREVER_NS)
        intervals[link][$].up_time = $realtime;
    endfunction

    function void core_reset_asserted();
      for (int link = 0; link < LINKS; link++)
        flag_event(link, $realtime, FLAG_RESET);
    endfunction

    // Core reset has acted: every outstanding request is gone without a response
    function void core_reset_dropped();
      foreach (outstanding[i]) begin
        ilb_request request = outstanding[i];
        request.dropped = 1;
        dropped.push_back(request);
        dropped_total++;
        if (request.write)
          mark_uncertain(request);
      end
      outstanding.delete();
      foreach (per_id[id])
        per_id[id].delete();
    endfunction

    // Core reset released: the core copies come from the mask registers
    function void core_reset_released();
      core_mask0     = register_mask0;
      core_mask1     = register_mask1;
      update_pending = 0;
      dropped.delete();
      for (int link = 0; link < LINKS; link++)
        flag_event(link, $realtime, FLAG_RESET_END);
    endfunction

    // -------------------------------------------------------------------------
    // Protocol-error flags
    // -------------------------------------------------------------------------

    // Hooks report an event up to a ring cycle after it, so the list is
    // kept in time order
    function void flag_event(int link, realtime time_ns, flag_event_kind_t kind);
      ilb_flag_event entry = new();
      int            place = flag_events[link].size();
      entry.time_ns = time_ns;
      entry.kind    = kind;
      while (place > 0 && flag_events[link][place - 1].time_ns > time_ns)
        place--;
      flag_events[link].insert(place, entry);
    endfunction

    // Bad header taken at a rising edge, on an up link unless lnk_up moved at that edge
    function void protocol_error_header(int link, realtime edge_ns, bit link_steady);
      last_header_ns[link] = edge_ns;
      flag_event(link, edge_ns, link_steady ? FLAG_HEADER : FLAG_EDGE_HEADER);
      if (trace)
        note($sformatf("protocol-error header on link %0d", link));
    endfunction

    // ERROR_CLEAR write that the node passed; a link whose bit was also set
    // in the ring cycle before keeps its first clear
    function void error_clear_written(bit [LINKS-1:0] links, bit [LINKS-1:0] held, realtime edge_ns);
      for (int link = 0; link < LINKS; link++)
        if (links[link]) begin
          if (!held[link])
            last_clear_ns[link] = edge_ns;
          flag_event(link, edge_ns, held[link] ? FLAG_CLEAR_HELD : FLAG_CLEAR);
        end
      if (trace)
        note($sformatf("ERROR_CLEAR %b passed, %b held from the cycle before", links, held));
    endfunction

    // Flag that a STATUS read taken at read_ns must show, or -1 where the
    // snapshot may hold either value. The snapshot may date from any time in
    // the settle_ns before the read.
    function int flag_expected(int link, realtime read_ns, realtime settle_ns);
      int      value    = -1;
      int      shown    = -1;
      bit      moved    = 0;
      realtime clear_ns = -FOREVER_NS;
      realtime oldest   = read_ns - settle_ns + 0.001;

      for (int i = 0; i < flag_events[link].size(); i++) begin
        ilb_flag_event entry = flag_events[link][i];
        if (entry.time_ns > read_ns)
          break;
        case (entry.kind)
          FLAG_HEADER:      value = (entry.time_ns <= clear_ns + CLEAR_ACT_NS) ? -1 : 1;
          FLAG_EDGE_HEADER: value = (value == 1) ? 1 : -1;
          FLAG_CLEAR: begin
            value    = 0;
            clear_ns = entry.time_ns;
          end
          FLAG_RESET:       value = -1;
          FLAG_RESET_END:   value = 0;
          default: ;
        endcase
        if (entry.time_ns <= oldest)
          shown = value;
        else if (value != shown)
          moved = 1;
      end
      return moved ? -1 : shown;
    endfunction

    // -------------------------------------------------------------------------
    // Outcome rules
    // -------------------------------------------------------------------------

    function bit all_answered();
      foreach (outstanding[i])
        if (!outstanding[i].answered)
          return 0;
      return 1;
    endfunction

    function bit error_allowed(ilb_request request);
      for (int link = 0; link < LINKS; link++) begin
        if (!request.allowed[link])
          continue;
        if (request.sent_link >= 0 && request.sent_link != link)
          continue;
        for (int i = 0; i < intervals[link].size(); i++) begin
          ilb_down_interval interval = intervals[link][i];
          if (interval.assert_time > $realtime)
            continue;
          if (interval.up_time + EDGE_NS < request.accept_time)
            continue;
          if (request.sent_link == link && request.answered &&
              request.answered_time < interval.assert_time - EDGE_NS)
            continue;
          return 1;
        end
      end
      return 0;
    endfunction

    function bit error_required(ilb_request request);
      int link;
      if (!request.mask_settled || $countones(request.allowed) != 1)
        return 0;
      link = $clog2(request.allowed);
      for (int i = 0; i < intervals[link].size(); i++) begin
        ilb_down_interval interval = intervals[link][i];
        if (interval.assert_time + EDGE_NS <= request.accept_time &&
            request.accept_time + EDGE_NS <= interval.release_time)
          return 1;
      end
      return 0;
    endfunction

    // -------------------------------------------------------------------------
    // Memory history
    // -------------------------------------------------------------------------

    function ilb_write_record write_record(ilb_request request);
      ilb_word word;
      if (!words.exists(request.address[47:4]))
        return null;
      word = words[request.address[47:4]];
      foreach (word.writes[i])
        if (word.writes[i].serial == request.serial)
          return word.writes[i];
      return null;
    endfunction

    function void mark_uncertain(ilb_request request);
      ilb_write_record record = write_record(request);
      if (record != null)
        record.uncertain = 1;
    endfunction

    // A read accepted as serial sees value at word_address
    function void check_word(ilb_request request, int beat, logic [43:0] word_address,
                             logic [127:0] value);
      ilb_word word;
      int      last  = -1;
      int      match = -2;
      string   expected;

      if (!words.exists(word_address)) begin
        if (value !== initial_word(word_address))
          fail($sformatf("read %s beat %0d: data %h, expected initial %h",
                         request.describe(), beat, value, initial_word(word_address)));
        return;
      end

      word = words[word_address];
      foreach (word.writes[i])
        if (word.writes[i].serial < request.serial)
          last = i;

      for (int i = last; i >= 0; i--)
        if (word.writes[i].value === value) begin
          match = i;
          break;
        end
      if (match == -2 && value === initial_word(word_address))
        match = -1;

      if (match == -2) begin
        expected = (last >= 0) ? $sformatf("%h (write #%0d)", word.writes[last].value,
                                           word.writes[last].serial)
                               : $sformatf("%h (initial)", initial_word(word_address));
        fail($sformatf("read %s beat %0d: data %h, expected %s", request.describe(), beat,
                       value, expected));
        return;
      end

      if (match >= 0 && word.writes[match].performed == 0)
        fail($sformatf("read %s beat %0d: data of write #%0d, which an earlier read showed was not performed",
                       request.describe(), beat, word.writes[match].serial));

      for (int i = match + 1; i <= last; i++) begin
        ilb_write_record newer = word.writes[i];
        if (newer.acknowledged)
          fail($sformatf("read %s beat %0d: stale data %h, acknowledged write #%0d wrote %h",
                         request.describe(), beat, value, newer.serial, newer.value));
        else if (newer.performed == 1)
          fail($sformatf("read %s beat %0d: stale data %h, write #%0d was already seen performed",
                         request.describe(), beat, value, newer.serial));
        newer.performed = 0;
      end

      if (match >= 0)
        word.writes[match].performed = 1;
    endfunction

    // -------------------------------------------------------------------------
    // Responses at the mesh port
    // -------------------------------------------------------------------------

    function ilb_request head_of(logic [5:0] id, bit write, string what);
      ilb_request request;
      if (per_id[id].size() == 0) begin
        fail($sformatf("%s for id %0d with no request outstanding", what, id));
        return null;
      end
      request = per_id[id][0];
      if (request.write != write) begin
        fail($sformatf("%s for id %0d, but the oldest request of that id is %s",
                       what, id, request.describe()));
        return null;
      end
      return request;
    endfunction

    function void retire(ilb_request request);
      void'(per_id[request.id].pop_front());
      foreach (outstanding[i])
        if (outstanding[i] == request) begin
          outstanding.delete(i);
          break;
        end
      request.responded     = 1;
      request.response_time = $realtime;
      responses_total++;
      if (trace)
        note($sformatf("response %s", request.describe()));
    endfunction

    function void check_served(ilb_request request);
      if (request.sent_link < 0 || !request.answered)
        fail($sformatf("normal response before the link answered: %s", request.describe()));
      if (error_required(request))
        fail($sformatf("normal response for a request accepted while its link was in reset: %s",
                       request.describe()));
    endfunction

    function void error_response(logic [5:0] id, bit write);
      ilb_request request = head_of(id, write, "error response");
      if (request == null)
        return;
      if (trace)
        note($sformatf("error beat for %s", request.describe()));
      if (!error_allowed(request))
        fail($sformatf("error response where service was required: %s", request.describe()));
      if (write)
        mark_uncertain(request);
      request.errored = 1;
      errors_total++;
      retire(request);
    endfunction

    function void write_response(logic [5:0] id);
      ilb_request      request = head_of(id, 1, "write acknowledge");
      ilb_write_record record;
      if (request == null)
        return;
      check_served(request);
      record = write_record(request);
      if (record.performed == 0)
        fail($sformatf("write acknowledged although a later read missed its data: %s",
                       request.describe()));
      record.acknowledged = 1;
      record.performed    = 1;
      retire(request);
    endfunction

    function void read_response(logic [5:0] id, logic [127:0] beats [4]);
      ilb_request request = head_of(id, 0, "read data");
      if (request == null)
        return;
      check_served(request);
      for (int beat = 0; beat < 4; beat++)
        check_word(request, beat, {request.address[47:6], beat[1:0]}, beats[beat]);
      read_beats_total += 4;
      retire(request);
    endfunction

    // -------------------------------------------------------------------------
    // Reports
    // -------------------------------------------------------------------------

    function void report_outstanding(int limit);
      int shown = 0;
      foreach (outstanding[i]) begin
        if (shown == limit)
          break;
        note($sformatf("outstanding %s", outstanding[i].describe()));
        shown++;
      end
    endfunction

  endclass

  ilb_scoreboard scoreboard;

endpackage
