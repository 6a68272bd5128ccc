// ============================================================================
// partition_scan_tb.v
// Scan shift through the partition's four chains
// ============================================================================

module partition_scan_tb;

    parameter LENGTH_FILE = "lengths.hex";

    reg        clock = 1'b0;
    wire [3:0] scan_in;
    wire [3:0] scan_out;

    // Shift clock, 40 ns
    always #20 clock = ~clock;

    imarx_partition dut (
        .core_clk   (clock),
        .core_rst_n (1'b1),
        .scan_en    (1'b1),
        .test_mode  (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    scan_checker #(
        .WIDTH       (4),
        .LENGTH_FILE (LENGTH_FILE)
    ) u_checker (
        .clock    (clock),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

endmodule
