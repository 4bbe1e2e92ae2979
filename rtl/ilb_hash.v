// ==============================================================================
// ilb_hash.v    address to link hash under two masks
// ==============================================================================

module ilb_hash (
    input  wire [41:0] line_address,
    input  wire [41:0] mask0,
    input  wire [41:0] mask1,
    output wire [1:0]  link
);

    assign link[0] = ^(line_address & mask0);
    assign link[1] = ^(line_address & mask1);

endmodule
