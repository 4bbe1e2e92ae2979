// ==============================================================================
// ilb_reset_sync.v    reset synchronizer, assertion and release
// ==============================================================================

module ilb_reset_sync (
    input  clk,
    input  reset_n_in,
    output reset_n
);

    // Plain flops, with no asynchronous reset, so that assertion is synchronized
    // as well as release. An asynchronous assertion would reach synchronous
    // reset logic and clock-gate enables at any point of the cycle.
    reg first_stage;
    reg second_stage;

    always @(posedge clk) begin
        first_stage  <= reset_n_in;
        second_stage <= first_stage;
    end

    assign reset_n = second_stage;

endmodule
