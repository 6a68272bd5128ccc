// ============================================================================
// imarx_link_input.v
// Link port registers and enable masking
// ============================================================================

module imarx_link_input (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [63:0] link_data,
    input  wire [7:0]  link_valid,
    input  wire [7:0]  link_enable,
    output wire [63:0] byte_data,
    output wire [7:0]  byte_valid
);

    reg [63:0] data_q;
    reg [7:0]  valid_q;

    // Port registers
    always @(posedge clk) begin
        data_q <= link_data;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= 8'd0;
        end else begin
            valid_q <= link_valid;
        end
    end

    // Bytes of a disabled link are dropped here
    assign byte_data  = data_q;
    assign byte_valid = valid_q & link_enable;

endmodule
