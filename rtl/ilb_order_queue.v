// ==============================================================================
// ilb_order_queue.v    issue-order entries, link lists and wake-up
// ==============================================================================

module ilb_order_queue #(
    parameter DEPTH       = 128,
    parameter INDEX_WIDTH = 7
) (
    input  wire                     clk,
    input  wire                     reset_n,

    // Allocation in S2
    input  wire                     allocate,
    output reg  [INDEX_WIDTH-1:0]   allocate_index,
    output reg  [7:0]               free_count,
    output reg  [7:0]               occupancy,

    // Entry write in S3
    input  wire                     write_valid,
    input  wire [INDEX_WIDTH-1:0]   write_index,
    input  wire [5:0]               write_id,
    input  wire                     write_write,
    input  wire [1:0]               write_link,
    input  wire [4:0]               write_line,
    input  wire                     write_waiting,
    input  wire [INDEX_WIDTH-1:0]   write_pred,

    // Completion event, one cycle after the merge read it
    input  wire                     wake_valid,
    input  wire [INDEX_WIDTH-1:0]   wake_index,

    // Link heads
    input  wire [3:0]               advance,
    output wire [3:0]               head_valid,
    output wire [3:0]               head_ready,
    output wire [4*INDEX_WIDTH-1:0] head_index,
    output wire [23:0]              head_id,
    output wire [3:0]               head_write,
    output wire [19:0]              head_line
);

    localparam integer           LAST_ENTRY = DEPTH - 1;
    localparam [INDEX_WIDTH-1:0] LAST_INDEX = LAST_ENTRY[INDEX_WIDTH-1:0];
    localparam [7:0]             DEPTH_COUNT = DEPTH[7:0];

    // --------------------------------------------------------------------------
    // Entries
    // --------------------------------------------------------------------------

    reg [5:0]             entry_id [0:DEPTH-1];
    reg                   entry_write [0:DEPTH-1];
    reg [4:0]             entry_line [0:DEPTH-1];
    reg [INDEX_WIDTH-1:0] entry_pred [0:DEPTH-1];
    reg [INDEX_WIDTH-1:0] entry_next [0:DEPTH-1];
    wire [DEPTH-1:0]      entry_waiting;
    wire [DEPTH-1:0]      entry_done;

    reg [INDEX_WIDTH-1:0] retire_index;

    wire [INDEX_WIDTH-1:0] tail_index [0:3];
    wire                   write_wake = wake_valid & (write_pred == wake_index);
    wire                   write_waiting_now = write_waiting & ~write_wake;

    // Link heads are woken in the cycle of the completion itself, straight
    // from the merge's advance, so eligibility starts from a flop
    wire [3:0] write_pred_matches = {write_pred == head_index[3*INDEX_WIDTH +: INDEX_WIDTH],
                                     write_pred == head_index[2*INDEX_WIDTH +: INDEX_WIDTH],
                                     write_pred == head_index[1*INDEX_WIDTH +: INDEX_WIDTH],
                                     write_pred == head_index[0*INDEX_WIDTH +: INDEX_WIDTH]};
    wire       write_waiting_head = write_waiting_now & ~(|(advance & write_pred_matches));
    wire                   retire = (occupancy != 8'd0) & entry_done[retire_index];

    always @(posedge clk) begin
        if (write_valid) begin
            entry_id[write_index] <= write_id;
            entry_write[write_index] <= write_write;
            entry_line[write_index] <= write_line;
            entry_pred[write_index] <= write_pred;
        end
    end

    // Only a list that is not empty has a tail whose next pointer is live
    always @(posedge clk) begin
        if (write_valid & head_valid[write_link]) begin
            entry_next[tail_index[write_link]] <= write_index;
        end
    end

    // Wait and done flags
    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
            localparam [INDEX_WIDTH-1:0] ENTRY_INDEX = entry;

            reg  waiting;
            reg  done;
            wire written = write_valid & (write_index == ENTRY_INDEX);
            wire woken = wake_valid & (entry_pred[entry] == wake_index);
            wire completed = |(advance & {head_index[3*INDEX_WIDTH +: INDEX_WIDTH] == ENTRY_INDEX,
                                          head_index[2*INDEX_WIDTH +: INDEX_WIDTH] == ENTRY_INDEX,
                                          head_index[1*INDEX_WIDTH +: INDEX_WIDTH] == ENTRY_INDEX,
                                          head_index[0*INDEX_WIDTH +: INDEX_WIDTH] == ENTRY_INDEX});
            wire retired = retire & (retire_index == ENTRY_INDEX);

            always @(posedge clk) begin
                if (!reset_n) begin
                    waiting <= 1'b0;
                end else if (written) begin
                    waiting <= write_waiting_now;
                end else if (woken) begin
                    waiting <= 1'b0;
                end
            end

            always @(posedge clk) begin
                if (!reset_n) begin
                    done <= 1'b0;
                end else if (completed) begin
                    done <= 1'b1;
                end else if (retired) begin
                    done <= 1'b0;
                end
            end

            assign entry_waiting[entry] = waiting;
            assign entry_done[entry] = done;
        end
    endgenerate

    // --------------------------------------------------------------------------
    // Allocation and retirement
    // --------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!reset_n) begin
            allocate_index <= {INDEX_WIDTH{1'b0}};
            retire_index <= {INDEX_WIDTH{1'b0}};
            occupancy <= 8'd0;
            free_count <= DEPTH_COUNT;
        end else begin
            if (allocate) begin
                allocate_index <= (allocate_index == LAST_INDEX) ? {INDEX_WIDTH{1'b0}} : allocate_index + 1'b1;
            end
            if (retire) begin
                retire_index <= (retire_index == LAST_INDEX) ? {INDEX_WIDTH{1'b0}} : retire_index + 1'b1;
            end
            if (allocate & ~retire) begin
                occupancy <= occupancy + 8'd1;
                free_count <= free_count - 8'd1;
            end else if (retire & ~allocate) begin
                occupancy <= occupancy - 8'd1;
                free_count <= free_count + 8'd1;
            end
        end
    end

    // --------------------------------------------------------------------------
    // Per-link lists
    // --------------------------------------------------------------------------

    // Each list keeps its head's fields in registers and the index of the
    // entry behind it, so a head advance needs one entry read
    genvar link;
    generate
        for (link = 0; link < 4; link = link + 1) begin : g_link
            localparam [1:0] LINK_NUMBER = link;

            reg                   list_head_valid;
            reg [INDEX_WIDTH-1:0] list_head_index;
            reg [5:0]             list_head_id;
            reg                   list_head_write;
            reg [4:0]             list_head_line;
            reg                   list_head_waiting;
            reg [INDEX_WIDTH-1:0] list_head_pred;
            reg                   second_valid;
            reg [INDEX_WIDTH-1:0] second_index;
            reg [INDEX_WIDTH-1:0] list_tail_index;

            wire append = write_valid & (write_link == LINK_NUMBER);
            wire second_is_tail = second_index == list_tail_index;
            wire [INDEX_WIDTH-1:0] second_pred = entry_pred[second_index];
            wire [3:0]             head_pred_matches = {list_head_pred == head_index[3*INDEX_WIDTH +: INDEX_WIDTH],
                                                        list_head_pred == head_index[2*INDEX_WIDTH +: INDEX_WIDTH],
                                                        list_head_pred == head_index[1*INDEX_WIDTH +: INDEX_WIDTH],
                                                        list_head_pred == head_index[0*INDEX_WIDTH +: INDEX_WIDTH]};
            wire                   head_woken = |(advance & head_pred_matches);
            wire                   second_waiting = entry_waiting[second_index] & ~(wake_valid & (second_pred == wake_index)) &
                                                    ~(second_pred == list_head_index);

            always @(posedge clk) begin
                if (!reset_n) begin
                    list_head_valid <= 1'b0;
                    second_valid <= 1'b0;
                end else if (advance[link]) begin
                    list_head_valid <= second_valid | append;
                    second_valid <= second_valid & (~second_is_tail | append);
                end else if (append) begin
                    list_head_valid <= 1'b1;
                    second_valid <= second_valid | list_head_valid;
                end
            end

            always @(posedge clk) begin
                if (advance[link] & second_valid) begin
                    list_head_index <= second_index;
                    list_head_id <= entry_id[second_index];
                    list_head_write <= entry_write[second_index];
                    list_head_line <= entry_line[second_index];
                    list_head_waiting <= second_waiting;
                    list_head_pred <= second_pred;
                end else if (append & (advance[link] | ~list_head_valid)) begin
                    list_head_index <= write_index;
                    list_head_id <= write_id;
                    list_head_write <= write_write;
                    list_head_line <= write_line;
                    list_head_waiting <= write_waiting_head;
                    list_head_pred <= write_pred;
                end else if (head_woken) begin
                    list_head_waiting <= 1'b0;
                end
            end

            always @(posedge clk) begin
                if (advance[link] & second_valid) begin
                    second_index <= second_is_tail ? write_index : entry_next[second_index];
                end else if (append & list_head_valid & ~second_valid) begin
                    second_index <= write_index;
                end
            end

            always @(posedge clk) begin
                if (append) begin
                    list_tail_index <= write_index;
                end
            end

            assign tail_index[link] = list_tail_index;
            assign head_valid[link] = list_head_valid;
            assign head_ready[link] = list_head_valid & ~list_head_waiting;
            assign head_index[link*INDEX_WIDTH +: INDEX_WIDTH] = list_head_index;
            assign head_id[link*6 +: 6] = list_head_id;
            assign head_write[link] = list_head_write;
            assign head_line[link*5 +: 5] = list_head_line;
        end
    endgenerate

endmodule
