// ============================================================================
// imarx_latency_shadow.sv
// Copy of a bank SRAM's contents for the latency monitor
// ============================================================================

`timescale 1ns/1ps

module imarx_latency_shadow (
    input  wire        clk,
    input  wire        enable,
    input  wire        write,
    input  wire [10:0] address,
    input  wire [63:0] write_data
);

    logic [63:0] memory [2048];

    always @(posedge clk) begin
        if (enable && write)
            memory[address] <= write_data;
    end

endmodule

bind imarx_sram_2048x64 imarx_latency_shadow u_latency_shadow (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data)
);
