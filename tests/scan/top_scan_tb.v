// ============================================================================
// top_scan_tb.v
// Scan shift through every chain of the top and its partitions
// ============================================================================

module top_scan_tb;

    parameter LENGTH_FILE = "lengths.hex";

    reg         clock = 1'b0;
    wire [20:0] scan_in;
    wire [20:0] scan_out;

    // Both clocks shift in phase at 40 ns
    always #20 clock = ~clock;

    imarx dut (
        .core_clk   (clock),
        .hclk       (clock),
        .core_rst_n (1'b1),
        .hresetn    (1'b1),
        .scan_en    (1'b1),
        .test_mode  (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    scan_checker #(
        .WIDTH       (21),
        .LENGTH_FILE (LENGTH_FILE)
    ) u_checker (
        .clock    (clock),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

endmodule
