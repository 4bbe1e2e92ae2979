// ==============================================================================
// asap7_clock_gates.v    models of the kit's integrated clock gates
// ==============================================================================

// Cell models built from the Liberty views leave these cells out, since their
// state has no function there. The latch is open while CLK is low.
`define ASAP7_CLOCK_GATE(name) \
module name (input CLK, input ENA, input SE, output GCLK); \
    reg enable_latch; \
    always @(CLK or ENA or SE) begin \
        if (!CLK) begin \
            enable_latch = ENA | SE; \
        end \
    end \
    assign GCLK = CLK & enable_latch; \
endmodule

`ASAP7_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx3_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx4_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx5_ASAP7_75t_R)
`ASAP7_CLOCK_GATE(ICGx1_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx2_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx3_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx4_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx5_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx1_ASAP7_75t_SL)
`ASAP7_CLOCK_GATE(ICGx2_ASAP7_75t_SL)
`ASAP7_CLOCK_GATE(ICGx3_ASAP7_75t_SL)
`ASAP7_CLOCK_GATE(ICGx4_ASAP7_75t_SL)
`ASAP7_CLOCK_GATE(ICGx5_ASAP7_75t_SL)

`undef ASAP7_CLOCK_GATE
