// ============================================================================
// imarx_partition.v
// Eight-link receive partition (port and macro stub)
// ============================================================================

module imarx_partition (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire [63:0] link_data,
    input  wire [7:0]  link_valid,
    input  wire        rd_valid,
    input  wire [12:0] rd_addr,
    output reg  [63:0] rd_data,
    input  wire        cfg_valid,
    input  wire        cfg_write,
    input  wire [7:0]  cfg_addr,
    input  wire [7:0]  cfg_wdata,
    output reg  [7:0]  cfg_rdata,
    output reg         cfg_ready,
    output reg         evt_valid,
    output reg  [2:0]  evt_link,
    output reg  [2:0]  evt_code,
    output reg  [7:0]  evt_data,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out
);

    reg  [63:0] link_data_q;
    reg  [7:0]  link_valid_q;
    reg         rd_valid_q;
    reg  [12:0] rd_addr_q;
    wire [63:0] bank_data [0:3];

    always @(posedge core_clk) begin
        link_data_q  <= link_data;
        link_valid_q <= core_rst_n ? link_valid : 8'd0;
        rd_valid_q   <= core_rst_n & rd_valid;
        rd_addr_q    <= rd_addr;
        rd_data      <= bank_data[rd_addr_q[12:11]];
        cfg_rdata    <= cfg_addr ^ cfg_wdata;
        cfg_ready    <= cfg_valid & ~cfg_ready;
        evt_valid    <= |link_valid_q;
        evt_link     <= link_data_q[2:0];
        evt_code     <= link_data_q[5:3];
        evt_data     <= link_data_q[15:8];
    end

    imarx_sram_2048x64 u_sram0 (
        .clk        (core_clk),
        .enable     (rd_valid_q | link_valid_q[0]),
        .write      (~rd_valid_q),
        .address    (rd_valid_q ? rd_addr_q[10:0] : link_data_q[10:0]),
        .write_data (link_data_q),
        .read_data  (bank_data[0])
    );

    imarx_sram_2048x64 u_sram1 (
        .clk        (core_clk),
        .enable     (rd_valid_q | link_valid_q[2]),
        .write      (~rd_valid_q),
        .address    (rd_valid_q ? rd_addr_q[10:0] : link_data_q[10:0]),
        .write_data (link_data_q),
        .read_data  (bank_data[1])
    );

    imarx_sram_2048x64 u_sram2 (
        .clk        (core_clk),
        .enable     (rd_valid_q | link_valid_q[4]),
        .write      (~rd_valid_q),
        .address    (rd_valid_q ? rd_addr_q[10:0] : link_data_q[10:0]),
        .write_data (link_data_q),
        .read_data  (bank_data[2])
    );

    imarx_sram_2048x64 u_sram3 (
        .clk        (core_clk),
        .enable     (rd_valid_q | link_valid_q[6]),
        .write      (~rd_valid_q),
        .address    (rd_valid_q ? rd_addr_q[10:0] : link_data_q[10:0]),
        .write_data (link_data_q),
        .read_data  (bank_data[3])
    );

    assign scan_out = 4'd0;

endmodule
