// ==============================================================================
// ilb_link_rx.v    response flit decode and buffer writes
// ==============================================================================

module ilb_link_rx (
    input  wire        clk,
    input  wire        free_clk,
    input  wire        reset_n,
    input  wire        core_reset_n,
    input  wire        link_up,
    input  wire        error_clear,

    // Receive port
    input  wire        rx_valid,
    input  wire [63:0] rx_flit,

    // Response buffer write port
    output reg         even_write_enable,
    output reg         odd_write_enable,
    output reg  [6:0]  write_address,
    output reg  [63:0] write_data,

    // Crossing to the core
    output reg  [7:0]  received_gray,
    output reg  [4:0]  line_pointer,
    output reg         protocol_error,

    output wire        attention
);

    localparam [1:0] KIND_READ  = 2'b01;
    localparam [1:0] KIND_WRITE = 2'b10;

    // --------------------------------------------------------------------------
    // Input registers
    // --------------------------------------------------------------------------

    reg        rx_valid_q;
    reg        rx_up_q;
    reg [63:0] rx_flit_q;

    // lnk_up as the adapter saw it at the flit's own edge. A flit at the edge
    // where lnk_up rises was sent while it was low, and is ignored.
    always @(posedge free_clk) begin
        if (!reset_n) begin
            rx_valid_q <= 1'b0;
            rx_up_q <= 1'b0;
        end else begin
            rx_valid_q <= rx_valid;
            rx_up_q <= link_up;
        end
    end

    always @(posedge free_clk) begin
        rx_flit_q <= rx_flit;
    end

    // --------------------------------------------------------------------------
    // Decode
    // --------------------------------------------------------------------------

    reg       expecting_data;
    reg [2:0] data_index;
    reg       response_done;
    reg [7:0] received_count;

    wire       accept = rx_valid_q & rx_up_q & link_up;
    wire [1:0] header_kind = rx_flit_q[63:62];
    wire       data_flit = accept & expecting_data;
    wire       read_header = accept & ~expecting_data & (header_kind == KIND_READ);
    wire       write_header = accept & ~expecting_data & (header_kind == KIND_WRITE);
    wire       bad_header = accept & ~expecting_data & ~read_header & ~write_header;
    wire       last_data = data_flit & (data_index == 3'd7);
    wire [7:0] received_next = received_count + {7'd0, response_done};

    // --------------------------------------------------------------------------
    // Protocol-error clear
    // --------------------------------------------------------------------------

    // The level from the ring is synchronized on the ungated branch, and
    // clear_taken follows it on the gated one, so each level clears once.
    wire clear_synced;
    reg  clear_taken;

    ilb_sync u_clear_sync (
        .clk (free_clk),
        .d   (error_clear),
        .q   (clear_synced)
    );

    always @(posedge clk) begin
        clear_taken <= clear_synced;
    end

    wire clear = clear_synced & ~clear_taken;

    always @(posedge clk) begin
        if (!reset_n) begin
            expecting_data <= 1'b0;
            data_index <= 3'd0;
            even_write_enable <= 1'b0;
            odd_write_enable <= 1'b0;
            response_done <= 1'b0;
            protocol_error <= 1'b0;
        end else begin
            even_write_enable <= data_flit & ~data_index[0];
            odd_write_enable <= data_flit & data_index[0];
            response_done <= last_data | write_header;
            if (!link_up) begin
                expecting_data <= 1'b0;
                data_index <= 3'd0;
            end else if (data_flit) begin
                expecting_data <= ~last_data;
                data_index <= data_index + 3'd1;
            end else if (read_header) begin
                expecting_data <= 1'b1;
                data_index <= 3'd0;
            end
            if (bad_header) begin
                protocol_error <= 1'b1;
            end else if (clear) begin
                protocol_error <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (data_flit) begin
            write_address <= {line_pointer, data_index[2:1]};
            write_data <= rx_flit_q;
        end
    end

    // A PHY reset leaves the line pointer and received count alone, because
    // the core reads them. The count advances with the last buffer write.
    always @(posedge clk) begin
        if (!core_reset_n) begin
            line_pointer <= 5'd0;
            received_count <= 8'd0;
            received_gray <= 8'd0;
        end else begin
            if (last_data) begin
                line_pointer <= line_pointer + 5'd1;
            end
            received_count <= received_next;
            received_gray <= received_next ^ {1'b0, received_next[7:1]};
        end
    end

    assign attention = rx_valid | rx_valid_q | expecting_data | even_write_enable | odd_write_enable | response_done |
                       (clear_synced ^ clear_taken);

endmodule
