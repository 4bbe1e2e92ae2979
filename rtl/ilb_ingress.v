// ==============================================================================
// ilb_ingress.v    request port registers and skid buffer
// ==============================================================================

module ilb_ingress (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         accept_enable,

    // Request port
    input  wire         req_valid,
    output reg          req_ready,
    input  wire [47:0]  req_addr,
    input  wire [5:0]   req_id,
    input  wire         req_write,
    input  wire [127:0] req_wdata,

    // Oldest request, taken by S1
    output reg          head_valid,
    output reg  [47:0]  head_addr,
    output reg  [5:0]   head_id,
    output reg          head_write,
    output reg  [127:0] head_wdata,
    input  wire         head_take
);

    reg         spare_valid;
    reg [47:0]  spare_addr;
    reg [5:0]   spare_id;
    reg         spare_write;
    reg [127:0] spare_wdata;

    wire push = req_valid & req_ready;
    wire head_free = ~head_valid | head_take;
    wire head_from_spare = head_free & spare_valid;
    wire head_from_port = head_free & ~spare_valid & push;
    wire spare_from_port = push & (spare_valid ? head_free : ~head_free);
    wire spare_valid_next = spare_valid ? (~head_free | push) : spare_from_port;
    wire head_valid_next = ~head_free | spare_valid | push;

    // Control
    always @(posedge clk) begin
        if (!reset_n) begin
            head_valid <= 1'b0;
            spare_valid <= 1'b0;
            req_ready <= 1'b0;
        end else begin
            head_valid <= head_valid_next;
            spare_valid <= spare_valid_next;
            req_ready <= accept_enable & ~spare_valid_next;
        end
    end

    // Head entry
    always @(posedge clk) begin
        if (head_from_spare) begin
            head_addr <= spare_addr;
            head_id <= spare_id;
            head_write <= spare_write;
            head_wdata <= spare_wdata;
        end else if (head_from_port) begin
            head_addr <= req_addr;
            head_id <= req_id;
            head_write <= req_write;
            head_wdata <= req_wdata;
        end
    end

    // Spare entry
    always @(posedge clk) begin
        if (spare_from_port) begin
            spare_addr <= req_addr;
            spare_id <= req_id;
            spare_write <= req_write;
            spare_wdata <= req_wdata;
        end
    end

endmodule
