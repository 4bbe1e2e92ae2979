// ==============================================================================
// ilb_tracker.v    request stages S1 and S2, per-ID ordering
// ==============================================================================

module ilb_tracker #(
    parameter INDEX_WIDTH = 7
) (
    input  wire                   clk,
    input  wire                   reset_n,
    input  wire                   clock_enabled,

    // Configuration
    input  wire [41:0]            hash_mask0,
    input  wire [41:0]            hash_mask1,
    input  wire                   update_wanted,
    input  wire                   config_loaded,

    // Ingress head
    input  wire                   head_valid,
    input  wire [47:0]            head_addr,
    input  wire [5:0]             head_id,
    input  wire                   head_write,
    input  wire [127:0]           head_wdata,
    output wire                   head_take,
    output wire                   accept_enable,

    // Link state and credits
    input  wire [3:0]             link_hold,
    input  wire [3:0]             link_up,
    input  wire [3:0]             link_phy_reset,
    input  wire [15:0]            tx_free,
    input  wire [7:0]             queue_free,
    input  wire [INDEX_WIDTH-1:0] allocate_index,
    output wire                   issue_valid,
    output wire [1:0]             issue_link,

    // Completion event, one cycle after the merge read it
    input  wire                   complete_valid,
    input  wire [5:0]             complete_id,
    input  wire [1:0]             complete_link,
    input  wire                   complete_write,

    // Line pointer re-base
    input  wire [3:0]             rebase,
    input  wire [19:0]            rebase_line,

    // S3 stage
    output reg                    s3_valid,
    output reg  [INDEX_WIDTH-1:0] s3_index,
    output reg  [5:0]             s3_id,
    output reg                    s3_write,
    output reg  [1:0]             s3_link,
    output reg  [4:0]             s3_line,
    output reg                    s3_waiting,
    output reg  [INDEX_WIDTH-1:0] s3_pred,
    output reg  [47:0]            s3_addr,
    output reg  [127:0]           s3_wdata,

    // Status
    output wire                   stages_busy,
    output wire                   startup_pending,
    output wire [127:0]           link_requests
);

    // --------------------------------------------------------------------------
    // Stage registers
    // --------------------------------------------------------------------------

    reg         s1_valid;
    reg [47:0]  s1_addr;
    reg [5:0]   s1_id;
    reg         s1_write;
    reg [127:0] s1_wdata;
    reg [1:0]   s1_link;

    reg         s2_valid;
    reg [47:0]  s2_addr;
    reg [5:0]   s2_id;
    reg         s2_write;
    reg [127:0] s2_wdata;
    reg [1:0]   s2_link;

    reg         startup;

    reg [5:0]   line_free [0:3];
    reg [4:0]   line_next [0:3];
    reg [31:0]  link_request_count [0:3];

    // --------------------------------------------------------------------------
    // S1 hash, credits and hold
    // --------------------------------------------------------------------------

    wire [1:0] head_link;

    ilb_hash u_hash (
        .line_address (head_addr[47:6]),
        .mask0        (hash_mask0),
        .mask1        (hash_mask1),
        .link         (head_link)
    );

    wire       s2_same_link = s2_valid & (s2_link == s1_link);
    wire [3:0] s1_tx_free = tx_free[s1_link*4 +: 4];
    wire [5:0] s1_line_free = line_free[s1_link];
    wire       queue_room = queue_free > {7'd0, s2_valid};
    wire       tx_room = s1_tx_free > {3'd0, s2_same_link};
    wire       line_room = s1_line_free > {5'd0, s2_same_link & ~s2_write};
    wire       s1_advance = s1_valid & ~link_hold[s1_link] & queue_room & tx_room & (s1_write | line_room);
    wire       s1_load = head_valid & clock_enabled & ~update_wanted & ~startup & (~s1_valid | s1_advance);

    assign head_take = s1_load;
    assign accept_enable = ~startup;

    always @(posedge clk) begin
        if (!reset_n) begin
            s1_valid <= 1'b0;
        end else if (s1_load) begin
            s1_valid <= 1'b1;
        end else if (s1_advance) begin
            s1_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (s1_load) begin
            s1_addr <= head_addr;
            s1_id <= head_id;
            s1_write <= head_write;
            s1_wdata <= head_wdata;
            s1_link <= head_link;
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            s2_valid <= 1'b0;
        end else begin
            s2_valid <= s1_advance;
        end
    end

    always @(posedge clk) begin
        if (s1_advance) begin
            s2_addr <= s1_addr;
            s2_id <= s1_id;
            s2_write <= s1_write;
            s2_wdata <= s1_wdata;
            s2_link <= s1_link;
        end
    end

    // Service starts once the masks are loaded and every link is up or in reset
    always @(posedge clk) begin
        if (!reset_n) begin
            startup <= 1'b1;
        end else if (config_loaded & (&(link_up | link_phy_reset))) begin
            startup <= 1'b0;
        end
    end

    // --------------------------------------------------------------------------
    // Issue count tables
    // --------------------------------------------------------------------------

    // Four 8-bit counts fill the lower half of each word
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] read_table_data;
    wire [63:0] write_table_data;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [31:0] updated_counts;

    ilb_count_ram u_read_counts (
        .clk           (clk),
        .write_enable  (s2_valid & ~s2_write),
        .write_address (s2_id),
        .write_data    ({32'd0, updated_counts}),
        .read_enable   (s1_valid),
        .read_address  (s1_id),
        .read_data     (read_table_data)
    );

    ilb_count_ram u_write_counts (
        .clk           (clk),
        .write_enable  (s2_valid & s2_write),
        .write_address (s2_id),
        .write_data    ({32'd0, updated_counts}),
        .read_enable   (s1_valid),
        .read_address  (s1_id),
        .read_data     (write_table_data)
    );

    // --------------------------------------------------------------------------
    // S2 update loop
    // --------------------------------------------------------------------------

    reg                   last_valid;
    reg [5:0]             last_id;
    reg                   last_write;
    reg [31:0]            last_counts;
    reg [63:0]            read_table_written;
    reg [63:0]            write_table_written;
    reg [7:0]             completed_reads [0:255];
    reg [7:0]             completed_writes [0:255];
    reg [INDEX_WIDTH-1:0] youngest [0:63];

    // The macro read in S1 misses the write of the same edge, so the last
    // update is forwarded over it
    wire        last_match = last_valid & (last_id == s2_id);
    wire [31:0] stored_reads = read_table_written[s2_id] ? read_table_data[31:0] : 32'd0;
    wire [31:0] stored_writes = write_table_written[s2_id] ? write_table_data[31:0] : 32'd0;
    wire [31:0] issued_reads = (last_match & ~last_write) ? last_counts : stored_reads;
    wire [31:0] issued_writes = (last_match & last_write) ? last_counts : stored_writes;
    wire [31:0] issued_same_kind = s2_write ? issued_writes : issued_reads;
    wire        complete_match = complete_valid & (complete_id == s2_id);
    wire        complete_match_s1 = complete_valid & (complete_id == s1_id);
    wire [3:0]  holding;
    wire [3:0]  s2_link_select = 4'b0001 << s2_link;
    wire        s2_waiting = |(holding & ~s2_link_select);
    wire [3:0]  line_take;
    wire [3:0]  line_release;
    wire [3:0]  link_issue;

    genvar link;
    generate
        for (link = 0; link < 4; link = link + 1) begin : g_link
            localparam [1:0] LINK_NUMBER = link;

            // Completion counts of the S1 ID, taken with this cycle's update
            wire       read_update_s1 = complete_match_s1 & ~complete_write & (complete_link == LINK_NUMBER);
            wire       write_update_s1 = complete_match_s1 & complete_write & (complete_link == LINK_NUMBER);
            wire [7:0] done_reads_s1 = completed_reads[{s1_id, LINK_NUMBER}] + {7'd0, read_update_s1};
            wire [7:0] done_writes_s1 = completed_writes[{s1_id, LINK_NUMBER}] + {7'd0, write_update_s1};

            // Both compares are made, so the completion forward selects late
            wire       read_forward = complete_match & ~complete_write & (complete_link == LINK_NUMBER);
            wire       write_forward = complete_match & complete_write & (complete_link == LINK_NUMBER);
            reg  [7:0] done_reads;
            reg  [7:0] done_writes;
            wire       reads_open = read_forward ? (issued_reads[link*8 +: 8] != done_reads + 8'd1) :
                                                   (issued_reads[link*8 +: 8] != done_reads);
            wire       writes_open = write_forward ? (issued_writes[link*8 +: 8] != done_writes + 8'd1) :
                                                     (issued_writes[link*8 +: 8] != done_writes);

            always @(posedge clk) begin
                if (s1_valid) begin
                    done_reads <= done_reads_s1;
                    done_writes <= done_writes_s1;
                end
            end

            assign holding[link] = reads_open | writes_open;
            assign updated_counts[link*8 +: 8] = issued_same_kind[link*8 +: 8] + {7'd0, s2_link == LINK_NUMBER};
            assign link_issue[link] = s2_valid & (s2_link == LINK_NUMBER);
            assign line_take[link] = link_issue[link] & ~s2_write;
            assign line_release[link] = complete_valid & ~complete_write & (complete_link == LINK_NUMBER);
            assign link_requests[link*32 +: 32] = link_request_count[link];
        end
    endgenerate

    always @(posedge clk) begin
        if (!reset_n) begin
            last_valid <= 1'b0;
        end else begin
            last_valid <= s2_valid;
        end
    end

    always @(posedge clk) begin
        if (s2_valid) begin
            last_id <= s2_id;
            last_write <= s2_write;
            last_counts <= updated_counts;
        end
    end

    // Table words read as zero until their first write after reset
    always @(posedge clk) begin
        if (!reset_n) begin
            read_table_written <= 64'd0;
            write_table_written <= 64'd0;
        end else if (s2_valid) begin
            if (s2_write) begin
                write_table_written[s2_id] <= 1'b1;
            end else begin
                read_table_written[s2_id] <= 1'b1;
            end
        end
    end

    // Completion counts
    integer entry;
    always @(posedge clk) begin
        if (!reset_n) begin
            for (entry = 0; entry < 256; entry = entry + 1) begin
                completed_reads[entry] <= 8'd0;
                completed_writes[entry] <= 8'd0;
            end
        end else if (complete_valid) begin
            if (complete_write) begin
                completed_writes[{complete_id, complete_link}] <= completed_writes[{complete_id, complete_link}] + 8'd1;
            end else begin
                completed_reads[{complete_id, complete_link}] <= completed_reads[{complete_id, complete_link}] + 8'd1;
            end
        end
    end

    // Youngest request of each ID
    always @(posedge clk) begin
        if (s2_valid) begin
            youngest[s2_id] <= allocate_index;
        end
    end

    // --------------------------------------------------------------------------
    // Read lines and link counters
    // --------------------------------------------------------------------------

    integer slot;
    always @(posedge clk) begin
        if (!reset_n) begin
            for (slot = 0; slot < 4; slot = slot + 1) begin
                line_free[slot] <= 6'd32;
                line_next[slot] <= 5'd0;
                link_request_count[slot] <= 32'd0;
            end
        end else begin
            for (slot = 0; slot < 4; slot = slot + 1) begin
                line_free[slot] <= line_free[slot] - {5'd0, line_take[slot]} + {5'd0, line_release[slot]};
                link_request_count[slot] <= link_request_count[slot] + {31'd0, link_issue[slot]};
                if (rebase[slot]) begin
                    line_next[slot] <= rebase_line[slot*5 +: 5];
                end else if (line_take[slot]) begin
                    line_next[slot] <= line_next[slot] + 5'd1;
                end
            end
        end
    end

    // --------------------------------------------------------------------------
    // S3 stage
    // --------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!reset_n) begin
            s3_valid <= 1'b0;
        end else begin
            s3_valid <= s2_valid;
        end
    end

    always @(posedge clk) begin
        if (s2_valid) begin
            s3_index <= allocate_index;
            s3_id <= s2_id;
            s3_write <= s2_write;
            s3_link <= s2_link;
            s3_line <= line_next[s2_link];
            s3_waiting <= s2_waiting;
            s3_pred <= youngest[s2_id];
            s3_addr <= s2_addr;
            s3_wdata <= s2_wdata;
        end
    end

    assign issue_valid = s2_valid;
    assign issue_link = s2_link;
    assign stages_busy = s1_valid | s2_valid | s3_valid;
    assign startup_pending = startup;

endmodule
