// ==============================================================================
// ilb_rsp_buffer.v    response lines of one link
// ==============================================================================

module ilb_rsp_buffer (
    // Receive side
    input  wire         write_clk,
    input  wire         even_write_enable,
    input  wire         odd_write_enable,
    input  wire [6:0]   write_address,
    input  wire [63:0]  write_data,

    // Merge side
    input  wire         read_clk,
    input  wire         read_enable,
    input  wire [6:0]   read_address,
    output wire [127:0] read_data
);

    ilb_line_ram u_even (
        .write_clk     (write_clk),
        .write_enable  (even_write_enable),
        .write_address (write_address),
        .write_data    (write_data),
        .read_clk      (read_clk),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data[63:0])
    );

    ilb_line_ram u_odd (
        .write_clk     (write_clk),
        .write_enable  (odd_write_enable),
        .write_address (write_address),
        .write_data    (write_data),
        .read_clk      (read_clk),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data[127:64])
    );

endmodule
