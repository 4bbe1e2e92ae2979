// ==============================================================================
// miastko_ilb.v    multi-link interleave bridge, top level
// ==============================================================================

module miastko_ilb #(
    parameter ORDER_QUEUE_DEPTH = 96
) (
    // Clocks and resets
    input  wire         core_clk,
    input  wire         phy0_clk,
    input  wire         phy1_clk,
    input  wire         ring_clk,
    input  wire         scan_clk,
    input  wire         core_rst_n,
    input  wire         phy0_rst_n,
    input  wire         phy1_rst_n,
    input  wire         ring_rst_n,

    // Request
    input  wire         req_valid,
    output wire         req_ready,
    input  wire [47:0]  req_addr,
    input  wire [5:0]   req_id,
    input  wire         req_write,
    input  wire [127:0] req_wdata,

    // Response
    output wire         rsp_valid,
    input  wire         rsp_ready,
    output wire [127:0] rsp_data,
    output wire [5:0]   rsp_id,
    output wire         rsp_last,
    output wire         rsp_write,
    output wire         rsp_error,

    // Link 0
    output wire         lnk0_tx_valid,
    input  wire         lnk0_tx_ready,
    output wire [63:0]  lnk0_tx_flit,
    input  wire         lnk0_rx_valid,
    input  wire [63:0]  lnk0_rx_flit,
    output wire         lnk0_up,
    input  wire         lnk0_idle,

    // Link 1
    output wire         lnk1_tx_valid,
    input  wire         lnk1_tx_ready,
    output wire [63:0]  lnk1_tx_flit,
    input  wire         lnk1_rx_valid,
    input  wire [63:0]  lnk1_rx_flit,
    output wire         lnk1_up,
    input  wire         lnk1_idle,

    // Link 2
    output wire         lnk2_tx_valid,
    input  wire         lnk2_tx_ready,
    output wire [63:0]  lnk2_tx_flit,
    input  wire         lnk2_rx_valid,
    input  wire [63:0]  lnk2_rx_flit,
    output wire         lnk2_up,
    input  wire         lnk2_idle,

    // Link 3
    output wire         lnk3_tx_valid,
    input  wire         lnk3_tx_ready,
    output wire [63:0]  lnk3_tx_flit,
    input  wire         lnk3_rx_valid,
    input  wire [63:0]  lnk3_rx_flit,
    output wire         lnk3_up,
    input  wire         lnk3_idle,

    // Ring
    input  wire         ring_in_valid,
    input  wire [47:0]  ring_in_data,
    output wire         ring_out_valid,
    output wire [47:0]  ring_out_data,

    // Scan
    input  wire         scan_mode,
    input  wire         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0]   scan_out
);

    function integer bits_for;
        input integer value;
        integer remaining;
        begin
            bits_for = 1;
            remaining = value >> 1;
            while (remaining > 0) begin
                bits_for = bits_for + 1;
                remaining = remaining >> 1;
            end
        end
    endfunction

    localparam INDEX_WIDTH = bits_for(ORDER_QUEUE_DEPTH - 1);

    // Scan chains are stitched after placement
    assign scan_out = 8'd0;

    // --------------------------------------------------------------------------
    // Clock roots
    // --------------------------------------------------------------------------

    reg  core_gate_enable;
    reg  phy0_gate_enable;
    reg  phy1_gate_enable;
    wire core_free_clk;
    wire core_gated_clk;
    wire phy0_free_clk;
    wire phy0_gated_clk;
    wire phy1_free_clk;
    wire phy1_gated_clk;
    wire ring_free_clk;
    wire ring_reset_n;

    ilb_clock_root u_core_root (
        .functional_clk (core_clk),
        .scan_clk       (scan_clk),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .gate_enable    (core_gate_enable),
        .free_clk       (core_free_clk),
        .gated_clk      (core_gated_clk)
    );

    ilb_clock_root u_phy0_root (
        .functional_clk (phy0_clk),
        .scan_clk       (scan_clk),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .gate_enable    (phy0_gate_enable),
        .free_clk       (phy0_free_clk),
        .gated_clk      (phy0_gated_clk)
    );

    ilb_clock_root u_phy1_root (
        .functional_clk (phy1_clk),
        .scan_clk       (scan_clk),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .gate_enable    (phy1_gate_enable),
        .free_clk       (phy1_free_clk),
        .gated_clk      (phy1_gated_clk)
    );

    // The ring node must see every ring word, so the ring root has the scan
    // clock mux and no gate.
    ilb_clock_mux u_ring_root (
        .functional_clk (ring_clk),
        .scan_clk       (scan_clk),
        .scan_mode      (scan_mode),
        .clk            (ring_free_clk)
    );

    // --------------------------------------------------------------------------
    // Reset synchronizers, one per destination domain
    // --------------------------------------------------------------------------

    wire core_reset_n;
    wire phy0_core_reset_n;
    wire phy1_core_reset_n;
    wire phy0_reset_n;
    wire phy1_reset_n;
    wire core_phy0_reset_n;
    wire core_phy1_reset_n;
    wire core_ring_reset_n;

    ilb_reset_sync u_core_reset_core (
        .clk        (core_free_clk),
        .reset_n_in (core_rst_n),
        .reset_n    (core_reset_n)
    );

    ilb_reset_sync u_core_reset_phy0 (
        .clk        (phy0_free_clk),
        .reset_n_in (core_rst_n),
        .reset_n    (phy0_core_reset_n)
    );

    ilb_reset_sync u_core_reset_phy1 (
        .clk        (phy1_free_clk),
        .reset_n_in (core_rst_n),
        .reset_n    (phy1_core_reset_n)
    );

    ilb_reset_sync u_phy0_reset_phy0 (
        .clk        (phy0_free_clk),
        .reset_n_in (phy0_rst_n),
        .reset_n    (phy0_reset_n)
    );

    ilb_reset_sync u_phy0_reset_core (
        .clk        (core_free_clk),
        .reset_n_in (phy0_rst_n),
        .reset_n    (core_phy0_reset_n)
    );

    // The core takes no mask update while the ring registers are in reset:
    // before the ring reset acts, the ring side's request is unknown at power-up.
    ilb_reset_sync u_ring_reset_core (
        .clk        (core_free_clk),
        .reset_n_in (ring_rst_n),
        .reset_n    (core_ring_reset_n)
    );

    ilb_reset_sync u_phy1_reset_phy1 (
        .clk        (phy1_free_clk),
        .reset_n_in (phy1_rst_n),
        .reset_n    (phy1_reset_n)
    );

    ilb_reset_sync u_phy1_reset_core (
        .clk        (core_free_clk),
        .reset_n_in (phy1_rst_n),
        .reset_n    (core_phy1_reset_n)
    );

    ilb_reset_sync u_ring_reset_ring (
        .clk        (ring_free_clk),
        .reset_n_in (ring_rst_n),
        .reset_n    (ring_reset_n)
    );

    // --------------------------------------------------------------------------
    // Link port vectors
    // --------------------------------------------------------------------------

    wire [3:0]   link_phy_clk = {phy1_gated_clk, phy1_gated_clk, phy0_gated_clk, phy0_gated_clk};
    wire [3:0]   link_phy_free_clk = {phy1_free_clk, phy1_free_clk, phy0_free_clk, phy0_free_clk};
    wire [3:0]   link_phy_reset_n = {phy1_reset_n, phy1_reset_n, phy0_reset_n, phy0_reset_n};
    wire [3:0]   link_phy_core_reset_n = {phy1_core_reset_n, phy1_core_reset_n, phy0_core_reset_n, phy0_core_reset_n};
    wire [3:0]   link_core_phy_reset_n = {core_phy1_reset_n, core_phy1_reset_n, core_phy0_reset_n, core_phy0_reset_n};
    wire [3:0]   link_tx_ready = {lnk3_tx_ready, lnk2_tx_ready, lnk1_tx_ready, lnk0_tx_ready};
    wire [3:0]   link_rx_valid = {lnk3_rx_valid, lnk2_rx_valid, lnk1_rx_valid, lnk0_rx_valid};
    wire [255:0] link_rx_flit = {lnk3_rx_flit, lnk2_rx_flit, lnk1_rx_flit, lnk0_rx_flit};
    wire [3:0]   link_idle = {lnk3_idle, lnk2_idle, lnk1_idle, lnk0_idle};
    wire [3:0]   link_tx_valid;
    wire [255:0] link_tx_flit;
    wire [3:0]   link_phy_up;

    assign {lnk3_tx_valid, lnk2_tx_valid, lnk1_tx_valid, lnk0_tx_valid} = link_tx_valid;
    assign {lnk3_tx_flit, lnk2_tx_flit, lnk1_tx_flit, lnk0_tx_flit} = link_tx_flit;
    assign {lnk3_up, lnk2_up, lnk1_up, lnk0_up} = link_phy_up;

    // --------------------------------------------------------------------------
    // Ring node
    // --------------------------------------------------------------------------

    wire [41:0]  hash_mask0;
    wire [41:0]  hash_mask1;
    /* verilator lint_off UNUSEDSIGNAL */
    wire         mask_load;
    /* verilator lint_on UNUSEDSIGNAL */
    wire         update_wanted;
    wire         update_allowed;
    wire         config_loaded;
    wire [7:0]   queue_occupancy;
    wire [3:0]   link_up;
    wire [3:0]   link_protocol_error;
    wire [3:0]   ring_error_clear;
    wire [127:0] link_requests;

    ilb_ring_node u_ring_node (
        .ring_clk              (ring_free_clk),
        .ring_reset_n          (ring_reset_n),
        .core_clk              (core_free_clk),
        .core_reset_n          (core_reset_n),
        .ring_in_valid         (ring_in_valid),
        .ring_in_data          (ring_in_data),
        .ring_out_valid        (ring_out_valid),
        .ring_out_data         (ring_out_data),
        .hash_mask0            (hash_mask0),
        .hash_mask1            (hash_mask1),
        .mask_load             (mask_load),
        .update_wanted         (update_wanted),
        .update_allowed        (update_allowed),
        .config_loaded         (config_loaded),
        .status_occupancy      (queue_occupancy),
        .status_link_up        (link_up),
        .status_protocol_error (link_protocol_error),
        .status_link_requests  (link_requests),
        .error_clear           (ring_error_clear)
    );

    // --------------------------------------------------------------------------
    // Ingress (S0)
    // --------------------------------------------------------------------------

    wire         accept_enable;
    wire         ingress_valid;
    wire [47:0]  ingress_addr;
    wire [5:0]   ingress_id;
    wire         ingress_write;
    wire [127:0] ingress_wdata;
    wire         ingress_take;

    ilb_ingress u_ingress (
        .clk           (core_free_clk),
        .reset_n       (core_reset_n),
        .accept_enable (accept_enable),
        .req_valid     (req_valid),
        .req_ready     (req_ready),
        .req_addr      (req_addr),
        .req_id        (req_id),
        .req_write     (req_write),
        .req_wdata     (req_wdata),
        .head_valid    (ingress_valid),
        .head_addr     (ingress_addr),
        .head_id       (ingress_id),
        .head_write    (ingress_write),
        .head_wdata    (ingress_wdata),
        .head_take     (ingress_take)
    );

    // --------------------------------------------------------------------------
    // Tracker (S1, S2)
    // --------------------------------------------------------------------------

    wire [3:0]             link_hold;
    wire [15:0]            link_tx_free;
    wire [7:0]             queue_free;
    wire [INDEX_WIDTH-1:0] allocate_index;
    wire                   issue_valid;
    wire [1:0]             issue_link;
    wire                   complete_valid;
    wire [INDEX_WIDTH-1:0] complete_index;
    wire [5:0]             complete_id;
    wire [1:0]             complete_link;
    wire                   complete_write;
    wire [3:0]             link_rebase;
    wire [19:0]            link_line_pointer;
    wire                   s3_valid;
    wire [INDEX_WIDTH-1:0] s3_index;
    wire [5:0]             s3_id;
    wire                   s3_write;
    wire [1:0]             s3_link;
    wire [4:0]             s3_line;
    wire                   s3_waiting;
    wire [INDEX_WIDTH-1:0] s3_pred;
    wire [47:0]            s3_addr;
    wire [127:0]           s3_wdata;
    wire                   stages_busy;
    wire                   startup_pending;

    ilb_tracker #(
        .INDEX_WIDTH (INDEX_WIDTH)
    ) u_tracker (
        .clk             (core_gated_clk),
        .reset_n         (core_reset_n),
        .clock_enabled   (core_gate_enable),
        .hash_mask0      (hash_mask0),
        .hash_mask1      (hash_mask1),
        .update_wanted   (update_wanted),
        .config_loaded   (config_loaded),
        .head_valid      (ingress_valid),
        .head_addr       (ingress_addr),
        .head_id         (ingress_id),
        .head_write      (ingress_write),
        .head_wdata      (ingress_wdata),
        .head_take       (ingress_take),
        .accept_enable   (accept_enable),
        .link_hold       (link_hold),
        .link_up         (link_up),
        .link_phy_reset  (~link_core_phy_reset_n),
        .tx_free         (link_tx_free),
        .queue_free      (queue_free),
        .allocate_index  (allocate_index),
        .issue_valid     (issue_valid),
        .issue_link      (issue_link),
        .complete_valid  (complete_valid),
        .complete_id     (complete_id),
        .complete_link   (complete_link),
        .complete_write  (complete_write),
        .rebase          (link_rebase),
        .rebase_line     (link_line_pointer),
        .s3_valid        (s3_valid),
        .s3_index        (s3_index),
        .s3_id           (s3_id),
        .s3_write        (s3_write),
        .s3_link         (s3_link),
        .s3_line         (s3_line),
        .s3_waiting      (s3_waiting),
        .s3_pred         (s3_pred),
        .s3_addr         (s3_addr),
        .s3_wdata        (s3_wdata),
        .stages_busy     (stages_busy),
        .startup_pending (startup_pending),
        .link_requests   (link_requests)
    );

    // --------------------------------------------------------------------------
    // Order queue (S3)
    // --------------------------------------------------------------------------

    wire [3:0]               head_valid;
    wire [3:0]               head_ready;
    wire [4*INDEX_WIDTH-1:0] head_index;
    wire [23:0]              head_id;
    wire [3:0]               head_write;
    wire [19:0]              head_line;
    wire [3:0]               head_advance;

    ilb_order_queue #(
        .DEPTH       (ORDER_QUEUE_DEPTH),
        .INDEX_WIDTH (INDEX_WIDTH)
    ) u_order_queue (
        .clk            (core_gated_clk),
        .reset_n        (core_reset_n),
        .allocate       (issue_valid),
        .allocate_index (allocate_index),
        .free_count     (queue_free),
        .occupancy      (queue_occupancy),
        .write_valid    (s3_valid),
        .write_index    (s3_index),
        .write_id       (s3_id),
        .write_write    (s3_write),
        .write_link     (s3_link),
        .write_line     (s3_line),
        .write_waiting  (s3_waiting),
        .write_pred     (s3_pred),
        .wake_valid     (complete_valid),
        .wake_index     (complete_index),
        .advance        (head_advance),
        .head_valid     (head_valid),
        .head_ready     (head_ready),
        .head_index     (head_index),
        .head_id        (head_id),
        .head_write     (head_write),
        .head_line      (head_line)
    );

    // --------------------------------------------------------------------------
    // Request carry south (S4) and TX FIFO write (S5)
    // --------------------------------------------------------------------------

    reg         s4_valid;
    reg [1:0]   s4_link;
    reg [183:0] s4_request;
    reg         s5_valid;
    reg [1:0]   s5_link;
    reg [183:0] s5_request;

    always @(posedge core_gated_clk) begin
        if (!core_reset_n) begin
            s4_valid <= 1'b0;
            s5_valid <= 1'b0;
        end else begin
            s4_valid <= s3_valid;
            s5_valid <= s4_valid;
        end
    end

    always @(posedge core_gated_clk) begin
        if (s3_valid) begin
            s4_link <= s3_link;
            s4_request <= {s3_write, ~s3_write, s3_id, s3_addr, s3_wdata};
        end
    end

    always @(posedge core_gated_clk) begin
        if (s4_valid) begin
            s5_link <= s4_link;
            s5_request <= s4_request;
        end
    end

    // --------------------------------------------------------------------------
    // Links
    // --------------------------------------------------------------------------

    wire [3:0]   link_error_mode;
    wire [3:0]   link_awaiting_idle;
    wire [3:0]   link_core_attention;
    wire [3:0]   link_phy_attention;
    wire [31:0]  link_received_gray;
    wire [3:0]   buffer_read_enable;
    wire [27:0]  buffer_read_address;
    wire [511:0] buffer_read_data;

    genvar link;
    generate
        for (link = 0; link < 4; link = link + 1) begin : g_link
            localparam [1:0] LINK_NUMBER = link;

            wire        tx_attention;
            wire        rx_attention;
            wire        even_write_enable;
            wire        odd_write_enable;
            wire [6:0]  write_address;
            wire [63:0] write_data;
            wire [7:0]  received_gray;
            wire [4:0]  line_pointer;
            wire        protocol_error;
            wire [13:0] core_sync_q;
            wire        link_take = issue_valid & (issue_link == LINK_NUMBER);

            ilb_link_tx u_tx (
                .core_clk         (core_gated_clk),
                .core_free_clk    (core_free_clk),
                .core_reset_n     (core_reset_n),
                .core_phy_reset_n (link_core_phy_reset_n[link]),
                .take             (link_take),
                .write_valid      (s5_valid & (s5_link == LINK_NUMBER)),
                .write_request    (s5_request),
                .list_empty       (~head_valid[link]),
                .issue_pending    (link_take),
                .tx_free          (link_tx_free[link*4 +: 4]),
                .link_up          (link_up[link]),
                .link_hold        (link_hold[link]),
                .error_mode       (link_error_mode[link]),
                .rebase           (link_rebase[link]),
                .awaiting_idle    (link_awaiting_idle[link]),
                .core_attention   (link_core_attention[link]),
                .phy_clk          (link_phy_clk[link]),
                .phy_free_clk     (link_phy_free_clk[link]),
                .phy_reset_n      (link_phy_reset_n[link]),
                .phy_core_reset_n (link_phy_core_reset_n[link]),
                .tx_valid         (link_tx_valid[link]),
                .tx_ready         (link_tx_ready[link]),
                .tx_flit          (link_tx_flit[link*64 +: 64]),
                .up               (link_phy_up[link]),
                .idle             (link_idle[link]),
                .phy_attention    (tx_attention)
            );

            ilb_link_rx u_rx (
                .clk               (link_phy_clk[link]),
                .free_clk          (link_phy_free_clk[link]),
                .reset_n           (link_phy_reset_n[link] & link_phy_core_reset_n[link]),
                .core_reset_n      (link_phy_core_reset_n[link]),
                .link_up           (link_phy_up[link]),
                .error_clear       (ring_error_clear[link]),
                .rx_valid          (link_rx_valid[link]),
                .rx_flit           (link_rx_flit[link*64 +: 64]),
                .even_write_enable (even_write_enable),
                .odd_write_enable  (odd_write_enable),
                .write_address     (write_address),
                .write_data        (write_data),
                .received_gray     (received_gray),
                .line_pointer      (line_pointer),
                .protocol_error    (protocol_error),
                .attention         (rx_attention)
            );

            ilb_rsp_buffer u_buffer (
                .write_clk         (link_phy_clk[link]),
                .even_write_enable (even_write_enable),
                .odd_write_enable  (odd_write_enable),
                .write_address     (write_address),
                .write_data        (write_data),
                .read_clk          (core_gated_clk),
                .read_enable       (buffer_read_enable[link]),
                .read_address      (buffer_read_address[link*7 +: 7]),
                .read_data         (buffer_read_data[link*128 +: 128])
            );

            // The line pointer is read only while the link is down and quiet
            ilb_sync #(.WIDTH(14)) u_rx_sync (
                .clk (core_free_clk),
                .d   ({protocol_error, line_pointer, received_gray}),
                .q   (core_sync_q)
            );

            assign link_received_gray[link*8 +: 8] = core_sync_q[7:0];
            assign link_line_pointer[link*5 +: 5] = core_sync_q[12:8];
            assign link_protocol_error[link] = core_sync_q[13];
            assign link_phy_attention[link] = tx_attention | rx_attention;
        end
    endgenerate

    // --------------------------------------------------------------------------
    // Merge
    // --------------------------------------------------------------------------

    wire merge_busy;

    ilb_merge #(
        .INDEX_WIDTH (INDEX_WIDTH)
    ) u_merge (
        .clk                 (core_gated_clk),
        .reset_n             (core_reset_n),
        .head_ready          (head_ready),
        .head_index          (head_index),
        .head_id             (head_id),
        .head_write          (head_write),
        .head_line           (head_line),
        .advance             (head_advance),
        .received_gray       (link_received_gray),
        .error_mode          (link_error_mode),
        .rebase              (link_rebase),
        .complete_valid      (complete_valid),
        .complete_index      (complete_index),
        .complete_id         (complete_id),
        .complete_link       (complete_link),
        .complete_write      (complete_write),
        .buffer_read_enable  (buffer_read_enable),
        .buffer_read_address (buffer_read_address),
        .buffer_read_data    (buffer_read_data),
        .rsp_valid           (rsp_valid),
        .rsp_ready           (rsp_ready),
        .rsp_data            (rsp_data),
        .rsp_id              (rsp_id),
        .rsp_last            (rsp_last),
        .rsp_write           (rsp_write),
        .rsp_error           (rsp_error),
        .busy                (merge_busy)
    );

    // --------------------------------------------------------------------------
    // Mask update
    // --------------------------------------------------------------------------

    assign update_allowed = update_wanted & core_ring_reset_n & ~stages_busy & ~s4_valid & ~s5_valid &
                            (queue_occupancy == 8'd0) & ~(|link_awaiting_idle);

    // --------------------------------------------------------------------------
    // Root gate enables
    // --------------------------------------------------------------------------

    // Each enable looks one cycle ahead of its gated registers, so it takes
    // every input that can start work there. Every reset opens the gate.
    wire core_activity = req_valid | ingress_valid | stages_busy | startup_pending | s4_valid | s5_valid |
                         (queue_occupancy != 8'd0) | merge_busy | (|link_core_attention) | update_wanted;

    always @(posedge core_free_clk) begin
        core_gate_enable <= ~core_reset_n | core_activity;
    end

    always @(posedge phy0_free_clk) begin
        phy0_gate_enable <= ~phy0_reset_n | ~phy0_core_reset_n | (|link_phy_attention[1:0]);
    end

    always @(posedge phy1_free_clk) begin
        phy1_gate_enable <= ~phy1_reset_n | ~phy1_core_reset_n | (|link_phy_attention[3:2]);
    end

endmodule
