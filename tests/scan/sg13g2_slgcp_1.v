// ============================================================================
// sg13g2_slgcp_1.v
// Clock gate model for the scan simulation
// ============================================================================

// Yosys leaves this cell out when it builds models from the Liberty file, so
// it is written here from the kit's cell: a latch open while CLK is low
// holds GATE or SCE, and GCLK is CLK and the latch.
module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire CLK,
    input  wire SCE
);

    reg enable;

    always @(CLK or GATE or SCE) begin
        if (!CLK) begin
            enable = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable;

endmodule
