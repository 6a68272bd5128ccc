// ============================================================================
// imarx_partition.v
// Eight-link receive partition with four ring banks
// ============================================================================

module imarx_partition #(
    parameter ENGINES = 8
) (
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

    // ------------------------------------------------------------------------
    // Link input
    // ------------------------------------------------------------------------

    wire [7:0]  link_enable;
    wire [7:0]  link_descramble;
    wire [15:0] link_frame_length;
    wire [63:0] byte_data;
    wire [7:0]  byte_valid;

    // Reset port register, so the reset is one cycle of wire from the top like every other port
    reg         reset_n;

    always @(posedge core_clk) begin
        reset_n <= core_rst_n;
    end

    imarx_link_input u_link_input (
        .clk         (core_clk),
        .rst_n       (reset_n),
        .link_data   (link_data),
        .link_valid  (link_valid),
        .link_enable (link_enable),
        .byte_data   (byte_data),
        .byte_valid  (byte_valid)
    );

    // ------------------------------------------------------------------------
    // Engines
    // ------------------------------------------------------------------------

    wire [15:0]  delineation_state;
    wire [255:0] header;
    wire [7:0]   header_errored;
    wire [7:0]   header_corrected;
    wire [7:0]   payload_valid;
    wire [63:0]  payload_byte;
    wire [47:0]  payload_index;
    wire [7:0]   hec_corrected;
    wire [7:0]   hec_discarded;
    wire [15:0]  frame_state;
    wire [7:0]   commit;
    wire [255:0] tag;
    wire [7:0]   icp_error;
    wire [7:0]   stuff_event;

    // Engine count
    // Only one engine a link is built, so elaboration stops on any other
    // ENGINES rather than give an eight-engine partition under its name.
    generate
        if (ENGINES != 8) begin : g_engines_unsupported
            $error("imarx_partition: ENGINES must be 8, one delineation engine a link");
        end
    endgenerate

    genvar engine;
    generate
        for (engine = 0; engine < 8; engine = engine + 1) begin : g_engine

            imarx_cell_delineation u_cell_delineation (
                .clk              (core_clk),
                .rst_n            (reset_n),
                .scan_en          (scan_en),
                .enable           (link_enable[engine]),
                .descramble       (link_descramble[engine]),
                .byte_valid       (byte_valid[engine]),
                .byte_data        (byte_data[8*engine +: 8]),
                .state            (delineation_state[2*engine +: 2]),
                .header           (header[32*engine +: 32]),
                .header_errored   (header_errored[engine]),
                .header_corrected (header_corrected[engine]),
                .payload_valid    (payload_valid[engine]),
                .payload_byte     (payload_byte[8*engine +: 8]),
                .payload_index    (payload_index[6*engine +: 6]),
                .corrected_pulse  (hec_corrected[engine]),
                .discarded_pulse  (hec_discarded[engine])
            );

            imarx_ima_frame_tracker u_ima_frame_tracker (
                .clk              (core_clk),
                .rst_n            (reset_n),
                .frame_length     (link_frame_length[2*engine +: 2]),
                .delineation_sync (delineation_state[2*engine +: 2] == 2'd2),
                .header           (header[32*engine +: 32]),
                .header_errored   (header_errored[engine]),
                .header_corrected (header_corrected[engine]),
                .payload_valid    (payload_valid[engine]),
                .payload_byte     (payload_byte[8*engine +: 8]),
                .payload_index    (payload_index[6*engine +: 6]),
                .state            (frame_state[2*engine +: 2]),
                .commit           (commit[engine]),
                .tag              (tag[32*engine +: 32]),
                .icp_error_pulse  (icp_error[engine]),
                .stuff_pulse      (stuff_event[engine])
            );

        end
    endgenerate

    // ------------------------------------------------------------------------
    // Queue writer
    // ------------------------------------------------------------------------

    wire [7:0]   push_valid;
    wire [7:0]   push_word0;
    wire [511:0] push_data;
    wire [87:0]  push_row;

    imarx_queue_writer u_queue_writer (
        .clk           (core_clk),
        .rst_n         (reset_n),
        .scan_en       (scan_en),
        .payload_valid (payload_valid),
        .payload_byte  (payload_byte),
        .payload_index (payload_index),
        .header        (header),
        .commit        (commit),
        .tag           (tag),
        .push_valid    (push_valid),
        .push_word0    (push_word0),
        .push_data     (push_data),
        .push_row      (push_row)
    );

    // ------------------------------------------------------------------------
    // Read port
    // ------------------------------------------------------------------------

    reg         rd_valid_q;
    reg  [12:0] rd_addr_q;
    reg         rd_valid_sram;
    reg  [1:0]  rd_bank_sram;
    reg         rd_valid_capture;
    reg  [1:0]  rd_bank_capture;
    wire [3:0]  bank_read;
    wire        rd_data_clk;

    always @(posedge core_clk) begin
        rd_addr_q       <= rd_addr;
        rd_bank_sram    <= rd_addr_q[12:11];
        rd_bank_capture <= rd_bank_sram;
    end

    always @(posedge core_clk) begin
        if (!reset_n) begin
            rd_valid_q       <= 1'b0;
            rd_valid_sram    <= 1'b0;
            rd_valid_capture <= 1'b0;
        end else begin
            rd_valid_q       <= rd_valid;
            rd_valid_sram    <= rd_valid_q;
            rd_valid_capture <= rd_valid_sram;
        end
    end

    assign bank_read[0] = rd_valid_q & (rd_addr_q[12:11] == 2'd0);
    assign bank_read[1] = rd_valid_q & (rd_addr_q[12:11] == 2'd1);
    assign bank_read[2] = rd_valid_q & (rd_addr_q[12:11] == 2'd2);
    assign bank_read[3] = rd_valid_q & (rd_addr_q[12:11] == 2'd3);

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------

    wire [3:0]   sram_enable;
    wire [3:0]   sram_write;
    wire [43:0]  sram_address;
    wire [255:0] sram_write_data;
    wire [255:0] sram_read_data;
    wire [255:0] capture;
    wire [3:0]   written_valid;
    wire [3:0]   written_link;
    wire [3:0]   written_frame;
    wire [31:0]  written_fsn;

    imarx_bank_port u_bank_port0 (
        .clk             (core_clk),
        .rst_n           (reset_n),
        .scan_en         (scan_en),
        .read_valid      (bank_read[0]),
        .read_row        (rd_addr_q[10:0]),
        .push_valid      (push_valid[1:0]),
        .push_word0      (push_word0[1:0]),
        .push_data       (push_data[127:0]),
        .push_row        (push_row[21:0]),
        .sram_enable     (sram_enable[0]),
        .sram_write      (sram_write[0]),
        .sram_address    (sram_address[10:0]),
        .sram_write_data (sram_write_data[63:0]),
        .sram_read_data  (sram_read_data[63:0]),
        .capture         (capture[63:0]),
        .written_valid   (written_valid[0]),
        .written_link    (written_link[0]),
        .written_frame   (written_frame[0]),
        .written_fsn     (written_fsn[7:0])
    );

    imarx_bank_port u_bank_port1 (
        .clk             (core_clk),
        .rst_n           (reset_n),
        .scan_en         (scan_en),
        .read_valid      (bank_read[1]),
        .read_row        (rd_addr_q[10:0]),
        .push_valid      (push_valid[3:2]),
        .push_word0      (push_word0[3:2]),
        .push_data       (push_data[255:128]),
        .push_row        (push_row[43:22]),
        .sram_enable     (sram_enable[1]),
        .sram_write      (sram_write[1]),
        .sram_address    (sram_address[21:11]),
        .sram_write_data (sram_write_data[127:64]),
        .sram_read_data  (sram_read_data[127:64]),
        .capture         (capture[127:64]),
        .written_valid   (written_valid[1]),
        .written_link    (written_link[1]),
        .written_frame   (written_frame[1]),
        .written_fsn     (written_fsn[15:8])
    );

    imarx_bank_port u_bank_port2 (
        .clk             (core_clk),
        .rst_n           (reset_n),
        .scan_en         (scan_en),
        .read_valid      (bank_read[2]),
        .read_row        (rd_addr_q[10:0]),
        .push_valid      (push_valid[5:4]),
        .push_word0      (push_word0[5:4]),
        .push_data       (push_data[383:256]),
        .push_row        (push_row[65:44]),
        .sram_enable     (sram_enable[2]),
        .sram_write      (sram_write[2]),
        .sram_address    (sram_address[32:22]),
        .sram_write_data (sram_write_data[191:128]),
        .sram_read_data  (sram_read_data[191:128]),
        .capture         (capture[191:128]),
        .written_valid   (written_valid[2]),
        .written_link    (written_link[2]),
        .written_frame   (written_frame[2]),
        .written_fsn     (written_fsn[23:16])
    );

    imarx_bank_port u_bank_port3 (
        .clk             (core_clk),
        .rst_n           (reset_n),
        .scan_en         (scan_en),
        .read_valid      (bank_read[3]),
        .read_row        (rd_addr_q[10:0]),
        .push_valid      (push_valid[7:6]),
        .push_word0      (push_word0[7:6]),
        .push_data       (push_data[511:384]),
        .push_row        (push_row[87:66]),
        .sram_enable     (sram_enable[3]),
        .sram_write      (sram_write[3]),
        .sram_address    (sram_address[43:33]),
        .sram_write_data (sram_write_data[255:192]),
        .sram_read_data  (sram_read_data[255:192]),
        .capture         (capture[255:192]),
        .written_valid   (written_valid[3]),
        .written_link    (written_link[3]),
        .written_frame   (written_frame[3]),
        .written_fsn     (written_fsn[31:24])
    );

    imarx_sram_2048x64 u_sram0 (
        .clk        (core_clk),
        .enable     (sram_enable[0]),
        .write      (sram_write[0]),
        .address    (sram_address[10:0]),
        .write_data (sram_write_data[63:0]),
        .read_data  (sram_read_data[63:0])
    );

    imarx_sram_2048x64 u_sram1 (
        .clk        (core_clk),
        .enable     (sram_enable[1]),
        .write      (sram_write[1]),
        .address    (sram_address[21:11]),
        .write_data (sram_write_data[127:64]),
        .read_data  (sram_read_data[127:64])
    );

    imarx_sram_2048x64 u_sram2 (
        .clk        (core_clk),
        .enable     (sram_enable[2]),
        .write      (sram_write[2]),
        .address    (sram_address[32:22]),
        .write_data (sram_write_data[191:128]),
        .read_data  (sram_read_data[191:128])
    );

    imarx_sram_2048x64 u_sram3 (
        .clk        (core_clk),
        .enable     (sram_enable[3]),
        .write      (sram_write[3]),
        .address    (sram_address[43:33]),
        .write_data (sram_write_data[255:192]),
        .read_data  (sram_read_data[255:192])
    );

    // Read data output, loaded only when a read returns
    imarx_clock_gate u_rd_data_gate (
        .clk         (core_clk),
        .enable      (rd_valid_capture),
        .test_enable (scan_en),
        .gated_clk   (rd_data_clk)
    );

    always @(posedge rd_data_clk) begin
        rd_data <= capture[64*rd_bank_capture +: 64];
    end

    // ------------------------------------------------------------------------
    // Registers and events
    // ------------------------------------------------------------------------

    wire       response_valid;
    wire [7:0] response_data;
    wire       event_valid;
    wire [2:0] event_link;
    wire [2:0] event_code;
    wire [7:0] event_data;

    imarx_partition_regs u_partition_regs (
        .clk               (core_clk),
        .rst_n             (reset_n),
        .scan_en           (scan_en),
        .cfg_valid         (cfg_valid),
        .cfg_write         (cfg_write),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata[3:0]),
        .response_valid    (response_valid),
        .response_data     (response_data),
        .link_enable       (link_enable),
        .link_descramble   (link_descramble),
        .link_frame_length (link_frame_length),
        .delineation_state (delineation_state),
        .frame_state       (frame_state),
        .hec_corrected     (hec_corrected),
        .hec_discarded     (hec_discarded),
        .icp_error         (icp_error),
        .stuff_event       (stuff_event),
        .written_valid     (written_valid),
        .written_link      (written_link),
        .written_frame     (written_frame),
        .written_fsn       (written_fsn),
        .event_valid       (event_valid),
        .event_link        (event_link),
        .event_code        (event_code),
        .event_data        (event_data)
    );

    always @(posedge core_clk) begin
        cfg_rdata <= response_data;
        evt_link  <= event_link;
        evt_code  <= event_code;
        evt_data  <= event_data;
    end

    always @(posedge core_clk) begin
        if (!reset_n) begin
            cfg_ready <= 1'b0;
            evt_valid <= 1'b0;
        end else begin
            cfg_ready <= response_valid;
            evt_valid <= event_valid;
        end
    end

    // Chains are stitched in the flow
    assign scan_out = 4'd0;

endmodule
