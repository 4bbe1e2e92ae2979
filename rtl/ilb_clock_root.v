// ==============================================================================
// ilb_clock_root.v    root of one clock tree, scan mux and gate
// ==============================================================================

module ilb_clock_root (
    input  functional_clk,
    input  scan_clk,
    input  scan_mode,
    input  scan_en,
    input  gate_enable,
    output free_clk,
    output gated_clk
);

    wire test_enable;

    ilb_clock_mux u_clock_mux (
        .functional_clk (functional_clk),
        .scan_clk       (scan_clk),
        .scan_mode      (scan_mode),
        .clk            (free_clk)
    );

    // Gate held open in scan capture and shift
    assign test_enable = scan_en | scan_mode;

    ilb_clock_gate u_clock_gate (
        .clk         (free_clk),
        .enable      (gate_enable),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

endmodule
