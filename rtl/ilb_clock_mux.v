// ==============================================================================
// ilb_clock_mux.v    scan clock mux at a clock root
// ==============================================================================

module ilb_clock_mux (
    input  functional_clk,
    input  scan_clk,
    input  scan_mode,
    output clk
);

    wire functional_mode;

    INVx1_ASAP7_75t_R u_select (
        .A (scan_mode),
        .Y (functional_mode)
    );

    // The kit has no mux cell, so an AND-OR cell selects the clock. It is not
    // glitch free, which is safe because scan_mode changes only in reset.
    AO22x2_ASAP7_75t_R u_mux (
        .A1 (functional_clk),
        .A2 (functional_mode),
        .B1 (scan_clk),
        .B2 (scan_mode),
        .Y  (clk)
    );

endmodule
