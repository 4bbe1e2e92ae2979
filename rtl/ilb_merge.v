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

    // Links that come before LINK when FIRST has the highest priority
    function [3:0] ahead_of;
        input integer link_number;
        input integer first;
        integer other;
        begin
            for (other = 0; other < 4; other = other + 1) begin
                ahead_of[other] = ((other - first + 4) % 4) < ((link_number - first + 4) % 4);
            end
        end
    endfunction

    // --------------------------------------------------------------------------
    // Received and completed responses per link
    // --------------------------------------------------------------------------

    reg [7:0] received_count [0:3];
    reg [7:0] done_count [0:3];
    reg [3:0] received;

    // --------------------------------------------------------------------------
    // Selection
    // --------------------------------------------------------------------------

    // Selection is one-hot throughout, so the completion and its fan-out to
    // the order queue follow the priority logic by an AND-OR only
    reg                   burst_active;
    reg [3:0]             burst_select;
    reg [1:0]             burst_beat;
    reg [3:0]             priority_first;
    reg [2:0]             reserved;
    reg [INDEX_WIDTH-1:0] issue_index;
    reg [5:0]             issue_id;
    reg [1:0]             issue_link;

    wire [3:0] eligible;
    wire [3:0] select;
    wire [3:0] complete_if_issued;
    wire [3:0] buffer_if_issued;
    wire [3:0] normal_done;

    wire       issue_credit = reserved != OUTPUT_DEPTH;
    wire       start_response = ~burst_active & (|eligible) & issue_credit;
    wire       beat_issue = issue_credit & (burst_active | (|eligible));
    wire [3:0] issue_select = {4{issue_credit}} & (burst_active ? burst_select : select);
    wire [1:0] issue_beat = burst_active ? burst_beat : 2'd0;
    wire       issue_write = |(issue_select & head_write);
    wire       issue_error = ~burst_active & (|(select & ~received));
    wire [3:0] read_issue = issue_select & buffer_if_issued;
    wire       issue_from_buffer = |read_issue;
    wire       issue_last = |(issue_select & complete_if_issued);

    assign advance = issue_select & complete_if_issued;
    assign buffer_read_enable = read_issue;

    genvar link;
    generate
        for (link = 0; link < 4; link = link + 1) begin : g_link
            localparam [3:0] AHEAD_WHEN_FIRST0 = ahead_of(link, 0);
            localparam [3:0] AHEAD_WHEN_FIRST1 = ahead_of(link, 1);
            localparam [3:0] AHEAD_WHEN_FIRST2 = ahead_of(link, 2);
            localparam [3:0] AHEAD_WHEN_FIRST3 = ahead_of(link, 3);

            wire [3:0] ahead = ({4{priority_first[0]}} & AHEAD_WHEN_FIRST0) |
                               ({4{priority_first[1]}} & AHEAD_WHEN_FIRST1) |
                               ({4{priority_first[2]}} & AHEAD_WHEN_FIRST2) |
                               ({4{priority_first[3]}} & AHEAD_WHEN_FIRST3);

            assign eligible[link] = head_ready[link] & (received[link] | error_mode[link]);
            assign select[link] = eligible[link] & ~(|(eligible & ahead));
            assign complete_if_issued[link] = burst_active ? (burst_beat == 2'd3) : (head_write[link] | ~received[link]);
            assign buffer_if_issued[link] = burst_active | (~head_write[link] & received[link]);
            assign normal_done[link] = advance[link] & (burst_active | received[link]);
            assign buffer_read_address[link*7 +: 7] = {head_line[link*5 +: 5], issue_beat};
        end
    endgenerate

    // One-hot multiplexers for the issued head
    integer head_slot;
    always @* begin
        issue_index = {INDEX_WIDTH{1'b0}};
        issue_id = 6'd0;
        issue_link = 2'd0;
        for (head_slot = 0; head_slot < 4; head_slot = head_slot + 1) begin
            issue_index = issue_index | ({INDEX_WIDTH{issue_select[head_slot]}} & head_index[head_slot*INDEX_WIDTH +: INDEX_WIDTH]);
            issue_id = issue_id | ({6{issue_select[head_slot]}} & head_id[head_slot*6 +: 6]);
            issue_link = issue_link | ({2{issue_select[head_slot]}} & head_slot[1:0]);
        end
    end

    integer slot;

    // The received flag is registered from both possible done counts, so the
    // selection starts from flops
    always @(posedge clk) begin
        if (!reset_n) begin
            for (slot = 0; slot < 4; slot = slot + 1) begin
                received_count[slot] <= 8'd0;
                done_count[slot] <= 8'd0;
            end
            received <= 4'd0;
        end else begin
            for (slot = 0; slot < 4; slot = slot + 1) begin
                received_count[slot] <= gray_to_binary(received_gray[slot*8 +: 8]);
                if (rebase[slot]) begin
                    done_count[slot] <= received_count[slot];
                    received[slot] <= gray_to_binary(received_gray[slot*8 +: 8]) != received_count[slot];
                end else if (normal_done[slot]) begin
                    done_count[slot] <= done_count[slot] + 8'd1;
                    received[slot] <= gray_to_binary(received_gray[slot*8 +: 8]) != done_count[slot] + 8'd1;
                end else begin
                    received[slot] <= gray_to_binary(received_gray[slot*8 +: 8]) != done_count[slot];
                end
            end
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            burst_active <= 1'b0;
            priority_first <= 4'b0001;
        end else begin
            if (issue_last) begin
                burst_active <= 1'b0;
            end else if (beat_issue) begin
                burst_active <= 1'b1;
            end
            if (start_response) begin
                priority_first <= {select[2:0], select[3]};
            end
        end
    end

    always @(posedge clk) begin
        if (beat_issue) begin
            burst_select <= issue_select;
            burst_beat <= issue_beat + 2'd1;
        end
    end

    // Completion event
    always @(posedge clk) begin
        if (!reset_n) begin
            complete_valid <= 1'b0;
        end else begin
            complete_valid <= issue_last;
        end
    end

    always @(posedge clk) begin
        if (issue_last) begin
            complete_index <= issue_index;
            complete_id <= issue_id;
            complete_link <= issue_link;
            complete_write <= issue_write;
        end
    end

    // --------------------------------------------------------------------------
    // Read pipeline
    // --------------------------------------------------------------------------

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
            m1_id <= issue_id;
            m1_write <= issue_write;
            m1_last <= issue_last;
            m1_error <= issue_error;
            m1_from_buffer <= issue_from_buffer;
        end
    end

    // Beside the macros
    integer line_slot;
    always @(posedge clk) begin
        for (line_slot = 0; line_slot < 4; line_slot = line_slot + 1) begin
            if (m1_valid & m1_from_buffer & (m1_link == line_slot[1:0])) begin
                line_data[line_slot] <= buffer_read_data[line_slot*128 +: 128];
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

    // --------------------------------------------------------------------------
    // Output FIFO
    // --------------------------------------------------------------------------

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
