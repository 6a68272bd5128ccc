// ============================================================================
// imarx.v
// IMA receive engine top level
// ============================================================================

module imarx (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         hclk,
    input  wire         hresetn,
    input  wire [255:0] link_data,
    input  wire [31:0]  link_valid,
    output wire [63:0]  cell_data,
    output wire         cell_valid,
    output wire         cell_first,
    input  wire         cell_ready,
    input  wire         hsel,
    input  wire [11:0]  haddr,
    input  wire [1:0]   htrans,
    input  wire         hwrite,
    input  wire [2:0]   hsize,
    input  wire [31:0]  hwdata,
    input  wire         hready,
    output wire         hreadyout,
    output wire         hresp,
    output wire [31:0]  hrdata,
    output wire         irq,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [20:0]  scan_in,
    output wire [20:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    wire       core_reset_sync_n;
    reg  [1:0] core_reset_pipe;
    reg        core_reset_n;

    imarx_reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_reset_sync_n)
    );

    // The partitions register their reset once more, so the top's own core
    // logic takes one more stage and leaves reset in the same cycle.
    always @(posedge core_clk or negedge core_reset_sync_n) begin
        if (!core_reset_sync_n) begin
            core_reset_pipe <= 2'b00;
            core_reset_n    <= 1'b0;
        end else begin
            core_reset_pipe <= {core_reset_pipe[0], 1'b1};
            core_reset_n    <= core_reset_pipe[1];
        end
    end

    // ------------------------------------------------------------------------
    // Partitions
    // ------------------------------------------------------------------------

    wire [3:0]   rd_valid;
    wire [12:0]  rd_addr;
    wire [255:0] rd_data;
    wire [3:0]   evt_valid;
    wire [11:0]  evt_link;
    wire [11:0]  evt_code;
    wire [31:0]  evt_data;
    wire [3:0]   cfg_ready;
    wire [31:0]  cfg_rdata;
    reg  [3:0]   cfg_valid_q;
    reg          cfg_write_q;
    reg  [7:0]   cfg_addr_q;
    reg  [7:0]   cfg_wdata_q;
    wire [15:0]  partition_scan_out;

    // Link ports go straight to the partitions' port registers
    imarx_partition u_partition0 (
        .core_clk   (core_clk),
        .core_rst_n (core_reset_pipe[1]),
        .link_data  (link_data[63:0]),
        .link_valid (link_valid[7:0]),
        .rd_valid   (rd_valid[0]),
        .rd_addr    (rd_addr),
        .rd_data    (rd_data[63:0]),
        .cfg_valid  (cfg_valid_q[0]),
        .cfg_write  (cfg_write_q),
        .cfg_addr   (cfg_addr_q),
        .cfg_wdata  (cfg_wdata_q),
        .cfg_rdata  (cfg_rdata[7:0]),
        .cfg_ready  (cfg_ready[0]),
        .evt_valid  (evt_valid[0]),
        .evt_link   (evt_link[2:0]),
        .evt_code   (evt_code[2:0]),
        .evt_data   (evt_data[7:0]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[3:0]),
        .scan_out   (partition_scan_out[3:0])
    );

    imarx_partition u_partition1 (
        .core_clk   (core_clk),
        .core_rst_n (core_reset_pipe[1]),
        .link_data  (link_data[127:64]),
        .link_valid (link_valid[15:8]),
        .rd_valid   (rd_valid[1]),
        .rd_addr    (rd_addr),
        .rd_data    (rd_data[127:64]),
        .cfg_valid  (cfg_valid_q[1]),
        .cfg_write  (cfg_write_q),
        .cfg_addr   (cfg_addr_q),
        .cfg_wdata  (cfg_wdata_q),
        .cfg_rdata  (cfg_rdata[15:8]),
        .cfg_ready  (cfg_ready[1]),
        .evt_valid  (evt_valid[1]),
        .evt_link   (evt_link[5:3]),
        .evt_code   (evt_code[5:3]),
        .evt_data   (evt_data[15:8]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[7:4]),
        .scan_out   (partition_scan_out[7:4])
    );

    imarx_partition u_partition2 (
        .core_clk   (core_clk),
        .core_rst_n (core_reset_pipe[1]),
        .link_data  (link_data[191:128]),
        .link_valid (link_valid[23:16]),
        .rd_valid   (rd_valid[2]),
        .rd_addr    (rd_addr),
        .rd_data    (rd_data[191:128]),
        .cfg_valid  (cfg_valid_q[2]),
        .cfg_write  (cfg_write_q),
        .cfg_addr   (cfg_addr_q),
        .cfg_wdata  (cfg_wdata_q),
        .cfg_rdata  (cfg_rdata[23:16]),
        .cfg_ready  (cfg_ready[2]),
        .evt_valid  (evt_valid[2]),
        .evt_link   (evt_link[8:6]),
        .evt_code   (evt_code[8:6]),
        .evt_data   (evt_data[23:16]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[11:8]),
        .scan_out   (partition_scan_out[11:8])
    );

    imarx_partition u_partition3 (
        .core_clk   (core_clk),
        .core_rst_n (core_reset_pipe[1]),
        .link_data  (link_data[255:192]),
        .link_valid (link_valid[31:24]),
        .rd_valid   (rd_valid[3]),
        .rd_addr    (rd_addr),
        .rd_data    (rd_data[255:192]),
        .cfg_valid  (cfg_valid_q[3]),
        .cfg_write  (cfg_write_q),
        .cfg_addr   (cfg_addr_q),
        .cfg_wdata  (cfg_wdata_q),
        .cfg_rdata  (cfg_rdata[31:24]),
        .cfg_ready  (cfg_ready[3]),
        .evt_valid  (evt_valid[3]),
        .evt_link   (evt_link[11:9]),
        .evt_code   (evt_code[11:9]),
        .evt_data   (evt_data[31:24]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[15:12]),
        .scan_out   (partition_scan_out[15:12])
    );

    // Chains are stitched in the flow
    assign scan_out = {5'd0, partition_scan_out};

    // ------------------------------------------------------------------------
    // Reader, context table, group state machine, output buffer
    // ------------------------------------------------------------------------

    wire         reader_enable;
    wire         table_read;
    wire [5:0]   table_read_address;
    wire         table_write;
    wire [5:0]   table_write_address;
    wire [23:0]  table_write_data;
    wire [23:0]  table_read_data;
    wire         table_request;
    wire         table_request_write;
    wire [5:0]   table_address;
    wire [23:0]  table_request_data;
    wire         table_grant;
    wire         init_done;
    wire         buffer_reserve;
    wire         buffer_room;
    wire         buffer_write;
    wire [63:0]  buffer_write_data;
    wire         buffer_read_phase;
    wire         cells_delivered;
    wire [31:0]  link_active;
    wire [127:0] link_group;
    wire [31:0]  link_starved;
    wire [15:0]  group_active;
    wire [31:0]  group_m;
    wire [31:0]  fail_delineation;
    wire [31:0]  fail_frame;
    wire [31:0]  fail_overflow;
    wire         fail_tag;
    wire [4:0]   fail_tag_link;
    wire         fail_starved;
    wire [4:0]   fail_starved_link;
    wire [31:0]  link_fresh;
    wire [31:0]  link_sync;
    wire [31:0]  link_busy;
    wire [31:0]  link_stopped;
    wire         snapshot;
    wire [4:0]   snapshot_link;
    wire [8:0]   snapshot_since;
    wire [7:0]   snapshot_fsn;
    wire [7:0]   snapshot_slot;
    wire [7:0]   snapshot_run;
    wire         snapshot_sync;
    wire         snapshot_touched;
    wire         snapshot_open;
    wire         link_join;
    wire [4:0]   join_link;
    wire [9:0]   join_unread;
    wire         group_start;
    wire [3:0]   group_start_index;
    wire [7:0]   group_start_fsn;
    wire         boundary_done;
    wire [3:0]   boundary_done_group;
    wire [15:0]  boundary_ready;
    wire [127:0] group_fsn;
    wire [127:0] group_position;
    wire [15:0]  group_passed;
    wire [4:0]   register_link;
    wire [7:0]   register_unread;
    wire         core_request_valid;
    wire         core_request_write;
    wire [11:0]  core_request_address;
    wire [31:0]  core_request_wdata;
    wire         core_irq;
    wire         fsm_response;
    wire [31:0]  fsm_rdata;

    imarx_group_reader u_group_reader (
        .clk                 (core_clk),
        .rst_n               (core_reset_n),
        .enable              (reader_enable),
        .evt_valid           (evt_valid),
        .evt_link            (evt_link),
        .evt_code            (evt_code),
        .evt_data            (evt_data),
        .rd_valid            (rd_valid),
        .rd_addr             (rd_addr),
        .rd_data             (rd_data),
        .table_read          (table_read),
        .table_read_address  (table_read_address),
        .table_write         (table_write),
        .table_write_address (table_write_address),
        .table_write_data    (table_write_data),
        .table_read_slot     (table_read_data[23:16]),
        .buffer_reserve      (buffer_reserve),
        .buffer_room         (buffer_room),
        .buffer_write        (buffer_write),
        .buffer_write_data   (buffer_write_data),
        .buffer_read_phase   (buffer_read_phase),
        .link_active         (link_active),
        .link_group          (link_group),
        .link_starved        (link_starved),
        .group_active        (group_active),
        .group_m             (group_m),
        .fail_delineation    (fail_delineation),
        .fail_frame          (fail_frame),
        .fail_overflow       (fail_overflow),
        .fail_tag            (fail_tag),
        .fail_tag_link       (fail_tag_link),
        .fail_starved        (fail_starved),
        .fail_starved_link   (fail_starved_link),
        .link_fresh          (link_fresh),
        .link_sync           (link_sync),
        .link_busy           (link_busy),
        .link_stopped        (link_stopped),
        .snapshot            (snapshot),
        .snapshot_link       (snapshot_link),
        .snapshot_since      (snapshot_since),
        .snapshot_fsn        (snapshot_fsn),
        .snapshot_slot       (snapshot_slot),
        .snapshot_run        (snapshot_run),
        .snapshot_sync       (snapshot_sync),
        .snapshot_touched    (snapshot_touched),
        .snapshot_open       (snapshot_open),
        .link_join           (link_join),
        .join_link           (join_link),
        .join_unread         (join_unread),
        .group_start         (group_start),
        .group_start_index   (group_start_index),
        .group_start_fsn     (group_start_fsn),
        .boundary_done       (boundary_done),
        .boundary_done_group (boundary_done_group),
        .boundary_ready      (boundary_ready),
        .group_fsn           (group_fsn),
        .group_position      (group_position),
        .group_passed        (group_passed),
        .register_link       (register_link),
        .register_unread     (register_unread)
    );

    imarx_context_table u_context_table (
        .clk                  (core_clk),
        .rst_n                (core_reset_n),
        .reader_read          (table_read),
        .reader_read_address  (table_read_address),
        .reader_write         (table_write),
        .reader_write_address (table_write_address),
        .reader_write_data    (table_write_data),
        .fsm_request          (table_request),
        .fsm_write            (table_request_write),
        .fsm_address          (table_address),
        .fsm_write_data       (table_request_data),
        .fsm_grant            (table_grant),
        .read_data            (table_read_data),
        .init_done            (init_done)
    );

    imarx_group_fsm u_group_fsm (
        .clk                 (core_clk),
        .rst_n               (core_reset_n),
        .init_done           (init_done),
        .register_request    (core_request_valid & (core_request_address[11:8] == 4'h1)),
        .register_write      (core_request_write),
        .register_word       (core_request_address[7:2]),
        .register_wdata      (core_request_wdata),
        .register_response   (fsm_response),
        .register_rdata      (fsm_rdata),
        .cells_delivered     (cells_delivered),
        .reader_enable       (reader_enable),
        .irq                 (core_irq),
        .link_active         (link_active),
        .link_group          (link_group),
        .link_starved        (link_starved),
        .group_active        (group_active),
        .group_m             (group_m),
        .fail_delineation    (fail_delineation),
        .fail_frame          (fail_frame),
        .fail_overflow       (fail_overflow),
        .fail_tag            (fail_tag),
        .fail_tag_link       (fail_tag_link),
        .fail_starved        (fail_starved),
        .fail_starved_link   (fail_starved_link),
        .link_fresh          (link_fresh),
        .link_sync           (link_sync),
        .link_busy           (link_busy),
        .link_stopped        (link_stopped),
        .snapshot            (snapshot),
        .snapshot_link       (snapshot_link),
        .snapshot_since      (snapshot_since),
        .snapshot_fsn        (snapshot_fsn),
        .snapshot_slot       (snapshot_slot),
        .snapshot_run        (snapshot_run),
        .snapshot_sync       (snapshot_sync),
        .snapshot_touched    (snapshot_touched),
        .snapshot_open       (snapshot_open),
        .link_join           (link_join),
        .join_link           (join_link),
        .join_unread         (join_unread),
        .group_start         (group_start),
        .group_start_index   (group_start_index),
        .group_start_fsn     (group_start_fsn),
        .boundary_done       (boundary_done),
        .boundary_done_group (boundary_done_group),
        .boundary_ready      (boundary_ready),
        .group_fsn           (group_fsn),
        .group_position      (group_position),
        .group_passed        (group_passed),
        .register_link       (register_link),
        .register_unread     (register_unread),
        .table_request       (table_request),
        .table_write         (table_request_write),
        .table_address       (table_address),
        .table_write_data    (table_request_data),
        .table_grant         (table_grant),
        .table_read_record   (table_read_data[15:0])
    );

    imarx_output_buffer u_output_buffer (
        .clk         (core_clk),
        .rst_n       (core_reset_n),
        .cell_rst_n  (core_reset_sync_n),
        .reserve     (buffer_reserve),
        .room        (buffer_room),
        .write_valid (buffer_write),
        .write_data  (buffer_write_data),
        .read_phase  (buffer_read_phase),
        .cell_data   (cell_data),
        .cell_valid  (cell_valid),
        .cell_first  (cell_first),
        .cell_ready  (cell_ready),
        .delivered   (cells_delivered)
    );

    // ------------------------------------------------------------------------
    // Partition configuration bus
    // ------------------------------------------------------------------------

    reg  [3:0] cfg_ready_q;
    reg  [7:0] cfg_rdata_q [0:3];
    reg  [1:0] cfg_target;
    reg        cfg_response;
    reg  [7:0] cfg_response_data;
    wire       cfg_done;

    // Partition p, register a at 0x800 + 0x200p + 4a
    assign cfg_done = |(cfg_valid_q & cfg_ready_q);

    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            cfg_valid_q  <= 4'd0;
            cfg_ready_q  <= 4'd0;
            cfg_response <= 1'b0;
        end else begin
            cfg_ready_q  <= cfg_ready;
            cfg_response <= cfg_done;
            if (core_request_valid & core_request_address[11]) begin
                cfg_valid_q <= 4'd1 << core_request_address[10:9];
            end else if (cfg_done) begin
                cfg_valid_q <= 4'd0;
            end
        end
    end

    always @(posedge core_clk) begin
        cfg_rdata_q[0]    <= cfg_rdata[7:0];
        cfg_rdata_q[1]    <= cfg_rdata[15:8];
        cfg_rdata_q[2]    <= cfg_rdata[23:16];
        cfg_rdata_q[3]    <= cfg_rdata[31:24];
        cfg_response_data <= cfg_rdata_q[cfg_target];
        if (core_request_valid & core_request_address[11]) begin
            cfg_target  <= core_request_address[10:9];
            cfg_write_q <= core_request_write;
            cfg_addr_q  <= {1'b0, core_request_address[8:2]};
            cfg_wdata_q <= core_request_wdata[7:0];
        end
    end

    // Unused core addresses answer zero
    reg unused_response;

    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            unused_response <= 1'b0;
        end else begin
            unused_response <= core_request_valid & ~core_request_address[11]
                             & (core_request_address[11:8] != 4'h1);
        end
    end

    // ------------------------------------------------------------------------
    // Register bank and configuration crossing
    // ------------------------------------------------------------------------

    wire        core_response_valid;
    wire [31:0] core_response_rdata;
    reg         core_ready;
    wire        fabric_access_valid;
    wire        fabric_access_write;
    wire [11:0] fabric_access_address;
    wire [31:0] fabric_access_wdata;
    wire        fabric_access_done;
    wire        fabric_access_error;
    wire [31:0] fabric_access_rdata;
    wire        fabric_status_valid;
    wire        fabric_status_irq;
    wire        fabric_core_known;
    wire        fabric_core_ready;

    assign core_response_valid = fsm_response | cfg_response | unused_response;
    assign core_response_rdata = fsm_response ? fsm_rdata
                               : cfg_response ? {24'd0, cfg_response_data}
                               : 32'd0;

    // Falls with the reset synchroniser's output, rises after initialisation
    always @(posedge core_clk or negedge core_reset_sync_n) begin
        if (!core_reset_sync_n) begin
            core_ready <= 1'b0;
        end else begin
            core_ready <= init_done & core_reset_n;
        end
    end

    imarx_ahb_regs u_ahb_regs (
        .hclk                  (hclk),
        .hresetn               (hresetn),
        .hsel                  (hsel),
        .haddr                 (haddr),
        .htrans                (htrans),
        .hwrite                (hwrite),
        .hsize                 (hsize),
        .hwdata                (hwdata),
        .hready                (hready),
        .hreadyout             (hreadyout),
        .hresp                 (hresp),
        .hrdata                (hrdata),
        .irq                   (irq),
        .fabric_access_valid   (fabric_access_valid),
        .fabric_access_write   (fabric_access_write),
        .fabric_access_address (fabric_access_address),
        .fabric_access_wdata   (fabric_access_wdata),
        .fabric_access_done    (fabric_access_done),
        .fabric_access_error   (fabric_access_error),
        .fabric_access_rdata   (fabric_access_rdata),
        .fabric_status_valid   (fabric_status_valid),
        .fabric_status_irq     (fabric_status_irq),
        .fabric_core_known     (fabric_core_known),
        .fabric_core_ready     (fabric_core_ready)
    );

    imarx_config_cdc u_config_cdc (
        .hclk                  (hclk),
        .hresetn               (hresetn),
        .fabric_access_valid   (fabric_access_valid),
        .fabric_access_write   (fabric_access_write),
        .fabric_access_address (fabric_access_address),
        .fabric_access_wdata   (fabric_access_wdata),
        .fabric_access_done    (fabric_access_done),
        .fabric_access_error   (fabric_access_error),
        .fabric_access_rdata   (fabric_access_rdata),
        .fabric_status_valid   (fabric_status_valid),
        .fabric_status_irq     (fabric_status_irq),
        .fabric_core_known     (fabric_core_known),
        .fabric_core_ready     (fabric_core_ready),
        .core_clk              (core_clk),
        .core_rst_n            (core_reset_n),
        .core_request_valid    (core_request_valid),
        .core_request_write    (core_request_write),
        .core_request_address  (core_request_address),
        .core_request_wdata    (core_request_wdata),
        .core_response_valid   (core_response_valid),
        .core_response_rdata   (core_response_rdata),
        .core_ready            (core_ready),
        .core_irq              (core_irq)
    );

endmodule
