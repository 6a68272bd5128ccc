// ============================================================================
// imarx_partition_regs.v
// Partition registers, counters and cell events
// ============================================================================

module imarx_partition_regs (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        cfg_valid,
    input  wire        cfg_write,
    input  wire [7:0]  cfg_addr,
    input  wire [3:0]  cfg_wdata,
    output reg         response_valid,
    output reg  [7:0]  response_data,
    output wire [7:0]  link_enable,
    output wire [7:0]  link_descramble,
    output wire [15:0] link_frame_length,
    input  wire [15:0] delineation_state,
    input  wire [15:0] frame_state,
    input  wire [7:0]  hec_corrected,
    input  wire [7:0]  hec_discarded,
    input  wire [7:0]  icp_error,
    input  wire [7:0]  stuff_event,
    input  wire [3:0]  written_valid,
    input  wire [3:0]  written_link,
    input  wire [3:0]  written_frame,
    input  wire [31:0] written_fsn,
    output wire        event_valid,
    output wire [2:0]  event_link,
    output wire [2:0]  event_code,
    output wire [7:0]  event_data
);

    localparam [3:0] GROUP_CONFIG    = 4'd0;
    localparam [3:0] GROUP_STATUS    = 4'd1;
    localparam [3:0] GROUP_CORRECTED = 4'd2;
    localparam [3:0] GROUP_DISCARDED = 4'd3;
    localparam [3:0] GROUP_ICP       = 4'd4;
    localparam [3:0] GROUP_STUFF     = 4'd5;
    localparam [3:0] GROUP_WRITTEN   = 4'd6;

    localparam [1:0] QUEUE_WRITTEN = 2'd0;
    localparam [1:0] QUEUE_FRAME   = 2'd1;
    localparam [1:0] QUEUE_STATE   = 2'd2;

    localparam [2:0] CODE_WRITTEN = 3'd0;
    localparam [2:0] CODE_FRAME   = 3'd1;
    localparam [2:0] CODE_STATE   = 3'd2;

    // ------------------------------------------------------------------------
    // Request port
    // ------------------------------------------------------------------------

    reg        request_valid;
    reg        request_write;
    reg  [7:0] request_address;
    reg  [3:0] request_data;
    reg        request_busy;
    wire       request_accept;

    always @(posedge clk) begin
        request_write   <= cfg_write;
        request_address <= cfg_addr;
        request_data    <= cfg_wdata;
    end

    // A request is served once, then the port waits for cfg_valid to fall
    always @(posedge clk) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
            request_busy  <= 1'b0;
        end else begin
            request_valid <= cfg_valid;
            if (request_accept) begin
                request_busy <= 1'b1;
            end else if (!request_valid) begin
                request_busy <= 1'b0;
            end
        end
    end

    assign request_accept = request_valid & ~request_busy;

    // ------------------------------------------------------------------------
    // Link configuration
    // ------------------------------------------------------------------------

    reg  [3:0] link_config [0:7];
    wire [7:0] link_written;
    wire [7:0] link_written_frame;
    wire [63:0] link_written_fsn;

    genvar link;
    generate
        for (link = 0; link < 8; link = link + 1) begin : g_link_regs

            localparam LINK_PARITY = link % 2;

            wire config_write;

            assign config_write = request_accept & request_write
                                & (request_address[7:3] == {1'b0, GROUP_CONFIG}) & (request_address[2:0] == link);

            always @(posedge clk) begin
                if (!rst_n) begin
                    link_config[link] <= 4'b1000;
                end else if (config_write) begin
                    link_config[link] <= request_data[3:0];
                end
            end

            assign link_enable[link]              = link_config[link][0];
            assign link_frame_length[2*link +: 2] = link_config[link][2:1];
            assign link_descramble[link]          = link_config[link][3];

            // Word 0 writes of this link from its bank
            assign link_written[link]           = written_valid[link / 2] & (written_link[link / 2] == LINK_PARITY[0]);
            assign link_written_frame[link]     = written_frame[link / 2];
            assign link_written_fsn[8*link +: 8] = written_fsn[8*(link / 2) +: 8];

        end
    endgenerate

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    // One incrementer a counter kind serves the eight links in turn. An event
    // waits at most eight cycles, and no counter sees two events that close.
    reg  [2:0]  counter_turn;
    wire [39:0] counter_event;
    wire [7:0]  counter_value [0:39];
    wire [7:0]  counter_next [0:4];

    assign counter_event = {link_written, stuff_event, icp_error, hec_discarded, hec_corrected};

    always @(posedge clk) begin
        if (!rst_n) begin
            counter_turn <= 3'd0;
        end else begin
            counter_turn <= counter_turn + 3'd1;
        end
    end

    genvar kind;
    generate
        for (kind = 0; kind < 5; kind = kind + 1) begin : g_counter_kind

            // Reset loads zero through the same path
            assign counter_next[kind] = rst_n ? counter_value[8 * kind + counter_turn] + 8'd1 : 8'd0;

            for (link = 0; link < 8; link = link + 1) begin : g_counter

                reg        pending;
                reg  [7:0] value;
                wire       serve;
                wire       counter_clk;

                assign serve = pending & (counter_turn == link);

                always @(posedge clk) begin
                    if (!rst_n) begin
                        pending <= 1'b0;
                    end else begin
                        pending <= counter_event[8 * kind + link] | (pending & ~serve);
                    end
                end

                imarx_clock_gate u_counter_gate (
                    .clk         (clk),
                    .enable      (serve | ~rst_n),
                    .test_enable (scan_en),
                    .gated_clk   (counter_clk)
                );

                always @(posedge counter_clk) begin
                    value <= counter_next[kind];
                end

                assign counter_value[8 * kind + link] = value;

            end

        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    reg  [7:0] read_value;
    wire [2:0] read_link;

    assign read_link = request_address[2:0];

    always @(*) begin
        case (request_address[6:3])
            GROUP_CONFIG:    read_value = {4'd0, link_config[read_link]};
            GROUP_STATUS:    read_value = {4'd0, frame_state[2*read_link +: 2], delineation_state[2*read_link +: 2]};
            GROUP_CORRECTED: read_value = counter_value[{3'd0, read_link}];
            GROUP_DISCARDED: read_value = counter_value[{3'd1, read_link}];
            GROUP_ICP:       read_value = counter_value[{3'd2, read_link}];
            GROUP_STUFF:     read_value = counter_value[{3'd3, read_link}];
            GROUP_WRITTEN:   read_value = counter_value[{3'd4, read_link}];
            default:         read_value = 8'd0;
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            response_valid <= 1'b0;
            response_data  <= 8'd0;
        end else begin
            response_valid <= request_accept;
            if (request_accept) begin
                response_data <= (request_write || request_address[7]) ? 8'd0 : read_value;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Event queue of each link
    // ------------------------------------------------------------------------

    // Four entries hold the worst burst of one link (STATE at a cell end,
    // FRAME with WRITTEN, two STATE at the next header) while the round
    // robin below serves every waiting link within eight cycles.
    wire [7:0]  queue_request;
    wire [7:0]  grant;
    wire [23:0] link_code;
    wire [63:0] link_data;

    generate
        for (link = 0; link < 8; link = link + 1) begin : g_event

            reg  [3:0] last_state;
            reg  [5:0] entry [0:3];
            reg  [7:0] frame_number;
            reg  [1:0] write_pointer;
            reg  [1:0] read_pointer;
            reg  [2:0] count;
            reg        frame_sent;
            reg  [7:0] slot;

            wire [3:0] link_state;
            wire       state_push;
            wire       written_push;
            wire [5:0] written_entry;
            wire [5:0] state_entry;
            wire [5:0] first_entry;
            wire [1:0] second_pointer;
            wire [5:0] head;
            wire       frame_first;
            wire       pop;

            assign link_state    = {frame_state[2*link +: 2], delineation_state[2*link +: 2]};
            assign state_push    = (link_state != last_state);
            assign written_push  = link_written[link];
            assign written_entry = {link_written_frame[link] ? QUEUE_FRAME : QUEUE_WRITTEN, 4'd0};
            assign state_entry   = {QUEUE_STATE, link_state};

            // WRITTEN goes ahead of a STATE change in the same cycle
            assign first_entry    = written_push ? written_entry : state_entry;
            assign second_pointer = write_pointer + 2'd1;

            always @(posedge clk) begin
                if (written_push || state_push) begin
                    entry[write_pointer] <= first_entry;
                end
                if (written_push && state_push) begin
                    entry[second_pointer] <= state_entry;
                end
            end

            // FRAME events of one link are at least a cell apart, so one number is held
            always @(posedge clk) begin
                if (written_push && link_written_frame[link]) begin
                    frame_number <= link_written_fsn[8*link +: 8];
                end
            end

            assign head        = entry[read_pointer];
            assign frame_first = (head[5:4] == QUEUE_FRAME) & ~frame_sent;
            assign pop         = grant[link] & ~frame_first;

            always @(posedge clk) begin
                if (!rst_n) begin
                    last_state    <= 4'd0;
                    write_pointer <= 2'd0;
                    read_pointer  <= 2'd0;
                    count         <= 3'd0;
                    frame_sent    <= 1'b0;
                    slot          <= 8'd0;
                end else begin
                    last_state    <= link_state;
                    write_pointer <= write_pointer + {1'b0, written_push} + {1'b0, state_push};
                    count         <= count + {2'd0, written_push} + {2'd0, state_push} - {2'd0, pop};
                    if (pop) begin
                        read_pointer <= read_pointer + 2'd1;
                    end
                    if (grant[link]) begin
                        frame_sent <= frame_first;
                    end
                    if (pop && (head[5:4] != QUEUE_STATE)) begin
                        slot <= (slot == 8'd145) ? 8'd0 : slot + 8'd1;
                    end
                end
            end

            assign queue_request[link]     = (count != 3'd0);
            assign link_code[3*link +: 3]  = (head[5:4] == QUEUE_STATE) ? CODE_STATE
                                           : frame_first                ? CODE_FRAME
                                           : CODE_WRITTEN;
            assign link_data[8*link +: 8]  = (head[5:4] == QUEUE_STATE) ? {4'd0, head[3:0]}
                                           : frame_first                ? frame_number
                                           : slot;

        end
    endgenerate

    // ------------------------------------------------------------------------
    // Round robin onto the event port
    // ------------------------------------------------------------------------

    // Links above the last granted one come first
    reg  [7:0] above_last;
    wire [7:0] masked_request;
    wire [7:0] masked_grant;
    wire [7:0] plain_grant;
    wire       use_masked;
    reg  [2:0] grant_link;
    reg  [2:0] grant_code;
    reg  [7:0] grant_data;

    assign masked_request = queue_request & above_last;
    assign masked_grant   = masked_request & ~{masked_request[6:0] | {masked_request[5:0], 1'b0} | {masked_request[4:0], 2'b0}
                                               | {masked_request[3:0], 3'b0} | {masked_request[2:0], 4'b0}
                                               | {masked_request[1:0], 5'b0} | {masked_request[0], 6'b0}, 1'b0};
    assign plain_grant    = queue_request & ~{queue_request[6:0] | {queue_request[5:0], 1'b0} | {queue_request[4:0], 2'b0}
                                              | {queue_request[3:0], 3'b0} | {queue_request[2:0], 4'b0}
                                              | {queue_request[1:0], 5'b0} | {queue_request[0], 6'b0}, 1'b0};
    assign use_masked     = |masked_request;
    assign grant          = use_masked ? masked_grant : plain_grant;

    integer index;
    always @(*) begin
        grant_link = 3'd0;
        grant_code = 3'd0;
        grant_data = 8'd0;
        for (index = 0; index < 8; index = index + 1) begin
            grant_link = grant_link | ({3{grant[index]}} & index[2:0]);
            grant_code = grant_code | ({3{grant[index]}} & link_code[3*index +: 3]);
            grant_data = grant_data | ({8{grant[index]}} & link_data[8*index +: 8]);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            above_last <= 8'd0;
        end else if (|queue_request) begin
            above_last <= {grant[6:0] | {grant[5:0], 1'b0} | {grant[4:0], 2'b0} | {grant[3:0], 3'b0}
                           | {grant[2:0], 4'b0} | {grant[1:0], 5'b0} | {grant[0], 6'b0}, 1'b0};
        end
    end

    assign event_valid = |queue_request;
    assign event_link  = grant_link;
    assign event_code  = grant_code;
    assign event_data  = grant_data;

endmodule
