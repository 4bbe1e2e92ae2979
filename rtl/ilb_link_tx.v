// ==============================================================================
// ilb_link_tx.v    link request FIFO, flit packer and link state
// ==============================================================================

module ilb_link_tx (
    // Core domain
    input  wire         core_clk,
    input  wire         core_free_clk,
    input  wire         core_reset_n,
    input  wire         core_phy_reset_n,
    input  wire         take,
    input  wire         write_valid,
    input  wire [183:0] write_request,
    input  wire         list_empty,
    input  wire         issue_pending,
    output reg  [3:0]   tx_free,
    output wire         link_up,
    output wire         link_hold,
    output wire         error_mode,
    output wire         rebase,
    output reg          awaiting_idle,
    output wire         core_attention,

    // PHY domain
    input  wire         phy_clk,
    input  wire         phy_free_clk,
    input  wire         phy_reset_n,
    input  wire         phy_core_reset_n,
    output reg          tx_valid,
    input  wire         tx_ready,
    output reg  [63:0]  tx_flit,
    output reg          up,
    input  wire         idle,
    output wire         phy_attention
);

    localparam [1:0] LINK_DOWN   = 2'd0;
    localparam [1:0] LINK_RAISE  = 2'd1;
    localparam [1:0] LINK_UP     = 2'd2;
    localparam [1:0] LINK_SETTLE = 2'd3;

    function [3:0] binary_to_gray;
        input [3:0] binary;
        begin
            binary_to_gray = binary ^ {1'b0, binary[3:1]};
        end
    endfunction

    function [3:0] gray_to_binary;
        input [3:0] gray;
        begin
            gray_to_binary[3] = gray[3];
            gray_to_binary[2] = gray[3] ^ gray[2];
            gray_to_binary[1] = gray[3] ^ gray[2] ^ gray[1];
            gray_to_binary[0] = gray[3] ^ gray[2] ^ gray[1] ^ gray[0];
        end
    endfunction

    // --------------------------------------------------------------------------
    // Crossings
    // --------------------------------------------------------------------------

    reg  [3:0] write_pointer_gray;
    reg        raise_enable;
    reg  [3:0] read_pointer_gray;
    reg        ready_down;
    reg        idle_down;
    reg        refused;
    wire [7:0] core_sync_q;
    wire [4:0] phy_sync_q;

    ilb_sync #(.WIDTH(8)) u_core_sync (
        .clk (core_free_clk),
        .d   ({refused, idle_down, ready_down, up, read_pointer_gray}),
        .q   (core_sync_q)
    );

    ilb_sync #(.WIDTH(5)) u_phy_sync (
        .clk (phy_free_clk),
        .d   ({raise_enable, write_pointer_gray}),
        .q   (phy_sync_q)
    );

    wire [3:0] core_read_pointer_gray = core_sync_q[3:0];
    wire       core_up = core_sync_q[4];
    wire       core_ready = core_sync_q[5];
    wire       core_idle = core_sync_q[6];
    wire       core_refused = core_sync_q[7];
    wire [3:0] phy_write_pointer_gray = phy_sync_q[3:0];
    wire       phy_enable = phy_sync_q[4];

    // --------------------------------------------------------------------------
    // Core-side FIFO storage and credits
    // --------------------------------------------------------------------------

    reg [183:0] storage [0:7];
    reg [3:0]   write_pointer;
    reg [1:0]   inflight;
    reg [1:0]   state;
    reg [1:0]   settle_count;

    // S5 drops requests while the link is not up, and the merge returns their errors
    wire       store = write_valid & (state == LINK_UP);
    wire [3:0] write_pointer_next = write_pointer + {3'd0, store};
    wire [3:0] fifo_used_next = write_pointer_next - gray_to_binary(core_read_pointer_gray);
    wire [1:0] inflight_next = inflight + {1'b0, take} - {1'b0, write_valid};
    wire       tx_empty = write_pointer_gray == core_read_pointer_gray;
    wire       drained = list_empty & ~issue_pending & (inflight == 2'd0) & tx_empty;

    always @(posedge core_clk) begin
        if (store) begin
            storage[write_pointer[2:0]] <= write_request;
        end
    end

    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            write_pointer <= 4'd0;
            write_pointer_gray <= 4'd0;
            inflight <= 2'd0;
            tx_free <= 4'd8;
        end else begin
            write_pointer <= write_pointer_next;
            write_pointer_gray <= binary_to_gray(write_pointer_next);
            inflight <= inflight_next;
            tx_free <= 4'd8 - fifo_used_next - {2'd0, inflight_next};
        end
    end

    // --------------------------------------------------------------------------
    // Core-side link state
    // --------------------------------------------------------------------------

    // The raise is a four-phase handshake. The enable is held until the PHY
    // side refuses it, which it does once a reset has ended with the enable
    // high, and rises again only after refused has fallen. A ready flag that
    // predates a PHY reset can therefore raise only an enable that the PHY
    // side answers, by lnk_up or by refused, whatever the pulse width and
    // clock phase. The settle wait lets the last received count cross after
    // lnk_up falls.
    wire raise = (state == LINK_DOWN) & ~raise_enable & core_ready & ~core_refused & core_phy_reset_n & drained;
    wire raise_failed = ~core_up & (~core_phy_reset_n | core_refused);

    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            state <= LINK_DOWN;
            settle_count <= 2'd0;
            raise_enable <= 1'b0;
        end else begin
            if (core_refused) begin
                raise_enable <= 1'b0;
            end
            case (state)
                LINK_DOWN: begin
                    if (raise) begin
                        state <= LINK_RAISE;
                        raise_enable <= 1'b1;
                    end
                end
                LINK_RAISE: begin
                    if (core_up) begin
                        state <= LINK_UP;
                    end else if (raise_failed) begin
                        state <= LINK_SETTLE;
                        settle_count <= 2'd0;
                    end
                end
                LINK_UP: begin
                    if (!core_up) begin
                        state <= LINK_SETTLE;
                        settle_count <= 2'd0;
                    end
                end
                default: begin
                    settle_count <= settle_count + 2'd1;
                    if (settle_count == 2'd3) begin
                        state <= LINK_DOWN;
                    end
                end
            endcase
        end
    end

    wire went_down = ((state == LINK_UP) & ~core_up) | ((state == LINK_RAISE) & raise_failed);

    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            awaiting_idle <= 1'b1;
        end else if (went_down) begin
            awaiting_idle <= 1'b1;
        end else if (core_idle & (state != LINK_UP)) begin
            awaiting_idle <= 1'b0;
        end
    end

    assign link_up = state == LINK_UP;
    assign link_hold = ((state == LINK_DOWN) & core_ready) | (state == LINK_RAISE);
    assign error_mode = (state == LINK_DOWN) | (state == LINK_RAISE);
    assign rebase = raise;
    assign core_attention = (state == LINK_SETTLE) | (state == LINK_RAISE) | ((state == LINK_UP) != core_up) |
                            ((state == LINK_DOWN) & core_ready) | (awaiting_idle & core_idle) | (inflight != 2'd0) |
                            (raise_enable & core_refused);

    // --------------------------------------------------------------------------
    // PHY-side flit packer
    // --------------------------------------------------------------------------

    reg        idle_sampled;
    reg        up_sampled;
    reg [3:0]  read_pointer;
    reg [1:0]  flit_index;
    reg        armed;

    wire         phy_any_reset_n = phy_reset_n & phy_core_reset_n;
    wire         fifo_empty = phy_write_pointer_gray == read_pointer_gray;
    wire [183:0] entry = storage[read_pointer[2:0]];
    wire         entry_last_flit = ~entry[183] | (flit_index == 2'd2);
    wire         output_free = ~tx_valid | tx_ready;
    wire         send = up & output_free & ~fifo_empty;
    wire         discard = ~up & ~fifo_empty;
    wire         pop = (send & entry_last_flit) | discard;
    wire [3:0]   read_pointer_next = read_pointer + {3'd0, pop};
    wire [63:0]  flit = (flit_index == 2'd0) ? {entry[183:176], 8'd0, entry[175:128]} :
                        (flit_index == 2'd1) ? entry[63:0] : entry[127:64];

    // lnk_up as the adapter saw it at the edge that sampled idle, so that an
    // idle taken while lnk_up was still high never counts as idle while down
    always @(posedge phy_free_clk) begin
        idle_sampled <= idle;
        up_sampled <= up;
    end

    wire idle_while_down = idle_sampled & ~up_sampled;

    always @(posedge phy_clk) begin
        if (!phy_any_reset_n) begin
            tx_valid <= 1'b0;
            flit_index <= 2'd0;
        end else if (!up) begin
            tx_valid <= 1'b0;
            flit_index <= 2'd0;
        end else if (output_free) begin
            tx_valid <= ~fifo_empty;
            if (send) begin
                flit_index <= entry_last_flit ? 2'd0 : flit_index + 2'd1;
            end
        end
    end

    always @(posedge phy_clk) begin
        if (send) begin
            tx_flit <= flit;
        end
    end

    // A PHY reset leaves the read pointer alone, because the core reads it.
    // Entries left behind are dropped while the link is down.
    always @(posedge phy_clk) begin
        if (!phy_core_reset_n) begin
            read_pointer <= 4'd0;
            read_pointer_gray <= 4'd0;
        end else begin
            read_pointer <= read_pointer_next;
            read_pointer_gray <= binary_to_gray(read_pointer_next);
        end
    end

    // --------------------------------------------------------------------------
    // PHY-side lnk_up
    // --------------------------------------------------------------------------

    // lnk_up rises once the core has dropped and raised its enable after the
    // last reset, and only while the adapter reports idle. An enable that is
    // high when a reset ends is refused until the core drops it.
    wire up_next = up | (armed & phy_enable & idle_while_down);
    wire armed_next = armed | ~phy_enable;
    wire ready_down_next = ~up_next & idle_while_down;
    wire refused_next = phy_enable & ~armed_next & ~up_next;

    always @(posedge phy_clk) begin
        if (!phy_any_reset_n) begin
            up <= 1'b0;
            armed <= 1'b0;
            ready_down <= 1'b0;
            refused <= 1'b0;
        end else begin
            up <= up_next;
            armed <= armed_next;
            ready_down <= ready_down_next;
            refused <= refused_next;
        end
    end

    // Idle seen while down counts during a PHY reset too, for the mask update
    always @(posedge phy_clk) begin
        if (!phy_core_reset_n) begin
            idle_down <= 1'b0;
        end else begin
            idle_down <= ready_down_next;
        end
    end

    assign phy_attention = ~fifo_empty | tx_valid | (flit_index != 2'd0) | (up_next != up) | (armed_next != armed) |
                           (ready_down_next != ready_down) | (ready_down_next != idle_down) | (refused_next != refused);

endmodule
