// ==============================================================================
// ilb_sync.v    two-flop synchronizer
// ==============================================================================

module ilb_sync #(
    parameter WIDTH = 1
) (
    input              clk,
    input  [WIDTH-1:0] d,
    output [WIDTH-1:0] q
);

    // Each bit settles on its own, so a bus must be Gray coded or held stable
    // under a handshake.
    reg [WIDTH-1:0] first_stage;
    reg [WIDTH-1:0] second_stage;

    always @(posedge clk) begin
        first_stage  <= d;
        second_stage <= first_stage;
    end

    assign q = second_stage;

endmodule
