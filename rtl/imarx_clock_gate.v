// ============================================================================
// imarx_clock_gate.v
// Integrated clock gate with scan test enable
// ============================================================================

module imarx_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    sg13g2_slgcp_1 u_gate (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (test_enable),
        .GCLK (gated_clk)
    );

endmodule
