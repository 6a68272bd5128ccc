// ============================================================================
// imarx_ima_frame_tracker.v
// IMA cell classification and link frame state
// ============================================================================

module imarx_ima_frame_tracker (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [1:0]  frame_length,
    input  wire        delineation_sync,
    input  wire [31:0] header,
    input  wire        header_errored,
    input  wire        header_corrected,
    input  wire        payload_valid,
    input  wire [7:0]  payload_byte,
    input  wire [5:0]  payload_index,
    output wire [1:0]  state,
    output reg         commit,
    output reg  [31:0] tag,
    output reg         icp_error_pulse,
    output reg         stuff_pulse
);

    localparam [1:0] HUNT    = 2'd0;
    localparam [1:0] PRESYNC = 2'd1;
    localparam [1:0] SYNC    = 2'd2;

    localparam [31:0] ICP_HEADER = 32'h0000000B;
    localparam [7:0]  OAM_LABEL  = 8'h03;

    localparam [1:0] TYPE_USER    = 2'd0;
    localparam [1:0] TYPE_ICP     = 2'd1;
    localparam [1:0] TYPE_FILLER  = 2'd2;
    localparam [1:0] TYPE_ERRORED = 2'd3;

    // CRC-10, x^10 + x^9 + x^5 + x^4 + x + 1, bit 7 first
    function [9:0] crc10_update;
        input [9:0] value;
        input [7:0] data;
        integer bit_index;
        reg [9:0] result;
        reg       feedback;
        begin
            result = value;
            for (bit_index = 7; bit_index >= 0; bit_index = bit_index - 1) begin
                feedback = result[9] ^ data[bit_index];
                result   = {result[8:0], 1'b0} ^ (feedback ? 10'h233 : 10'h000);
            end
            crc10_update = result;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Per-cell fields
    // ------------------------------------------------------------------------

    reg        icp_header;
    reg        errored;
    reg        corrected;
    reg        label_good;
    reg        cell_id;
    reg [7:0]  received_fsn;
    reg [7:0]  received_offset;
    reg        fsn_match;
    reg        offset_match;
    reg        offset_in_frame;
    reg        lsi_zero;
    reg [9:0]  crc;
    reg        cell_end;

    reg [1:0]  frame_state;
    reg [7:0]  position;
    reg [7:0]  frame_number;
    reg [7:0]  icp_position;
    reg [1:0]  wrap_length;
    reg        icp_missed;
    reg        stuff_pending;

    // Header flags are final once the last payload octet arrives
    always @(posedge clk) begin
        if (payload_valid) begin
            case (payload_index)
                6'd0: label_good <= (payload_byte == OAM_LABEL);
                6'd1: cell_id    <= payload_byte[7];
                6'd2: begin
                    received_fsn <= payload_byte;
                    fsn_match    <= (payload_byte == frame_number);
                end
                6'd3: begin
                    received_offset <= payload_byte;
                    offset_match    <= (payload_byte == position);
                    offset_in_frame <= ((payload_byte[7:5] & (3'b111 << frame_length)) == 3'd0);
                end
                6'd4: lsi_zero <= (payload_byte[2:0] == 3'd0);
                6'd47: begin
                    icp_header <= (header == ICP_HEADER) & ~header_errored;
                    errored    <= header_errored;
                    corrected  <= header_corrected;
                end
                default: begin
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (payload_valid) begin
            crc <= crc10_update((payload_index == 6'd0) ? 10'd0 : crc, payload_byte);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            cell_end <= 1'b0;
        end else begin
            cell_end <= payload_valid & (payload_index == 6'd47);
        end
    end

    // ------------------------------------------------------------------------
    // Cell decision
    // ------------------------------------------------------------------------

    wire       hunting;
    wire       crc_good;
    wire       icp_cell;
    wire       valid_icp;
    wire       decide;
    wire       at_icp;
    wire       icp_good;
    wire [7:0] cell_fsn;
    wire [7:0] cell_position;
    wire       reduced;
    wire [1:0] wrap_code;
    wire       frame_wrap;
    wire [1:0] state_next;
    wire       stuff_next;
    wire [1:0] cell_type;

    assign hunting   = (frame_state == HUNT);
    assign crc_good  = (crc == 10'd0);
    assign icp_cell  = icp_header & label_good;
    assign valid_icp = icp_cell & cell_id & crc_good & offset_in_frame;
    assign decide    = cell_end & delineation_sync & ~stuff_pending;
    assign at_icp    = ~hunting & (position == icp_position);
    assign icp_good  = valid_icp & fsn_match & offset_match;

    // The ICP cell that ends HUNT sets the frame position itself
    assign cell_fsn      = hunting ? received_fsn : frame_number;
    assign cell_position = hunting ? received_offset : position;

    // A reduced M leaves k counting to its old wrap until the next expected
    // ICP position, where the link hunts again. The old offset may lie at or
    // above the new M, where no expected position would ever come.
    assign reduced   = ~hunting & (frame_length < wrap_length);
    assign wrap_code = reduced ? wrap_length : frame_length;

    assign frame_wrap = (cell_position[4:0] == 5'd31)
                      & (cell_position[5] | (wrap_code < 2'd1))
                      & (cell_position[6] | (wrap_code < 2'd2))
                      & (cell_position[7] | (wrap_code < 2'd3));

    assign state_next = hunting                 ? (valid_icp ? PRESYNC : HUNT)
                      : !at_icp                 ? frame_state
                      : reduced                 ? HUNT
                      : icp_good                ? SYNC
                      : (frame_state == SYNC) & !icp_missed ? SYNC
                      : HUNT;

    assign stuff_next = valid_icp & lsi_zero & (state_next != HUNT);

    assign cell_type = errored  ? TYPE_ERRORED
                     : icp_cell ? (cell_id ? TYPE_ICP : TYPE_FILLER)
                     : TYPE_USER;

    always @(posedge clk) begin
        if (!rst_n || !delineation_sync) begin
            frame_state <= HUNT;
        end else if (cell_end && !stuff_pending && (!hunting || valid_icp)) begin
            frame_state <= state_next;
        end
    end

    // Frame position, all set again on leaving HUNT
    always @(posedge clk) begin
        if (!delineation_sync) begin
            stuff_pending <= 1'b0;
        end else if (cell_end) begin
            if (stuff_pending) begin
                stuff_pending <= 1'b0;
            end else if (!hunting || valid_icp) begin
                stuff_pending <= stuff_next;
                position      <= frame_wrap ? 8'd0 : cell_position + 8'd1;
                frame_number  <= frame_wrap ? cell_fsn + 8'd1 : cell_fsn;
                wrap_length   <= wrap_code;
                if (hunting) begin
                    icp_position <= received_offset;
                end
                if (at_icp) begin
                    icp_missed <= ~icp_good;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            commit          <= 1'b0;
            icp_error_pulse <= 1'b0;
            stuff_pulse     <= 1'b0;
        end else begin
            commit          <= decide & (~hunting | valid_icp);
            icp_error_pulse <= decide & at_icp & ~icp_good;
            stuff_pulse     <= cell_end & delineation_sync & stuff_pending;
        end
    end

    // Ring tag, LINK is filled in by the queue writer
    always @(posedge clk) begin
        tag[31:30] <= cell_type;
        tag[29]    <= stuff_next;
        tag[28]    <= icp_cell & ~crc_good;
        tag[27]    <= corrected;
        tag[26:16] <= 11'd0;
        tag[15:8]  <= cell_fsn;
        tag[7:0]   <= cell_position;
    end

    assign state = delineation_sync ? frame_state : HUNT;

endmodule
