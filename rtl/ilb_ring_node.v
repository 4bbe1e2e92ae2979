// ==============================================================================
// ilb_ring_node.v    register ring node, hash masks and status
// ==============================================================================

module ilb_ring_node (
    input          ring_clk,
    input          ring_reset_n,
    input          core_clk,
    input          core_reset_n,

    input          ring_in_valid,
    input  [47:0]  ring_in_data,
    output         ring_out_valid,
    output [47:0]  ring_out_data,

    output [41:0]  hash_mask0,
    output [41:0]  hash_mask1,
    output         mask_load,
    output         update_wanted,
    input          update_allowed,
    output         config_loaded,
    input  [7:0]   status_occupancy,
    input  [3:0]   status_link_up,
    input  [3:0]   status_protocol_error,
    input  [127:0] status_link_requests,
    output [3:0]   error_clear
);

    localparam [1:0]  OPERATION_WRITE        = 2'd0;
    localparam [1:0]  OPERATION_REPLY        = 2'd2;

    localparam [7:0]  ADDRESS_MASK0_LOW      = 8'h00;
    localparam [7:0]  ADDRESS_MASK0_HIGH     = 8'h01;
    localparam [7:0]  ADDRESS_MASK1_LOW      = 8'h02;
    localparam [7:0]  ADDRESS_MASK1_HIGH     = 8'h03;
    localparam [7:0]  ADDRESS_UPDATE         = 8'h04;
    localparam [7:0]  ADDRESS_STATUS         = 8'h08;
    localparam [7:0]  ADDRESS_ERROR_CLEAR    = 8'h09;
    localparam [7:0]  ADDRESS_LINK_REQUESTS0 = 8'h10;
    localparam [7:0]  ADDRESS_LINK_REQUESTS1 = 8'h11;
    localparam [7:0]  ADDRESS_LINK_REQUESTS2 = 8'h12;
    localparam [7:0]  ADDRESS_LINK_REQUESTS3 = 8'h13;

    localparam [41:0] DEFAULT_MASK0          = 42'h155_5555_5555;
    localparam [41:0] DEFAULT_MASK1          = 42'h2AA_AAAA_AAAA;

    // --------------------------------------------------------------------------
    // Ring words
    // --------------------------------------------------------------------------

    wire [2:0]  word_hop       = ring_in_data[47:45];
    wire [1:0]  word_operation = ring_in_data[44:43];
    wire [7:0]  word_address   = ring_in_data[39:32];
    wire [31:0] word_data      = ring_in_data[31:0];
    wire [2:0]  passed_hop     = word_hop - 3'd1;

    // Writes and reads carry a hop count; replies and idle words do not
    wire word_access = ring_in_valid & ~word_operation[1];
    wire word_local  = word_access & (word_hop == 3'd0);
    wire local_write = word_local & (word_operation == OPERATION_WRITE);

    wire write_mask0_low  = local_write & (word_address == ADDRESS_MASK0_LOW);
    wire write_mask0_high = local_write & (word_address == ADDRESS_MASK0_HIGH);
    wire write_mask1_low  = local_write & (word_address == ADDRESS_MASK1_LOW);
    wire write_mask1_high = local_write & (word_address == ADDRESS_MASK1_HIGH);
    wire write_update     = local_write & (word_address == ADDRESS_UPDATE) & word_data[0];
    wire write_clear      = local_write & (word_address == ADDRESS_ERROR_CLEAR);

    // --------------------------------------------------------------------------
    // Mask registers
    // --------------------------------------------------------------------------

    reg  [41:0] mask0;
    reg  [41:0] mask1;

    wire [41:0] mask0_next;
    wire [41:0] mask1_next;

    assign mask0_next[31:0]  = write_mask0_low  ? word_data       : mask0[31:0];
    assign mask0_next[41:32] = write_mask0_high ? word_data[9:0]  : mask0[41:32];
    assign mask1_next[31:0]  = write_mask1_low  ? word_data       : mask1[31:0];
    assign mask1_next[41:32] = write_mask1_high ? word_data[9:0]  : mask1[41:32];

    always @(posedge ring_clk) begin
        if (!ring_reset_n) begin
            mask0 <= DEFAULT_MASK0;
            mask1 <= DEFAULT_MASK1;
        end else begin
            mask0 <= mask0_next;
            mask1 <= mask1_next;
        end
    end

    // --------------------------------------------------------------------------
    // Protocol-error clear
    // --------------------------------------------------------------------------

    // High for exactly the ring cycle after the write, which each receive unit
    // synchronizes and takes once.
    reg  [3:0]  error_clear_q;

    always @(posedge ring_clk) begin
        if (!ring_reset_n) begin
            error_clear_q <= 4'd0;
        end else if (write_clear) begin
            error_clear_q <= word_data[3:0];
        end else begin
            error_clear_q <= 4'd0;
        end
    end

    assign error_clear = error_clear_q;

    // --------------------------------------------------------------------------
    // Update handshake, ring side
    // --------------------------------------------------------------------------

    reg         update_pending;
    reg         update_request;
    reg         update_returning;
    reg  [41:0] transfer_mask0;
    reg  [41:0] transfer_mask1;
    reg         update_acknowledge_core;
    reg         config_loaded_core;
    reg         update_rest_core;

    wire        update_acknowledge_ring;
    wire        config_loaded_ring;
    wire        update_rest_ring;

    ilb_sync u_update_acknowledge_sync (
        .clk (ring_clk),
        .d   (update_acknowledge_core),
        .q   (update_acknowledge_ring)
    );

    ilb_sync u_config_loaded_sync (
        .clk (ring_clk),
        .d   (config_loaded_core),
        .q   (config_loaded_ring)
    );

    ilb_sync u_update_rest_sync (
        .clk (ring_clk),
        .d   (update_rest_core),
        .q   (update_rest_ring)
    );

    // A transfer starts only with the handshake at rest and ends once the
    // acknowledge has fallen again, so the pending flag covers the whole of it.
    // After a core reset the core takes only a request that it has seen rise,
    // so a transfer that it has not acknowledged is withdrawn, and the update
    // starts again from the mask registers once the core has seen it fall.
    wire update_start  = update_pending & ~update_request & ~update_returning & ~update_acknowledge_ring &
                         update_rest_ring;
    wire update_finish = update_returning & ~update_acknowledge_ring;

    // A core reset leaves config_loaded low until the next load, which asks
    // for the current mask registers.
    wire update_pending_next = update_pending ? ~update_finish : (write_update | ~config_loaded_ring);

    always @(posedge ring_clk) begin
        if (!ring_reset_n) begin
            update_pending   <= 1'b1;
            update_request   <= 1'b0;
            update_returning <= 1'b0;
        end else begin
            update_pending   <= update_pending_next;
            update_request   <= update_start | (update_request & ~update_acknowledge_ring & update_rest_ring);
            update_returning <= update_acknowledge_ring & (update_request | update_returning);
        end
    end

    // Loaded in reset too and never cleared, because the core may still be
    // taking them when the reset drops the request. One ring cycle after the
    // reset edge the core has seen the request fall, and they take the
    // defaults.
    always @(posedge ring_clk) begin
        if (update_start) begin
            transfer_mask0 <= mask0;
            transfer_mask1 <= mask1;
        end
    end

    // --------------------------------------------------------------------------
    // Update handshake, core side
    // --------------------------------------------------------------------------

    reg         mask_load_core;
    reg  [41:0] hash_mask0_core;
    reg  [41:0] hash_mask1_core;

    wire        update_request_core;

    ilb_sync u_update_request_sync (
        .clk (core_clk),
        .d   (update_request),
        .q   (update_request_core)
    );

    wire update_take = core_reset_n & update_rest_core & update_request_core & ~update_acknowledge_core &
                       update_allowed;

    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            update_acknowledge_core <= 1'b0;
            config_loaded_core      <= 1'b0;
            mask_load_core          <= 1'b0;
            update_rest_core        <= 1'b0;
        end else begin
            update_acknowledge_core <= update_take | (update_acknowledge_core & update_request_core);
            config_loaded_core      <= config_loaded_core | update_take;
            mask_load_core          <= update_take;
            update_rest_core        <= update_rest_core | ~update_request_core;
        end
    end

    always @(posedge core_clk) begin
        if (update_take) begin
            hash_mask0_core <= transfer_mask0;
            hash_mask1_core <= transfer_mask1;
        end
    end

    assign update_wanted      = ~config_loaded_core | (update_request_core & ~update_acknowledge_core);
    assign config_loaded      = config_loaded_core;
    assign mask_load          = mask_load_core;
    assign hash_mask0         = hash_mask0_core;
    assign hash_mask1         = hash_mask1_core;

    // --------------------------------------------------------------------------
    // Status handshake, core side
    // --------------------------------------------------------------------------

    // The ring reset starts the loop from a known state, and the core side
    // follows the acknowledge alone, so the loop runs through a core reset
    // and the snapshot shows the core's reset values. The holding register has
    // no reset, so no reset changes it under a sample. The ring side filters
    // its acknowledge, so the loop also settles from any start state within a
    // few ring cycles.
    reg          status_request;
    reg  [144:0] status_hold;
    reg          status_acknowledge_ring;

    wire         status_acknowledge_core;

    ilb_sync u_status_acknowledge_sync (
        .clk (core_clk),
        .d   (status_acknowledge_ring),
        .q   (status_acknowledge_core)
    );

    always @(posedge core_clk) begin
        status_request <= ~status_acknowledge_core;
    end

    always @(posedge core_clk) begin
        if (~status_request & ~status_acknowledge_core) begin
            status_hold <= {update_wanted, status_protocol_error, status_link_up, status_occupancy, status_link_requests};
        end
    end

    // --------------------------------------------------------------------------
    // Status handshake, ring side
    // --------------------------------------------------------------------------

    reg          status_request_seen;
    reg  [144:0] status_snapshot;

    wire         status_request_ring;

    ilb_sync u_status_request_sync (
        .clk (ring_clk),
        .d   (status_request),
        .q   (status_request_ring)
    );

    // Acknowledge rises after two equal samples and falls on the first low one
    always @(posedge ring_clk) begin
        if (!ring_reset_n) begin
            status_request_seen     <= 1'b0;
            status_acknowledge_ring <= 1'b0;
        end else begin
            status_request_seen     <= status_request_ring;
            status_acknowledge_ring <= status_request_ring & (status_request_seen | status_acknowledge_ring);
        end
    end

    always @(posedge ring_clk) begin
        if (status_request_ring & ~status_acknowledge_ring) begin
            status_snapshot <= status_hold;
        end
    end

    wire         snapshot_update_wanted  = status_snapshot[144];
    wire [3:0]   snapshot_protocol_error = status_snapshot[143:140];
    wire [3:0]   snapshot_link_up        = status_snapshot[139:136];
    wire [7:0]   snapshot_occupancy      = status_snapshot[135:128];
    wire [127:0] snapshot_link_requests  = status_snapshot[127:0];

    wire [31:0]  status_word = {12'd0, snapshot_protocol_error, 3'd0, snapshot_update_wanted, snapshot_link_up, snapshot_occupancy};

    // --------------------------------------------------------------------------
    // Reply and output word
    // --------------------------------------------------------------------------

    reg  [31:0] reply_data;
    reg  [47:0] output_word;
    reg         ring_out_valid_q;
    reg  [47:0] ring_out_data_q;

    // A reply returns the register as it stands after the access
    always @(*) begin
        case (word_address)
            ADDRESS_MASK0_LOW:      reply_data = mask0_next[31:0];
            ADDRESS_MASK0_HIGH:     reply_data = {22'd0, mask0_next[41:32]};
            ADDRESS_MASK1_LOW:      reply_data = mask1_next[31:0];
            ADDRESS_MASK1_HIGH:     reply_data = {22'd0, mask1_next[41:32]};
            ADDRESS_UPDATE:         reply_data = {31'd0, update_pending_next};
            ADDRESS_STATUS:         reply_data = status_word;
            ADDRESS_LINK_REQUESTS0: reply_data = snapshot_link_requests[31:0];
            ADDRESS_LINK_REQUESTS1: reply_data = snapshot_link_requests[63:32];
            ADDRESS_LINK_REQUESTS2: reply_data = snapshot_link_requests[95:64];
            ADDRESS_LINK_REQUESTS3: reply_data = snapshot_link_requests[127:96];
            default:                reply_data = 32'd0;
        endcase
    end

    always @(*) begin
        if (word_local) begin
            output_word = {3'd0, OPERATION_REPLY, 3'd0, word_address, reply_data};
        end else if (word_access) begin
            output_word = {passed_hop, ring_in_data[44:0]};
        end else begin
            output_word = ring_in_data;
        end
    end

    always @(posedge ring_clk) begin
        if (!ring_reset_n) begin
            ring_out_valid_q <= 1'b0;
        end else begin
            ring_out_valid_q <= ring_in_valid;
        end
    end

    // Data holds while no word passes
    always @(posedge ring_clk) begin
        if (ring_reset_n & ring_in_valid) begin
            ring_out_data_q <= output_word;
        end
    end

    assign ring_out_valid = ring_out_valid_q;
    assign ring_out_data  = ring_out_data_q;

endmodule
