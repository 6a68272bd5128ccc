// ============================================================================
// imarx_ahb_regs.v
// AHB-Lite slave with the ID and BRIDGE registers
// ============================================================================

module imarx_ahb_regs (
    // AHB-Lite, hclk
    input  wire        hclk,
    input  wire        hresetn,
    input  wire        hsel,
    input  wire [11:0] haddr,
    input  wire [1:0]  htrans,
    input  wire        hwrite,
    input  wire [2:0]  hsize,
    input  wire [31:0] hwdata,
    input  wire        hready,
    output reg         hreadyout,
    output reg         hresp,
    output reg  [31:0] hrdata,
    output reg         irq,

    // Core register access through imarx_config_cdc, hclk
    output reg         fabric_access_valid,
    output reg         fabric_access_write,
    output reg  [11:0] fabric_access_address,
    output wire [31:0] fabric_access_wdata,
    input  wire        fabric_access_done,
    input  wire        fabric_access_error,
    input  wire [31:0] fabric_access_rdata,
    input  wire        fabric_status_valid,
    input  wire        fabric_status_irq,
    input  wire        fabric_core_known,
    input  wire        fabric_core_ready
);

    localparam [31:0] ID_VALUE = 32'h494D5258;

    localparam [1:0] TRANS_NONSEQ = 2'b10;
    localparam [1:0] TRANS_SEQ    = 2'b11;

    localparam [5:0] WORD_ID     = 6'd0;
    localparam [5:0] WORD_BRIDGE = 6'd1;

    // ------------------------------------------------------------------------
    // Address phase decode
    // ------------------------------------------------------------------------

    wire        transfer;
    wire        size_error;
    wire        fabric_space;
    wire        core_refused;
    reg  [31:0] fabric_read_value;

    assign transfer     = hsel & hready & ((htrans == TRANS_NONSEQ) | (htrans == TRANS_SEQ));
    assign size_error   = (hsize != 3'b010) | (haddr[1:0] != 2'b00);
    assign fabric_space = (haddr[11:8] == 4'h0);
    assign core_refused = fabric_core_known & ~fabric_core_ready;

    always @(*) begin
        case (haddr[7:2])
            WORD_ID:     fabric_read_value = ID_VALUE;
            WORD_BRIDGE: fabric_read_value = {30'd0, irq, fabric_core_ready};
            default:     fabric_read_value = 32'd0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Response
    // ------------------------------------------------------------------------

    reg error_pending;

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            hreadyout           <= 1'b1;
            hresp               <= 1'b0;
            error_pending       <= 1'b0;
            fabric_access_valid <= 1'b0;
        end else if (transfer) begin
            if (size_error | (~fabric_space & core_refused)) begin
                hreadyout     <= 1'b0;
                hresp         <= 1'b1;
                error_pending <= 1'b1;
            end else if (fabric_space) begin
                hreadyout <= 1'b1;
                hresp     <= 1'b0;
            end else begin
                hreadyout           <= 1'b0;
                hresp               <= 1'b0;
                fabric_access_valid <= 1'b1;
            end
        end else if (error_pending) begin
            hreadyout     <= 1'b1;
            error_pending <= 1'b0;
        end else if (fabric_access_done) begin
            fabric_access_valid <= 1'b0;
            hreadyout           <= ~fabric_access_error;
            hresp               <= fabric_access_error;
            error_pending       <= fabric_access_error;
        end else if (hreadyout) begin
            hresp <= 1'b0;
        end
    end

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            hrdata <= 32'd0;
        end else if (transfer & fabric_space) begin
            hrdata <= fabric_read_value;
        end else if (fabric_access_done & ~fabric_access_error) begin
            hrdata <= fabric_access_rdata;
        end
    end

    // Core access, held for the crossing
    always @(posedge hclk) begin
        if (transfer) begin
            fabric_access_write   <= hwrite;
            fabric_access_address <= haddr;
        end
    end

    assign fabric_access_wdata = hwdata;

    // ------------------------------------------------------------------------
    // Interrupt
    // ------------------------------------------------------------------------

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            irq <= 1'b0;
        end else if (!fabric_core_ready) begin
            irq <= 1'b0;
        end else if (fabric_status_valid) begin
            irq <= fabric_status_irq;
        end
    end

endmodule
