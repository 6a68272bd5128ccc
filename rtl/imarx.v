// ============================================================================
// imarx.v
// IMA receive engine top level (port and macro stub)
// ============================================================================

module imarx (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         hclk,
    input  wire         hresetn,
    input  wire [255:0] link_data,
    input  wire [31:0]  link_valid,
    output reg  [63:0]  cell_data,
    output reg          cell_valid,
    output reg          cell_first,
    input  wire         cell_ready,
    input  wire         hsel,
    input  wire [11:0]  haddr,
    input  wire [1:0]   htrans,
    input  wire         hwrite,
    input  wire [2:0]   hsize,
    input  wire [31:0]  hwdata,
    input  wire         hready,
    output reg          hreadyout,
    output reg          hresp,
    output reg  [31:0]  hrdata,
    output reg          irq,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [20:0]  scan_in,
    output wire [20:0]  scan_out
);

    wire        core_rst_sync_n;
    reg  [1:0]  core_rst_pipe;
    reg  [255:0] link_data_q;
    reg  [31:0] link_valid_q;
    reg  [12:0] rd_addr_q;
    reg  [3:0]  rd_valid_q;
    wire [63:0] rd_data [0:3];
    wire [15:0] partition_scan_out;
    reg  [63:0] rd_capture;
    wire [63:0] buffer_data;
    wire [63:0] context_data;

    imarx_reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_sync_n)
    );

    always @(posedge core_clk) begin
        core_rst_pipe <= {core_rst_pipe[0], core_rst_sync_n};
        link_data_q   <= link_data;
        link_valid_q  <= link_valid;
        rd_addr_q     <= rd_addr_q + 13'd1;
        rd_valid_q    <= {rd_valid_q[2:0], cell_ready};
        rd_capture    <= rd_data[rd_addr_q[1:0]] ^ context_data;
        cell_data     <= buffer_data;
        cell_valid    <= cell_ready;
        cell_first    <= rd_addr_q[0];
    end

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            hreadyout <= 1'b1;
            hresp     <= 1'b0;
            hrdata    <= 32'd0;
            irq       <= 1'b0;
        end else begin
            hreadyout <= hsel;
            hresp     <= hwrite;
            hrdata    <= hwdata ^ {20'd0, haddr} ^ {30'd0, htrans} ^ {29'd0, hsize};
            irq       <= hready;
        end
    end


    imarx_partition u_partition0 (
        .core_clk (core_clk), .core_rst_n (core_rst_pipe[1]),
        .link_data (link_data_q[63:0]), .link_valid (link_valid_q[7:0]),
        .rd_valid (rd_valid_q[0]), .rd_addr (rd_addr_q), .rd_data (rd_data[0]),
        .cfg_valid (1'b0), .cfg_write (1'b0), .cfg_addr (8'd0), .cfg_wdata (8'd0),
        .cfg_rdata (), .cfg_ready (), .evt_valid (), .evt_link (), .evt_code (), .evt_data (),
        .scan_en (scan_en), .test_mode (test_mode), .scan_in (scan_in[3:0]), .scan_out (partition_scan_out[3:0])
    );
    imarx_partition u_partition1 (
        .core_clk (core_clk), .core_rst_n (core_rst_pipe[1]),
        .link_data (link_data_q[127:64]), .link_valid (link_valid_q[15:8]),
        .rd_valid (rd_valid_q[1]), .rd_addr (rd_addr_q), .rd_data (rd_data[1]),
        .cfg_valid (1'b0), .cfg_write (1'b0), .cfg_addr (8'd0), .cfg_wdata (8'd0),
        .cfg_rdata (), .cfg_ready (), .evt_valid (), .evt_link (), .evt_code (), .evt_data (),
        .scan_en (scan_en), .test_mode (test_mode), .scan_in (scan_in[7:4]), .scan_out (partition_scan_out[7:4])
    );
    imarx_partition u_partition2 (
        .core_clk (core_clk), .core_rst_n (core_rst_pipe[1]),
        .link_data (link_data_q[191:128]), .link_valid (link_valid_q[23:16]),
        .rd_valid (rd_valid_q[2]), .rd_addr (rd_addr_q), .rd_data (rd_data[2]),
        .cfg_valid (1'b0), .cfg_write (1'b0), .cfg_addr (8'd0), .cfg_wdata (8'd0),
        .cfg_rdata (), .cfg_ready (), .evt_valid (), .evt_link (), .evt_code (), .evt_data (),
        .scan_en (scan_en), .test_mode (test_mode), .scan_in (scan_in[11:8]), .scan_out (partition_scan_out[11:8])
    );
    imarx_partition u_partition3 (
        .core_clk (core_clk), .core_rst_n (core_rst_pipe[1]),
        .link_data (link_data_q[255:192]), .link_valid (link_valid_q[31:24]),
        .rd_valid (rd_valid_q[3]), .rd_addr (rd_addr_q), .rd_data (rd_data[3]),
        .cfg_valid (1'b0), .cfg_write (1'b0), .cfg_addr (8'd0), .cfg_wdata (8'd0),
        .cfg_rdata (), .cfg_ready (), .evt_valid (), .evt_link (), .evt_code (), .evt_data (),
        .scan_en (scan_en), .test_mode (test_mode), .scan_in (scan_in[15:12]), .scan_out (partition_scan_out[15:12])
    );

    imarx_sram_512x64 u_output_buffer_sram (
        .clk (core_clk), .enable (1'b1), .write (rd_addr_q[0]), .address (rd_addr_q[8:0]),
        .write_data (rd_capture), .read_data (buffer_data)
    );
    imarx_sram_64x64 u_context_table_sram (
        .clk (core_clk), .enable (1'b1), .write (rd_addr_q[1]), .address (rd_addr_q[5:0]),
        .write_data (rd_capture), .read_data (context_data)
    );

    assign scan_out = {5'd0, partition_scan_out};

endmodule
