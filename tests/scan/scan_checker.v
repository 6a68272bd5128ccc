// ============================================================================
// scan_checker.v
// Scan pattern source and chain output checker
// ============================================================================

// Each chain gets its own pseudo-random bit stream on scan_in, changed on the
// falling clock edge.  After k rising edges, scan_out of a chain of length L
// must show the bit applied before edge k - L + 1, for every k from L to
// the longest chain plus EXTRA.
module scan_checker #(
    parameter WIDTH       = 4,
    parameter EXTRA       = 64,
    parameter LENGTH_FILE = "lengths.hex"
) (
    input  wire             clock,
    output reg  [WIDTH-1:0] scan_in,
    input  wire [WIDTH-1:0] scan_out
);

    reg [31:0] lengths    [0:WIDTH-1];
    reg [31:0] source     [0:WIDTH-1];
    reg [31:0] expected   [0:WIDTH-1];
    integer    compared   [0:WIDTH-1];
    integer    mismatches [0:WIDTH-1];
    integer    first_miss [0:WIDTH-1];
    integer    seed;
    integer    cycles;
    integer    edges;
    integer    failures;
    integer    i;

    // Galois LFSR, x^32 + x^22 + x^2 + x + 1
    function [31:0] advance;
        input [31:0] state;
        begin
            advance = {1'b0, state[31:1]} ^ (state[0] ? 32'h8020_0003 : 32'h0);
        end
    endfunction

    // Setup
    initial begin
        $readmemh(LENGTH_FILE, lengths);
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        cycles = 0;
        for (i = 0; i < WIDTH; i = i + 1) begin
            if (lengths[i] == 0 || lengths[i] > 32'h10_0000) begin
                $display("chain %0d: no length given", i);
                $fatal(1, "scan shift FAIL");
            end
            source[i]     = 32'h1234_5678 ^ (seed * 32'h9E37_79B9) ^ (i * 32'h0101_0101) ^ 32'h1;
            expected[i]   = source[i];
            compared[i]   = 0;
            mismatches[i] = 0;
            first_miss[i] = -1;
            scan_in[i]    = source[i][0];
            if (lengths[i] + EXTRA > cycles) begin
                cycles = lengths[i] + EXTRA;
            end
        end
        edges = 0;
    end

    // Compare, then apply the next bit
    always @(negedge clock) begin
        edges = edges + 1;
        for (i = 0; i < WIDTH; i = i + 1) begin
            if (edges >= lengths[i]) begin
                compared[i] = compared[i] + 1;
                if (scan_out[i] !== expected[i][0]) begin
                    mismatches[i] = mismatches[i] + 1;
                    if (first_miss[i] < 0) begin
                        first_miss[i] = edges;
                    end
                end
                expected[i] = advance(expected[i]);
            end
            source[i]  = advance(source[i]);
            scan_in[i] = source[i][0];
        end
        if (edges == cycles) begin
            failures = 0;
            for (i = 0; i < WIDTH; i = i + 1) begin
                $display("chain %2d  length %5d  bits compared %5d  mismatches %5d  first at clock %0d",
                         i, lengths[i], compared[i], mismatches[i], first_miss[i]);
                if (mismatches[i] != 0 || compared[i] < EXTRA) begin
                    failures = failures + 1;
                end
            end
            $display("shifted %0d clocks, seed %0d", cycles, seed);
            if (failures != 0) begin
                $display("scan shift FAIL: %0d chains", failures);
                $fatal(1, "scan shift FAIL");
            end
            $display("scan shift PASS");
            $finish;
        end
    end

endmodule
