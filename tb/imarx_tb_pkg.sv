// ============================================================================
// imarx_tb_pkg.sv
// Cell coding and register map of the IMARX testbench
// ============================================================================

package imarx_tb_pkg;

    // ========================================================================
    // Cell kinds, expectations and link states
    // ========================================================================

    localparam int KIND_USER   = 0;
    localparam int KIND_ICP    = 1;
    localparam int KIND_FILLER = 2;
    localparam int KIND_STUFF  = 3;
    localparam int KIND_JAM    = 4;

    localparam int EXPECT_DELIVER   = 0;
    localparam int EXPECT_CORRECTED = 1;
    localparam int EXPECT_DISCARD   = 2;

    // Scoreboard treatment of one link
    localparam int CHECK_NONE   = 0;
    localparam int CHECK_FULL   = 1;
    localparam int CHECK_PREFIX = 2;
    localparam int CHECK_INTACT = 3;

    localparam int STATE_IDLE   = 0;
    localparam int STATE_ADDING = 1;
    localparam int STATE_ACTIVE = 2;
    localparam int STATE_FAILED = 3;

    localparam int REASON_DELINEATION = 1;
    localparam int REASON_FRAME       = 2;
    localparam int REASON_OVERFLOW    = 3;
    localparam int REASON_TAG         = 4;
    localparam int REASON_STARVED     = 5;

    localparam logic [31:0] ICP_HEADER = 32'h0000_000B;
    localparam logic [7:0]  OAM_LABEL  = 8'h03;
    localparam logic [7:0]  FILL_OCTET = 8'h6A;
    localparam int          LSI_NONE   = 7;

    typedef struct packed {
        logic [383:0] payload;
        logic [31:0]  header;
        int           fabs;
        int           position;
        int           outcome;
        int           serial;
        bit           withheld;
    } sent_cell_t;

    // ========================================================================
    // Header error control (ITU-T I.432)
    // ========================================================================

    function automatic logic [7:0] hec_of(input logic [31:0] header);
        logic [7:0] crc;
        logic       feedback;
        crc = 8'd0;
        for (int i = 31; i >= 0; i--) begin
            feedback = crc[7] ^ header[i];
            crc      = {crc[6:0], 1'b0};
            if (feedback)
                crc = crc ^ 8'h07;
        end
        return crc ^ 8'h55;
    endfunction

    // Bit 39 is the first transmitted bit (octet 1, bit 7)
    function automatic logic [39:0] line_header(input logic [31:0] header, input logic [39:0] flips);
        return {header, hec_of(header)} ^ flips;
    endfunction

    // ========================================================================
    // OAM CRC-10 over a 48-octet payload, octet 1 in bits 383:376
    // ========================================================================

    function automatic logic [9:0] crc10_of(input logic [383:0] payload);
        logic [9:0] crc;
        logic       feedback;
        crc = 10'd0;
        for (int i = 383; i >= 10; i--) begin
            feedback = crc[9] ^ payload[i];
            crc      = {crc[8:0], 1'b0};
            if (feedback)
                crc = crc ^ 10'h233;
        end
        return crc;
    endfunction

    function automatic logic [383:0] with_crc10(input logic [383:0] payload);
        logic [383:0] result;
        result      = payload;
        result[9:0] = 10'd0;
        result[9:0] = crc10_of(result);
        return result;
    endfunction

    function automatic logic [383:0] set_octet(input logic [383:0] payload, input int number,
                                               input logic [7:0] value);
        logic [383:0] result;
        result = payload;
        result[383 - 8 * (number - 1) -: 8] = value;
        return result;
    endfunction

    function automatic logic [7:0] octet_of(input logic [383:0] payload, input int number);
        return payload[383 - 8 * (number - 1) -: 8];
    endfunction

    function automatic logic [63:0] payload_word(input logic [383:0] payload, input int word);
        return payload[383 - 64 * (word - 1) -: 64];
    endfunction

    // ========================================================================
    // Random numbers and hashing
    // ========================================================================

    function automatic logic [63:0] mix64(input logic [63:0] value);
        logic [63:0] z;
        z = value + 64'h9E37_79B9_7F4A_7C15;
        z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
        z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
        return z ^ (z >> 31);
    endfunction

    function automatic logic [63:0] next_random(inout logic [63:0] state);
        state = state + 64'h9E37_79B9_7F4A_7C15;
        return mix64(state);
    endfunction

    function automatic int random_below(inout logic [63:0] state, input int limit);
        logic [63:0] value;
        value = next_random(state);
        return int'(value[62:32] % 31'(limit));
    endfunction

    function automatic logic [63:0] cell_key(input int seed, input int link, input int frame,
                                             input int position);
        return mix64((64'(seed) << 56) ^ (64'(link) << 48) ^ (64'(frame) << 16) ^ 64'(position));
    endfunction

    // ========================================================================
    // Cell contents
    // ========================================================================

    function automatic logic [31:0] user_header(input logic [63:0] key);
        logic [7:0]  vpi;
        logic [15:0] vci;
        vpi = 8'(1 + key[7:0] % 200);
        vci = 16'(32 + key[19:8]);
        return {4'd0, vpi, vci, 3'd0, key[20]};
    endfunction

    function automatic logic [383:0] user_payload(input logic [63:0] key);
        logic [383:0] result;
        for (int w = 0; w < 6; w++)
            result[383 - 64 * w -: 64] = mix64(key ^ 64'(w + 1));
        return result;
    endfunction

    function automatic logic [383:0] oam_fill();
        logic [383:0] result;
        for (int n = 1; n <= 48; n++)
            result = set_octet(result, n, FILL_OCTET);
        return result;
    endfunction

    function automatic logic [383:0] icp_payload(input int link_id, input int fsn, input int offset,
                                                 input int lsi, input int group, input int m_code);
        logic [383:0] result;
        result = oam_fill();
        result = set_octet(result, 1, OAM_LABEL);
        result = set_octet(result, 2, 8'h80 | 8'(link_id & 31));
        result = set_octet(result, 3, 8'(fsn));
        result = set_octet(result, 4, 8'(offset));
        result = set_octet(result, 5, 8'(lsi & 7));
        result = set_octet(result, 6, 8'h00);
        result = set_octet(result, 7, 8'(group));
        result = set_octet(result, 8, 8'h20 | 8'(m_code & 3));
        result = set_octet(result, 47, 8'h00);
        return with_crc10(result);
    endfunction

    function automatic logic [383:0] filler_payload(input int link_id);
        logic [383:0] result;
        result = oam_fill();
        result = set_octet(result, 1, OAM_LABEL);
        result = set_octet(result, 2, 8'(link_id & 31));
        result = set_octet(result, 47, 8'h00);
        return with_crc10(result);
    endfunction

    // ========================================================================
    // Scrambler, x^43 + 1, one octet, bit 7 first
    // ========================================================================

    function automatic logic [7:0] scramble_octet(input logic [7:0] data, inout logic [42:0] history);
        logic [7:0] scrambled;
        scrambled = data ^ history[42:35];
        history   = {history[34:0], scrambled};
        return scrambled;
    endfunction

    // ========================================================================
    // Register map
    // ========================================================================

    localparam logic [11:0] ADDR_ID          = 12'h000;
    localparam logic [11:0] ADDR_BRIDGE      = 12'h004;
    localparam logic [11:0] ADDR_CONTROL     = 12'h100;
    localparam logic [11:0] ADDR_STATUS      = 12'h104;
    localparam logic [11:0] ADDR_IRQ_STATUS  = 12'h108;
    localparam logic [11:0] ADDR_IRQ_ENABLE  = 12'h10C;
    localparam logic [11:0] ADDR_CELLS       = 12'h110;

    localparam int PART_LINK_CONFIG   = 8'h00;
    localparam int PART_LINK_STATUS   = 8'h08;
    localparam int PART_HEC_CORRECTED = 8'h10;
    localparam int PART_HEC_DISCARDED = 8'h18;
    localparam int PART_ICP_ERRORS    = 8'h20;
    localparam int PART_STUFF_EVENTS  = 8'h28;
    localparam int PART_CELLS_WRITTEN = 8'h30;

    localparam logic [31:0] ID_VALUE = 32'h494D_5258;

    localparam int RESP_OKAY    = 0;
    localparam int RESP_ERROR   = 1;
    localparam int RESP_ABORTED = 2;

    function automatic logic [11:0] addr_group(input int group);
        return 12'h140 + 12'(4 * group);
    endfunction

    function automatic logic [11:0] addr_link(input int link);
        return 12'h180 + 12'(4 * link);
    endfunction

    function automatic logic [11:0] addr_part(input int link, input int register_base);
        return 12'h800 + 12'(12'h200 * (link / 8)) + 12'(4 * (register_base + link % 8));
    endfunction

    function automatic int m_of_code(input int code);
        return 32 << code;
    endfunction

    // LINK_CONFIG with ENABLE and DESCRAMBLE
    function automatic logic [31:0] link_config_value(input int m_code);
        return 32'h9 | (32'(m_code) << 1);
    endfunction

endpackage
