// ============================================================================
// imarx_cell_delineation.v
// HEC cell delineation, header correction and descrambler
// ============================================================================

module imarx_cell_delineation (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        enable,
    input  wire        descramble,
    input  wire        byte_valid,
    input  wire [7:0]  byte_data,
    output reg  [1:0]  state,
    output reg  [31:0] header,
    output reg         header_errored,
    output reg         header_corrected,
    output reg         payload_valid,
    output reg  [7:0]  payload_byte,
    output reg  [5:0]  payload_index,
    output reg         corrected_pulse,
    output reg         discarded_pulse
);

    localparam [1:0] HUNT    = 2'd0;
    localparam [1:0] PRESYNC = 2'd1;
    localparam [1:0] SYNC    = 2'd2;

    localparam [7:0] HEC_COSET = 8'h55;

    // Multiply by x^count modulo x^8 + x^2 + x + 1
    function [7:0] remainder_shift;
        input [7:0] value;
        input integer count;
        integer step;
        reg [7:0] result;
        begin
            result = value;
            for (step = 0; step < count; step = step + 1) begin
                result = {result[6:0], 1'b0} ^ (result[7] ? 8'h07 : 8'h00);
            end
            remainder_shift = result;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Octet window and its remainder
    // ------------------------------------------------------------------------

    // The remainder is updated with each octet instead of being computed from
    // the window. The window itself has no reset, so until five octets have
    // arrived the octet leaving it is taken as zero.
    reg  [39:0] window;
    reg  [7:0]  remainder;
    reg  [2:0]  fill;
    reg         window_valid;
    wire [7:0]  leaving;
    wire [7:0]  remainder_next;

    assign leaving        = (fill == 3'd5) ? window[39:32] : 8'd0;
    assign remainder_next = remainder_shift(remainder, 8) ^ remainder_shift(leaving, 40) ^ byte_data;

    always @(posedge clk) begin
        if (byte_valid) begin
            window <= {window[31:0], byte_data};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            remainder    <= 8'd0;
            fill         <= 3'd0;
            window_valid <= 1'b0;
        end else begin
            window_valid <= byte_valid;
            if (byte_valid) begin
                remainder <= remainder_next;
                if (fill != 3'd5) begin
                    fill <= fill + 3'd1;
                end
            end
        end
    end

    wire hec_good;

    assign hec_good = (remainder == HEC_COSET);

    // ------------------------------------------------------------------------
    // Delineation state machine
    // ------------------------------------------------------------------------

    reg        in_header;
    reg [5:0]  octet_index;
    reg [2:0]  good_count;
    reg [2:0]  bad_count;
    reg        detection_mode;
    reg [42:0] history;

    wire       hunting;
    wire       at_hec;
    wire       in_payload;
    wire       presync_done;
    wire       sync_lost;
    wire       header_deliver;
    wire       header_search;
    wire       header_discard;
    wire [7:0] octet;

    assign octet          = window[7:0];
    assign hunting        = (state == HUNT);
    assign at_hec         = window_valid & ~hunting & in_header & (octet_index == 6'd4);
    assign in_payload     = window_valid & ~hunting & ~in_header;
    assign presync_done   = at_hec & (state == PRESYNC) & hec_good & (good_count == 3'd5);
    assign sync_lost      = at_hec & (state == SYNC) & ~hec_good & (bad_count == 3'd6);
    assign header_deliver = presync_done | (at_hec & (state == SYNC) & ~sync_lost);
    assign header_search  = at_hec & (state == SYNC) & ~hec_good & ~detection_mode;
    assign header_discard = at_hec & (state == SYNC) & ~hec_good & detection_mode;

    always @(posedge clk) begin
        if (!rst_n || !enable) begin
            state <= HUNT;
        end else if (window_valid) begin
            case (state)
                HUNT: begin
                    if (hec_good) begin
                        state <= PRESYNC;
                    end
                end
                PRESYNC: begin
                    if (at_hec && !hec_good) begin
                        state <= HUNT;
                    end else if (presync_done) begin
                        state <= SYNC;
                    end
                end
                default: begin
                    if (sync_lost) begin
                        state <= HUNT;
                    end
                end
            endcase
        end
    end

    // Position and HEC counts, all set again on leaving HUNT
    always @(posedge clk) begin
        if (window_valid) begin
            if (hunting) begin
                in_header   <= 1'b0;
                octet_index <= 6'd0;
                good_count  <= 3'd0;
            end else if (in_header) begin
                in_header   <= (octet_index != 6'd4);
                octet_index <= (octet_index == 6'd4) ? 6'd0 : octet_index + 6'd1;
            end else begin
                in_header   <= (octet_index == 6'd47);
                octet_index <= (octet_index == 6'd47) ? 6'd0 : octet_index + 6'd1;
            end

            if (at_hec && (state == PRESYNC)) begin
                good_count     <= good_count + 3'd1;
                bad_count      <= 3'd0;
                detection_mode <= 1'b0;
            end else if (at_hec && hec_good) begin
                bad_count      <= 3'd0;
                detection_mode <= 1'b0;
            end else if (at_hec) begin
                bad_count      <= bad_count + 3'd1;
                detection_mode <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Descrambler, x^43 + 1
    // ------------------------------------------------------------------------

    // The first received bit of an octet is bit 7, so it pairs with the oldest
    // history bit.
    wire [7:0] descrambled;

    assign descrambled = descramble ? (octet ^ history[42:35]) : octet;

    // Reset leaves the engine in HUNT, which clears the history
    always @(posedge clk) begin
        if (!enable || hunting) begin
            history <= 43'd0;
        end else if (in_payload) begin
            history <= {history[34:0], octet};
        end
    end

    // ------------------------------------------------------------------------
    // Single-bit correction
    // ------------------------------------------------------------------------

    // Meggitt search over the 40 header bits, one bit a cycle, so it ends
    // before the 48 payload octets of the cell have arrived. At step k the
    // syndrome times x^k equals x^39 when bit 39 - k is in error.
    localparam [7:0] TOP_BIT_SYNDROME = remainder_shift(8'h01, 39);

    reg        searching;
    reg [5:0]  search_step;
    reg [7:0]  search_syndrome;
    reg        search_found;
    wire       search_match;
    wire       search_last;
    wire       header_enable;
    wire       header_gated_clk;

    assign search_match = searching & (search_syndrome == TOP_BIT_SYNDROME);
    assign search_last  = searching & (search_step == 6'd39);

    always @(posedge clk) begin
        if (!rst_n) begin
            searching <= 1'b0;
        end else if (!enable) begin
            searching <= 1'b0;
        end else if (header_search) begin
            searching <= 1'b1;
        end else if (search_last) begin
            searching <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (header_search) begin
            search_step     <= 6'd0;
            search_syndrome <= remainder ^ HEC_COSET;
            search_found    <= 1'b0;
        end else begin
            search_step     <= search_step + 6'd1;
            search_syndrome <= remainder_shift(search_syndrome, 1);
            search_found    <= search_found | search_match;
        end
    end

    // ------------------------------------------------------------------------
    // Cell output
    // ------------------------------------------------------------------------

    // The header register rotates once through its 32 bits during a search
    assign header_enable = header_deliver | (searching & (search_step < 6'd32));

    imarx_clock_gate u_header_gate (
        .clk         (clk),
        .enable      (header_enable),
        .test_enable (scan_en),
        .gated_clk   (header_gated_clk)
    );

    always @(posedge header_gated_clk) begin
        if (header_deliver) begin
            header <= window[39:8];
        end else begin
            header <= {header[30:0], header[31] ^ search_match};
        end
    end

    always @(posedge clk) begin
        payload_byte  <= descrambled;
        payload_index <= octet_index;
    end

    // Cell flags hold from the end of the search to the next header
    always @(posedge clk) begin
        if (header_deliver) begin
            header_errored   <= header_discard;
            header_corrected <= 1'b0;
        end else if (search_last) begin
            header_errored   <= ~(search_found | search_match);
            header_corrected <= search_found | search_match;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            payload_valid   <= 1'b0;
            corrected_pulse <= 1'b0;
            discarded_pulse <= 1'b0;
        end else begin
            payload_valid   <= enable & in_payload & (state == SYNC);
            corrected_pulse <= search_last & (search_found | search_match);
            discarded_pulse <= (enable & header_discard) | (search_last & ~(search_found | search_match));
        end
    end

endmodule
