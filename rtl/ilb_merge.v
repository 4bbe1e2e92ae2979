// ==============================================================================
// ilb_merge.v    response selection, buffer reads and output FIFO
// ==============================================================================

module ilb_merge #(
    parameter INDEX_WIDTH = 7
) (
    input  wire                     clk,
    input  wire                     reset_n,

    // Link heads
    input  wire [3:0]               head_ready,
    input  wire [4*INDEX_WIDTH-1:0] head_index,
    input  wire [23:0]              head_id,
    input  wire [3:0]               head_write,
    input  wire [19:0]              head_line,
    output wire [3:0]               advance,

    // Link state
    input  wire [31:0]              received_gray,
    input  wire [3:0]               error_mode,
    input  wire [3:0]               rebase,

    // Completion event
    output reg                      complete_valid,
    output reg  [INDEX_WIDTH-1:0]   complete_index,
    output reg  [5:0]               complete_id,
    output reg  [1:0]               complete_link,
    output reg                      complete_write,

    // Response buffers
    output wire [3:0]               buffer_read_enable,
    output wire [27:0]              buffer_read_address,
    input  wire [511:0]             buffer_read_data,

    // Response port
    output reg                      rsp_valid,
    input  wire                     rsp_ready,
    output reg  [127:0]             rsp_data,
    output reg  [5:0]               rsp_id,
    output reg                      rsp_last,
    output reg                      rsp_write,
    output reg                      rsp_error,

    output wire                     busy
);

    // Output register and four spare entries hold every beat of the read
    // pipeline, so a beat is issued only against a free place
    localparam [2:0] OUTPUT_DEPTH = 3'd5;

    function [7:0] gray_to_binary;
        input [7:0] gray;
        integer bit_index;
        begin
            gray_to_binary[7] = gray[7];
            for (bit_index = 6; bit_index >= 0; bit_index = bit_index - 1) begin
                gray_to_binary[bit_index] = gray_to_binary[bit_index + 1] ^ gray[bit_index];
            end
        end
    endfunction

    // -------------------------------------------------------------------------
    // Received and completed responses per link
    // -------------------------------------------------------------------------

    reg [7:0]  received_count [0:3];
    reg [7:0]  done_count [0:3];
    wire [3:0] received;
    wire [3:0] eligible;

    // -------------------------------------------------------------------------
    // Selection
    // -------------------------------------------------------------------------

    reg        burst_active;
    reg [1:0]  burst_link;
    reg [1:0]  burst_beat;
    reg [1:0]  rr_next;
    reg [2:0]  reserved;

    wire [7:0] eligible_twice = {eligible, eligible};
    wire [2:0] eligible_rotated = eligible_twice[{1'b0, rr_next} +: 3];
    wire [1:0] select_offset = eligible_rotated[0] ? 2'd0 : eligible_rotated[1] ? 2'd1 : eligible_rotated[2] ? 2'd2 : 2'd3;
    wire [1:0] select_link = rr_next + select_offset;
    wire       issue_credit = reserved != OUTPUT_DEPTH;
    wire       start_response = ~burst_active & (|eligible) & issue_credit;
    wire       beat_issue = start_response | (burst_active & issue_credit);
    wire [1:0] issue_link = burst_active ? burst_link : select_link;
    wire [1:0] issue_beat = burst_active ? burst_beat : 2'd0;
    wire       issue_error = ~burst_active & ~received[select_link];
    wire       issue_write = head_write[issue_link];
    wire       issue_from_buffer = ~issue_write & ~issue_error;
    wire       issue_last = ~issue_from_buffer | (issue_beat == 2'd3);
    wire       complete_now = beat_issue & issue_last;
    wire       complete_normal = complete_now & ~issue_error;

    assign advance = {4{complete_now}} & (4'b0001 << issue_link);

    genvar link;
    generate
        for (link = 0; link < 4; link = link + 1) begin : g_link
            localparam [1:0] LINK_NUMBER = link;

            assign received[link] = received_count[link] != done_count[link];
            assign eligible[link] = head_ready[link] & (received[link] | error_mode[link]);
            assign buffer_read_enable[link] = beat_issue & issue_from_buffer & (issue_link == LINK_NUMBER);
            assign buffer_read_address[link*7 +: 7] = {head_line[link*5 +: 5], issue_beat};
        end
    endgenerate

    integer slot;
    always @(posedge clk) begin
        if (!reset_n) begin
            for (slot = 0; slot < 4; slot = slot + 1) begin
                received_count[slot] <= 8'd0;
                done_count[slot] <= 8'd0;
            end
        end else begin
            for (slot = 0; slot < 4; slot = slot + 1) begin
                received_count[slot] <= gray_to_binary(received_gray[slot*8 +: 8]);
                if (rebase[slot]) begin
                    done_count[slot] <= received_count[slot];
                end else if (complete_normal & (issue_link == slot[1:0])) begin
                    done_count[slot] <= done_count[slot] + 8'd1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            burst_active <= 1'b0;
            rr_next <= 2'd0;
        end else begin
            if (complete_now) begin
                burst_active <= 1'b0;
            end else if (beat_issue) begin
                burst_active <= 1'b1;
            end
            if (start_response) begin
                rr_next <= select_link + 2'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (beat_issue) begin
            burst_link <= issue_link;
            burst_beat <= issue_beat + 2'd1;
        end
    end

    // Completion event
    always @(posedge clk) begin
        if (!reset_n) begin
            complete_valid <= 1'b0;
        end else begin
            complete_valid <= complete_now;
        end
    end

    always @(posedge clk) begin
        if (complete_now) begin
            complete_index <= head_index[issue_link*INDEX_WIDTH +: INDEX_WIDTH];
            complete_id <= head_id[issue_link*6 +: 6];
            complete_link <= issue_link;
            complete_write <= issue_write;
        end
    end

    // -------------------------------------------------------------------------
    // Read pipeline
    // -------------------------------------------------------------------------

    reg         m1_valid;
    reg [1:0]   m1_link;
    reg [5:0]   m1_id;
    reg         m1_write;
    reg         m1_last;
    reg         m1_error;
    reg         m1_from_buffer;

    reg         m2_valid;
    reg [1:0]   m2_link;
    reg [5:0]   m2_id;
    reg         m2_write;
    reg         m2_last;
    reg         m2_error;
    reg         m2_from_buffer;

    reg         m3_valid;
    reg [5:0]   m3_id;
    reg         m3_write;
    reg         m3_last;
    reg         m3_error;
    reg [127:0] m3_data;

    reg [127:0] line_data [0:3];

    always @(posedge clk) begin
        if (!reset_n) begin
            m1_valid <= 1'b0;
            m2_valid <= 1'b0;
            m3_valid <= 1'b0;
        end else begin
            m1_valid <= beat_issue;
            m2_valid <= m1_valid;
            m3_valid <= m2_valid;
        end
    end

    always @(posedge clk) begin
        if (beat_issue) begin
            m1_link <= issue_link;
            m1_id <= head_id[issue_link*6 +: 6];
            m1_write <= issue_write;
            m1_last <= issue_last;
            m1_error <= issue_error;
            m1_from_buffer <= issue_from_buffer;
        end
    end

    // Beside the macros
    always @(posedge clk) begin
        for (slot = 0; slot < 4; slot = slot + 1) begin
            if (m1_valid & m1_from_buffer & (m1_link == slot[1:0])) begin
                line_data[slot] <= buffer_read_data[slot*128 +: 128];
            end
        end
    end

    always @(posedge clk) begin
        if (m1_valid) begin
            m2_link <= m1_link;
            m2_id <= m1_id;
            m2_write <= m1_write;
            m2_last <= m1_last;
            m2_error <= m1_error;
            m2_from_buffer <= m1_from_buffer;
        end
    end

    // At the north edge
    always @(posedge clk) begin
        if (m2_valid) begin
            m3_id <= m2_id;
            m3_write <= m2_write;
            m3_last <= m2_last;
            m3_error <= m2_error;
            m3_data <= m2_from_buffer ? line_data[m2_link] : 128'd0;
        end
    end

    // -------------------------------------------------------------------------
    // Output FIFO
    // -------------------------------------------------------------------------

    reg [136:0] spare_beat [0:3];
    reg [1:0]   spare_read;
    reg [1:0]   spare_write;
    reg [2:0]   spare_count;

    wire [136:0] m3_beat = {m3_error, m3_write, m3_last, m3_id, m3_data};
    wire         pop = rsp_valid & rsp_ready;
    wire         output_load = ~rsp_valid | pop;
    wire         spare_to_output = output_load & (spare_count != 3'd0);
    wire         push_to_output = output_load & (spare_count == 3'd0) & m3_valid;
    wire         push_to_spare = m3_valid & ~push_to_output;

    always @(posedge clk) begin
        if (!reset_n) begin
            rsp_valid <= 1'b0;
            reserved <= 3'd0;
            spare_read <= 2'd0;
            spare_write <= 2'd0;
            spare_count <= 3'd0;
        end else begin
            if (output_load) begin
                rsp_valid <= spare_to_output | push_to_output;
            end
            reserved <= reserved + {2'd0, beat_issue} - {2'd0, pop};
            spare_read <= spare_read + {1'b0, spare_to_output};
            spare_write <= spare_write + {1'b0, push_to_spare};
            spare_count <= spare_count + {2'd0, push_to_spare} - {2'd0, spare_to_output};
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            {rsp_error, rsp_write, rsp_last, rsp_id} <= 9'd0;
        end else if (spare_to_output) begin
            {rsp_error, rsp_write, rsp_last, rsp_id} <= spare_beat[spare_read][136:128];
        end else if (push_to_output) begin
            {rsp_error, rsp_write, rsp_last, rsp_id} <= m3_beat[136:128];
        end
    end

    always @(posedge clk) begin
        if (spare_to_output) begin
            rsp_data <= spare_beat[spare_read][127:0];
        end else if (push_to_output) begin
            rsp_data <= m3_data;
        end
    end

    always @(posedge clk) begin
        if (push_to_spare) begin
            spare_beat[spare_write] <= m3_beat;
        end
    end

    assign busy = burst_active | (reserved != 3'd0);

endmodule
