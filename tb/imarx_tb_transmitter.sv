// ============================================================================
// imarx_tb_transmitter.sv
// IMA transmitter model for the 32 links
// ============================================================================

`timescale 1ns/1ps

module imarx_tb_transmitter (
    input  logic         core_clk,
    output logic [255:0] link_data,
    output logic [31:0]  link_valid
);

    import imarx_tb_pkg::*;

    localparam int TX_OFF    = 0;
    localparam int TX_RUN    = 1;
    localparam int TX_SILENT = 2;
    localparam int TX_JAM    = 3;

    // ========================================================================
    // Configuration per link
    // ========================================================================

    int seed = 1;

    int mode               [32];
    int group              [32];
    int m_code             [32];
    int icp_offset         [32];
    int user_percent       [32];
    int byte_gap           [32];
    int noise_left         [32];
    int next_index         [32];
    int stuff_period       [32];
    int stuff_from         [32];
    int stuff_to           [32];
    int error_permille     [32];
    int icp_error_permille [32];
    int error_from         [32];
    int error_to           [32];
    int fsn_bad_from       [32];
    int fsn_bad_to         [32];

    // Planned errors, by absolute cell index or, for ICP CRC errors, by frame
    logic [39:0] plan_flips [32][int];
    bit          plan_jam   [32][int];
    bit          plan_crc   [32][int];
    int          plan_offset[32][int];

    // ========================================================================
    // Line state and counters
    // ========================================================================

    logic [7:0]   line          [32][53];
    int           line_position [32];
    int           gap_count     [32];
    logic [42:0]  history       [32];
    logic [63:0]  random_state  [32];
    bit           stuff_pending [32];
    logic [383:0] last_icp      [32];
    bit           header_clean  [32];
    int           error_run     [32];
    bit           icp_missed    [32];
    int           serial        [32];

    int count_corrected [32];
    int count_discarded [32];
    int count_icp_missed[32];
    int count_stuff     [32];
    int count_user      [32];

    initial begin
        link_data  = '0;
        link_valid = '0;
        for (int l = 0; l < 32; l++) begin
            mode[l]               = TX_OFF;
            group[l]              = 0;
            m_code[l]             = 0;
            icp_offset[l]         = 0;
            user_percent[l]       = 0;
            byte_gap[l]           = 0;
            noise_left[l]         = 0;
            next_index[l]         = 0;
            stuff_period[l]       = 0;
            stuff_from[l]         = 0;
            stuff_to[l]           = 0;
            error_permille[l]     = 0;
            icp_error_permille[l] = 0;
            error_from[l]         = 0;
            error_to[l]           = 0;
            fsn_bad_from[l]       = 0;
            fsn_bad_to[l]         = 0;
            line_position[l]      = 53;
            gap_count[l]          = 0;
            history[l]            = '0;
            random_state[l]       = '0;
            stuff_pending[l]      = 1'b0;
            last_icp[l]           = '0;
            header_clean[l]       = 1'b1;
            error_run[l]          = 0;
            icp_missed[l]         = 1'b0;
            serial[l]             = 0;
            count_corrected[l]    = 0;
            count_discarded[l]    = 0;
            count_icp_missed[l]   = 0;
            count_stuff[l]        = 0;
            count_user[l]         = 0;
            for (int n = 0; n < 53; n++)
                line[l][n] = 8'd0;
        end
    end

    // ========================================================================
    // Control from the tests
    // ========================================================================

    // Starts link l at absolute cell index first_index after noise octets of noise
    function automatic void start_link(input int l, input int link_group, input int code,
                                       input int offset, input int first_index, input int noise,
                                       input int percent, input int gap);
        mode[l]               = TX_RUN;
        group[l]              = link_group;
        m_code[l]             = code;
        icp_offset[l]         = offset;
        next_index[l]         = first_index;
        noise_left[l]         = noise;
        user_percent[l]       = percent;
        byte_gap[l]           = gap;
        stuff_period[l]       = 0;
        error_permille[l]     = 0;
        icp_error_permille[l] = 0;
        fsn_bad_to[l]         = 0;
        fsn_bad_from[l]       = 0;
        line_position[l]      = 53;
        gap_count[l]          = 0;
        random_state[l]       = mix64(64'(seed) * 64'd1000003 + 64'(l) * 64'd7919 + 64'(first_index));
        history[l]            = 43'(next_random(random_state[l]));
        stuff_pending[l]      = 1'b0;
        header_clean[l]       = 1'b1;
        error_run[l]          = 0;
        icp_missed[l]         = 1'b0;
        clear_plans(l);
        u_score.forget_link(l);
    endfunction

    function automatic void set_mode(input int l, input int new_mode);
        mode[l] = new_mode;
    endfunction

    function automatic void set_stuffing(input int l, input int period, input int from_frame,
                                         input int to_frame);
        stuff_period[l] = period;
        stuff_from[l]   = from_frame;
        stuff_to[l]     = to_frame;
    endfunction

    function automatic void set_errors(input int l, input int header_permille, input int icp_permille,
                                       input int from_frame, input int to_frame);
        error_permille[l]     = header_permille;
        icp_error_permille[l] = icp_permille;
        error_from[l]         = from_frame;
        error_to[l]           = to_frame;
    endfunction

    // A planned header error makes the cell a user cell unless it is at the ICP position
    function automatic void plan_header(input int l, input int index, input logic [39:0] flips);
        plan_flips[l][index] = flips;
    endfunction

    function automatic void plan_jam_cells(input int l, input int index, input int count);
        for (int n = 0; n < count; n++)
            plan_jam[l][index + n] = 1'b1;
    endfunction

    function automatic void plan_icp_crc(input int l, input int frame);
        plan_crc[l][frame] = 1'b1;
    endfunction

    // An ICP cell offset other than its position makes the ICP a miss. No stuff
    // cell follows it, which is right only for an offset of M or more.
    function automatic void plan_icp_offset(input int l, input int frame, input int offset);
        plan_offset[l][frame] = offset;
    endfunction

    function automatic void clear_plans(input int l);
        plan_flips[l].delete();
        plan_jam[l].delete();
        plan_crc[l].delete();
        plan_offset[l].delete();
    endfunction

    function automatic void set_bad_fsn(input int l, input int from_frame, input int to_frame);
        fsn_bad_from[l] = from_frame;
        fsn_bad_to[l]   = to_frame;
    endfunction

    // Every later cell of every link is an ICP or a filler
    function automatic void stop_user_cells();
        for (int l = 0; l < 32; l++)
            user_percent[l] = 0;
    endfunction

    function automatic int frame_length(input int l);
        return m_of_code(m_code[l]);
    endfunction

    function automatic int current_frame(input int l);
        return next_index[l] / frame_length(l);
    endfunction

    task automatic wait_frame(input int l, input int frame);
        while (current_frame(l) < frame)
            @(posedge core_clk);
    endtask

    task automatic wait_position(input int l, input int frame, input int position);
        while (next_index[l] < frame * frame_length(l) + position)
            @(posedge core_clk);
    endtask

    // ========================================================================
    // Cell construction
    // ========================================================================

    function automatic bit is_stuff_frame(input int l, input int frame);
        return stuff_period[l] > 0 && frame >= stuff_from[l] && frame < stuff_to[l]
               && frame % stuff_period[l] == 0;
    endfunction

    function automatic int stuff_indication(input int l, input int frame);
        for (int distance = 0; distance < 5; distance++)
            if (is_stuff_frame(l, frame + distance))
                return distance;
        return LSI_NONE;
    endfunction

    function automatic logic [39:0] header_flips(input int l, input bit two_bits);
        int first;
        int second;
        first  = random_below(random_state[l], 40);
        second = (first + 1 + random_below(random_state[l], 39)) % 40;
        if (two_bits)
            return (40'd1 << first) | (40'd1 << second);
        return 40'd1 << first;
    endfunction

    function automatic bit chance(input int l, input int permille);
        return random_below(random_state[l], 1000) < permille;
    endfunction

    function automatic void build_cell(input int l);
        int           kind;
        int           frame;
        int           position;
        int           lsi;
        int           outcome;
        int           index;
        bit           in_window;
        bit           miss;
        logic [31:0]  header;
        logic [383:0] payload;
        logic [39:0]  flips;
        logic [39:0]  wire_header;
        logic [63:0]  key;
        sent_cell_t   entry;

        flips    = '0;
        frame    = next_index[l] / frame_length(l);
        position = next_index[l] % frame_length(l);
        key      = cell_key(seed, l, frame, position);

        if (stuff_pending[l]) begin
            kind             = KIND_STUFF;
            header           = ICP_HEADER;
            payload          = last_icp[l];
            stuff_pending[l] = 1'b0;
            count_stuff[l]++;
        end else begin
            index     = next_index[l];
            in_window = frame >= error_from[l] && frame < error_to[l];
            next_index[l]++;
            if (mode[l] == TX_JAM || plan_jam[l].exists(index)) begin
                kind    = KIND_JAM;
                header  = key[31:0];
                payload = user_payload(~key);
                flips   = header_flips(l, 1'b1);
            end else if (position == icp_offset[l]) begin
                kind = KIND_ICP;
                lsi  = stuff_indication(l, frame);
                miss = frame >= fsn_bad_from[l] && frame < fsn_bad_to[l];
                header  = ICP_HEADER;
                payload = icp_payload(l, miss ? (frame + 128) & 255 : frame & 255, position, lsi,
                                      group[l], m_code[l]);
                if (!miss && plan_offset[l].exists(frame)) begin
                    payload = icp_payload(l, frame & 255, plan_offset[l][frame], lsi, group[l],
                                          m_code[l]);
                    miss    = 1'b1;
                end
                if (lsi == 0 && !miss) begin
                    stuff_pending[l] = 1'b1;
                end else if (!miss && plan_crc[l].exists(frame)) begin
                    payload[0] = ~payload[0];
                    miss       = 1'b1;
                end else if (in_window && !miss && !icp_missed[l] && chance(l, icp_error_permille[l])) begin
                    payload[0] = ~payload[0];
                    miss       = 1'b1;
                end else if (in_window && !miss && header_clean[l] && chance(l, error_permille[l])) begin
                    flips = header_flips(l, 1'b0);
                end
                last_icp[l]   = payload;
                icp_missed[l] = miss;
                if (miss)
                    count_icp_missed[l]++;
            end else if (plan_flips[l].exists(index)
                         || random_below(random_state[l], 100) < user_percent[l]) begin
                kind    = KIND_USER;
                header  = user_header(key);
                payload = user_payload(key);
            end else begin
                kind    = KIND_FILLER;
                header  = ICP_HEADER;
                payload = filler_payload(l);
                if (in_window && chance(l, icp_error_permille[l]))
                    payload[0] = ~payload[0];
            end
            if (kind == KIND_USER && plan_flips[l].exists(index))
                flips = plan_flips[l][index];
            else if ((kind == KIND_USER || kind == KIND_FILLER) && in_window && error_run[l] < 2
                && chance(l, error_permille[l]))
                flips = header_flips(l, random_below(random_state[l], 3) == 0);
        end

        // Expected delineation outcome
        outcome = EXPECT_DELIVER;
        if (kind != KIND_JAM && flips != '0) begin
            if (header_clean[l] && $countones(flips) == 1) begin
                outcome = EXPECT_CORRECTED;
                count_corrected[l]++;
            end else begin
                outcome = EXPECT_DISCARD;
                count_discarded[l]++;
            end
        end
        header_clean[l] = flips == '0;
        error_run[l]    = flips == '0 ? 0 : error_run[l] + 1;

        if (kind == KIND_USER) begin
            entry.payload  = payload;
            entry.header   = header;
            entry.fabs     = frame;
            entry.position = position;
            entry.outcome  = outcome;
            entry.serial   = serial[l];
            u_score.record(l, entry);
            count_user[l]++;
        end

        // Serialisation
        wire_header = line_header(header, flips);
        for (int n = 0; n < 5; n++)
            line[l][n] = wire_header[39 - 8 * n -: 8];
        for (int n = 0; n < 48; n++)
            line[l][5 + n] = scramble_octet(octet_of(payload, n + 1), history[l]);
        line_position[l] = 0;
        serial[l]++;
    endfunction

    // ========================================================================
    // Octet output, one octet per link and cycle at most
    // ========================================================================

    function automatic void step_link(input int l, inout logic [255:0] data, inout logic [31:0] valid);
        logic [63:0] noise;
        if (mode[l] == TX_OFF)
            return;
        if (gap_count[l] > 0) begin
            gap_count[l]--;
            return;
        end
        if (noise_left[l] > 0) begin
            noise            = next_random(random_state[l]);
            data[8 * l +: 8] = noise[7:0];
            valid[l]         = 1'b1;
            noise_left[l]--;
            gap_count[l]     = byte_gap[l];
            return;
        end
        if (line_position[l] >= 53 && mode[l] != TX_SILENT)
            build_cell(l);
        if (line_position[l] < 53) begin
            data[8 * l +: 8] = line[l][line_position[l]];
            valid[l]         = 1'b1;
            line_position[l]++;
            gap_count[l]     = byte_gap[l];
        end
    endfunction

    always @(posedge core_clk) begin
        logic [255:0] data;
        logic [31:0]  valid;
        data  = '0;
        valid = '0;
        for (int l = 0; l < 32; l++)
            step_link(l, data, valid);
        link_data  <= data;
        link_valid <= valid;
    end

endmodule
